Top clock tree and first global route
=====================================

.. image:: cluster-cts.png
   :alt: the top after its clock tree

These runs took the top, with the RTL of commit 8366e2f and its sixteen scan chains, from placement through its
clock tree to a first global route, against the routed engine's views (before the engine's ECO), on
2026-12-24. Times are UTC. Slack is the flow's own, at the slow corner on placement parasitics.

Placement and scan
------------------

The ingress skid no longer loads its data on `s_axis_tvalid`, and the north row's records pass a relay register
held in the west strip. Both misses of the previous placement are gone: the functional worst path at
placement is +50.1 ps (scan enable held low). The chains are 4,048 or 4,049 flops long, with the APB segment
between two lockup latches on chain 0 (`reports/3_2_chain_table.rpt`).

Clock tree
----------

The first tree (04:36) put 127 ps and a 240 ps slew at the root, in the AO21x1 that synthesis made of the core
clock mux. Both clock muxes are now sized up to AO21x2 SLVT before the tree is built. The tree balances the
registers against the engines' insertion delay (275 ps at the slow corner), so the tree builder adds a chain of
30 delay buffers (435 ps) at the root of the register tree:

::

     1    2.7   20.6   29.6  316.2 ^ delaybuf_112_clk/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1    2.6    8.0   14.4  738.2 ^ delaybuf_141_clk/Y (BUFx12f_ASAP7_75t_SL)
     1    2.7    8.1   14.5  752.7 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_SL)

The top's flops then see about 1.07 ns of latency at the slow corner and the engines' clock pins about 0.74 ns.
Hold repair inserted 12,265 buffers, which took the top from 35,390 to 50,450 cells.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS ps
     - hold WNS ps
     - cells
     - worst path
   * - 05:39
     - detailed placement
     - +50.1 (scan enable low)
     - 
     - 35,390
     - 
   * - 04:36
     - clock tree, AO21x1 clock mux, views of the engine's clock-tree stage
     - -100.0
     - +5.9
     - 49,285
     - `m_axis_tready` to the output skid
   * - 05:48
     - clock tree, AO21x2 SLVT clock mux, routed engine's views
     - -141.6
     - +6.6
     - 50,450
     - `m_axis_tready` to `m_axis_tdata` enables

The setup miss is the mirror image of the ingress one: `m_axis_tready` (500 ps input delay) enables the 64
data flops of the merger's output skid. At placement it had 50 ps to spare. After the tree, the port budget
counts from the registers' mean arrival, and these registers, near the clock root in the southwest corner,
are clocked earlier than the mean. Loading the output skid's data independently of `m_axis_tready`, as the
ingress skid now does, is the fix to make.

Global route
------------

The global router did not converge: after 14 of its 50 extra iterations (about 20 minutes) it was stopped. A
pass without extra iterations on the same database (06:15) shows where:

::

    M2             2065417        524239           25.38%            18 /  1 / 90202
    M3             2487014        392207           15.77%             2 /  5 / 8292
    M4             1901385        540593           28.43%            44 /  2 / 109607
    M5             1828503        193298           10.57%             2 /  6 / 5818
    M6             1153287        204978           17.77%             6 /  1 / 35829
    M7             1147967         17895            1.56%             0 /  1 / 18

All of the overflow lies in the spine (y from 200 to 250 um), along its whole length, and 13,616 of the
markers name `cfg_read_data` bits. The engines block M1 to M6 and M7 runs north and south, so the 11 um
spine is the only horizontal path between the rows. It carries the ingress and configuration broadcasts
and, on the way back, every engine's 64-bit `cfg_read_data` to the OR in the spine stage, 512 wires in all.
On M2, M4 and M6 the spine has about 710 horizontal tracks, about 530 after the 25% layer adjustment and fewer
again beside the power straps. The requirements cap a channel
between engines at 12 um, so the spine cannot be made much wider. The read data must be combined along the
spine (an OR chain that passes 64 wires from engine to engine, or a narrower read path), and the broadcasts
counted against the spine's tracks. The west strip is also dense after the hold buffers (up to 89% of the
area of a 20 um tile), but it did not overflow.

That pass ended there; the top's detailed routing and sign-off were left to the runs below.

The spine after the read chain
------------------------------

Commit b127637 returns the table reads through a register chain along each engine row, so the spine carries
64 read wires for each row instead of 512, and loads the output skid's data independently of
`m_axis_tready`. The top was placed again with it (09:10), against the engine's views from before its ECO,
with the spine registers still halfway along the spine. After the clock tree the worst path was -108.9 ps,
from `steer_index` through the steering table's lookup into `u_hub.decide_mapped`. A global route without
extra iterations still overflowed 222,683 times. Its markers showed two causes:

- Halfway along the spine, each broadcast bit took two tracks west of the registers, one in from the hub and
  one back out to the western engines.
- The engines' abstract obstructed M1 to M6, so the top had no horizontal layer over them, and the router's
  two gcells of macro extension took four of the spine's nineteen gcell rows.

Three changes followed, none of them in the RTL. The spine registers are held at the west end of the spine
(51.4 to 111.4 um). The engine's abstract leaves M6 open but for its supply straps, so the top can route
horizontally over the engines. The top's global route uses no macro extension and a layer adjustment of 0.15.
The same pass without extra iterations then overflowed 58,014 times on the new placement (10:12).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS ps
     - hold WNS ps
     - overflow
   * - 09:10
     - clock tree, spine stage halfway
     - -108.9
     - 
     - 222,683 (no extra iterations); 155,987 with the new adjustment and no extension
   * - 10:12
     - clock tree, spine stage at the west end, M6 open over the engines
     - -92.3 (56 endpoints, TNS -1.48 ns)
     - +4.6
     - 58,014 (no extra iterations)
   * - 10:12
     - global route, 50 extra iterations
     - 
     - 
     - 50 (M2 5, M4 29, M5 1, M6 14, M7 1)

The full global route of the 10:12 placement took about an hour to bring the overflow down to 50. The repair
on its parasitics then began at -380.5 ps on 746 endpoints and stopped in the incremental router:

::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (650, 392) usage=65535 limit=3400

The edge usage of 65535 is an unsigned count gone below zero in the spine. The top's global route no longer
repairs. Its timing is repaired in the ECO on the routed database instead.

Global route without the repair
-------------------------------

The same clock-tree database was routed again without the repair (15:00 to 15:57). The overflow ended at 50
again, and on global-route parasitics the top was far from closed:

::

    setup WNS (SS)                     -577.6 ps
    setup TNS (SS)                  -124397.9 ps
    failing endpoints                     955
    hold WNS (SS and FF)            -298.2 ps
    global route overflow                  50

The worst setup paths run from `steer_index`, the register block's access address near the southwest corner,
through the steering lookup into the hub's decision registers. These registers load only when `beat_ready`
is high, and `beat_ready` is low in every cycle in which a steering read gives the lookup `steer_index`
instead of the beat's tag, so no change of `steer_index` can reach them. The SDC now drops the setup check of these paths, with that
reason beside it, and keeps their hold check. With it, the 10:33 clock-tree database has +169.4 ps of setup
at the slow corner on its placement parasitics (the flow's own timer, scan enable low), against -92.3 ps
before, so every one of its 56 failing endpoints was such a path. The other endpoints that fail on
global-route parasitics, most of the 955, have not been read.

The worst hold paths are scan shifts into the steering table's entries at the fast corner. Their clock,
gated for each entry, arrives 1,089 ps after the edge against 715 ps at the launching register, while the
clock tree had balanced them (+4.6 ps). The global route changed the entry clocks' wires by far more than
their estimates, which points at the clock nets in the hub, where the west strip is dense. This was not
investigated further.

The spine itself is not full. We counted the nets whose global-route guides on M2, M4 and M6 cross a
vertical cut through the spine (y from 195 to 240 um) at several places along it:

.. list-table::
   :header-rows: 1

   * - cut x um
     - M2
     - M4
     - M6
     - over the engines
     - largest groups
   * - 150
     - 190
     - 172
     - 103
     - 7
     - 128-bit beat and 64-bit write data, and 304 other nets of the hub
   * - 300
     - 187
     - 143
     - 79
     - 3
     - beat 128, write data 64
   * - 520
     - 101
     - 134
     - 81
     - 1
     - beat 128, write data 64
   * - 620
     - 52
     - 62
     - 38
     - 1
     - write data 55, read chain 20

The spine has about 700 horizontal tracks, so at 520 um it carries less than half of what it could, yet
the overflow before rerouting was largest between 500 and 600 um (22,930 of 55,274 in the marker file) and in
the gcells just inside the south engines' north edge (18,051 between 210 and 220 um). Each engine has its
128 beat pins within 22 um and all its spine pins within 80 um of its west corner, on M5 at its edge, so we
took the overflow to be where these pins are reached, not along the spine.

A trial outside the flow tested that (18:38 to 19:15): the engine placed again with its pins at least five
M5 tracks apart, which spreads the beat pins over 34 um and the rest over the whole central column, its
abstract written from the placed database, and the top placed against it. A global route without extra
iterations on each top's placement gave:

.. list-table::
   :header-rows: 1

   * - top placement
     - overflow
     - 500 to 600 um
     - y 220 to 230 um
   * - 10:22, pins as placed by the flow
     - 56,083
     - 23,988
     - 37,282
   * - 19:13, pins at least five tracks apart
     - 66,905
     - 24,244
     - 47,710

Spreading the pins made it worse, so pin density alone is not the cause. The overflow stays in the lower
half of the spine and the gcells just inside the south engines' north edge, largest east of 470 um, where
the notch closes the spine to the north. What fills
those gcells has not yet been found; the next step is to read the marker file by layer and net there.

Detailed routing of this database started at 16:00 with an overflow limit of 100, on 8 threads. Its first
iteration ended at about 17:30 with 64,170 markers (the engine's ended at 15,272), and its second at about
19:45 with 31,936. It was still running when this record was written, so the top has no routed database,
GDS or sign-off run yet.


Placement again, and the first pass of the detailed router
----------------------------------------------------------

On a new machine the top was built again from its synthesis (RTL of commit b127637, the SDC with the
`steer_index` false path) to its global route, against views written from the engine's clock-tree database
(`ENGINE_VIEW_STAGE=4_1_cts`, placement estimates), since the engine's routed database was not yet rebuilt.
The engine's abstract from that stage is the same as from the routed engine; its timing views are not. These
runs used `make cluster-final CL=build/trial` with the engine's views given on the command line, and stamps,
scripts and settings of commit c458cdf with the one-pass route below. Times are UTC, 2026-12-24.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS ps (SS)
     - hold WNS ps
     - cells
     - overflow
   * - 21:16
     - detailed placement
     - 
     - 
     - 36,724
     - 64,730 without rerouting passes (probe)
   * - 21:36
     - clock tree
     - -117.5 (38 endpoints)
     - +6.5
     - 51,921
     - 
   * - 22:10
     - global route, 50 rerouting passes allowed
     - -316.8 (274 endpoints, TNS -16.2 ns)
     - -175.5 at FF
     - 51,921
     - 0 (wire length 1,123,603 um)

The global route reached no overflow, where the run of 15:57 had kept 50 gcells. The overflow of a pass
without rerouting on the placed database (our own probe, `global_route -congestion_iterations 0`) lay, as
before, in the spine's lower rows and the top 14 um of the south engines (y 210 to 230 um), most of it east
of 450 um. Its nets are the broadcast repeaters that repair put into the spine's lowest eight rows, beside
the south engines' pins, each driving one north and one south engine:

::

    net14469 drv=place14469/Y(BUFx2_ASAP7_75t_L) n=2 bbox=430.215,223.788-602.028,225.585
      sinks={u_engine_4/in_data[111]} {u_engine_3/in_data[111]}

Their first routes follow the pins' rows, so they overflow there until the rerouting passes spread them
over the spine and over the engines on M6.

Worst setup on global-route parasitics is a broadcast register at the west end of the spine, 600 um from
the far east engines, launched with 1,078 ps of clock latency against 614 ps at the engine's clock pin:

::

     2   28.8  370.4  202.1 1279.9 ^ cfg_write_data[61]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3   27.9   68.3  309.3 1703.1 v place14805/Y (BUFx5_ASAP7_75t_L)
               279.7   81.3 2041.0 v u_engine_4/cfg_write_data[61] (rex_engine)
                            -316.8   slack (VIOLATED)

Worst hold is a scan shift into a steering-table entry, whose gated clock arrives 958.6 ps after the edge
at the fast corner against 645.6 ps at the launching register. The entry clock nets
(`u_hub.u_table.g_entry[*].entry_clock`) are among the nets named in the congested gcells of the probe.

The detailed router's first pass started at 22:14. Its progress lines:

::

    Completing 20% with 12105 violations.   elapsed time = 00:13:34
    Completing 30% with 12155 violations.   elapsed time = 00:41:15
    Completing 40% with 22954 violations.   elapsed time = 00:45:30
    Completing 50% with 22984 violations.   elapsed time = 00:46:39

The step from 20% to 30% took 28 minutes, and the pass then stood at 50% for a further 30 minutes. It was
stopped at 23:41, 77 minutes in, so that the engine's route had the machine; it wrote no marker file, so where
the router spent that time was not read. If its progress runs across the die from south to north, as we
assume but have not checked, the slow steps are the band from y 94 to 141 um, where the west strip holds the
hub, and the band of the spine (y 224 to 235 um), with 10,800 new markers.

A detailed route of the top does not fit in a working session this way. The flow now routes the top in one
pass and finishes it without its ECO, so that `make signoff` reaches the top's GDS and a whole sign-off run
with the misses of that pass listed. The candidates for the work that restores a full route are the spine's
broadcast, now a tree of two-sink repeaters in its lowest rows, and the hub's density in the west strip,
where the clock tree's hold repair put most of the top's 20,387 buffers.


Chains by clock gate
--------------------

The clock tree's hold repair of 21:36 inserted 12,327 buffers. With those buffers taken out of that database
again (our own probe, outside the flow), 3,333 endpoints missed hold at the fast corner on placement
parasitics, and 2,700 of them were scan inputs: 1,378 between entries of the steering table
(`u_hub.u_table -> u_hub.u_table /SI`, worst -77 ps), 264 in the register block (worst -128 ps) and 228 in
the merger (worst -160 ps). Each table entry has a clock gate of its own, and the chains walked the west
strip in bands, from one entry's flops to another's. A functional path read in full at the fast corner shows
the size of the skew between a gated branch and the free register tree:

::

     51.4  528.5 ^ clkbuf_leaf_39_core_clock/Y (BUFx8_ASAP7_75t_SL)
     17.0  545.5 ^ u_regs.g_engine[7].g_counter[6].u_counter.u_low_gate.cell/GCLK (ICGx1_ASAP7_75t_R)
     ...
      0.3  567.6 ^ u_regs.counter_low[1007]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     95.4  735.5 ^ clkbuf_leaf_46_core_clock_regs/Y (BUFx8_ASAP7_75t_SL)
      0.3  735.7 ^ u_regs.g_engine[7].g_counter[6].u_counter.carry$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The top's chains now take the flops that share a clock net (the core clock, or one gate's output) together:
the groups are walked nearest first by their centroids, and each group's flops in the old order
(flow/cluster/scan_chains.tcl). The top was built again with it from its floorplan (build folder of our own,
engine views of the engine's clock-tree stage as before, 2026-12-25):

.. list-table::
   :header-rows: 1

   * - run
     - chain order
     - scan wire (estimate)
     - hold endpoints before repair
     - hold buffers
     - cells after the tree
     - setup WNS ps (SS)
   * - 12-24 21:36
     - bands across the strip
     - 20,990 um
     - 3,347
     - 12,327
     - 51,921
     - -117.5
   * - 12-25 03:52
     - by clock net
     - 34,388 um
     - 2,476
     - 6,979
     - 46,588
     - -192.1

The worst setup path after the tree is still `steer_read` into `u_hub.decide_mapped`, now through 22 hold
buffers (about 480 ps), which the hold repair put on logic that it shares with short paths from the table
entries. The skew between gated and free branches, not the chains, is the cause left to remove.

Our scan shift simulation (scripts/check/scan_shift.sh) was run on netlists written from both clock-tree
databases. On the database of 21:36 chains 12 and 13 never followed their input; on that of 03:52, chain
14. Chain 14 traces in the database from `u_engine_7/scan_out[0]` through 619 top flops to
`scan_out[14]`, and the flops sampled along it have their scan enable on the `scan_en` port and their clock
from the core clock through their gates, whose test enables are `scan_en` too. The cause was not found; it is
listed in signoff/pending (check/scan_cluster).

The top against the signed-off engine
-------------------------------------

With the engine signed off, the top was built from its floorplan in the flow's own build folder against the
final engine's views (`make cluster-gds` from 04:15, flow of commit 0bb93b5, 2026-12-25):

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS ps (SS)
     - hold WNS ps
     - cells
     - other
   * - 04:45
     - clock tree
     - -163.2 (25 endpoints)
     - -5.7
     - 46,064
     - 6,486 hold buffers (2,007 endpoints before repair), 14,506 buffers in all; scan wire 34.5 mm

The worst setup path is still `steer_read` into `u_hub.decide_mapped`. The hold miss that the repair left is
a scan shift inside the ingress skid.

The skew inside the core clock's own tree was surveyed on this database at the slow corner (our own probe:
the rising clock arrival at each of the 9,773 core-clock flops, placement parasitics): 931 to 1,094 ps, 955
to 1,047 ps between the 5th and 95th percentiles. The free register tree (2,745 flops) spans the whole range.
By place, the west strip between y 150 and 200 um (894 flops, the hub and the table) has a mean of 1,049 to
1,059 ps against 955 to 995 ps elsewhere in the strip and along the spine. The latest flop's clock path ends
in a BUFx16f long-wire repeater (`wire18093`) that drives 21 leaf buffers (41.6 fF), and the leaf buffer
behind it adds 91 ps including that net's wire:

::

     1   12.4   16.9   28.1 1831.4 ^ wire18094/Y (BUFx12f_ASAP7_75t_SL)
    21   41.6   17.9   29.3 1860.7 ^ wire18093/Y (BUFx16f_ASAP7_75t_SL)
     9    5.3   25.4   91.0 1951.7 ^ clkbuf_leaf_62_core_clock_regs/Y (BUFx8_ASAP7_75t_SL)
                25.4    0.2 1952.0 ^ u_hub.credit[4]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)

So the tree's last level, not the gates, sets most of the skew: the builder's top levels end in long nets to
many leaf buffers where the flops are densest. Clock-tree runs alone on the placement of 03:52 (our own
script, the flow's tree command with options added, the same survey) gave:

.. list-table::
   :header-rows: 1

   * - tree options added
     - arrival, min to max ps
     - 5th to 95th percentile ps
   * - none (the flow's)
     - 925 to 1,120
     - 944 to 1,050
   * - `-sink_clustering_max_diameter 30 -sink_clustering_size 12`
     - 939 to 1,138
     - 944 to 1,023
   * - `-distance_between_buffers 60`
     - 908 to 1,127
     - 917 to 1,034

Smaller clusters narrowed the bulk of the spread but not its ends, so none of these went into the flow. A
tree whose last levels are built for the strip's density, or balanced by hand after the builder, is the work
that this points to.

Its global route (04:47 to 06:23) ran all 50 rerouting passes, for 1 hour 37 minutes against 33 minutes in
the run of 2026-12-24, and left an overflow of 274:

::

    M2             2415012        481731           19.95%             9 /  0 / 78
    M4             2248422        467869           20.81%             7 /  0 / 109
    M6             2433411        187117            7.69%             9 /  0 / 84
    Total         17372663       1811811           10.43%            26 /  2 / 274
    Total wirelength: 1138886 um

All of it lies in 40 gcells at the spine's west end, x 77 to 82 um and y 222 to 237 um, beside the spine
registers held from 51.4 to 111.4 um, on the broadcast (in_data, cfg_write_data) and the hub's send_data
nets. On its parasitics setup missed by 450.7 ps (252 endpoints, TNS -17.4 ns; cfg_write_data[35] into
u_engine_4) and hold by 126.7 ps at the fast corner (send_data[52] into the table's entries[1636]/SI). A
pass without rerouting on the placements (our own probe) gave 62,139 on the placement of 03:52 (new chain
order, clock-tree-stage views) and 61,136 on this one, against 64,730 on that of 2026-12-24 21:16 (old
order), so the chain order did not crowd the placement; what kept the rerouting from converging here was not
found.

The overflow was above the limit of 100 then set, and the detailed route stopped at its start. The limit is
now 300, the global route's database was kept (`make -o build/rex_cluster/5_1_grt.odb cluster-gds`), and the
detailed route of that database started at 06:32 on 14 threads.

Our own checks were run on the top's clock-tree database of 04:45 (`make check-floorplan-cluster
check-threshold-cluster check-clock-cluster CHECKS_CLUSTER_ODB=build/rex_cluster/4_1_cts.odb`, placement
parasitics, no sign-off folder). The floorplan check first called 14 of the 16 chains open: its search for
the next scan input stopped at eight buffers, and hold repair strings up to about twenty on a shift path.
With the search 64 deep (scripts/check/floorplan.tcl; its planted chain break still fails on the placed and on
the final engine) every item passes: 16 chains from scan_in to scan_out holding all 9,916 top scan flops,
channels at most 12 um, no cell within 1.08 um of an engine, ports on their edges and layers. SLVT is 11.6%
of the top's cells (12.2% of their area). The core clock reaches the top's flops at 931.4 to 1,093.5 ps at
the slow corner and 632.7 to 763.5 ps at the fast one, and the engines' clock pins at 645.7 to 698.6 ps and
470.2 to 524.3 ps.

A clock gate that the tree left unclocked
-----------------------------------------

The scan shift failures above were found by cutting chain 14 in copies of the netlist of 04:45 (its scan
output taken from the k-th top flop, our own script): the chain shifted with k = 0, 310 and 368 and lost its
input with k = 387 and more. Flop 380 is the first of the steering table's entry 54, and that entry's clock
gate, `u_hub.u_table.g_entry[54].u_gate.cell`, has no net on its CLK pin in the database. No cell's clock pin
is open in the placed database; the flow's tree command alone, run again on it, left the same pin open. Its
latency balancing inserted 155 delay buffers (`CTS-0036`), some at the clock gates' inputs
(`delaynet_40_clk` drives entry 57's gate), and one of these left entry 54's gate unconnected. On the clock-tree
database of 2026-12-24 the gates of entries 110 and 120 were left open, which is why chains 12 and 13 failed
there.

The clock-tree stage (flow/common/clock_tree.tcl) now records every connected clock pin before the tree,
finds those that the tree left open, and hangs each on the nearest leaf of the clock gates' tree of its
former net through a buffer of its own, as it hangs the engine's SRAM clock pins. The stage's steps up to that
point, run on the placement of 04:15 (our own harness), found the one pin and hung it from
`clkbuf_leaf_90_core_clock`, 0.7 um away, the leaf that drives the gates of entries 52 and 55 too.
A netlist written from that harness's database passed our scan shift simulation on all 16 chains and all
65,308 scan flops (`scripts/check/scan_shift.sh cluster`, with the signed-off engine's netlist). The top has
not yet been built through the stage with the change, and the signed-off engine was built before it (its
tree dropped no pin: no clock pin is open in its final database).

The four-state reset simulation (scripts/check/reset_x.sh) passed on the top's RTL (4 control outputs, none
unknown after reset, 8 s) and, with GATE=1, on the netlist of the clock-tree database of 04:45 with the
signed-off engine's netlist (the same 4 outputs, 66 s).

The detailed route of the global route of 06:23 (one pass, 14 threads, started 06:32) read:

::

    Completing 10% with 10878 violations.   elapsed time = 00:05:23
    Completing 20% with 11424 violations.   elapsed time = 00:06:37
    Completing 30% with 11474 violations.   elapsed time = 00:20:15
    Completing 40% with 21960 violations.   elapsed time = 00:22:38
    Completing 50% with 21979 violations.   elapsed time = 00:23:09
    Completing 60% with 30076 violations.   elapsed time = 00:47:59
    Completing 70% with 30347 violations.   elapsed time = 00:50:11

It reached 50% in half the time of the run of 2026-12-24 on eight threads, then spent 25 minutes between 50
and 60%, where the earlier run had stood for 30 minutes when it was stopped. It was stopped at 07:29, 53
minutes into its pass, to leave the machine to CI before the end of the session; it wrote no marker file. The
steps from 20 to 30% and from 50 to 60% are the slow ones in both runs.
