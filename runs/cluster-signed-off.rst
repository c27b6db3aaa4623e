The top signed off (top-n3)
===========================

The top's second layout (top-n2, runs/cluster-second-layout.rst) kept its detailed route, and every stage from
the first ECO round on ran again with the flow of commit 71ee30a: the ECO rounds repair the ingress inputs' hold
to a margin of their own, the shift round times the gated registers before its SDC chooses the input budget's
reference, and the clock sinks' and grid stages run in the build for the first time. It was built in engine-n1's
build folder by `make cluster-gds` on twelve threads with the engine's final views, as top-n2 was. Times are
UTC, 2026-12-28.

What changed
------------

- Input ports in every ECO round (flow/common/eco.tcl): a hold pass of its own for the paths from the top's
  inputs, with the register-to-register and engine-output paths set false for it, to a margin of 15 ps
  (`CLUSTER_ECO_PORT_HOLD_MARGIN`). Flat timing had read the ingress inputs 10.9 ps (functional) and 7.7 ps
  (shift) worse at FF than the top's own view.
- The shift round (`ECO_MODE=shift`) loads the fast corner alone and holds the clock gates' test enables at 0
  before it reads the SDC. The SDC's input budget then counts from `u_regs.counter_high[47]`, as sign-off's
  does. On a copy of top-n2's swap database this round's view read -4.2 ps, the figure of top-n2's sign-off run.
- The clock sinks' stage (5_8_sinks) and the grid stage (5_9_grid) ran in the build after the threshold swap.

ECO rounds to GDS
-----------------

From 09:05 to 10:36 on twelve threads:

.. list-table::
   :header-rows: 1

   * - stage (time)
     - start on extraction
     - repair
     - end
   * - 5_3_eco (to 09:30)
     - setup -121.0 ps, hold -34.5 ps
     - as in top-n2, and the input ports from 5.4 to 15.1 ps; 1,172 cells changed, 2,319 nets routed again
     - 0 router violations
   * - 5_5_eco2 (to 09:50)
     - setup -54.0 ps, hold -28.7 ps
     - input ports at 17.0 ps; 131 cells changed, 308 nets routed again
     - setup +5.8 ps, 0 router violations
   * - 5_6_shift (to 10:09), FF alone
     - shift hold -49.2 ps
     - 14 and 133 hold buffers, input ports from 5.1 to 15.1 ps, 418 clock gates timed through; 352 cells
       changed, 639 nets routed again
     - 0 router violations
   * - 5_7_swap (to 10:13)
     - setup -33.1 ps, hold +5.0 ps
     - 58 cells made SLVT, 486 swaps undone for hold
     - setup +9.5 ps, hold +5.0 ps
   * - 5_8_sinks (to 10:32)
     - 1 register clock pin over 80 ps at SS
     - 1 sink buffer
     - 0 router violations
   * - 5_9_grid (to 10:34)
     -
     - 117 M8 and 56 M9 straps widened to 1.92 um
     -
   * - 6_final and GDS (to 10:36)
     -
     -
     - setup +9.5 ps at SS

The final report's hold line (-3.5 ps) is read with the scan enable free, which mixes the shift paths into the
functional clocks and is neither of sign-off's modes. With the scan enable held low its worst hold is +5.05 ps.

Sign-off
--------

`signoff run signoff/rex_cluster.toml -j 15 --record`, in a tree at commit 71ee30a with build/ linked to the
build, 15:31 to 16:24::

    PASS  slack        setup func/SS +9.5 ps (u_merger write pointer into the output entry), hold func/FF +5.1 ps,
                       hold shift/FF +0.5 ps (request_address[9] into u_regs.access_address[9])
    PASS  clocks       slew 46.9 ps at TT (at most 60), 0 of 10,151 pins over; port skew clk 22.6 ps at SS
                       (at most 50), test_clk 55.1 ps in shift (at most 500)
    PASS  ir           drop/VDD 1.696% (at most 1.8), 11.9 mV at u_engine_2; drop/VSS 1.600%
    PASS  electrical   0 pins over; worst slew 0.317 ns (at most 0.32)
    PASS  power        356.5 mW on the workload's traffic window, mode func, TT
    PASS  drc, lvs, routing (0 of 50,053 nets open), gatesim 24 of 24, mutants (90.0% of 30 and 75.0% of 20
          in control by the design's own bench alone), coverage (99.5% lines, 99.0% branches), equiv, crossings,
          grid, bench 17 of 17 and the rest
    SIGNOFF PASS rex_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against top-n2's first sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - top-n2 (04:59)
     - top-n3 (15:31)
   * - setup, func SS
     - +3.1 ps
     - +9.5 ps
   * - hold, shift FF
     - -4.2 ps (10 endpoints)
     - +0.5 ps
   * - hold, func FF
     - +0.07 ps
     - +5.1 ps
   * - register clock pin slew, TT
     - 124.75 ps (1 pin)
     - 46.9 ps
   * - drop, VDD
     - 1.844%
     - 1.696%
   * - power
     - 356.46 mW
     - 356.5 mW
   * - verdict
     - SIGNOFF FAIL (slack, clocks, ir)
     - SIGNOFF PASS

The shift-mode hold is met by 0.5 ps, the thinnest margin of the run, on an APB-domain register path and not
on the ingress inputs, which the port pass now holds at 15 ps on the flow's view.

Our own checks on this run's folders (`make -k checks`, 16:28 to 16:50, both levels)::

    SCAN PASS          16 chains at the top, 5,120 cycles; both engine chains
    RESET PASS         RTL and final netlist, both levels
    FLAT PASS          func slow setup +8.7 ps, hold +7.2 ps; func fast hold +5.1 ps;
                       shift slow hold +18.9 ps; shift fast hold +0.5 ps
    CHECK PASS         floorplan and scan targets, both levels
    THRESHOLD PASS     top 11.4% of cells, 11.7% of cell area SLVT
    DENSITY PASS       top worst 20 um tile 47.4%, engine 66.3%
    CLOCK FAIL         top clk at the flops and latches 867.8 to 958.3 ps at SS, spread 90.5 ps (at most 60);
                       the engine's and the top's fast corner pass

Flat timing, which top-n2 had failed on the ingress inputs (-1.2 ps functional, -11.9 ps shift at FF), now
passes. The clock spread is still late in the spine's read chain (top/clock_spread in signoff/pending).

`make handoff` then wrote every view of both levels again from the final databases (16:30 to 16:45), and the
read-back passed at both levels (READBACK PASS), with the same notes as before: VDD and VSS are plain input
pins in the timing views, and the top's SPEF leaves 776 drivers without a load unannotated, the engine's 481.

.. image:: cluster-signed-off.png
   :alt: the signed-off top's final layout (make cluster-layout-picture), supply straps over the engines and strips

The top on engine-n2 (top-n4)
-----------------------------

engine-n2 (runs/engine-rates.rst) keeps engine-n1's abstract byte for byte, so the top's stages up to its
detailed route stand and the ECO stages run again on engine-n2's final views. A copy of top-n3's build took
them (`make CLUSTER_THREADS=12 cluster-gds` with the top's netlist, its detailed route and the engine's
databases and views marked old by `make -o`, cores 8 to 14, from 2026-12-29 01:26). The abstract check passed
and the first round began from about the same place as top-n3's::

    5_3_eco start   setup -130.9 ps, hold -34.1 ps      (top-n3: -121.0 ps, -34.5 ps)
                    15 hold buffers removed; input ports' hold from 5.4 to 15.1 ps

At 02:14, in its setup repair, the round was stopped by the kernel's out-of-memory killer (openroad at 32.8 GB
resident) while a CI run took its mutant simulations beside it. The top's ECO rounds need that much memory,
so they must not run beside CI or an engine route. The rounds, the top's sign-off and flat timing on
engine-n2 have not run.

