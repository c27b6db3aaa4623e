Engine hold buffers by cause
============================

The engine of af0abf1, as rebuilt in the engine-b2 build (record "The engine of af0abf1 toward sign-off", section
Second rebuild), carries 11,106 hold buffers after its global route, 21% of its 51,923 cells. The clock tree
stage's repair put in 6,309 of them at a 10 ps margin and the route stage's repair 4,797 at 18 ps. The 4,096 of
that record's first build are the route stage of the engine-af0 build. We counted the buffers by the path that
each one pays for, with our census (flow/engine/hold_census.tcl), on engine-b2's `4_1_cts.odb` (written 2026-12-25
23:09 UTC) and `5_1_grt.odb` (23:50). The census ran on 2026-12-26 from 04:21 to 04:24 UTC, with the environment
that `make -n engine-run ENGINE_BUILD=... STAGE=... SCRIPT=flow/engine/hold_census.tcl` prints, one thread
(`KIT_THREADS=1`, `openroad -threads 1`) under `nice -n 10`, and both corners read as the clock tree stage reads
them.

::

    [INFO RSZ-0046] Found 4457 endpoints with hold violations.        (clock tree, 10 ps)
        final |       0 |    6307 |            0 |    +3.6% |  10.007 |   0.000 | u_marks.g_row[68].row_q[2]$_DFFE_PP_/SI
    [INFO RSZ-0046] Found 4803 endpoints with hold violations.        (global route, 18 ps)
        final |       0 |    4793 |            0 |    +2.6% |  18.008 |   0.000 | g_slot[5].u_slot.entry_q[14]$_DFF_P_/SI
    11106 named hold*, timed at the fast corner on global route parasitics, hold uncertainty 10.000 ps, repair margin 18 ps
    14558 worst paths carry them, 64 found by a path through the buffer

How the census reads a buffer
-----------------------------

Each buffer is given the worst fast-corner hold path through it. No buffered endpoint is worse at the slow corner
in either database (their least slow-corner slack is 23.1 and 33.0 ps). On that path the census reads the capture
clock's arrival less the launch clock's after reconvergence pessimism (the skew), the path's delay without its
hold buffers (its own delay) and the library hold time. A port path launches at the registers' mean clock arrival,
from which the SDC counts the port budgets. From these it works out how many whole buffers of the path's own mean
buffer delay the stage's margin calls for, as built, without a late capture clock, without the margin, and without
either. The model gives 6,173 buffers for the 6,309 of the clock tree and 10,605 for the 11,106 of the route, so
it reads the repair closely. The clock tree database is timed on placement parasitics and the route database on
its global route, as the two stages were.

.. list-table:: Hold buffers by class, fast corner. Skew and own delay are medians over the buffered paths, in ps.
   :header-rows: 1

   * - class
     - clock tree: buffers
     - skew, own
     - without late clock
     - without margin
     - global route: buffers (route stage)
     - skew, own
     - without late clock
     - without margin
   * - scan link
     - 4,710
     - 12.4, 28.6
     - 2
     - 1,556
     - 8,909 (4,199)
     - 9.5, 29.9
     - 4,388
     - 1,670
   * - between two clock gates
     - 4,545
     - 12.4, 28.6
     - 0
     - 1,523
     - 7,391 (2,846)
     - 11.6, 29.8
     - 3,254
     - 1,596
   * - ungated, other leaf
     - 143
     - 10.5, 30.5
     - 0
     - 29
     - 711 (568)
     - 4.4, 32.0
     - 361
     - 69
   * - one gate, other leaf
     - 16
     - 6.4, 29.3
     - 0
     - 0
     - 147 (131)
     - 1.8, 29.8
     - 122
     - 1
   * - one leaf buffer
     - 0
     - 
     - 
     - 
     - 653 (653)
     - 0.2, 29.6
     - 648
     - 0
   * - memory input
     - 753
     - 22.6, 52.9
     - 383
     - 586
     - 937 (184)
     - 34.7, 65.6
     - 475
     - 635
   * - register to register
     - 22
     - 38.2, 45.7
     - 0
     - 5
     - 141 (119)
     - 41.9, 60.7
     - 8
     - 22
   * - port to register
     - 824
     - 24.0, 16.0
     - 266
     - 567
     - 1,119 (295)
     - 31.0, 19.2
     - 368
     - 663
   * - all (scan input ports included)
     - 6,309
     - 
     - 651
     - 2,713
     - 11,106 (4,797)
     - 
     - 5,237
     - 2,992

Scan links
----------

Three buffers in four stand on scan links after the clock tree and four in five after the route, and the chain
order makes their need. The chains are stitched by placement alone (flow/common/scan_stitch.tcl), so 4,213 of the
6,940 links join flops under different clock gates, or a gated flop and an ungated one. At the clock tree those
links carry 4,545 of the 4,710 scan-link buffers, and the capture flop's clock is late on every buffered link. The
1,536 links within one leaf buffer take none. Without the late capture clock the links would need 2 buffers at the
clock tree's 10 ps, because the SDFH flop's clock to QN at the fast corner (about 29 ps with its wire) covers its
4.7 ps hold time, the 10 ps uncertainty and that margin on its own.

At the route's 18 ps that is no longer so. Hold time, uncertainty and margin come to about 33 ps, so a link needs
a buffer even within one leaf (653 buffers on 677 such links). Without a late capture clock the route database
would still need 4,388 scan-link buffers, and without the margin 1,670.

.. list-table:: Scan links by the clock branches of their two flops
   :header-rows: 1

   * - relation
     - links
     - buffered after the clock tree
     - buffered after the route
   * - one leaf buffer
     - 1,536
     - 0
     - 677
   * - one clock gate, other leaf
     - 198
     - 16
     - 139
   * - ungated, other leaf
     - 991
     - 161
     - 601
   * - two clock gates
     - 4,213
     - 3,346
     - 4,085

The densest 20 um tiles are the scan links' (841, 801 and 564 buffers at x 80 um, y 120, 100 and 80 um in the
route database). The north tiles hold the port buffers of `in_data` (x 0 to 40 um, y 200 um) and the write data of
the front-end memories (x 20 and 80 um, y 180 um).

Memory inputs
-------------

The memories' inputs carry 753 buffers after the clock tree and 937 after the route. 772 of the 937 are at the
four memories outside the step loop: the byte buffer 327, the context store 269 and the class maps 53 and 123. The
banks have 165. The macros' clock pins hang on the register tree's leaves through a buffer of their own
(`CTS_DETACH_MACROS`). At the fast corner that buffer and its 25 fF pin add 25 to 35 ps after the tap, so the
macro pins' late clock arrives at 203.5 to 251.8 ps and the registers' early clock at a median of 179.8 ps. The
context store, tapped on a late branch, reads a median skew of 42.2 ps. The kit's flat 50 ps hold time at the
macros' inputs makes most of the rest. The banks' worst inputs, mostly address pins, hold -0.7 to +51.2 ps of
setup at the slow corner, so the banks' later clock serves the step loop. The other four memories keep at least
377 ps of setup into them and 311 ps out of them.

The route margin
----------------

The model needs 10,605 buffers in the route database at 18 ps, 7,782 at 12 ps, 6,794 at 10 ps and 2,992 at zero
margin. Of the route stage's own 4,797, it needs 4,535 at 18 ps and 1,965 at 10 ps, so about 2,570 pay for the 8
ps above the clock tree's margin, 2,450 of them on scan links.

The 18 ps is the ECO's 12 ps and the 6 ps that the route's second pass once took off the worst endpoint. Scan
links lose much less on the way to extraction than memory and port paths do. On engine-af0, which has a routed
database, every endpoint's fast-corner hold slack was read on its global route (2026-12-25 16:28) and again on the
routed database with the ECO's own extraction (19:45):

.. list-table:: Change of hold slack from global-route estimates to extraction (engine-af0), ps
   :header-rows: 1

   * - class
     - endpoints
     - median
     - tenth percentile
     - worst
     - under 12 ps after extraction
   * - scan link
     - 6,940
     - -0.6
     - -2.0
     - -16.0
     - 13
   * - memory input
     - 866
     - -2.3
     - -8.2
     - -17.6
     - 21
   * - port to register
     - 7,887
     - -4.4
     - -10.4
     - -22.1
     - 22
   * - register to register
     - 6,595
     - +1.3
     - -1.9
     - -16.2
     - 4

On engine-b2 the second routing pass left 301 links below 18 ps and 12 below 12 ps (worst +7.6 ps). The worst
endpoint (+5.0 ps) is a memory input.

Proposed changes
----------------

We propose three changes and have made none of them. The estimates below use the census model and the per-link
rates of each clock relation on engine-b2's tree, not new runs.

1. Chains ordered by clock gate, as the top's chains are (flow/cluster/scan_chains.tcl). The flops of one clock
   net before the tree are stitched together, and the groups are taken nearest first. Stitched so on engine-b2's
   placement and tree, the chains have 309 links between gates against 4,213, and 4,087 links within one leaf. The
   scan-link buffers come to about 600 at the clock tree (4,655 in the model today) and about 4,090 in the route
   database (8,601). The scan wire grows from 14.1 to 24.3 mm (flop to flop, Manhattan), about 2% of the route's
   449 mm. A second stitch by leaf after the tree brings about 410 and 3,580, with 27.2 mm.
2. Scan links repaired at the route with a margin of their own, 14 ps, which is the ECO's 12 ps and the links'
   tenth-percentile loss of 2 ps. The route's first hold pass leaves the SI checks out, and a pass at 14 ps
   follows. With the first change the route database would carry about 2,330 scan-link buffers. On engine-af0's
   extraction 157 links ended below 16 ps, so about that many would come to the ECO, against 13 today.
3. The four memories outside the step loop tapped one level above their leaf, about 15 to 20 ps earlier. The model
   gives 471 to 422 buffers at their inputs after the clock tree instead of 656, and 617 to 536 after the route
   instead of 744. The banks keep their tap.

Together these would leave about 4,200 hold buffers in the route database instead of 11,106. The 1,119 on port
paths stem from the port budgets, which count the minimum input delay of 0 from the registers' mean arrival while
the port flops' clocks arrive a median 31 ps later. Whether the top can give the engine a later hold budget is for
flat timing to show, and nothing is proposed for them here.

Scan links: the global route's estimate against the extraction (2026-12-26)
---------------------------------------------------------------------------

Change 2 above rests on how far a scan link's hold moves from the global route's estimate to the extraction.
That was read on engine-h1 (the engine of the current flow, chains stitched by clock net): the hold slack of all
6,940 SI pins at the fast corner, once on its global-route database (5_1_grt.odb, routed again globally in the
probe, global-route parasitics) and once on its detailed route with the ECO's extraction (5_2_route.odb with
5_3_eco_start.spef), the same netlist, both probes on four cores each (19:16 to 19:22 UTC). Extracted less
estimated:

::

    mean -0.50 ps, median -0.53 ps; 1st percentile -3.03 ps, 5th -1.79 ps, 10th -1.44 ps, 90th +0.50 ps;
    worst -14.2 ps, best +11.1 ps
    SI pins below 18 ps: 120 estimated, 309 extracted; below 12 ps: 1 and 3; worst 11.8 and 11.2 ps

So the estimate of a scan link is within 3 ps of its extraction for 99 in 100 links, and the route stage's
18 ps margin for them is 3 ps over the ECO's 12 ps margin plus that tail. A margin of 15 ps at the route
(`ENGINE_ROUTE_SCAN_HOLD_MARGIN=15`) was tried on engine-h1's clock-tree database in a build of its own (engine-h3,
global route only, commit 25821b6, cores 0 to 7, from 19:23): its first hold pass, in the functional
mode with `scan_en` held at 0, found the same 4,789 endpoints as engine-h1's and inserted the same 3,988 buffers,
ending at 18.001 ps on u_writer.entry_q[518]'s SI pin. Holding the scan enable at 0 does not take the SI checks
out of that pass, so they are repaired at the functional 18 ps margin before the scan pass with its own margin
runs, and the setting alone changes nothing. The build was stopped after that pass (21:17). Change 2 needs the
first pass to leave the SI pins out; that is not written yet.

The SI pins out of the functional pass (engine-h4, engine-h5)
-------------------------------------------------------------

Commit e65a36a has the route stage's functional hold pass leave every SI pin out (`set_false_path -hold` to
them, taken back with `unset_path_exceptions` after the pass), so that the scan pass repairs them at
`ENGINE_ROUTE_SCAN_HOLD_MARGIN`, now 15 ps. On engine-h1's clock-tree database in a build of its own (engine-h4,
cores 0 to 7, 22:05 to 22:35), the functional pass then found 918 endpoints with hold violations instead of
4,789, and the incremental global router, rerouting the nets that the pass changed, stopped inside it::

    scan inputs left out of the functional hold pass: 6940
    [INFO RSZ-0046] Found 918 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -42.318 | -2829.247 | u_control.write_data[43]$_DFF_P_/D
    [ERROR GRT-0183] Net net6184: heap underflow during 3D maze routing.

The error comes from the global router while it reroutes incrementally during the repair; the top's trial-o
stopped at the same point with GRT-0228.
The route stage now takes `ROUTE_REPAIR_INCREMENTAL`: at 0 the repair runs without incremental routing, the
changed nets have no global route until the stage's full second pass routes them all, and that pass's
parasitics give the stage's report. engine-h5 is that global route (`ENGINE_ROUTE_REPAIR_INCREMENTAL=0`) on the
same database, pinned to core 0 beside the top's detailed route (23:17 to 00:50)::

    scan inputs left out of the functional hold pass: 6940
    [INFO RSZ-0046] Found 918 endpoints with hold violations.
        final |       0 |     213 |            0 |    +0.6% |  18.007 |   0.000 | u_flows.u_context.g_32x46.u_macro/wdata_in[32]
    [INFO RSZ-0032] Inserted 213 hold buffers.
    [INFO RSZ-0046] Found 1714 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -33.248 | -58.261 | u_control.write_data[40]$_DFF_P_/SI
        final |       0 |       4 |            0 |    +1.0% |  -0.667 |  -0.667 | u_control.write_data[40]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4 hold buffers.

So the functional checks alone took 213 buffers at 18 ps, against 3,988 for them and the scan links together.
But the scan pass stopped after four buffers, when it could not bring u_control.write_data[40]'s SI pin above
-0.667 ps, and left the other scan links where they were: 1,714 endpoints under 15 ps, most of them above 0 ps
(total -58.3 ps). After the stage's second full routing pass its report read setup -85.5 ps (72 endpoints;
engine-h1 -152.7 ps) and hold -14.8 ps, with 9,264 buffers. Why the repair could not go on at that pin was not
found. A probe of engine-h5's global-route database on placement estimates (core 0, 2026-12-27 01:56) reads
that SI pin at +39.5 ps at the fast corner, with three hold buffers behind `buffer_write_word[2]`, so the stuck
figure rests on the global-route parasitics of the repair. Without incremental routing the nets that the repair
makes have no route while it runs, which may be why its estimate did not move; that was not checked, and engine-h5
changed two things at once (the SI pins apart and the repair without incremental routing). The engine therefore keeps its scan links in the functional pass (`ENGINE_ROUTE_SCAN_APART = 0`) and its
incremental repair, as engine-h1 and engine-h2 were built; the top, whose two margins are equal, repairs them
apart (trial-p).

What was not checked
--------------------

None of the three changes has run, so the figures above are estimates. A new stitch changes the placement a little
and the tree with it, and the scan shift simulation, the route's congestion with the longer scan wire and the
ECO's work at 14 ps are not known. Only the functional mode was timed. The SI checks stand for the shift mode,
where hold does not depend on the period. The census was seen to fail on a database without hold buffers
(`3_place.odb`: `no instance matches hold* in .../3_place.odb`), on a wrong name pattern (`HOLD_PATTERN='hld*'`)
and on a pattern that names logic cells (`_38100_ matches _3810* but is a OA222x2_ASAP7_75t_L, not a buffer`),
each with exit status 1 and no report written.
