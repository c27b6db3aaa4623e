The top's second layout (top-n2)
================================

The top on the signed-off engine of the current RTL (engine-n1), from its floorplan to GDS in one build, with
the changes that the first whole sign-off run of the top asked for (runs/cluster-routed.rst). It was built in
engine-n1's build folder (the first layout moved aside) by `make cluster-gds` with `CLUSTER_THREADS=12` and the
engine's final timing views from the start (`CLUSTER_ENGINE_LIB=build/rex_engine/views/rex_engine_slow.lib
CLUSTER_ENGINE_LIB_FAST=build/rex_engine/views/rex_engine_fast.lib`, whose abstract equals the early one), the
engine's own stages held as they were signed off (`make -o` on its views, GDS and chain report). The flow is
that of commits 6b09adf and 1353ff5. Times are UTC, 2026-12-28.

What changed
------------

- Clock ports (new stage 4_2_clock_ports, flow/cluster/clock_ports.tcl, run in the shift mode's constraints):
  every net of the clock muxes' fan-in longer than 60 um gets BUFx8 SLVT repeaters, first along y, then along
  x. The tree builder had moved the core clock's mux to the middle of the spine, about 300 um from the clk and
  test_clk ports, and the first sign-off run read 0.628 ns of slew at its inputs.
- Test clock match, in the same stage: the APB mux's test-clock input takes a chain of the core tree's chain
  buffer (BUFx12f SLVT) until the APB registers' mean arrival under `test_clk` lies 10 ps after the core
  registers'. The functional clocks do not pass it.
- Shift-mode hold, in the same stage after the match, and in an ECO round of its own after the second
  functional round (5_6_shift, `ECO_MODE=shift` in flow/common/eco.tcl), which times the gated registers by
  setting the clock gates' test enables to 0 for its repair.
- Power grid: the M5 straps stop 0.81 um from the engines (`CLUSTER_PDN_MACRO_HALO`), a row inside the rows'
  1.08 um halo, so that they reach the rails on the halo's edge (doc/power_grid.rst).
- Hold margin at the engines' outputs: the flow's stages derate the engines' early cell delays to 0.87
  (`CLUSTER_ENGINE_EARLY_DERATE`, read by the SDC only where the flow sets it); flat timing had read 15 ps less
  hold there than the views.

Floorplan to global route
-------------------------

The stages took 23 minutes from the floorplan (01:15) to the end of the global route (01:38).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - power grid (01:17)
     - M5 straps reach y 11.093 um (VDD) below the south row and 224.887 um (VDD) and 233.843 um (VSS) in the
       spine, against 10.553, 225.427 and 233.303 um before; M2-M5 vias 9,606 VDD and 9,630 VSS (9,492 and 9,562)
   * - clock tree (01:30)
     - setup -28.4 ps (13 endpoints), hold +7.8 ps; 17 trunk buffers, 2 register chain buffers, 808 balance
       buffers, register clock arrival 802.4 to 852.4 ps after the balance
   * - clock ports (01:31)
     - 27 repeaters on 11 nets; 50 match buffers: APB registers' mean in shift 341.9 to 1,093.4 ps against the
       core registers' 1,072.4 to 1,077.9 ps (SS); 824 shift-mode hold buffers, shift hold +6.8 ps
   * - global route (01:38)
     - setup -64.8 ps (14 endpoints, engine 4's `match_valid` into its merger buffer's clock-gate enables),
       hold -12.4 ps (engine read data into the spine), no overflow, no clock rule dropped, 47,964 cells

Detailed route
--------------

From 01:38 to 03:37 (1 h 58 min on twelve threads, 16 h 14 min of CPU, peak 31.2 GB), ending with no marker:

.. list-table::
   :header-rows: 1

   * - pass
     - elapsed
     - markers after the pass
   * - 0
     - 19 min
     - 23,248
   * - 1
     - 28 min
     - 3,914
   * - 2
     - 17 min
     - 2,683
   * - 3
     - 10 min
     - 270
   * - 4
     - 4 min
     - 59
   * - 5
     - 24 min
     - 4
   * - 6
     - 6 min
     - 4
   * - 7
     - 9 min
     - 0

Passes 5 and 6 ran on one thread most of the time, on the last few markers.

ECO rounds, shift round and threshold swap
------------------------------------------

On the engine's final views, twelve threads, from 03:38 (`make cluster-gds`):

.. list-table::
   :header-rows: 1

   * - stage (time)
     - start on extraction
     - repair
     - end
   * - 5_3_eco (to 04:01)
     - setup -121.0 ps, hold -34.5 ps
     - 144 slew buffers in 122 nets and 15 for wire-driven loads, 33 drivers upsized, 126 cells resized (95 by
       threshold), 822 hold buffers; 1,115 cells changed, 2,206 nets routed again
     - 0 router violations
   * - 5_4_reroute (to 04:10)
     -
     -
     - 0 violations
   * - 5_5_eco2 (to 04:32)
     - setup -57.9 ps, hold -28.7 ps
     - 9 slew buffers, 10 drivers upsized, 34 cells resized, 75 hold buffers; 127 cells changed, 292 nets
       routed again
     - 0 router violations
   * - 5_6_shift (to 04:51), at 5 ps
     - shift hold -58.6 ps on 56 endpoints (APB into core, `steer_write_data[6]`)
     - 16 hold buffers, 418 clock gates timed through; 226 cells changed, 388 nets routed again
     - shift hold +5.0 ps on the round's view, 0 router violations
   * - 5_7_swap (to 04:55)
     - setup -59.9 ps (the counters' read select), hold +5.1 ps
     - 59 cells made SLVT in six rounds (`steer_index[0]` to `[5]` and `steer_read` among the registers),
       579 swaps undone for hold
     - setup +3.1 ps, hold +5.1 ps
   * - 6_final and GDS (to 04:58)
     -
     -
     - setup +3.1 ps, hold +0.07 ps with the scan enable held low (`s_axis_tkeep[7]` into the ingress skid),
       49,242 cells, 11.4% SLVT

The derate on the engines' early delays made the first round's hold start at -34.5 ps against -61.6 ps on
the first layout, but its repair took 822 hold buffers against 1,239.

First sign-off run
------------------

`signoff run signoff/rex_cluster.toml -j 11 --record`, in a tree at commit 0fd385a with build/ linked to the
build, 04:59 to 05:54::

    FAIL  slack        func met at every corner (setup +3.1 ps); shift: hold/FF -0.004213 ns,
                       s_axis_tkeep[7] to u_ingress.u_skid.entry_data[0][135], 10 of 22,496 endpoints, -23.5 ps in all
    FAIL  clocks       slew/func/TT and slew/shift/TT 124.75 ps (at most 60) at u_spine.g_read[3].read_east[47]/CLK,
                       1 of 10,151 pins; port skew in shift met
    FAIL  ir           drop/VDD 1.844% (at most 1.8), 12.9 mV at u_engine_2 (385.776, 117.294); VSS met
    PASS  electrical (no pin over the slew limit), drc, routing, lvs, equiv, gatesim 24 of 24, mutants (90.0% and
          75.0% by the design's own bench alone), coverage (lines 99.5%, branches 99.0% by the design's own bench),
          crossings, grid, power (356.46 mW), bench 17 of 17 and the rest
    SIGNOFF FAIL rex_cluster (not signed off): 26 passed; failed: ir, slack, clocks

All three misses of the first layout's run are gone: the clock muxes' inputs meet the slew limit, the shift
mode's hold misses of up to 682 ps and its port skew are gone, and the two rows beside the south engines no
longer drop (52.4% before). What is left, read from the run's reports:

- The shift hold miss is on ingress inputs. Sign-off's input budget in shift counts from
  `u_regs.counter_high[47]`, a register behind a clock gate, while the flow's shift round, which times the
  gated registers only by setting the gates' test enables after its SDC has chosen the reference register,
  read the same path at +5.0 ps.
- The clock slew is one spine register hung on a net of the tree above the leaves (`net22166`, driven by
  wire22166 at x 465.5 um), 142 um from its driver; the flow's extraction reads 129.1 ps at SS there and no
  other register clock pin over 80 ps. Its data hold slack is 47.3 ps at FF.
- The drop lies at the middle of engine 2, which stands between the VDD bump columns at die x 327.36 and
  427.36 um, under a VSS column, so that its current crosses about 50 um of the 1.6 um M8 straps.

Our own checks on this run's folders (05:00 to 05:45)::

    SCAN PASS          16 chains
    RESET PASS         RTL and final netlist
    CHECK PASS         floorplan and scan targets
    THRESHOLD PASS     11.4% of cells, 11.8% of cell area SLVT
    DENSITY PASS       worst 20 um tile 47.4%
    FLAT FAIL          func fast hold -1.2 ps (s_axis_tkeep[7] into the ingress skid); shift fast hold -11.9 ps;
                       func slow setup +3.1 ps, hold +7.0 ps; shift slow hold +18.8 ps
    CLOCK FAIL         clk at the flops and latches 867.4 to 958.2 ps at SS, spread 90.7 ps (at most 60)

The flat timing's functional hold miss at the engines' read data (-13.2 ps on the first layout) is gone; its
worst functional hold is the ingress input that sign-off's shift mode also reads. The core clock's spread fell
from 113.3 to 90.7 ps and is still latest in the spine's read chain.

`make handoff` then wrote every view of both levels from the final databases, the top's SPEF included, and the
read-back passed at both levels (READBACK PASS), with notes only: the timing views' VDD and VSS are plain
input pins (handoff/liberty_supply), and the top's SPEF leaves 776 drivers without parasitics, the engine's
481.

.. image:: cluster-second-layout.png
   :alt: the top's second final layout (make cluster-layout-picture), supply straps over the engines and strips

After the first sign-off run
----------------------------

Three stages were added to the top's flow for the three misses (commit 5150312), and the build went on from
its second ECO round:

- The shift round at a 15 ps margin (05:48 to 06:32) found 2,850 endpoints under it, put in 59 hold buffers
  (+15.0 ps on its view), but left 6,030 nets without wires for the router, whose two sessions ended with 549
  violations; the threshold swap after it started at setup -60.0 ps and functional hold -3.5 ps, made 226 cells
  SLVT and ended at setup +12.4 ps and hold -3.5 ps. That run was stopped there, before the clock sinks' stage finished, and the margin went back to
  5 ps. Its databases replaced the build's 5_6_shift and 5_7_swap; the final database and GDS that the sign-off
  run judged are those of 04:57, built from the 5 ps round.
- The clock sinks' stage (5_8_sinks, flow/cluster/clock_sinks.tcl) ran up to its routing on a copy of the
  5 ps round's swap database with that database's extraction: it found the one register clock pin over 80 ps
  at SS (u_spine.g_read[3].read_east[47]/CLK, 129.1 ps) and placed its buffer beside it (607.2, 225.2 um).
  Its routing has not run.
- The grid stage (5_9_grid, flow/cluster/grid_widen.tcl) ran on the same copy: 117 M8 and 56 M9 straps widened
  to 1.92 um with no two straps of different nets closer than 0.5 um, and the grid check passed. The drop on
  the widened grid has not been measured.

The shift mode's remaining miss needs the shift round to time the gated registers before its SDC chooses the
input budget's reference register, as sign-off does; that changes flow/common/eco.tcl, which every ECO round
reads, and has not been made.
