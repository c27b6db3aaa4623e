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
more of its width. The global route's adjustments stay as they were (M2 and M3 at 0.15, M4 to M7 at 0.05).

Trial-k, from the same floorplan: placement 23:02 to 23:24 (the fullest 20 um tile of the placed logic at 42%,
against up to 60% in trial-j after its route; still little logic at x 60 to 70 um), clock tree to 23:40 (4,548
hold buffers, setup -34.3 ps), global route to 23:58 (verdict PASS; setup -25.4 ps on 5 endpoints, hold -26.7 ps),
then the first pass on seven threads (cores 8 to 14) beside the engine's route and CI, 2026-12-26 00:04 to 02:33:

.. list-table::
   :header-rows: 1

   * - workers done
     - elapsed
     - markers (trial-j, 14 threads)
   * - 10%
     - 0:09:54
     - 10,044 (13,510)
   * - 20%
     - 0:11:47
     - 10,644 (14,140)
   * - 30%
     - 0:40:37
     - 10,684 (14,168)
   * - 40%
     - 0:44:01
     - 20,900 (27,963)
   * - 50%
     - 0:45:22
     - 20,992 (28,036)
   * - 60%
     - 1:30:46
     - 26,237 (35,955)
   * - 70%
     - 1:34:27
     - 26,517 (36,266)
   * - 80%
     - 2:21:36
     - 26,565 (36,287)
   * - 90%
     - 2:27:07
     - 31,771 (43,790)
   * - 100%
     - 2:28:32
     - 31,761, and 35,822 after the pass's own check (47,396)

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1452      0    709      0     88      0     10      0
    EOL                  0      0   1467      0    595      0    631      0     89      0     10      0      3
    Metal Spacing      169      0   1096      0   2689      0   2755      0    226      0     66      0      5
    Recheck              0      0   1606      0   1175      0    864      0    336      0     76      0      4
    Short                0      1   3119    163   1107     36   2432     68    180     25    226      4      6
    eolKeepOut           0      0   6624      0   2039      0   3170      0    441      0     48      0     12

The spread placement left 24% fewer markers (35,822 against 47,396: M2 13,912 against 18,948, M3 7,605 against
10,714, M4 9,852 against 12,223) and took 15 h 51 min of CPU against 18 h 37 min. The pattern is the same: the
same stretches are slow (20 to 30%, 50 to 60% and 70 to 80% took 29, 45 and 47 minutes) and the markers arrive at
the same progress lines, each about a quarter fewer. So the spread helps, but the west tiles' cost is not the
cells' density alone.

The placement itself shows why the spread was small (`cluster-west-strip.png`, trial-k's global-route
database, x 0 to 160 um: logic in blue, flops in green, buffers in orange, the first engine column in grey).
The placement script holds the hub's 4,073 cells in the strip between the ingress pins' band, y 171.1 to
289.4 um, and the merger's and register block's 4,759 below 171.1 um, so all of the strip's logic stands in its
lower 290 um; the strip's upper 180 um, beside the north row, holds only the three north relays (61 cells each
at y 309, 367 and 433 um). A lower target density can only spread the logic within those boxes. Letting the hub
and the register block use the strip's whole height, with the ingress band as a preference rather than a fence,
is the next placement change; it has not been made.

.. image:: cluster-west-strip.png

The whole top of trial-k after its global route, for its place in the die (`cluster-spread.png`):

.. image:: cluster-spread.png

The marker file was not read this time either: with `-drc_report_iter_step 1` the router wrote no file after
its first pass (none in the build folder or elsewhere when the second pass had started, 02:34), and the run was
stopped at 02:35, at the start of its second pass, for the session's end. The places of the markers therefore
remain the inference above. What is left to try, in order: read a first pass's markers (a run whose last pass is
the first, with the option's behaviour checked on a small block first), then, by what they show, the pin access
at the west edge's 300-odd M4 ports, the strip's M2 and M3 adjustment, and the M2 to M5 via stacks of the
strip's grid.
