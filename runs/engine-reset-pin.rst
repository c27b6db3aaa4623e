Engine placement: reset at the pin
==================================

Runs of 2026-12-23, `make engine-place` (synthesis, floorplan, scan swap, grid, timing-driven global placement
with 8 threads, scan stitching, repair_design, detailed placement), timed at SS with 5% OCV, the macros' 10%
derate and 30 ps of uncertainty from constraints/rex_engine.sdc.

The first placements missed the clock by 118 ps and then 84 ps. The path report grouped the misses by register
pair, and after the writer had been retimed every failing endpoint started at `rst_n`::

      slack ps  cells  from     to
         -69.6      5  rst_n    g_port[*].u_port.slot_count[*]
         -54.8      6  rst_n    g_port[*].u_port.slot_state[*]
         -52.2      6  rst_n    g_slot[*].u_slot.next_first

The engine's reset port fanned out straight to about 7,000 synchronous resets, and the SDC gives it 0.70 ns of
external delay like every other engine port, so the buffer tree had 270 ps. We added a reset register at the pin
inside the engine, from which every synchronous reset is timed. The top already pipelines the reset to a
register beside each engine, so the engine now leaves reset one cycle later.

.. list-table::
   :header-rows: 1

   * - run (UTC)
     - RTL
     - cells at synthesis
     - WNS ps
     - TNS ns
     - failing endpoints
     - utilization
   * - 17:32
     - 16:51, FLOWS 32
     - 42,986
     - -118.6
     - -168.7
     - (not recorded)
     - 50.4%
   * - 18:38
     - FLOWS 16
     - 39,762
     - -84.2
     - -81.3
     - 2,088
     - 50.4%
   * - 19:18
     - writer retimed
     - 39,958
     - -69.6
     - -22.5
     - 872
     - 50.0%
   * - 19:39
     - reset register at the pin
     - 36,840
     - -40.0
     - -1.0
     - 60
     - 50.0%
   * - 21:26
     - match FIFO limit, writer and slot work (commit 21a63d2)
     - 38,554
     - +18.0
     - 0.0
     - 0
     - 49.8%

At 19:39 the worst path was `u_writer.read_index` to `u_flows.store_word_q`, 22 cells. After the writer and slot
changes the 21:26 run meets the clock, and its worst path is the compare loop itself, from a port's registered
default pointer to bank 0's address pins, at +18.0 ps. With `scan_en` timed as an ordinary input rather than held at 0
the figure is -150 ps, all on the scan enable's fan-out; the clock tree and hold stages have not been run, so
hold is not measured yet.

.. image:: engine-placed.png
