Top detailed route: the first pass, its cause and the fix
=========================================================

First pass on the whole machine
-------------------------------

Run of 2026-12-25 21:26 to 22:55 UTC, alone on the machine: `flow/common/detail_route.tcl` on trial-j's global
route (the database of 17:59, verdict PASS: no overflow, no rule dropped; runs/cluster-pocket.rst), 14 threads
pinned to cores 1 to 14, `CLUSTER_ROUTE_ITERATIONS=1` to bound it. Pin access took about a minute (cached from
the earlier run) and track assignment one; the first pass then took 1 hour 24 minutes (18 h 37 min of CPU, all
14 threads busy throughout, 19 to 30 GB). The router's own progress lines:

.. list-table::
   :header-rows: 1

   * - workers done
     - elapsed
     - markers
   * - 10%
     - 0:05:49
     - 13,510
   * - 20%
     - 0:07:25
     - 14,140
   * - 30%
     - 0:23:13
     - 14,168
   * - 40%
     - 0:26:05
     - 27,963
   * - 50%
     - 0:26:45
     - 28,036
   * - 60%
     - 0:48:52
     - 35,955
   * - 70%
     - 0:51:35
     - 36,266
   * - 80%
     - 1:19:09
     - 36,287
   * - 90%
     - 1:23:19
     - 43,790
   * - 100%
     - 1:24:10
     - 43,816 (47,396 after the pass's own check)

The same first pass on seven threads beside the engine's route (2026-12-25 18:00 to 19:04) printed the same
13,510 and 14,140 markers at 10% and 20%, and had not reached 30% 42 minutes later.

Markers after the first pass, by type and layer (the router's table, DRT-0199):

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1821      0    785      0    108      0     10      0
    EOL                  0   2047      0    946      0    876      0    135      0     21      0      1
    Metal Spacing      150   1525      0   3437      0   2957      0    343      0     96      0      2
    Recheck              0   1388      0   1136      0    775      0    226      0     54      0      1
    Short                0   5012    283   1962     69   2978     84    234     25    277      4      8
    eolKeepOut           0   8976      0   3233      0   4637      0    672      0     99      0      3

That is 18,948 on M2, 10,714 on M3 and 12,223 on M4, against 1,610 on M5, 547 on M6 and 15 on M7: the lower
layers, where cells' pins are reached, and not the layers that cross the engines (M7) or the top's straps (M6
and M7). The engine's own first passes, on 52,000 cells in 25,600 um2, left 15,104 to 16,497.

The run had to be stopped without its marker file: `-droute_end_iter 1` runs two passes (0 and 1), the file is
written only at the end, and the second pass would have taken hours more. So the markers' places were not read
from a file in this run. `detailed_route.tcl` now takes `ROUTE_DRC_REPORT_STEP`, which writes the file after
every pass, and the next first pass is read from it (below).

Where the markers came from
---------------------------

This part is reasoning from the router's order, not a reading of the markers' places. The router's first pass
cuts the die into tiles of 7 x 7 gcells (0.57 um gcells, so about 4 um; 177 x 118 tiles) and takes them in
four interleaved groups (even and odd columns and rows), each group column by column from the west. Each group
is a quarter of the tiles, so the progress lines at 0, 25, 50 and 75% mark the start of a group at the die's
west edge, and 5% of all tiles is the west fifth of the die (about 140 um) in one group. The slow stretches
(0 to 10%, 20 to 30%, 50 to 60% and 70 to 80%) each hold a group's start, and the markers arrive in the same
stretch or the next one (markers are counted when a batch of tiles ends, so that a slow batch's markers can
show at the next progress line): 13,510 in the first tenth, about 13,800 between 30 and 40%, about 7,900 between 50 and 60%
and about 7,500 between 80 and 90%, against 21 to 630 in each of the other stretches. The second and fourth
groups' slow stretches hold only their first 5%, so the time and the markers come from the tiles within about
140 um of the west edge: the west strip (0 to 69.6 um) and the west end of the spine and of the south and north
strips beside engine column 0. The engines' area (M7 over their abstracts, the top's M7 straps) and the pocket
west of column 2 (x 313 to 325 um) lie in the stretches with few markers.

The placement that the route started from (trial-j's global-route database, cells counted by their area in 20 um
tiles): the west strip holds 6,676 of the top's 7,646 um2 of cells, and the column x 20 to 40 um is the fullest,
with 60% of its tile's area at x 20 to 40, y 180 to 200 (1,517 cells), 58%, 56% (1,695 cells at y 80 to 100),
52% and 50% in the next tiles, while x 60 to 70 holds 468 um2 over the strip's whole height. That is about four
cells a square micron in the fullest tiles, against two in the engine. The placer held the hub, the merger and
the register block in the strip at a target density of 0.60, and their connections to the west-edge ports and to
each other drew them into the strip's west half.

Fix and the next first pass
---------------------------

The top's placement target density is 0.40 (`CLUSTER_PLACE_DENSITY`), so that the strip's logic spreads over
its whole width. The global route's adjustments stay as they were (M2 and M3 at 0.15, M4 to M7 at 0.05), since
the markers are on the layers where the pins are, and the spine's overflow set those values. The change is
judged on trial-k, from placement to the first pass, with the first pass's marker file read by
`flow/common/drc_census.py` (types, layers, 20 um regions, source objects) and drawn over the layout.
