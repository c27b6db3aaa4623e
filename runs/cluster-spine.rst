Top with two spine stages, planned repeaters and a balanced clock
=================================================================

These runs of 2026-12-25 took the top, with the second spine stage (RTL of commit 91b74bb), from synthesis
to its global route against the signed-off engine's views. Times are UTC. Slack is the flow's own, at the
slow corner; hold is at both corners. Trials a to d are builds of the top in folders of their own (the flow's
make with `CL` set), with the flow's scripts as they stood then. Trial-a has the RTL before the second stage
and a floorplan of its own; trials b to d start from the floorplan of 10:26, and trial-d's scripts are those of
commit 1f891d6.

Synthesis
---------

The second stage adds 229 flops and 172 inverters: 33,773 cells and 10,149 flops against 33,315 and 9,920
before (`make cluster-synth`, 10:03).

Placement and the spine's congestion
------------------------------------

The first placement with both stages (10:46, west strip 70 um) held the first stage in the west strip and
the second just west of column 2's first pin, and left the broadcasts to the placer's and the resize stage's
repair. A global route without rerouting passes on it (our probe, `global_route -congestion_iterations 0`)
overflowed by 67,672, nearly all of it in the spine east of the second stage (x 350 to 600 um, y 210 to
230 um), on the repair's nets (`net#`) and `u_spine.east_data`. The first pass put those nets' routes in the
spine's lowest rows, beside the south engines' pins, where a gcell of 0.57 um had a capacity of 3 and a usage
of 37:

::

    violation type: Horizontal congestion
        srcs: net:net14188 net:net14160 ... net:u_spine.east_data\[0\] ... net:u_spine.east_write_data\[59\]
        comment: capacity:3 usage:37 overflow:34
        bbox = (584.8200, 223.4400) - (585.3900, 224.0100) on Layer -

The broadcasts now get planned repeaters (flow/cluster/spine_repeaters.tcl): one repeater a bit before
every engine column after the first that the bit serves, in the spine's middle rows (six rows kept free at
each side), in the order of the pins, and the placer's repair leaves these nets whole. Each bit then has
one track along the spine and 651 repeaters in all (217 before each of columns 1, 3 and 4).

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - probe overflow
     - where
   * - 10:46
     - both stages, repair's repeaters
     - 67,672
     - spine east of the second stage
   * - 11:15 (trial-b)
     - planned repeaters
     - 2,004
     - spine at x 50 to 100 and 300 to 350 um, around the two stages
   * - 11:32 (trial-b)
     - the same after the clock tree
     - 3,099
     - the same, and the hub (x 20 to 40, y 180 to 200 um)
   * - 12:05 (trial-d)
     - each stage in the spine's rows over 40 um, hub over the whole strip
     - 1,183
     - around the second stage (x 300 to 340 um) and column 1's pins
   * - 12:18 (trial-d)
     - the same after the clock tree
     - 1,859
     - the same

In trial-b the first stage stood in a box 20 um wide and 40 um tall at the strip's east edge, so its 217 bits
narrowed from 40 um of height into the 11 um spine at x 70 um, and the probe overflowed there. In trial-d each
stage takes the spine's own rows over 40 um (the first at x 29 to 69 um, the second at x 300 to 340 um,
between column 1's last pin and column 2's first), and the west end no longer overflows.

The earlier runs' probes on placements with one stage gave 61,136 to 64,730 (runs/cluster-routing.rst).

Clock balance
-------------

The clock-tree stage now balances the tree that the tree command builds (flow/cluster/clock_balance.tcl), then
sets each engine's clock pin from the engine's view, before timing repair. Arrival at the core clock's flops
and latches at the slow corner, from the stage's report:

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - tree alone (ps)
     - after the balance (ps)
     - balance buffers
     - hold buffers
     - setup WNS (ps)
     - cells
   * - 04:45 (earlier build)
     - one stage, west strip 50 um
     - 931 to 1,094
     - (none)
     - 0
     - 6,486
     - -163.2
     - 46,064
   * - 10:18 (trial-a)
     - one stage, west strip 70 um
     - 960.2 to 1,123.4
     - 1,065.5 to 1,115.4
     - 273
     - 6,259
     - -43.7
     - 46,354
   * - 11:07
     - both stages, repair's repeaters
     - 928.5 to 1,091.0
     - 1,029.3 to 1,079.3
     - 747
     - 5,395
     - -43.8
     - 46,202
   * - 11:33 (trial-b)
     - planned repeaters
     - 856.0 to 1,036.6
     - 981.2 to 1,031.2
     - 561
     - 5,119
     - -60.2
     - 46,220
   * - 11:52 (trial-c)
     - planned repeaters, hub over the whole strip
     - 963.8 to 1,235.9
     - 1,172.6 to 1,222.7
     - 502
     - 6,866
     - -97.9
     - 47,989
   * - 12:18 (trial-d)
     - stages in the spine's rows, hub over the whole strip
     - 962.6 to 1,178.6
     - 1,117.9 to 1,167.9
     - 577
     - 5,673
     - -83.0
     - 46,939

The balance's buffers include each engine's tap chain. After it, every engine's clock pin lay within 3.7 to
13.9 ps of its target (the top flops' mean less 238.7 ps, the middle of the view's clock-tree arcs) in the
run of 11:07. The hold buffers did not fall with the spread as far as we expected: the paths that needed them
are mostly short register-to-register paths whose ends lie in different subtrees of the 50 ps window, and the
repair's margin (10 ps at both corners) comes on top. The remaining setup misses after the tree are
`m_axis_tready` into the merger's output skid (a 500 ps input budget) and, in trial-b, a register into
`u_hub.decide_engine[0]` (-60.2 ps) and `steer_read` into `u_hub.decide_mapped` (-34.2 ps).

Hub density
-----------

Our density check (scripts/check/density.tcl, 20 um tiles, at most 70% of the free row area) after the tree:

.. list-table::
   :header-rows: 1

   * - run
     - worst tile
   * - 11:07, hub beside the first stage over its whole height
     - 77.5% at x 20 to 40, y 180 to 200 um (2 tiles over)
   * - 11:33 (trial-b), the same hub box
     - 72.9% at x 20 to 40, y 180 to 200 um
   * - 11:52 (trial-c), hub over the whole strip above and below the first stage
     - 66.9% at x 320 to 340, y 220 to 240 um (the second stage); 64.0% in the hub
   * - 12:18 (trial-d), the same hub boxes, stages in the spine's rows
     - 66.9% at x 20 to 40, y 180 to 200 um; 66.4% at x 140 to 160, y 220 to 240 um

Scan shift
----------

Our scan shift simulation (`make check-scan-cluster`) on the netlist of trial-d's clock-tree database
(written by `write_verilog`, with the signed-off engine's netlist) shifted all 16 chains, 65,537 scan flops,
in 5,120 cycles: SCAN PASS. This is the first full top netlist built through the clock-tree stage that hangs
the clock pins that the tree command leaves open; the stage found none open in this build.

Global route
------------

The global route of trial-b (from 11:35) was still in its rerouting passes, at the 32nd of 50, at 12:20, when
it was stopped for trial-d's. The flow's global route of trial-d started at 12:20. Its passes took about a
minute each at first and three to five minutes from the 30th on: the 16th began at 12:34, the 30th at 13:04, the
40th at 13:41 and the 43rd at 13:54. The 50 passes ended at about 14:30 with overflow left: the router
then disabled the non-default rule of `core_clock` to reduce congestion (GRT-0273) and began another 50
passes, and it was at the 12th of those at 14:38. The stage's repair and second full pass would come after
them. The stage had not ended when the session's runs were stopped, so no overflow or timing figure of a
global route exists for this build.

A probe of five passes on the same database (13:18 to 13:57) showed where the overflow stays. After its five
passes the router disabled the non-default rule of a clock net in the west strip to reduce congestion
(`GRT-0273 ... clknet_0_u_regs.g_engine[5].g_counter[3].u_counter.high_clock`) and ran five more. It ended
with an overflow of 240, and 208 of its 216 congested gcells lie in the second stage's box (x 300 to 340 um,
y 220 to 240 um), on the nets into and out of that stage:

::

    M2             2382968        556188           23.34%             2 /  0 / 96
    M4             2239373        522788           23.35%             3 /  0 / 70
    M6             2429737        185326            7.63%             2 /  0 / 71
    Total         17321802       1906186           11.00%             8 /  0 / 240

    top net groups: net# 938, spine_net_# 571, u_spine.east_data[#] 381, u_spine.east_write_data[#] 222

The second stage's 229 flops and 205 inverters, their 217 nets in and 217 nets out, stand in 40 um of the
11 um spine. The stage may stand anywhere west of column 2's first pin. A placement with 60 um for each stage
(trial-f, 14:18, `CLUSTER_PLACE_SPINE_STAGE_WIDTH=60` on make's command line, not in the flow) lowered the probe
on the placement from 1,183 to 948, and around the second stage (x 260 to 340 um) from about 860 to 620, but
the first stage's wider box crowded the hub (184 in the strip at y 170 to 200 um). The second stage's box is
the place to work on next; the setting was left at 40 um.
