.. ============================================================================
.. 09_pad_rating.rst  Supply pad rating of the DC current check
.. ============================================================================

=============================
Run record: supply pad rating
=============================

1 Cause
=======

make em-check failed on run R3 with the grid inside its limits, because
the kit's I/O library gives its supply pads no current rating and the
check did not pass pads that it could not judge:

.. code-block:: text

    pad  net=VDD cell=sg13g2_IOPadVdd pads=9 net_ma=68.07 share_ma=7.56 feed_max_ma=15.01 rating_ma=none
    pad  net=VSS cell=sg13g2_IOPadVss pads=9 net_ma=68.06 share_ma=7.56 feed_max_ma=14.95 rating_ma=none
    EM FAIL supply pads unrated

The check also took its nets from the current files that it found, so a
missing VSS.current.csv left VSS out and the run checked VDD alone.

2 Fix
=====

em_check.py now derives each core supply pad's rating from the pad's own
metal each time it runs. It reads the pad abstract for the bond pad port
and the rails, traces the metal between them in the pad's GDS, and takes
the limits from the technology LEF (Integration Notes, section 2.1). Each
pad is judged against the whole current of the feed point nearest it. A
pad whose rating cannot be derived is listed with its current and the
reason, and the check fails. Every net given a supply pad must now have
its current file. make em-check-fault also requires the pad summary of
both nets to show pads over their rating.

3 Results
=========

make em-check and make em-check-fault ran with BUILD_DIR=build/em_s3, where
14_final.def and signoff_full link to R3's, so R3's sign-off output was read
in place and the reports were written to build/em_s3. The missing-file cases
ran em_check.py directly on copies in the same folder. The rating and the
worst pad of each net read:

.. code-block:: text

    rating cell=sg13g2_IOPadVdd pin=vdd band_um=3:140 rail=TopMetal1 rating_ma=879.84 limited_by=TopMetal2
    rating cell=sg13g2_IOPadVss pin=vss band_um=3:140 rail=TopMetal1 rating_ma=36.80 limited_by=Via3
    pad  net=VDD name=u_pad_vdd_r0.g_vdd.u_cell feed=2221.00,1232.99 current_ma=15.01 rating_ma=879.84 ratio=0.017
    pad  net=VSS name=u_pad_vss_l0.g_vss.u_cell feed=305.00,1576.65 current_ma=14.95 rating_ma=36.80 ratio=0.406
    EM PASS

The grid lines of the report are the same as before. The cases run before
and after the change are given in the following table.

=============================== ============================== ===================================
Case                            Before                         After
=============================== ============================== ===================================
R3, VDD pad rating              none                           879.84 mA, TopMetal2 strap
R3, VSS pad rating              none                           36.80 mA, Via3 cuts
R3, worst VDD pad               15.01 mA, not judged           15.01 mA, 0.017 of its rating
R3, worst VSS pad               14.95 mA, not judged           14.95 mA, 0.406 of its rating
R3, result                      EM FAIL, status 2              EM PASS, status 0
Currents x100 (em-check-fault)  198,945 items over, status 1   198,961 items over, status 1, with
                                                               7 VDD and 9 VSS pads
VSS.current.csv missing         VDD alone, status 2 (unrated)  EM FAIL cannot run, status 2
Pad GDS missing                 not read                       EM FAIL supply pads unrated,
                                                               status 2, currents listed
=============================== ============================== ===================================

4 Not checked
=============

The rating counts only the pad's own cuts and leaves out the pad ring's
rails beyond the cell, whose resistance sign-off's IR analysis also leaves
out, so the pad currents are estimates. The kit gives its limits for 105 C
and none for the slow corner's 125 C. The IOVDD and IOVSS pads carry no
core current and their own current is not checked. Sign-off was not run
again, and R3's own report of the check was left as it was.
