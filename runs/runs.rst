.. ============================================================================
.. runs.rst  Table of the back-end runs
.. ============================================================================

==========
Run table
==========

The placement runs that fixed the floorplan, synthesis settings and RTL
paths, and the testbench runs that changed the RTL, are listed in the
following table. The F runs used NUM_CORES=8 in build/flow, and the T runs
NUM_CORES=4 in their own build folder. Figures use placement parasitics and
ideal clocks.

==== ============== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached  WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== ============== ========= ========= ========= ======== ====== =========== ===================================
F1   placement      -8.99     -3114     n/a       n/a      n/a    n/a         01_placement_flow.rst
F2   placement      -6.97     -7212     n/a       n/a      n/a    n/a         01_placement_flow.rst
F3   placement      -2.03     -171      n/a       n/a      n/a    n/a         01_placement_flow.rst
F4   placement      -1.08     -166      n/a       n/a      n/a    n/a         01_placement_flow.rst
F5   placement      -0.80     -143      n/a       n/a      n/a    n/a         01_placement_flow.rst
F6   placement      -0.499    -13.9     -0.080    n/a      n/a    989,786     01_placement_flow.rst
T1   placement      -0.129    -0.171    -0.067    n/a      n/a    990,662     02_placement_timing.rst
T2   placement      -0.042    -0.142    +0.003    n/a      n/a    1,012,731   02_placement_timing.rst
T3   placement      +0.005    0.000     -0.034    n/a      n/a    1,028,306   02_placement_timing.rst
B1   testbench      n/a       n/a       n/a       n/a      n/a    n/a         03_dump_credit.rst
B2   testbench      n/a       n/a       n/a       n/a      n/a    n/a         03_dump_credit.rst
==== ============== ========= ========= ========= ======== ====== =========== ===================================

Each run of the back end that decided something is listed below with its
record. Setup figures are at the slow corner and hold at the fast one.
Figures before detailed routing use placement or global-route parasitics.
Area is the standard-cell area without fill. R1's timing is sign-off's
(extracted, func mode), and its DRC count is the router's, since the kit
deck had not ended. Every run used NUM_CORES=8 in
build/pnr, on commit 4dc1557 with the back-end stages not yet committed and
the netlist of run T2.

==== ============== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached  WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== ============== ========= ========= ========= ======== ====== =========== ===================================
S1   scan chains    n/a       n/a       n/a       n/a      n/a    n/a         04_scan_and_clock_tree.rst
C1   clock tree     -5.292    -1701     -0.075    n/a      n/a    n/a         04_scan_and_clock_tree.rst
C2   clock tree     -0.632    -6.92     +0.073    n/a      n/a    1,171,466   04_scan_and_clock_tree.rst
G1   global route   -1.808    -203.9    -0.338    0        n/a    n/a         05_routing.rst
C3   clock tree     -0.068    -0.36     +0.100    n/a      n/a    1,161,929   04_scan_and_clock_tree.rst
G2   global route   -0.690    -3.78     +0.016    0        n/a    n/a         05_routing.rst
R1   GDS, sign-off  -2.660    -334.5    +0.415    0        0      n/a         05_routing.rst
==== ============== ========= ========= ========= ======== ====== =========== ===================================

The runs of this part are listed in the following table. C4, G3 and E1 tried
the repair on extracted wires and the tree fixes (record
06_extracted_repair.rst); C4 and G3 used NUM_CORES=6 on the session's first
CI netlist, and E1 ran on R1's routed database. R2 to R4 used the netlist of
the frozen RTL (commit 4887ed1), R2 and R4 with NUM_CORES=8 and R3 with
NUM_CORES=6, and R3b ran the ECO stage again on R3's database with
NUM_CORES=8 (record 07_final_routing.rst). Figures after detailed routing are
on extracted wires, with the flow's constraints for the ECO stages and the
sign-off constraints for R3's sign-off row. R2's figures are those of its
tree stage, where it was judged and stopped. The DRC figure of R3's sign-off
row counts the kit's rules that failed, all of them fill density rules.

==== ============== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached  WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== ============== ========= ========= ========= ======== ====== =========== ===================================
C4   clock tree     -0.146    -0.59     +0.058    n/a      n/a    1,135,578   06_extracted_repair.rst
G3   global route   -0.249    -2.27     +0.065    0        n/a    1,153,312   06_extracted_repair.rst
E1   ECO, routed    -0.748    -11.2     -0.018    0        0      1,179,848   06_extracted_repair.rst
R2   stopped, route -0.637    -12.7     -2.403    n/a      n/a    1,179,786   07_final_routing.rst
R4   stopped, GR    n/a       n/a       n/a       0        n/a    n/a         07_final_routing.rst
R3   ECO, routed    -1.595    -7.98     +0.043    0        0      1,197,981   07_final_routing.rst
R3   GDS, sign-off  -0.393    -5.81     +0.002    0        7      1,197,981   07_final_routing.rst
R3b  ECO, routed    -1.342    -128.8    -0.148    0        0      1,214,508   07_final_routing.rst
==== ============== ========= ========= ========= ======== ====== =========== ===================================

The runs of the closure of R3's misses are listed in the following table.
R5 started from R3's global placement (the frozen netlist) with the flow of
commit 2abb7ad, and R6 and R7 ran a second ECO round on R5's first, R6 with
branch moves and R7 with the committed flow of commit c1b6316 (record
10_closure.rst). R3f is R3's GDS with the new fill (record 08_fill.rst).
Every run used NUM_CORES=6. Figures after detailed routing are on
extracted wires with setup read as sign-off reads it (scan_en held low), and
R5's sign-off row is its whole sign-off run. The DRC figure counts the
kit's rules that failed.

==== ============== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached  WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== ============== ========= ========= ========= ======== ====== =========== ===================================
R3f  fill, DRC      n/a       n/a       n/a       n/a      0      n/a         08_fill.rst
R5   global route   +0.009    0.000     +0.039    0        n/a    n/a         10_closure.rst
R5   ECO, routed    -0.462    -3.07     -0.199    0        0      1,232,281   10_closure.rst
R5   GDS, sign-off  -0.462    -3.07     -0.199    0        0      1,232,281   10_closure.rst
R6   ECO 2, routed  -0.930    -12.76    -0.014    0        0      n/a         10_closure.rst
R7   ECO 2, routed  -0.822    -4.14     +0.036    0        0      1,234,002   10_closure.rst
==== ============== ========= ========= ========= ======== ====== =========== ===================================

The runs after the closure runs are listed in the following table. R9 is
the release run of release 1.0: a clean clone of commit b6db049, NUM_CORES=6,
every level from synthesis, and the whole sign-off run (record
12_release.rst). Its stages up to the first ECO round repeat R5's and its
second round repeats R7's to the picosecond. R8 and R8b ran a changed
second ECO round on R5's first with NUM_CORES=3 (record
11_new_net_estimate.rst); R8b added a setup margin of 0.25 ns to the hold
repair of that round, and R10 (NUM_CORES=6, stopped) moved the memories' tie
cells beside their pins as well.

==== ============== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached  WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== ============== ========= ========= ========= ======== ====== =========== ===================================
R9   ECO, routed    -0.462    -3.07     -0.199    0        0      n/a         12_release.rst
R9   ECO 2, routed  -0.822    -4.14     +0.036    0        0      1,234,002   12_release.rst
R9   GDS, sign-off  -0.822    -4.14     +0.036    0        0      1,234,002   12_release.rst
R8   ECO 2, routed  -0.130    -0.43     +0.034    0        0      1,234,039   11_new_net_estimate.rst
R8b  ECO 2, routed  -0.073    -0.23     +0.043    0        0      1,234,050   11_new_net_estimate.rst
R10  stopped, GR    n/a       n/a       n/a       n/a      n/a    n/a         11_new_net_estimate.rst
==== ============== ========= ========= ========= ======== ====== =========== ===================================

The closing run of the closure and the second-round runs before it are
listed in the following table (record 13_memory_pins.rst). Each ran the
second ECO round on R5's first-round database, R12, R12b, R14, R15 and R17 with
NUM_CORES=6, R13 and R16 with NUM_CORES=3. R11 is the closing run:
``make -k signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` in a clean clone of
commit 4eb2095, brought forward to commit d17a2e8 before its second ECO
round; its first round is byte-identical to R5's. R12 and R15 were stopped.

==== ============== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached  WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== ============== ========= ========= ========= ======== ====== =========== ===================================
R12  stopped, GR    n/a       n/a       n/a       n/a      n/a    n/a         13_memory_pins.rst
R12b ECO 2, routed  -0.075    -0.37     +0.023    0        0      1,234,017   13_memory_pins.rst
R13  ECO 2, routed  -0.103    -0.42     +0.039    0        0      1,233,438   13_memory_pins.rst
R14  ECO 2, routed  -0.180    -0.81     +0.043    0        0      1,233,587   13_memory_pins.rst
R15  stopped, ECO 2 n/a       n/a       n/a       n/a      n/a    n/a         13_memory_pins.rst
R11  ECO, routed    -0.462    -3.07     -0.199    0        0      n/a         13_memory_pins.rst
R11  ECO 2, routed  -0.013    -0.01     +0.003    0        0      1,233,618   13_memory_pins.rst
R11  GDS, sign-off  -0.013    -0.01     +0.003    0        0      1,233,618   13_memory_pins.rst
R16  ECO 2, routed  +0.018    0.00      +0.034    0        0      1,234,826   13_memory_pins.rst
R17  ECO 2, routed  -0.064    -0.06     +0.044    0        0      1,238,945   13_memory_pins.rst
==== ============== ========= ========= ========= ======== ====== =========== ===================================

The closing run R18 and the runs of the skew window, the hold delay trim
and the third ECO round are listed in the following table (record
14_hold_trim.rst). R19, R21 and R22 ran the second ECO round on R5's
first-round database, R19 and R21 with NUM_CORES=6, R20 and R22 with
NUM_CORES=3. R24 ran a first version of the third round on a copy of R18's
second-round database with NUM_CORES=6. R18 is the closing run:
``make -k signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` in a clean clone of
commit 32ebad5, brought forward to commit 7c43aaf before its second ECO
round and to commits 649e1fb and 0d481f6 for its third round and its final
sign-off; its first round is byte-identical to R5's. R20 and R24 were
stopped. The third round's figures after routing were read in an OpenROAD
session with the flow's extraction.

==== ============== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached  WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== ============== ========= ========= ========= ======== ====== =========== ===================================
R19  ECO 2, routed  -0.179    -0.18     +0.038    0        0      1,238,818   14_hold_trim.rst
R20  stopped, ECO 2 n/a       n/a       n/a       n/a      n/a    n/a         14_hold_trim.rst
R21  ECO 2, routed  -0.009    -0.01     +0.040    0        0      1,238,725   14_hold_trim.rst
R22  ECO 2, routed  -0.318    -0.32     +0.024    0        0      n/a         14_hold_trim.rst
R18  ECO, routed    -0.462    -3.07     -0.199    0        0      n/a         14_hold_trim.rst
R18  ECO 2, routed  -0.210    -0.51     +0.043    0        0      n/a         14_hold_trim.rst
R24  stopped, ECO 3 n/a       n/a       n/a       n/a      n/a    n/a         14_hold_trim.rst
R18  ECO 3, routed  +0.013    0.00      +0.028    0        0      1,239,130   14_hold_trim.rst
R18  GDS, sign-off  +0.013    0.00      +0.028    0        0      1,239,130   14_hold_trim.rst
==== ============== ========= ========= ========= ======== ====== =========== ===================================

The release run of release 1.1 is listed in the following table (record
15_release_1_1.rst). R25 is ``make -k signoff NUM_CORES=6`` in a clean
clone of commit 1084dc1, without --record, with
``signoff run --release`` on the same build. Its stages repeat R18's to
the detailed route, byte for byte; its global-route rows give the stage's
figure after its timing repair (the resizer's) and its own end figure, and
its first ECO round's rows the reading before the repair and after it.

==== =================== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached       WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== =================== ========= ========= ========= ======== ====== =========== ===================================
R25  GR, after repair    +0.009    0.000     +0.101    0        n/a    n/a         15_release_1_1.rst
R25  GR, end of stage    -1.813    -29.37    +0.039    0        n/a    n/a         15_release_1_1.rst
R25  ECO, before repair  -5.512    -301.6    -0.028    0        0      n/a         15_release_1_1.rst
R25  ECO, routed         -0.462    -3.07     -0.199    0        0      n/a         15_release_1_1.rst
R25  ECO 2, routed       -0.237    -0.52     +0.044    0        0      n/a         15_release_1_1.rst
R25  ECO 3, routed       +0.131    0.00      +0.041    0        0      1,239,128   15_release_1_1.rst
R25  GDS, sign-off       +0.131    0.00      +0.041    0        0      1,239,128   15_release_1_1.rst
==== =================== ========= ========= ========= ======== ====== =========== ===================================

The runs towards release 1.2 are listed in the following table. Each
repeated one stage, with NUM_CORES=4 in a build folder of its own, on the
flow of release 1.1 with the trial commits of runs/trials/lib014.patch
named in its record: R26, R30 and R33 the global-route stage on R18's tree
database (Liberty 0.1.3), R27 to R29, R31 and R32 synthesis or placement to
the global-route stage on the kit's Liberty 0.1.4, and R34 the tree stage
on R31's scan-chain database. The figures are the stage's end figures at
its own parasitics; a stopped run gives the last figure it reached. The
hold figures of these runs are the worst over both corners, and R34's
(-0.425 ns) is at slow, on a state memory address pin.

==== =================== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached       WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== =================== ========= ========= ========= ======== ====== =========== ===================================
R26  stopped, GR         -1.813    -29.37    +0.039    0        n/a    n/a         17_global_route_end.rst
R27  stopped, GR         -3.352    -52.26    -0.236    0        n/a    n/a         16_liberty_0_1_4.rst
R28  stopped, GR         n/a       n/a       n/a       n/a      n/a    n/a         17_global_route_end.rst
R29  stopped, GR         n/a       n/a       n/a       n/a      n/a    n/a         17_global_route_end.rst
R30  global route        -3.992    -22.23    +0.090    0        n/a    n/a         17_global_route_end.rst
R31  stopped, GR         n/a       n/a       n/a       n/a      n/a    n/a         17_global_route_end.rst
R32  stopped, GR         -3.660    -535.0    -0.442    0        n/a    n/a         17_global_route_end.rst
R33  stopped, GR         -1.283    -266.6    -0.297    0        n/a    n/a         17_global_route_end.rst
R34  clock tree          -0.327    -1.43     -0.425    n/a      n/a    n/a         19_tree_skew.rst
==== =================== ========= ========= ========= ======== ====== =========== ===================================

The layout run of the RTL mends of commit 4edb5c9 is listed in the
following table, one row for each stage it ended. R35 ran with NUM_CORES=6
to the end of the global-route stage, NUM_CORES=10 for detailed routing and
the first ECO round and NUM_CORES=14 from the second ECO round to the GDS,
in a build folder of its own. Its build folder was lost before its sign-off
step ended. R36 built the same layout again at the same thread counts in a
new build folder, and its sign-off row is sign-off's, with hold the least of
both modes at fast.

==== =================== ========= ========= ========= ======== ====== =========== ===================================
Run  Stage reached       WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Record
==== =================== ========= ========= ========= ======== ====== =========== ===================================
R35  placement           -0.004    -0.004    n/a       n/a      n/a    n/a         21_code_fetch_time_mark.rst
R35  clock tree          +0.003    0.000     +0.086    n/a      n/a    n/a         21_code_fetch_time_mark.rst
R35  GR, end of stage    -0.969    -75.96    -0.005    0        n/a    n/a         21_code_fetch_time_mark.rst
R35  ECO, before repair  -1.853    -621.6    +0.012    0        0      n/a         21_code_fetch_time_mark.rst
R35  ECO, routed         -1.076    -81.97    -0.023    0        0      n/a         21_code_fetch_time_mark.rst
R35  ECO 2, routed       -0.070    -0.13     +0.042    0        0      n/a         21_code_fetch_time_mark.rst
R35  ECO 3, routed       +0.067    0.00      +0.056    0        0      n/a         21_code_fetch_time_mark.rst
R36  placement           -0.004    -0.004    n/a       n/a      n/a    n/a         21_code_fetch_time_mark.rst
R36  clock tree          +0.003    0.000     +0.086    n/a      n/a    n/a         21_code_fetch_time_mark.rst
R36  GR, end of stage    -0.969    -75.96    -0.005    0        n/a    n/a         21_code_fetch_time_mark.rst
R36  ECO, before repair  -1.853    -621.6    +0.012    0        0      n/a         21_code_fetch_time_mark.rst
R36  ECO, routed         -1.076    -81.97    -0.023    0        0      n/a         21_code_fetch_time_mark.rst
R36  ECO 2, routed       -0.070    -0.13     +0.042    0        0      n/a         21_code_fetch_time_mark.rst
R36  ECO 3, routed       +0.067    0.00      +0.056    0        0      1,251,145   21_code_fetch_time_mark.rst
R36  GDS, sign-off       +0.067    0.00      +0.052    0        0      1,251,145   21_code_fetch_time_mark.rst
==== =================== ========= ========= ========= ======== ====== =========== ===================================

runs/signoff.csv holds the main figures that the sign-off command's record
check compares with. It is written by the command itself, by
``signoff run signoff/kinneret_chip.toml --record``, here by the whole sign-off
run of the release run R36 (``make release SIGNOFF_ARGS=--record``), and
committed as written. Before it the file held the figures of the closing
run R18, with which the release run R25's record check and R36's release
bars compared.
