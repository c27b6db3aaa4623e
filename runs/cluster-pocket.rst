Top with the second spine stage in a pocket
============================================

These runs of 2026-12-25 (times UTC) took the top from its floorplan toward its detailed route with the
second spine stage moved off the spine into a pocket of the channel west of column 2. Every trial is a
build of the top in a folder of its own (the flow's make with `CL` set), against the signed-off engine's
views, whose outline and pins the current engine keeps. Slack is the flow's own at the slow corner; hold is
at both corners.

What stood in the congested box
-------------------------------

The last global route of the spine's earlier layout (trial-d) left 208 of the 216 congested gcells of a
ten-pass probe in the second stage's 40 um box. Our box count (flow/cluster/box_count.tcl) on trial-d's
clock-tree database, for the spine's own rows in that box (x 300 to 340 um, y 223.83 to 234.90 um):

::

    cells                           count   area um2
    clock buffer                       57       9.35
    hold buffer                        60       4.37
    other buffer or inverter          234      19.00   (217 of them the stage's output inverters)
    read chain                         10       3.65
    repair buffer                      41       4.93
    spine stage flop                  217      79.10
    tap and endcap                     51       1.49
    all                               671     121.98   (27.6% of the box)

    nets with a pin inside            886
    nets crossing east-west           147
    free horizontal tracks            670   (M2 290, M4 230, M6 150 between the straps)

The stage's cells were not dense by area, but each of its 217 bits ended a wire from the west and began
one to the east inside the box, beside the scan links and the clock between them. Without the stage the
spine there carries the 147 nets that pass through and the stage's 217 outputs, about 364 against 670
tracks (about 570 after the router's adjustment), so the spine itself has room and the broadcast fields
stay on it.

The pocket
----------

The channel west of column 2 is 27 steps of the 0.432 um engine grid (11.664 um), the other three channels
of the south row 2.16 um, and the west strip 69.552 um (floorplan of 15:31, report `2_2_columns`). Rows
stay in that channel within 19.98 um of the spine on either side (x 313.632 to 325.296 um, between the
engines' 1.08 um halos), and the stage's 434 cells are held there in bit order, 218 south and 216 north of
the spine (placement log of 15:52). The pocket's grid has M1 and M2 rails, the M5 pair of the top's 10.8 um
pitch that falls there and, since the review of the pocket (doc/design_review.rst row 25), a pair 1.6 um
inside each halo, with the M6 straps that join them to M7 (grid stage of 16:00 in a scratch build; trial-g
itself has only the middle pair, trial-j all three). The picture is trial-j's global-route database around
the pocket (x 290 to 350 um, y 190 to 270 um): the engines in grey with their M6 straps, the stage's flops
in green in three columns on each side of the spine, buffers in orange, and the pocket's three M5 pairs in
red.

.. image:: cluster-pocket.png

Probes and the route's layer adjustment
---------------------------------------

Every placement and clock-tree database was probed with the route stage's own rule (flow/common/route_probe.tcl,
at most ten rerouting passes, no overflow and no non-default rule dropped):

.. list-table::
   :header-rows: 1

   * - run
     - database
     - adjustment
     - probe
   * - 16:12 (trial-g)
     - placement, pocket
     - 0.15
     - pass, no overflow after 4 passes
   * - 16:47 (trial-g)
     - clock tree
     - 0.15
     - fail: overflow after 9 passes, `clknet_0_u_hub.u_table.g_entry[194].entry_clock` lost its rule
       (GRT-0273), then GRT-0183 (heap underflow) stopped the router
   * - 16:52 (trial-g)
     - clock tree, no rerouting passes
     - 0.15
     - 9,286 of overflow, 7,589 on M6 and 1,132 on M4, in the spine and over the engines beside it from
       x 220 to 320 um
   * - 16:55 (trial-g)
     - clock tree
     - 0.05
     - pass after 6 passes
   * - 17:03 (trial-g)
     - clock tree
     - M2 and M3 0.15, M4 to M7 0.05
     - pass after 7 passes
   * - 17:09 (trial-j)
     - placement, pocket, skid change
     - M2 and M3 0.15, M4 to M7 0.05
     - pass after 3 passes

The clock tree added 377 hold buffers, 58 clock buffers and 62 other buffers to the spine west of the pocket
(x 220 to 313 um), where the placement had 693 cells with 916 nets and the tree 1,194 cells with 1,408
nets (box counts of 3_place and 4_1_cts). 254 of those hold buffers sit on the engines' outputs into the
read chain, 99 on logic into registers (hold census of that box). M2 and M3, where the pins are reached, keep
the adjustment of 0.15; M4 to M7 take 0.05, and the probe passed.

The clock tree
--------------

.. list-table::
   :header-rows: 1

   * - run
     - clock tree
     - setup ps
     - hold ps
     - cells
     - register arrival, ps
   * - 12:18 (trial-d)
     - spine layout before the pocket
     - -83.0
     - +4.9
     - 46,939
     - 1,117.9 to 1,167.9
   * - 16:41 (trial-g)
     - pocket
     - -61.7
     - +5.8
     - 46,394
     - 1,029.6 to 1,079.6 (220 balance buffers)

Both miss setup only on `m_axis_tready` into the merger's output skid. The tree builder, given the engines'
clock pins with their views' insertion delay (272 ps at the slow corner), balanced every register to them:
it inserted 146 delay buffers, and the registers' mean lies near 1.04 ns. A trial (trial-i, 16:19) built
the tree without the macros' insertion delay: the registers' mean fell to 691 ps, but the engines' pins
then stood about 180 ps later than the mean less their view latency, and moving each engine's tap up the
tree, one buffer a round, only lengthened its wire (530 to 880 ps after eight rounds). The engines would
need a clock branch of their own, and the flow keeps the tree as it was.

Hold buffers by cause
---------------------

Hold census (flow/cluster/hold_census.tcl) of the clock-tree databases; a chain's ends are the driver past
buffers and inverters, and the pin that it feeds:

.. list-table::
   :header-rows: 1

   * - from, to, kind
     - trial-d, buffers
     - trial-g, buffers
     - trial-j, buffers
   * - register to register, shift
     - 1,236
     - 1,329
     - 1,543
   * - engine to logic, functional
     - 1,088
     - 966
     - 895
   * - port to logic, functional
     - 951
     - 868
     - 826
   * - logic to register, functional
     - 693
     - 683
     - 624
   * - register to logic, functional
     - 680
     - 635
     - 537
   * - logic to logic, functional
     - 620
     - 550
     - 295
   * - engine to register, functional and shift
     - 301
     - 270
     - 129
   * - other
     - 112
     - 132
     - 303
   * - all
     - 5,681
     - 5,433
     - 5,152

The shift links already run through the flops of one clock gate together. What is left comes from the
tree's on-chip variation: the registers and the engines' internal registers are clocked through about a
nanosecond of tree each below the clock mux, and the SDC's 5% early and late derates then open about
100 ps between launch and capture on every path that crosses branches, at the slow corner as at the fast.
The ports' budgets count from one register at the mean arrival, so every port path crosses branches too.
The tree's cause (the engines' insertion delay carried into every register) was tried and not removed
(trial-i above); the counts stand as listed in signoff/pending.

`m_axis_tready`
---------------

After trial-d's tree, `m_axis_tready` reached `u_merger.output_ready` through the port buffer, seven hold
buffers and five gates (AO21, OR2, OA21, AO21, AND3) and missed by 83.0 ps. The hold buffers follow from
the port's zero minimum delay and the tree's variation, and the five gates from the skid buffer's next-state
logic, in which `out_ready` entered at the start. The skid buffer now computes each next state with and
without a release and lets `out_ready` only choose between them at the end (rtl/top/rex_skid_buffer.sv).
The new version is sequentially equivalent to the old one (scripts/check/equiv_rtl.sh at WIDTH 4 and 77,
16:27; the same check fails on a copy whose ready ignores a release). Trial-j is the top with that change
(synthesis of 16:29, 33,798 cells). On trial-j's global-route database, with placement estimates,
`m_axis_tready` keeps +6.7 ps of setup into `u_merger.output_ready` and +4.0 ps of hold: the path has five
hold buffers and four gates after the port buffer (OA21, OR3, OA21, OA211), since synthesis does not see the
port's late arrival, and the budget of 500 ps is unchanged.

Global route
------------

The flow's global route of trial-g's clock-tree database (17:07 to 17:33, ten rerouting passes a round,
adjustment 0.15 on M2 and M3 and 0.05 above) ended its first round without overflow after seven passes,
repaired setup from -80.3 to +5.2 ps and hold with 341 buffers, and ended its second round without overflow
after nine passes, with no non-default rule dropped (verdict `PASS global route: overflow 0 (limit 0),
non-default rules dropped 0`). On the second round's parasitics setup reads -73.3 ps (23 endpoints, all
`m_axis_tready` of the skid before its change) and hold -20.3 ps, on engine read data into the read chain
(`u_engine_5/cfg_read_data[49]` into `u_spine.read_chain[369]`): the round moved wires after the repair,
and the ECO on the routed database is there for such misses.

The second segment (review row 26) holds on that database with placement estimates for its wires: the
worst path into `u_engine_4` has +166.7 ps (`u_spine.east_valid[4]` through three placement buffers to
`in_valid`), into `u_engine_3` +238.0 ps and into `u_engine_2` +320.5 ps, at the slow corner.

Trial-j's clock tree (17:23, with the skid change) misses setup by 17.2 ps at the slow corner on five
paths from `steer_read` into the hub's decision registers, and `m_axis_tready` is no longer among the
misses; hold +6.0 ps, 46,840 cells, 879 balance buffers, registers from 1,052.2 to 1,102.2 ps. Its probe
passed after eight passes.

Trial-j's global route (17:33 to 17:59) passed its verdict too: no overflow after six passes in the first
round and nine in the second, no rule dropped, 554 hold buffers in its repair. On the second round's
parasitics setup reads -45.8 ps (24 endpoints: `steer_read` into the hub's decision registers, up to
-45.8 ps, and `u_engine_4`'s `evt_hops` into its counters, up to -28.5 ps) and hold -33.7 ps (engine read
data into the read chain, and `u_engine_1/cfg_idle`). Its detailed route started at 18:00 on seven threads,
beside the engine's.

The early views
---------------

The engine of af0abf1's early abstract, written from its power grid stage (`make engine-early-views`,
2026-12-25 17:33, build of its own), is byte for byte the signed-off engine's final abstract, on which every
trial above was placed. The top's check of the final abstract against the early one
(`$(CL)/stamps/abstract_match`) passes on that pair and fails on a copy whose outline is one grid step wider.

The south row's record run and the return paths
-----------------------------------------------

On trial-j's global-route database, with placement estimates for the wires (our timing probe, slow corner
for setup, both corners for hold), the south row's longest run, from `u_engine_4` along the south strip to
the merger and the counters, keeps +9.7 ps into the merger's buffer gates (`match_*`) and +13.4 ps into
the counters (`evt_*`); `u_engine_3` keeps +15.7 and +106.5 ps. The global route stage's own report, on
its second round's parasitics, has `u_engine_4/evt_hops[2]` into its counter missing by 28.5 ps. The return
paths hold with room: `in_credit` and `cfg_idle` of `u_engine_4` keep +165.3 and +172.8 ps, and the read
chain's acknowledges and data more than +500 ps, with hold between +11.1 and +96.7 ps. The relay register
for the south row is not added on estimates that meet; the routed top's extracted figures decide it.

The detailed route
------------------

Trial-j's detailed route (seven threads, beside the engine's on eight) spent 8 minutes on pin access and
then began its first pass at about 18:09: 10% of it done after 16 minutes with 13,510 violations, 20% after
19 minutes with 14,140, and no further step reported in the next 42 minutes, with its threads about two
thirds busy and 20 GB of memory. It was stopped at 19:04 to leave the machine to CI, so the top has still
not been detail-routed; its first pass alone was heading for well over an hour.

Scan shift
----------

Our scan shift simulation (`make check-scan-cluster`) on the netlist of trial-j's global-route database
(written by `write_verilog`, with the signed-off engine's netlist) shifted all 16 chains, 65,537 scan flops,
in 5,120 cycles: SCAN PASS (2026-12-25 19:47), so the chains run through the pocket's flops intact.
