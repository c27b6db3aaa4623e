The register block above the ingress band (trial-q)
===================================================

trial-p's first pass (record "The top's clock: an engine trunk and one shared delay chain") found its densest
markers in the west strip's lower part, where global placement held the merger, the register block and the APB
front (4,759 cells spread evenly below the ingress band, y 0 to 171.1 um), while the strip above the band
(y 289.4 to 468.7 um) held only the three relays. trial-q holds the register block (`u_regs.*`, 2,595 cells:
the engines' event counters and the table and status registers) in the strip above the band, between the
relays, and leaves the merger and the APB front (2,164 cells) below it (commit 166e98c,
`CLUSTER_PLACE_NORTHWEST_CELLS`). Everything else is trial-p's: trial-m's floorplan database, the engine clock
trunk, engine-h2's views. Times are UTC, 2026-12-27.

The run
-------

Placement to global route in a build of its own, four threads on cores 0 to 3 (00:35 to 01:49; its first global
route stopped at 01:29 on a script that was edited under it, `invalid command name "}"`, and ran again from the
clock-tree database), then its first pass on 14 threads on cores 1 to 14 (from 01:50)::

    northwest block: 2595, held in the west strip above 289.416 um, between the relays
    ingress skid: 312, held in the west strip from 171.120 to 289.416 um
    southwest block: 2164, held in the west strip below 171.120 um

.. list-table::
   :header-rows: 1

   * - figure
     - trial-p
     - trial-q
   * - hold buffers, clock tree / global route
     - 2,850 / 771
     - 3,044 / 210
   * - setup WNS after the clock tree's repair
     - -29.6 ps (5 endpoints)
     - -257.2 ps (20 endpoints)
   * - setup WNS / TNS after the global route, failing endpoints
     - -58.0 ps / -322.7 ps, 15
     - -183.4 ps / -2,042.9 ps, 35
   * - hold WNS after the global route
     - +4.0 ps
     - -7.8 ps (`u_spine.read_chain[49]` into `table_read_data[49]`)
   * - global route wire length (second pass)
     - 1,097,967 um
     - 1,199,153 um
   * - clock rules given up, verdict
     - 1, FAIL
     - 0, PASS

The setup misses are the engines' event strobes into their counters, worst from `u_engine_4` (the eastmost
engine of the south row) into `u_regs.g_engine[4].g_counter[6].u_counter.step[1]`: the counters' first
registers now stand in the strip above the band, spread in name order over 180 um of height, and engine 4's
strobes cross the whole spine to reach them. Below the band with the merger none of them was among trial-p's
five worst paths, the fifth of which was at -25.5 ps.
The wire is 9% longer.

First pass
----------

`make cluster-route-first`, 14 threads on cores 1 to 14 (01:50 to 02:45), against trial-p's on the same thread
count:

.. list-table::
   :header-rows: 1

   * - workers done
     - trial-p
     - trial-q
   * - 60%
     - 0:39:49, 19,342
     - 0:29:25, 16,507
   * - 80%
     - 1:01:46, 19,482
     - 0:47:45, 16,722
   * - 90%
     - 1:10:19, 22,677
     - 0:50:58, 19,157
   * - 100%
     - 1:11:32, 22,690; 26,759 after the pass's check
     - 0:51:59, 19,175; 23,214 after the pass's check

::

    [INFO DRT-0267] cpu time = 11:26:22, elapsed time = 00:52:04, memory = 26612.80 (MB), peak = 30477.99 (MB)

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    622      0    435      0     41      0      5      0
    EOL                  0   1314      0    257      0    275      0     37      0     10      0      0
    Metal Spacing      122    765      0   1399      0   1136      0    173      0     25      0      1
    Recheck              6   1731      0   1337      0    756      0    174      0     33      0      2
    Short                0   2100     90    585     22   1046     36    147     13    141      3      0
    eolKeepOut           0   5967      0    988      0   1213      0    174      0     33      0      0

    wire after the pass: M2 308,944 um, M3 301,408, M4 294,574, M5 105,435, M6 77,707, M7 18,406 (1,106,475)

The pass took 28% less time (52 min against 72 min, 11 h 26 min of CPU against 14 h 13 min) and left 13% fewer
markers (23,214 against 26,759), with 10% more wire. The markers followed the register block: `make
cluster-drc-census` (02:46) puts the fifteen fullest 20 um regions in the strip from the band's top up (x 0 to
60 um, y 260 to 420 um: 9,690 markers), while the strip's lower part, where the merger now
stands alone, has at most 376 in a region (x 20 to 40 um, y 80 to 100 um) and the spine east of the strip is no
longer among the thirty fullest:

.. image:: cluster-markers-trial-q.png
   :alt: trial-q's first-pass markers over its global route's layout

So the register block is dense in wires wherever it stands, and the strip routes faster with its two blocks
apart. The block's placement is not finished: its event counters' first registers must stand near the spine,
where the engines' strobes arrive, or the strobes miss setup by up to 183 ps, and the block could share the
strip's height with the merger rather than fill the part above the band. Neither was tried.

The counters' first registers free (trial-r)
--------------------------------------------

`CLUSTER_PLACE_NORTHWEST_FREE=u_regs.g_engine*.u_counter.step*` leaves the 96 first registers of the event
counters free in global placement, the rest of the block held above the band as in trial-q (commit 6fd2e9d's flow
with the setting on the command line, placement to global route in a build of its own on 14 threads,
from 02:49). After the clock tree's repair (03:17) setup reads -116.1 ps (13 endpoints), against -257.2 ps in
trial-q and -29.6 ps in trial-p, worst again `u_engine_4`'s strobes into its counters' first registers
(`evt_bytes[0]` into `g_counter[2].u_counter.step[0]`). Its global route stopped at 03:24 in the repair's
incremental rerouting, as trial-o's had::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1040, 394) usage=65535 limit=3300

so trial-r has no global-route figures; the stage's `ROUTE_REPAIR_INCREMENTAL=0` was not tried at the top.

The cause is where the strobes leave the engines: the engine's floorplan puts its `match_*` and `evt_*` pins on
its south edge (`ENGINE_FLOOR_SOUTH_PINS`), so a south-row engine's strobes leave it along the die's south strip
and reach the west strip at its foot, and a north-row engine's (mirrored) along the die's north edge to the strip's
top. Below the band, beside the merger, the south row's counters stood where their strobes arrive; above it,
their strobes climb the whole strip. The block's counters belong by engine row: those of engines 0 to 4 below the
band, those of engines 5 to 7 above it, with the merger's per-engine buffers split the same way. That was not
tried.

The counters by engine row (trial-s)
------------------------------------

Commit 11bfa61 holds below the band, with the merger and the APB front, every register-block cell that only the
south row's `evt_*` pins reach within three register stages (the strobe registers, the counters' adders, both
halves and their clock gates), and keeps the rest of the block above it (`CLUSTER_PLACE_ROW_SOURCE_PINS`,
`CLUSTER_PLACE_ROW_STAGES`). The merger's buffers were not split. The build is new from synthesis (RTL of
af0abf1), on engine views made the same day from the engine's clock-tree stage of the same RTL (`make
engine-early-views`), so its figures are not exactly comparable with trial-p's to trial-r's, which read engine-h2's
final views. Seven threads on cores 8 to 14, placement 12:30 to 12:40, clock tree to 12:50, global route to
13:00, first pass 13:14 to 14:04::

    row split: 2965 cells reached only from the south row's evt_*
    northwest block: 1660, held in the west strip above 289.416 um, between the relays
    southwest block: 3099, held in the west strip below 171.120 um

.. list-table::
   :header-rows: 1

   * - figure
     - trial-q
     - trial-s
   * - setup WNS after the clock tree's repair
     - -257.2 ps
     - -30.8 ps (9 endpoints, `steer_index[0]` through the counters' read select into `u_regs.selected_low[1]`)
   * - setup WNS / TNS after the global route, failing endpoints
     - -183.4 ps / -2,042.9 ps, 35
     - -138.1 ps / -1,640.1 ps, 55
   * - hold WNS after the global route
     - -7.8 ps
     - -4.5 ps (`u_engine_1` into `u_spine.g_read[0].read_east[41]`)
   * - clock rules given up, verdict
     - 0, PASS
     - 0, PASS
   * - first pass: time, threads, markers
     - 52 min, 14, 23,214
     - 49 min, 7, 23,183

The strobes no longer fail. The global route's worst paths are now `u_engine_4`'s `match_data[55]` and
`[58]` into the merger's buffer for engine 4 (-138.1 and -88.9 ps): four BUFx3 repeaters along the south strip,
then a last wire of 320 ps with a 970 ps slew into the buffer's four entries. The southwest box takes its cells
in name order, so the APB front stands at its foot (y 1 to 4 um), the merger's per-engine buffers above it in
engine order (engine 4's at y 57 to 71 um) and the south row's counters above those (to y 171 um); the match
buses enter the strip at its foot and climb through the block. That order, with the south row's buffers put
first and nearest the foot, is the next change; it was not tried.

The first pass took as long on seven threads as trial-q's on fourteen (CPU 5 h 30 min), so the router's first
pass does not gain from more than seven threads here. Its markers sit in the west strip just above the band
(y 260 to 360 um: 10,703 of 23,183, with 1,442 in x 20 to 40, y 300 to 320 um), where the north row's counters
and the block's shared registers now stand with the ingress skid's top rows; 1,062 stand at y 140 to 160 um,
in the south row's counters. By type 35% are M2 end-of-line keep-outs, as before.

.. image:: cluster-markers-trial-s.png
   :alt: trial-s's first-pass markers over its global route's layout

The box's order below the band (trial-t, trial-u)
-------------------------------------------------

Both start from trial-s's floorplan database, seven threads on cores 8 to 14, the same engine views.
trial-t (commit 3ee35f9) gives the lowest rows of the box below the band to the first registers that the
south row's `match_*` pins reach (the merger's per-engine buffers, 1,215 cells), the farthest engine's lowest.
Engine 4's buffer then met, but its strobe registers, now above the buffers, missed by 126.1 ps. trial-u
(commit 76d8f0f, `CLUSTER_PLACE_ROW_FOOT_PINS := evt_* match_*`) puts the strobe registers (60 cells) lowest,
then the buffers::

    southwest block: 1275 cells of the south row's evt_* match_* at its foot

.. list-table::
   :header-rows: 1

   * - figure
     - trial-s
     - trial-t
     - trial-u
   * - setup WNS after the clock tree, failing endpoints
     - -30.8 ps, 9
     - -18.5 ps, 11
     - -44.3 ps, 14
   * - setup WNS / TNS after the global route, failing endpoints
     - -138.1 ps / -1,640.1 ps, 55
     - -126.1 ps / -375.2 ps, 9
     - -32.5 ps / -430.5 ps, 43
   * - worst setup path after the global route
     - engine 4's `match_data[55]` into its merger buffer
     - engine 4's `evt_steps[1]` into its strobe register
     - the merger's buffer 1 write pointer into the output register's `entry_data[1][0]`
   * - hold WNS after the global route
     - -4.5 ps
     - -0.2 ps
     - -31.3 ps (`u_merger.priority_mask[3]` into `match_credit[1]`)

In trial-u no port-to-register path from the south row misses. The setup misses are inside the merger, whose
buffers now stand 60 to 100 um below its output register; the clock tree's misses are the counters' read select
(`steer_index` into `u_regs.selected_low`), which spans both parts of the split block. The hold miss is a clock
skew of 215 ps at the fast corner between the merger's priority register (531.5 ps) and the match credit
register of engine 1 (746.5 ps), which the route stage's repair did not close; it was not looked into further.
Neither trial went on to a detailed route.
