Pin access: padded placement and the router's first pass
=========================================================

Both levels' first detailed-route passes leave most of their markers on M2 to M4 (end-of-line keep-out,
shorts, spacing), and both levels placed their cells abutted. These runs pad every cell in placement and judge
the result on a first pass. Times are UTC, 2026-12-26, from each build's `times.txt` and the router's own
progress lines.

The router's first pass alone
-----------------------------

`detailed_route -droute_end_iter N` runs passes 0 to N, so `-droute_end_iter 0` is the first pass alone, and
the marker file of `-output_drc` is written when the router stops. `-drc_report_iter_step 1` writes
`FILE-N.rpt` after each pass N from 1 on, never after pass 0. We checked both on the flow scripts' small
example design in a scratch folder outside the project (4 threads, 03:27 to 03:31):

::

    -droute_end_iter 0                           [INFO DRT-0195] Start 0th optimization iteration.
                                                 [INFO DRT-0199]   Number of violations = 63.
                                                 [INFO DRT-0198] Complete detail routing.       drc.rpt: 63 markers
    -droute_end_iter 1                           passes 0 and 1, 63 and 9                       drc.rpt: 9 markers
    -droute_end_iter 3 -drc_report_iter_step 1   passes 0 to 3, 63, 9, 8 and 0                  drc.rpt-1.rpt: 9,
                                                                                                drc.rpt-2.rpt: 8,
                                                                                                drc.rpt-3.rpt: 0

A second `detailed_route` on the saved first pass starts again at its own pass 0 with the wires in place (63
markers, then 49, 49, 49 and 0), so a first pass does not shorten a full route that follows it. The route stage
therefore stays one run, and the first pass is a stage of its own for trials: `ROUTE_FIRST_PASS=1` stops the
router after pass 0 (`make engine-route-first`, `make cluster-route-first`, database `5_2_first.odb`, markers
`5_2_first_drc.rpt`). `make engine-drc-census` and `make cluster-drc-census` count a marker file by type,
layer, 20 um region and source and draw the markers over the global route's layout. The route stage's markers
after each later pass come from `ROUTE_DRC_REPORT_STEP=1`. The detailed-route stage now fails when the router
wrote no marker file, where it used to count none.

Padding
-------

Every cell keeps one free site (54 nm) on each side whenever it is legalized, in detailed placement, after the
clock tree, in the global route's repair and in the ECO (`PLACE_PAD_DETAIL`), and two in global placement
(`PLACE_PAD_GLOBAL`), at both levels. Padding changes spacing, not area: the engine's utilization stays at its
target. With the engine's mean cell of about 9 sites after the global route, one site each side takes the rows
from 42% to about 52% of their length.

The engine
----------

Build engine-p1: the engine of af0abf1 with the flow of commit c672060 (64ae3d7's grid, scan-enable and bench
fixes, and the padding), from its floorplan, on eight threads pinned to cores 0 to 7, beside the top's trial
on cores 8 to 14. engine-b2 is the same engine and flow without the padding (2026-12-25 22:56 on, the same
cores).

.. list-table::
   :header-rows: 1

   * - stage
     - engine-b2 (abutted)
     - engine-p1 (padded)
   * - detailed placement, setup (ideal clocks)
     - +2.1 ps
     - -87.5 ps (`u_writer.read_index` into `held` and the write control)
   * - clock tree, setup / hold
     - +26.9 / +2.3 ps, 47,092 cells
     - +13.2 / +6.5 ps, 46,909 cells
   * - global route, setup / hold
     - -11.1 / +5.0 ps, 20 endpoints
     - -63.9 / +3.2 ps, 224 endpoints
   * - global route's hold buffers (18 ps margin)
     - 4,793 for 4,803 endpoints
     - 4,419 for 4,575 endpoints
   * - global route, overflow / verdict
     - 0 / PASS
     - 0 / PASS
   * - cells after the global route, utilization
     - 51,923, 55.1%
     - 51,644, 55.0%
   * - global route stage
     - 40 min
     - 34 min
   * - first pass
     - 45 min 15 s, 16,915 markers
     - 34 min 28 s, 15,842 markers
   * - second pass
     - 65 min 34 s, 3,474 markers
     - 57 min 40 s, 2,495 markers
   * - later passes
     - stopped in the third (engine-af0, the same engine with the older grid: 46, 26 and 5 minutes, to 0)
     - 37 min 45 s (1,928), 22 min 47 s (40), then four of under 2 minutes each (5, 4, 4, 0)
   * - whole detailed route
     - about 3 h 15 min (engine-af0)
     - 2 h 35 min 46 s (19 h 25 min of CPU), no violation left

The padding took the first pass's time down by a quarter and its markers by 6%. By type and layer (the router's
table, DRT-0199), the markers that padding should have removed, end-of-line keep-out on M2, did not move:

::

    engine-b2       M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl        0      0      0      0    196      0    219      0
    EOL              0    881      0    281      0     92      0     11
    Metal Spacing   66    470      0   1656      0    249      0    210
    Recheck          6   1841      0   1155      0    381      0     66
    Short            0   1351     56    458     17    207     28    132
    eolKeepOut       0   5451      0    910      0    489      0     36

    engine-p1       M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl        0      0      0      0    152      0    189      0
    EOL              0    952      0    221      0     67      0      3
    Metal Spacing   59    470      0   1508      0    201      0    184
    Recheck          3   1733      0   1164      0    367      0     45
    Short            0   1269     47    419     12    112     24    116
    eolKeepOut       0   5406      0    755      0    346      0     18

M3 and M4 lost 10 to 30% of their markers and M2 lost 3%. So the M2 end-of-line markers are not made by
neighbouring cells' pins. The engine's first pass writes no marker file in a full route, so their places are
read from the file after the second pass (below).

The setup cost is real. The global route's worst paths are the configuration inputs into `u_control`
(`cfg_write_data[59]` at -63.9 ps), which carry eight hold buffers each: the input's minimum delay of 0 counts
from the registers' mean clock arrival, the port flops' clocks arrive later than the mean, and the 18 ps route
margin calls for about 70 ps of delay at the fast corner, which is about 240 ps at the slow one. The padded
placement's longer wires took the last 50 ps of setup from these paths. The hold census of the same engine
(record "Engine hold buffers by cause") counts 1,119 hold buffers on port paths and proposes no change for them.

The top
-------

Build trial-l: the top with the flow of commit c672060 (padding, and a placement that held only the ingress
skid's cells at the ingress pins, leaving the hub, the merger and the register block to the placer), against
the engine views of engine-af0, on seven threads pinned to cores 8 to 14. trial-k is the same top without
padding, with the hub, merger and register block held in boxes in the strip's lower 290 um.

.. list-table::
   :header-rows: 1

   * - stage
     - trial-k (abutted, boxes)
     - trial-l (padded, placed freely)
   * - detailed placement, setup (ideal clocks)
     - -744.2 ps
     - -434.9 ps
   * - clock tree, setup / hold
     - -34.3 ps / after repair
     - -332.8 / +1.4 ps
   * - global route
     - -25.4 / -26.7 ps, verdict PASS
     - stopped in its repair (GRT-0229); again without repair: -347.6 / -158.4 ps, overflow 41, verdict FAIL
   * - first pass (seven threads)
     - 2 h 28 min (15 h 51 min of CPU), 35,822 markers
     - 1 h 31 min (10 h 06 min of CPU), 21,692 markers

Placed freely, the merger's per-engine record buffers moved out along the south strip toward their engines
(the merger's registers from x 7.8 to 537.3 um, against 1.9 to 60.7 um in trial-k), and the round-robin select
into the merger's output register missed setup by 395 ps after the tree, which repair took only to 230 ps. The
global route's repair then stopped the stage:

::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (79, 391) usage=65535 limit=3400
    Error: global_route.tcl, 66 GRT-0229

This is the error that the route settings' comment records from an earlier spine. For the marker question
alone, the global route was run again without its repair (`CLUSTER_ROUTE_REPAIR=0`, 04:38 to 04:44), and the
first pass went on from it. Its timing is not a candidate. The placement script now holds the merger and the
register block in the strip below the ingress band again, and leaves only the hub free; that version has not
been run.

Where the engine's slow passes leave their markers
---------------------------------------------------

The engine's second pass took 57 min 40 s and left 2,495 markers (engine-b2: 65 min 34 s, 3,474). Its marker
file (`5_2_route_drc.rpt-1.rpt`, `make engine-drc-census ENGINE_DRC=...`) puts them here:

::

    Lef58EolKeepOut on M2        840   33.7%        x 60-80, y 40-60       255   10.2%
    Metal Spacing on M3          479   19.2%        x 60-80, y 60-80       186    7.5%
    Lef58SpacingEndOfLine on M2  167    6.7%        x 40-60, y 40-60       162    6.5%
    Lef58EolKeepOut on M3        148    5.9%        x 0-20, y 200-220      105    4.2%
    Recheck on M2                142    5.7%        x 60-80, y 20-40        89    3.6%

    source objects: signal nets only 1,974 (79.1%), a signal net and a supply net 490 (19.6%)

Only 88 of the 2,495 lie within 2.5 um of a memory (65 within 1 um), so the markers that the slow passes work
on are not at the memories' pins, and the macro grids' missing halo (commit c458cdf), which puts core straps
beside those pins, is not their cause. A quarter of them sit in one 40 x 40 um region of the central column
(x 40 to 80, y 40 to 80 um), and a line of them follows one M5 strap pair at x = 68 um, where a fifth of all
markers involve a supply net: the pairs' via stacks to the rails (a landing pad on M3 at every row) take M2 and
M3 tracks. The region holds 3,100 cells, 2,154 of them unnamed logic of the two read ports' compare and
crossbar, 157 port registers, 260 hold and 184 placement buffers (`engine-p1/5_1_grt.odb`, cell centres in
x 50 to 78, y 40 to 75 um). That is the step loop's crossbar, the engine's densest wiring, and the engine's
global placement is timing-driven but not routability-driven.

.. image:: engine-markers-pass2.png

The region at x 40 to 90, y 30 to 90 um:

.. image:: engine-markers-loop.png

The next engine trial (engine-s2, record "Engine scan chains by clock gate") spread the crossbar by
routability-driven placement, with the scan chains stitched by clock net, which removed about 5,600 hold
buffers. Its first pass left as many markers as this one (16,427), so routability-driven placement is not the
remedy and was not kept.

The top's first pass
--------------------

The first pass on trial-l's global route (without repair) ran from 04:44 to 06:18 on seven threads, with the
engine's route on the other eight (peak 26.2 GB, beside the engine's 19.9 GB). It left 39% fewer markers than
trial-k's in 62% of the time, and its slow stretches shrank alike:

.. list-table::
   :header-rows: 1

   * - workers done
     - trial-k elapsed, markers
     - trial-l elapsed, markers
   * - 10%
     - 0:09:54, 10,044
     - 0:08:31, 5,262
   * - 30%
     - 0:40:37, 10,684
     - 0:20:42, 6,173
   * - 50%
     - 0:45:22, 20,992
     - 0:29:22, 10,914
   * - 70%
     - 1:34:27, 26,517
     - 0:57:13, 13,502
   * - 90%
     - 2:27:07, 31,771
     - 1:28:59, 15,921
   * - 100%
     - 2:28:32, 35,822 after the pass's check
     - 1:31:34, 21,692 after the pass's check

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    380      0    324      0     31      0      3      0
    EOL                  0   1051      0    183      0    235      0     12      0      5      0      0
    Metal Spacing      118    560      0    917      0    939      0     88      0     12      0      0
    Recheck              9   2532      0   2017      0    824      0    203      0    120      0     49
    Short                0   2140     62    451     12    828     31    103      8    111      3      1
    eolKeepOut           0   5397      0    715      0   1101      0     99      0     18      0      0

Against trial-k, M2 fell from 13,912 to 11,680, M3 from 7,605 to 4,283 and M4 from 9,852 to 3,927. This time
the marker file was written (`5_2_first_drc.rpt`) and read (`make cluster-drc-census`):

.. list-table::
   :header-rows: 1

   * - where
     - markers
     - share
   * - west strip (x below 70 um)
     - 11,926
     - 55.0%
   * - spine east of the strip (y 215 to 240 um)
     - 7,372
     - 34.0%
   * - south strip
     - 2,314
     - 10.7%
   * - elsewhere (channels, the pocket, over the engines)
     - 80
     - 0.4%

In the strip the markers spread evenly over its width (1,191 to 2,081 in each 10 um column, none crowded at the
west edge's ports) and gather in its middle height, y 200 to 320 um, where the hub now stands, level with and
just above the spine. The fullest 20 um regions are in the spine, x 120 to 240 um (1,523 at x 160 to 180 um), and
in the strip at y 240 to 300 um (about 500 each). Only 6% of the markers involve a supply net, so the strip's
M2 to M5 via stacks are not the main cause there, and the west edge's M4 ports are not either. The densest 20 um
tile of trial-l's global route holds 50.8% of its free rows in cells (x 0 to 20, y 240 to 260 um; our density
check, record "Tile density ceiling from the engine"), against the engine's 84.3% that routed cleanly. What the top's wiring in
these regions has that the engine's lacks is the global route's layer adjustment: the engine's router leaves a
quarter of every layer's tracks unused (0.25), the top's 15% on M2 and M3 and 5% above, set so that the spine's
global route fits. The global route then packs wires that the detailed router cannot realize; shorts (3,634) and
rechecks (5,754) are where it failed to. The spine east of the strip, with about a fifth of the strip's area,
holds as many shorts as the strip (1,601 against 1,572) and 2,072 of the rechecks.

.. image:: cluster-markers-first.png

The strip and the spine's west half (x 0 to 280, y 120 to 340 um):

.. image:: cluster-markers-west.png

A ten-pass probe of trial-l's clock-tree database at the engine's adjustment, 0.25 on every layer (`make
cluster-probe STAGE=4_1_cts CLUSTER_ROUTE_ADJUSTMENT=0.25`, one thread, 06:29 to 07:24), was still removing
overflow after 55 minutes, nine rounds into its extra iterations, and had given up the non-default rule of eight
clock nets (seven of them the register block's counter clocks, GRT-0273); it was stopped there without its
report. So the top's demand does not fit the engine's adjustment as placed, and the adjustment cannot simply be
raised.

Next changes, in order: the merger and register block held in the strip again (done in the placement script,
not yet run), the spine's and the strip's layer adjustment raised toward the engine's with the spine's demand
lowered to fit, and the pocket's lesson applied to the spine west of column 1, where most of its markers lie.

The merger held again, the hub free (trial-m)
---------------------------------------------

trial-m is the top with the placement of commit 3962b22 (the ingress skid held at its pins, the merger and
register block held below the ingress band, the hub free), on engine-p1's final views, in a worktree at commit
93d439b on cores 8 to 14 (2026-12-26 10:34 to 11:46 to its global route). Its global route ended both rounds
without overflow and without a dropped non-default rule (trial-l's repair had stopped on GRT-0229), with setup
-98.3 ps (`steer_read` into the hub's decision registers, a path that carries ten hold buffers and whose capture
clock arrives 176 ps before its launch clock on the second round's parasitics) and hold -161.7 ps (`s_axis_tdata`
into the ingress skid, whose clock the second round puts 195 ps after the reference register at the fast corner).
Its full detailed route started at 12:37 on seven threads beside the engine's and was stopped at 14:04, at 80% of
its first pass, to leave the memory to the engine's ECO (the two took 47 GB of 47). Its first pass against
trial-l's, same thread count:

.. list-table::
   :header-rows: 1

   * - workers done
     - trial-l elapsed, markers
     - trial-m elapsed, markers
   * - 10%
     - 0:08:31, 5,262
     - 0:08:44, 7,133
   * - 30%
     - 0:20:42, 6,173
     - 0:23:27, 7,757
   * - 50%
     - 0:29:22, 10,914
     - 0:27:38, 14,524
   * - 70%
     - 0:57:13, 13,502
     - 0:54:27, 18,116
   * - 80%
     - not printed
     - 1:21:19, 18,126
   * - 90%
     - 1:28:59, 15,921
     - stopped

At each point trial-m holds a third more markers than trial-l, so holding the merger and register block below the
band again, with the hub placed freely, does not relieve the strip; its marker file was not written, since the
pass did not end. The spine's and strip's layer adjustment remains the next change (top/route).

The padded engine to sign-off
-----------------------------

engine-p1 went on from its route, in a worktree at commit 3962b22 (the engine's flow of c672060) on cores 0 to
7: the ECO (06:53 to 07:21) started from setup -66.5 ps and hold +2.0 ps on its extraction, resized 454 cells
(251 of them to a faster threshold), added 16 slew and 78 hold buffers, changed 345 cells and rerouted 518 nets
with no violation left; then the reroute (11 min), the power ECO, the final database, GDS and views (07:40).
From floorplan to views the chain took 4 hours 8 minutes, 2 hours 36 minutes of it in the detailed route.
Its whole sign-off run (`signoff run signoff/rex_engine.toml -j 8`, 07:40 to 08:15, cores 0 to 7) ended:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst _44549_/B 0.3599 ns (at most 0.32), _44480_/B2 0.3367 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.045108 ns (at least 0), in_data[55] to u_writer.entry_q[347]$_DFF_P_/D; 57 of 15047 endpoints miss, by 0.5656 ns in all
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       15 of 20 items passed
    SIGNOFF FAIL rex_engine (not signed off): 25 passed; failed: slack, electrical, record

Three of the four failures of the last sign-off run are gone: the scan enable's pins are no longer over the slew
limit, the bench passes at gate level, and the static drop is 0.417% (2.92 mV) against 0.6%, with the row-end
strap pairs. Hold is +7.3 ps at FF, power 35.52 mW on the specified memory basis (an estimate), mutants 86.7% and
95% in control. The record check fails because this run's figures were not written to runs/signoff.csv, which
holds the engine signed off at 0bb93b5; a passing run would record them.

The setup miss is the port paths of the global route again. `in_data[55]` fans out to entries of the write
buffer whose clocks arrive from 233 ps (this one, 52 ps before the registers' mean of 285.5 ps, from which the
input delay counts) to later ones, for which the route stage's hold repair put five buffers on the shared input
wire. The ECO met setup on its own extraction (+0.1 ps), but its hold pass, which may break setup, and the
reroute of 518 nets left 57 endpoints over. The four slew misses are x1 gates (AND3x1, OR3x1) whose nets the
reroute lengthened. Neither is caught because the flow's last repair comes before the reroute. The port
flops' clock spread, against a minimum input delay of 0 from the mean, is the cause to remove: the hold
buffers that it calls for sit on inputs that also have to meet 0.70 ns of external delay.
