.. ============================================================================
.. 08_fill.rst  Fill of run R3 for the density rules
.. ============================================================================

==============================
Run record: fill of run R3
==============================

1 Fill
======

The GDS of run R3 broke seven density rules of the kit's density deck and
no other rule. Run R3f refilled R3's routed GDS (14_final.gds, copied to
build/fill_s3) with the recipe of make gds as it now stands. The kit's seal
ring script and its TopMetal1 and TopMetal2 fill run first. flow/fill.py then
fills Metal1 to Metal5, Activ and GatPoly as plain shapes of the top cell.

Every cell of a fixed 5 um grid (cells 1.2 um apart) gets one Metal shape. A
cell that is wholly free gets a 3.0 um square. A partly free cell is filled
to the outline of its free part, opened to 1.0 um width, so that the gaps
between routes in the core are used. The free area keeps 0.42 um from drawn
metal and pins (MFil.c) and 1.0 um from TRANS (MFil.d), and it leaves out the
memories on Metal1 to Metal4. The kit's memory layouts cover those layers to
37-48% and their abstracts block them, while Metal5, TopMetal1 and TopMetal2
hold nothing in the memories and are filled over them. Parts with 45 degree
edges (corner cells) are dropped, and so is any shape that breaks MFil.a1,
MFil.b or the 5 nm grid after the opening.

Activ and GatPoly fill must stay off every cell, so it goes only into the
area outside all instances (975,119 um2, of which 822,874 um2 is the ring
between core and pads and 152,245 um2 the channels and halos of the core).
The margin to the instances is 1.8 um, because NWell reaches 0.62 um past the
outline of the pad cells and GFil.e needs 1.1 um. The main tile is a GatPoly
square of 4.8 um beside an Activ bar of 3.4 x 4.8 um, 0.6 um apart, on a
9.6 x 5.6 um pitch (42.9% GatPoly, 30.4% Activ). Smaller tiles of either layer
fill the strips that are left.

The kit's seal ring script hands its width to the ring's Y axis, so R3's ring
was 2,506.14 um wide and 2,506.08 um high on a die of the opposite sides. The
die's height now goes in as the width, and the ring's boundary (39/4) equals
the die.

2 Diagnosis of R3
=================

The density deck (log of R3's sign-off) gave these global figures:

.. code-block:: text

    Activ      Density % = 34.99%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 11.71%  [Min = 15.00%]
    Metal2     Density % = 34.84%  [Min = 35.00%,  Max = 60.00%]

and the worst window of M2Fil.h was:

.. code-block:: text

    window_bbox_um    : (800.000,400.000) - (1600.000,1200.000)
    ratio_percent     : 12.818
    limit_percent     : 25.000 (min)

Windows are 800 um square and step by 400 um, with a last row and column on
the top and right edges (36 windows). flow/density_map.py measures every layer
as the deck counts it, and it gave the deck's counts exactly (8, 8, 5 and 8
windows on Metal2 to Metal5). Every window that missed has its lower left
corner at 400, 800 or 1200 um in both axes and lies mostly over standard
cells. Drawn metal in them is 11-22% on Metal2 to Metal4 and 5-13% on Metal5.
The kit's fill added only 0.5-3.8% on Metal2 to Metal4 and 4-13% on Metal5.
Its squares (3.5 um on a 5.0 or 5.5 um pitch, then 1 um on a 2.5 or 3.0 um
pitch) sit on one grid for the whole die, and the smallest needs a clear,
grid-aligned square of 1.84 um. The gaps between
routes in the core are strips of a few tracks at arbitrary places, and most
of them hold no such square. The windows over the memories passed, since
their layouts fill Metal1 to Metal4 and the kit filled Metal5 over them, and
so did those over the pad ring and corners, where the pad cells' metal is
dense.

Activ and GatPoly fill went only outside the instances, and R3's tile (Activ
3.4 um square, GatPoly 5.0 x 1.4 um bar on a 6.6 x 8.0 um pitch) reached
21.9% Activ and 13.3% GatPoly there. Drawn GatPoly is 10.04% of the die, so
the fill must add 5% of the die, which is about a third of the open area.

3 Results
=========

The density of each layer over the die and in its worst window, before and
after, is given in the following table. Figures are from
flow/density_map.py on R3's GDS and on R3f's. The die figures agree with the
deck's log of each run to 0.01%.

========== ============ ======== ========= ============ ======== =========
Layer      Limit        R3 die   R3 worst  Window min   R3f die  R3f worst
========== ============ ======== ========= ============ ======== =========
Activ      35-55%       34.98%   31.47%    25%          36.43%   32.40%
GatPoly    15%          11.71%   8.45%     none         16.45%   14.23%
Metal1     35-60%       41.95%   29.41%    25%          46.11%   40.11%
Metal2     35-60%       34.84%   12.82%    25%          38.55%   28.87%
Metal3     35-60%       42.63%   15.91%    25%          49.55%   30.36%
Metal4     35-60%       44.14%   16.36%    25%          50.09%   30.84%
Metal5     35-60%       42.14%   13.68%    25%          52.66%   37.17%
TopMetal1  25-70%       47.50%   27.84%    none         47.50%   27.84%
TopMetal2  25-70%       45.42%   38.01%    none         45.42%   38.01%
========== ============ ======== ========= ============ ======== =========

The densest window of R3f is 62.01% (Metal4), against the 75% of MFil.k, and
the densest Activ window is 43.76% against 65%.

The kit's decks were run on R3f's GDS in the form of R3's sign-off commands,
in deep mode, and their counts are given in the following table. The fill
rules of the extra rules were run from a one-off deck in the build folder
that repeats the kit's maximal deck for the fill layers (AFil.a, a1, b, i,
GFil.a, b, c, f, j, MnFil.a1, b, d, TMnFil.a, b, d) and adds a 5 nm grid check
of the fill. It flagged all three faults of a planted test layout.

========================================================= ======= ======= ========
Deck                                                      Threads Time    Markers
========================================================= ======= ======= ========
density.drc (all density rules, M2.j among them)          4       290 s   0
ihp-sg13g2.drc, fill tables (AFil, GFil, MnFil, TMnFil)   2       200 s   0
ihp-sg13g2.drc, sealring table                            4       150 s   0
extra fill rules (one-off deck)                           2       18 s    0
flow/tm2_spacing.drc (TM2.bR, own)                        default 6 s     0
========================================================= ======= ======= ========

On R3f's first fill, before parts with 45 degree edges were dropped, the fill
tables found 260 MnFil.c markers at the corner cells. The fill takes 52 s at
four threads (seal ring 4 s, kit's TopMetal fill 5 s, flow/fill.py 43 s with
0.58 GB), where R3's recipe took about 2.5 minutes by its log times.

4 Timing
========

Sign-off's help says that parasitics are extracted afresh in the openroad
session of each mode and corner, with the flow's IHP rules, and that fill
may be added to the GDS alone. Its configuration gives 14_final.odb as the
database and kinneret_chip.gds as the GDS. The metal fill is in the GDS only,
so the coupling of the fill, at 0.42 um from signal and supply lines, is not
seen by the extraction that sign-off times. Its effect was not estimated.

5 Not run
=========

The main deck was run only for its fill and seal ring tables, the extra
rules only for the fill layers, and the offgrid table not at all (the fill
itself was checked on the 5 nm grid). LVS and the rest of sign-off were not
run on R3f. The fill has not been run by make gds on a fresh route.
