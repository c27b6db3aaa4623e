The top's first finished detailed route
=======================================

The top on the engine of the current RTL (engine-n1), with the register block's counters held by engine row
and the south row's strobe registers and merger buffers at the foot of the west strip (commit 76d8f0f's
placement, unchanged since), was built from synthesis in the engine's own build (`make cluster-grt`, then `make
cluster-route`, seven threads on cores 8 to 14, the flow of commit 22f485e, whose top stages are main's). The
engine's early views came from engine-n1's clock-tree and power-grid databases. Times are UTC, 2026-12-27.

Synthesis to global route
-------------------------

Synthesis gave the same 33,798 cells as the trial netlists of the day (the top's RTL has not changed). The
stages took 23 minutes from the floorplan (18:05) to the end of the global route (18:28).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree (18:23)
     - setup -26.2 ps (13 endpoints), hold +8.3 ps; register clock arrival 785.4 to 835.4 ps after the balance
   * - global route (18:28)
     - setup -31.8 ps / -174.9 ps (10 endpoints), hold -2.8 ps, no overflow, no clock rule dropped, 46,310 cells

The global route's worst paths are engine 4's `match_valid` into the clock-gate enables of its merger buffer
(-31.8 to -24.5 ps) and `steer_index[1]` through the counters' read select into `u_regs.selected_low[1]`
(-27.7 ps), and the worst hold is a scan link in the ingress skid (-2.8 ps). trial-u, the same placement on
the old engine's views, read -32.5 ps and -31.3 ps here.

Detailed route
--------------

The route ran from 18:28 to 20:34 (2 h 06 min, 13 h 47 min of CPU, peak 29.3 GB) and ended with no marker:

.. list-table::
   :header-rows: 1

   * - pass
     - elapsed
     - markers after the pass
   * - 0
     - 32 min
     - 22,524
   * - 1
     - 47 min
     - 3,978
   * - 2
     - 28 min
     - 2,696
   * - 3
     - 15 min
     - 155
   * - 4
     - 3 min
     - 1
   * - 5, 6
     - under a minute
     - 1, 0

::

    Total wire length on LAYER M2 = 310612 um.
    Total wire length on LAYER M3 = 319696 um.
    Total wire length on LAYER M4 = 293996 um.
    Total wire length on LAYER M5 = 149943 um.
    Total wire length on LAYER M6 = 65921 um.
    Total wire length on LAYER M7 = 27685 um.

The first pass left as many markers as trial-s's and trial-q's (23,183 and 23,214), so the first pass alone
did not show which placement would finish. What differs is the second pass. trial-m's second pass had 19,201
markers left at a fifth of its workers after 40 minutes, and this one ended at 3,978 in 47. The placements
differ in the register block's row split and the foot order (trial-s and trial-u against trial-m), and in the
engine views; which of these made the later passes converge was not tried apart. A trial judged by its first
pass alone would have ranked this placement with trial-q's.

ECO on the engine's final views
-------------------------------

The ECO stages ran on engine-n1's final views (the signed-off engine, after its threshold swap), again seven
threads on cores 8 to 14 (`make cluster-gds`). The final abstract equalled the early one, as the stage checks.

.. list-table::
   :header-rows: 1

   * - stage (time)
     - start on extraction
     - repair
     - end
   * - 5_3_eco (20:38 to 21:12)
     - setup -86.5 ps, hold -61.6 ps
     - 158 slew buffers and 16 more for wire-driven loads, 30 drivers upsized, 126 cells resized (77 by
       threshold), 1,239 hold buffers for 598 endpoints; 1,541 cells changed, 3,005 nets routed again
     - +0.3 ps on the round's view, 0 router violations
   * - 5_4_reroute (to 21:25)
     -
     -
     - 0 violations
   * - 5_5_eco2 (to 21:56)
     - setup -38.5 ps, hold -6.1 ps
     - 12 hold buffers out, 7 buffers, 10 cells resized, 65 hold buffers; 96 cells changed, 228 nets routed again
     - +5.1 ps on the round's view, 0 router violations
   * - 6_final (to 21:58)
     -
     -
     - setup -22.4 ps on 8 endpoints (`steer_index` into `u_regs.selected_low`), hold +1.9 ps

Each round's detailed route starts with a full first pass over the routed top (13.5 minutes, 6,855 markers
in the first round) and ends clean within about 30 minutes. The second round's view was 27.5 ps above the final
extraction on the counters' read select, whose 900 ps of logic runs from `access_address` through the one-hot
kind and engine selects of 64 counters into `selected_low`; it is a single-cycle path, since `access_address`
loads as the access enters DECODE and `selected_low` at DECODE's end.

The threshold swap (5_7_swap, commit 43deee8) took it with no wire moved. Logic cells alone left the path at
-8.3 ps with every cell on it SLVT, so at the top the stage also gives a failing path's launch register its
SLVT flavour (`CLUSTER_SWAP_REGISTERS`)::

    start: setup -22.4 ps, hold 1.9 ps
    round 1: 4 cells, setup -11.5 ps, hold 1.9 ps
    round 2: 51 cells, setup -4.2 ps, hold 1.9 ps
    round 3: 1 cells, setup 6.4 ps, hold 1.9 ps
    cells made SLVT 56 (steer_index[0] to [3] and two ingress skid registers among them), swaps undone for hold 115

The final database (22:12) then read setup +6.4 ps and hold +1.9 ps, with 47,789 cells and 11.7% of them SLVT.

.. image:: cluster-routed.png
   :alt: the top's final layout (make cluster-layout-picture), the supply straps over the engines and strips

Sign-off
--------

The top's first whole sign-off run (`signoff run signoff/rex_cluster.toml -j 15 --record`, in a tree at commit
067be20 with build/ linked to the engine-n1 build, all fifteen cores, 22:22 to 23:13) ended::

    FAIL  electrical   slew 4 pins over at SS in both modes; worst slew_buffer_16/A 0.628 ns, _54849_/A1 0.453 ns
    FAIL  slack        func: setup +6.4 ps (SS), hold +1.9 ps (FF), met at every corner
                       shift: hold -682 ps (request_write_data[6] into u_regs.access_write_data[6]),
                       output hold -500 ps (u_apb_front.ready into apb_pready, 34 of 114 outputs)
    FAIL  clocks       port_skew/shift/SS/test_clk 0.697 ns (at most 0.5), 79 of 533 port registers over
    FAIL  ir           drop/VDD 52.4% (367 mV at wire22189, 167.4, 224.91), drop/VSS 20.1% (at most 1.8)
    PASS  drc (0 violations), routing, lvs, equiv, gatesim 24 of 24, mutants 28 of 30 and 17 of 20, coverage
          (lines 99.7%, branches 99.4%), crossings, grid, power (356.4 mW for the block, 332.3 mW of it in the
          eight engines at their own run's 41.53 mW), macros, levels and the rest
    SIGNOFF FAIL rex_cluster (not signed off): 25 passed; failed: ir, slack, clocks, electrical

Two earlier runs stopped on the sign-off configuration and were mended there: structure listed the record's
context bits 4 and 5 (`m_axis_tdata[60:59]`, 0 at FLOWS = 16) and the APB byte offset (`apb_paddr[1:0]`), now
allowed with their reasons (commit cf09f51), and crossings failed a shift-mode entry for the resets that matched
nothing, since sign-off does not search the shift mode for crossings (commit 067be20).

Three causes are behind the four failures, each read from the run's reports:

- The slew misses sit on the nets from the clock ports to the clock muxes (`core_clock`, `apb_clock`). The tree
  starts at the muxes' outputs, so those nets have no repeater; the first ECO round upsized the mux gates, and
  the second put two buffers into the core mux's inputs (slew_buffer_16 on `_54850_/A1`, slew_buffer_17 on
  `_54850_/B`), whose input wires still exceed the limit.
- In the shift mode both trees hang under `test_clk`. It reaches the APB tree's registers at about 0.28 ns
  and the core tree's at about 1.08 ns at SS, because only the core branch carries the balance chain that
  matches the engines' insertion (clock arrivals: pclk 0.180 ns and clk 0.757 ns at SS in the functional mode).
  The APB-to-core register paths, which the functional mode bounds by a maximum delay and leaves without a hold
  check, then miss hold, the APB outputs change early against the test clock's mean, and the port registers'
  skew exceeds 0.5 ns. All three are shift-mode figures only.
- The drop lies in two rows. Of the 8,339 supply terminals over 1.8%, all stand on the row at y = 11.07 um (the
  south strip's top row, below the south row's engines) or at y = 224.91 um (the spine's lowest row, above
  them), from x 60.8 to 682.9 um, so those two rows' rails are fed from far along their length. Why the straps that
  feed the other rows do not feed these two was not traced; the grid check, which looks at connection, passed.

None of the three has been mended. The planned changes are repeaters for the clock muxes' input nets (or the
muxes beside their ports), a delay on the test clock's input into the APB clock mux, which leaves the
functional clocks as they are, and a supply path into the rails of the two rows that border the south row's
engines.

Our own checks
--------------

On the two sign-off folders (`make -k check-scan-cluster check-reset-cluster check-reset-cluster-netlist
check-flat check-floorplan-cluster check-threshold-cluster check-clock-cluster check-density-cluster`, 23:13
to 23:32)::

    SCAN PASS          16 chains, 4,210 or 4,211 flops each, 909 or 910 cycles followed
    RESET PASS         RTL and final netlist
    CHECK PASS         floorplan and scan targets (16 chains, 10,145 of 10,145 scan flops)
    THRESHOLD PASS
    DENSITY PASS       worst 20 um tile 49.3% (at most 85%)
    FLAT FAIL          func fast hold -13.2 ps (u_engine_4/cfg_read_data[38] into u_spine.g_read[3].read_east[38]),
                       shift hold -682.0 ps (slow) and -486.8 ps (fast); func setup +6.4 ps
    CLOCK FAIL         clk at the flops and latches 781.0 to 894.3 ps at SS, spread 113.3 ps (at most 60)

The flat timing's functional hold miss is 15 ps below the top's own sign-off on the engines' views (+1.9 ps),
on paths out of an engine's read-data registers, so the top's hold repair needs a margin over the views there.
The core clock's spread at the final database is more than twice the 50 ps that the tree stage balanced on
placement parasitics, latest at the spine's read chain; that has not been traced.
