Engine clock tree and routing
=============================

.. image:: engine-routed.png
   :alt: the final engine of 2026-12-25 03:54: the banks east and west, the label and buffer macros at the north edge, the context regfile (dark) with its dense straps

These runs took the placed engine (commit 21a63d2's RTL and placement scripts) through its clock tree, global
and detailed routing to the final database, on 2026-12-24. Times are UTC. Slack is at the slow corner with 5%
OCV, the macros' 10% derate and 30 ps of setup uncertainty; hold is the worst of the slow and fast corners with
10 ps of uncertainty. Both are the flow's own figures on estimated (placement or global-route) parasitics.

Clock tree
----------

The first tree (02:35) used LVT buffers and hung each SRAM clock pin straight on the nearest leaf net of the
root clock. The tree builder splits the root net into a register part (`clk_regs`) and a part for the clock
gates, and the nearest leaf was often one of the gate tree's, about 150 ps early:

::

    357.64 source latency g_port[1].u_port.done_mask[1]$_DFF_P_/CLK ^
   -186.43 target latency u_match.g_entry[4].u_gate.cell/CLK ^
    233.97 source latency u_buffer.u_macro/rclk ^
   -400.82 target latency g_slot[5].u_slot.byte_q[110]$_DFF_P_/CLK ^
   -190.60 hold skew
   [INFO RSZ-0032] Inserted 9412 hold buffers.

We compared four trees on the placed database before repair (register latency at the slow corner):

.. list-table::
   :header-rows: 1

   * - tree
     - min ps
     - 5% ps
     - median ps
     - 95% ps
     - max ps
   * - LVT buffers, sink clustering
     - 247
     - 310
     - 330
     - 347
     - 380
   * - LVT, sink clustering and level balancing
     - 247
     - 310
     - 330
     - 347
     - 380
   * - LVT, SRAM pins on the register tree only
     - 303
     - 309
     - 328
     - 338
     - 400
   * - SLVT buffers, SRAM pins on the register tree only
     - 268
     - 272
     - 286
     - 296
     - 346

Level balancing changed nothing. SLVT clock buffers took 42 ps off the median, and with it a part of the on-chip
variation that hold repair has to cover. Each SRAM clock pin now gets a buffer of its own beside the pin, driven
from the input of the nearest register-tree leaf buffer, so the pin's load and wire stay off the leaf net. With
both changes the hold buffers fell to 5,857 (run of 03:14). Of the endpoints that needed one, 3,640 were scan
inputs: the SI hold check of SDFH stays active when `scan_en` is held low, and clock-to-QN at the fast corner is
shorter than the hold time, the 10 ps uncertainty and the OCV together, so nearly every chain link takes a hold
buffer.

Global route
------------

The first global route (03:08) overflowed 1,007 times, all in the north 20 um of the central column where the
ingress and configuration pins come in:

::

    M2              465904        121662           26.11%             7 /  0 / 362
    M3              614064        303595           49.44%             0 /  8 / 396
    M4              475766         82305           17.30%             5 /  1 / 159
    M5              452618         97488           21.54%             0 /  3 / 90

The 659 markers name 994 nets, 790 of them `cfg_read_data` bits. The front-end memories stood flush with the north
edge, under the pins, and they block M1 to M4, so the pins' wires had only M5 over them to reach the channels.
The memories now stand 8.64 um below the core's north edge, and the band of rows above them carries the pins'
wires to the channels. The next global route (03:17) had no overflow. The incremental route after repair can
leave a few gcells over (2 in that run), so the stage now ends with a full pass and reads the overflow from its
table, and detailed routing refuses to start on any overflow.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS ps
     - hold WNS ps
     - hold buffers
     - overflow
     - utilization
   * - 02:35
     - clock tree, LVT
     - +0.3
     - +11.0
     - 9,412
     - 
     - 54.3%
   * - 02:57
     - clock tree, SLVT, SRAM buffers
     - +13.2
     - +6.7
     - 6,006
     - 
     - 53.3%
   * - 03:08
     - global route
     - 
     - 
     - 
     - 1,007
     - 53.4%
   * - 03:14
     - clock tree, pin band
     - +34.2
     - -1.2
     - 5,857
     - 
     - 53.3%
   * - 03:21
     - global route and repair
     - +5.3
     - +3.8
     - 540 more
     - 0
     - 53.4%

Detailed route and the first sign-off run
-----------------------------------------

Detailed routing (03:47 to 04:59, 8 threads on a shared machine) started with 15,272 violations and ended
with none after seven stubborn-tile iterations. On extracted parasitics the final database (05:05) had
+8.8 ps of setup and -4.2 ps of hold, with a few SRAM write-data inputs of bank 0 short of hold.

The first whole sign-off run (05:10) passed 21 checks, DRC and LVS among them, and failed these:

::

    FAIL  structure    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": match_data[59], match_data[60]
    FAIL  parasitics   fail SS: 8 of 47032 loaded nets have no or partial parasitics (unrouted or open?): _02395_, _04406_, scan_chain_1_in, scan_chain_0_in, scan_out[0] and 3 more
    FAIL  slack        fail hold/func/FF: -0.006848 ns (at least 0), cfg_write_data[51] to u_control.write_data[51]$_DFF_P_/D; 9 of 15015 endpoints miss
    FAIL  electrical   fail slew/func/FF: 12 pins over; worst _42145_/B 0.3272 ns (at most 0.32)
    ERROR power        error run: the parasitics do not fit the layout (instance scan_out\[1\].buffer:A not found)

The two record bits are the top bits of the six-bit context field, which are 0 at 16 flows; they are listed
under [[allow]] with that reason. The eight nets are every net of the four scan port buffers, which the
stitcher named `scan_in[0].buffer` and so on. OpenROAD's SPEF gives such a name in a form that the timer
does not match back to the instance (STA-1648), so those pins had no parasitics and the power run stopped.
The ECO stage now renames them (`scan_in_0_buffer`), and the top's stitcher names its port buffers that way
from the start. The hold and slew misses are for the ECO.

ECO
---

The ECO extracts the routed database, repairs slew, setup and hold (5 ps of hold margin), destroys the wires
of every net whose pins were added, moved or resized, and routes again. Its first version extracted in the
same session that it saved, and extraction drops the router's patches from the database: the following
detailed route began with 1.5 million violations. Extraction now runs in a session of its own. On the
engine the repair changed 97 cells (31 hold buffers) and rerouted 142 nets.

The ECO's detailed route (06:12 to 07:15) went from 1,282 violations after its first pass to 978 after its
second, and then stopped on a net that the repair had not touched:

::

    [ERROR DRT-1231] Pin g_slot\[2\].u_slot.byte_q\[23\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 96 DRT-1231

The stage now catches this error, destroys the wires of the nets whose pins it names, and routes again, up to
five times.

The next ECO (ended 10:41) repaired with a hold margin of 12 ps, because the sign-off's flat hold inside the
engine came out 2.6 ps worse than the flow's (-6.8 against -4.2 ps). It added 883 hold buffers on 841
endpoints and rerouted 863 nets, met DRT-1231 on the same pin, routed again, and stopped at 1,100 markers
through 64 iterations:

::

    531  Metal Spacing  M2  a clock net against VDD or VSS
    254  Metal Spacing  M2  signal nets
    182  Metal Spacing  M1
     64  Short          M2

The clock nets named were the roots of the gated clocks (`clknet_0_*entry_clock`, `*row_clock`), whose wires
the ECO had not touched. The tree builder gives them a rule of double spacing (36 nm on M2 against the 18 nm
default). The first detailed route left them 27 nm from the M2 rails, which the second pass then counted as
violations. A pass of the router over that database with the rule removed from the clock nets ended its
first iteration without a marker. The ECO now removes the rule from every net before it routes, and the
clock nets keep wires that meet the default rules.

With that change the ECO (ended 15:24) reached 110 markers after its DRT-1231 restart and kept them for 60
iterations, 82 of them M2 and M3 shorts between signal nets. A detailed route over the saved database in a
new session cleared them in its first iteration, while a second pass in the ECO's own session (16:28) kept
all 110. A new stage, 5_4_reroute, now routes the ECO's database again in a session of its own, and the
final database comes from it. Its run (16:40) ended without a marker. The ECO database that it started from
was made by a version of the ECO that still ran that second pass in its own session, which changed no
count; the pass has been taken out of the ECO, and that database was kept (`make -o`) rather than made
again.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS ps
     - hold WNS ps
     - router markers
   * - 05:05
     - final, before the ECO (flow, extracted)
     - +8.8
     - -4.2
     - 0
   * - 10:41
     - ECO, hold margin 12 ps, clock spacing rule kept
     - 
     - 
     - 1,100
   * - 15:24
     - ECO, clock spacing rule removed
     - 
     - 
     - 110
   * - 16:40
     - 5_4_reroute and final (flow, extracted)
     - +8.7
     - +6.4
     - 0

Sign-off after the ECO
----------------------

The whole sign-off run of 16:43, on the final database of 16:40 (the tree of commit 2718da8), passed 27
checks and failed one:

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.4421 % (at most 0.6), 10.1 mV at u_flows.u_context.g_32x46.u_macro (82.096, 193.68)
            fail drop/VSS: 1.214 % (at most 0.6), 8.5 mV at u_flows.u_context.g_32x46.u_macro (82.096, 192.912)

Setup slack is +8.7 ps at the slow corner and hold slack +3.0 ps at the fast corner. The power at the
workload is 74.6 mW, 65.2 mW of it in the macros: sign-off adds the specified 2.5 mW a bank and 1.5 mW for
each other macro (26.0 mW for the engine's twelve) to the macros' own Liberty power (39.2 mW). Its figures
are in runs/signoff.csv.

The drop is at one node. The next worst VDD node of the engine, a clock buffer near the same macro, is 3.9 mV
down, so the context store's regfile (`fakeregfile_32x46`, near the north edge) draws its current through too
few connections from the M5 straps. Over that macro, which is 6.08 um wide, the final database has two VDD
straps on M5, 22 M4-to-M5 vias and eight M5-to-M6 via arrays, against eight straps, 440 and 72 over a bank's
256x64 SRAM (counted in the database of 16:40). Mending them changes the engine's grid, and the engine must
then be placed and routed again.

Grid over the context regfile, and the engine built again
---------------------------------------------------------

The sign-off run of 16:43 put the engine's worst static drop at the centre of the context store's
`fakeregfile_32x46`. The grid over that macro had two M5 straps of each net, although its macro grid asks for
one every 2.16 um: the macro stands 64 nm east of `u_label.u_map_second`, and pdngen left out every strap of
the regfile's grid within that neighbour's 2.16 um halo, the regfile's west 2.4 um. Trials of the power grid
stage alone on the scan database (2026-12-24, 20:35 to 20:43) counted the straps over the regfile:

.. list-table::
   :header-rows: 1

   * - regfile pitch
     - macro grid halo
     - VDD straps
     - VSS straps
   * - 1.08 um
     - 2.16 um (all)
     - 3
     - 4
   * - 1.08 um
     - 0 on the regfile, 2.16 on the others
     - 3
     - 4
   * - 1.08 um
     - 1.08 um (all)
     - 4
     - 5
   * - 1.08 um
     - 0 (all)
     - 5
     - 6

Commit c458cdf takes the last: the regfile's straps at 1.08 um and no halo on any macro grid. Near the banks
this lets one core strap segment run along a bank's pin edge where the halo had cut it. On a new machine the
engine was then built from a clean build folder with `make engine-gds engine-views` (times UTC):

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS ps (SS)
     - hold WNS ps
     - other
   * - 12-24 20:50
     - detailed placement
     - +29.7
     - 
     - 
   * - 12-24 20:54
     - clock tree
     - +34.2
     - -1.2
     - 46,075 cells
   * - 12-24 20:59
     - global route and repair
     - +2.0
     - -5.6
     - no overflow
   * - 12-25 00:41
     - detailed route
     - 
     - 
     - no violation, after 3 h 42 min
   * - 12-25 00:45
     - ECO, start on extracted parasitics
     - -8.7
     - -5.9
     - 918 hold buffers inserted
   * - 12-25 01:32
     - ECO database
     - +4.6
     - 
     - 921 cells changed, 901 nets rerouted, 401 router violations left

The detailed route took 3 hours 42 minutes with eight threads, with the top's global and detailed routes
(eight threads more) running beside it from 21:37 to 23:41. The second detailed route (5_4_reroute), which
cleared the ECO's 110 markers in the earlier build, was started at 01:32 and stopped at 01:37 to leave the
machine to CI before the end of the session, so the engine has not been signed off with the new grid.

To see the drop sooner, the routed database of 00:41 was finished outside the flow, in a separate clone: the
scan port buffers renamed as the ECO renames them, then the flow's finish script, then
`signoff run signoff/rex_engine.toml --only power,ir` (no sign-off, no ECO, 918 hold buffers fewer):

::

    PASS  power        figures: power_mw=74.624
    FAIL  ir           0 of 2 items passed, 1374 s
            fail drop/VDD: 0.601 % (at most 0.6), 4.21 mV at u_flows.u_context.g_32x46.u_macro (82.096, 193.68)
            fail drop/VSS: 0.68014 % (at most 0.6), 4.76 mV at u_flows.u_context.g_32x46.u_macro (82.096, 192.912)

The drop at the regfile fell from 10.1 to 4.21 mV on VDD and from 8.5 to 4.76 mV on VSS, still at the
macro's centre, and still over the limit of 0.6% (4.2 mV at 0.7 V). A first attempt on the same database
without the renaming stopped in the power check, whose parasitics did not fit the instances named
`scan_out[1].buffer`, as the ECO's comment describes.

The reroute, a power ECO, and the engine signed off
---------------------------------------------------

On 2026-12-25 the same build was taken on from the ECO's database of 01:32 (times UTC):

- The second detailed route (5_4_reroute) stopped nine minutes in with DRT-1231, a pin without an access
  point (`u_marks.g_row[127].row_q[5]$_DFFE_PP_/SE`), on a net that the ECO had not touched. The stage now
  removes the wires of each net so named and routes again (flow/common/route_retry.tcl). It did so once, and
  the route ended at 03:50 with no violation after two iterations of about ten minutes each.
- The drop analysis that sign-off runs gives each macro its whole current at one node, the node of its supply
  rails nearest its centre. In the current file of the power and IR run of 01:36 the context regfile's 1.4 mA on its middle VDD
  rail leave through the two-cut M4-M5 via of the nearest strap (0.57 mA) and along the rail to the next
  straps, and 1.1 mA rise through the two-cut M5-M6 via above it: those cuts, not the strap pitch, set the
  drop. With the macros' power alone the same analysis (our own script, outside the flow) on the power
  grid stage's database reproduced that run's figures exactly (4.21 and 4.76 mV), and read 2.15 and 2.78 mV with the regfile's straps 0.216 um wide. A
  new stage, 5_5_power (flow/engine/power_eco.tcl), adds on the routed database a twin strap of the same
  width 0.192 um from each of the regfile's eleven straps, on the side away from its partner of the other
  net, with copies of each strap's vias (154 in all): the same analysis on the ECO's database with the twins
  read 2.66 and 3.34 mV. M5 had
  three signal wires over the regfile, all at its east edge, and no twin came near them.
- The final database (03:54, +2.9 ps setup and +10.5 ps hold on extracted parasitics, the flow's own
  figures), its GDS and its views followed.

The whole sign-off run (`signoff run signoff/rex_engine.toml -j 7 --record`, 03:57 to 04:28, commit 0bb93b5)
passed:

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.55271 % (at most 0.6), 3.87 mV at clkbuf_macro_11 (87.75, 200.61)
            drop/VSS: 0.52929 % (at most 0.6), 3.71 mV at clkbuf_macro_13 (68.04, 201.42)
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught; control: 95 % (at least 70), 19 of 20 caught
    SIGNOFF PASS rex_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv: setup +2.9 ps at SS, hold +7.9 ps, 74.63 mW at the peak workload,
345,019 um of wire. The worst drop no longer lies at the regfile but at two of the SRAM clock buffers near the
engine's north edge, with 0.05 and 0.07 points to spare. Setup has 2.9 ps to spare.

After this run the ECO's own DRT-1231 loop was replaced by the one in flow/common/route_retry.tcl (commit
3be4f16). The ECO has not been run with that text, so a build at that commit or later redoes the engine from its
ECO; the signed-off database is that of commit 0bb93b5's flow. The clock-tree stage changed later the same
day (clock pins that the tree command leaves open are hung on the tree; runs/cluster-routing.rst), so a build
at commit bc5ef68 or later redoes the engine from its tree. The engine's final database has no open clock pin.
