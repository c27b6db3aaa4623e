The engine with its scan chains ending at their pins (engine-r1)
================================================================

engine-q1 (runs/engine-queue.rst), and a whole `make signoff` run of commit e510395 from a clean checkout run
on two machines outside this project's builds, failed the engine's sign-off on one path and on the record::

    slack:output_setup/func/SS   -0.021045 ns, u_match.entry_q[564]$_DFF_P_/QN to scan_out[1]; 1 of 141 endpoints
    record:setup_slack_ns        -0.021045, recorded as 0.004941
    record:wire_length_um        4.1546e+05, recorded as 4.3418e+05

Scan chain 1 ended on `u_match.entry_q[564]`, in the match FIFO at the engine's south end, about 170 um from
`scan_out[1]` on the north edge: the stitch orders each chain by clock group, and its last group ended wherever
the walk left it. The output is timed in the functional mode like every other port, with the 270 ps that the
top's 700 ps budget leaves to the engine. Each chain now ends on the flop of its strip nearest its scan output
pin (flow/common/scan_stitch.tcl, commit 15b5dd3); that flop leaves its place in the order, which adds one link
that only shift mode times.

engine-r1 was built by `make signoff` in a worktree at the flow of commit 43754c2 (the engine's files as at
15b5dd3), RTL of 3c548bf, on eight threads. The top's chain of that run was stopped at its placement and built
again by hand (runs/cluster-grid-select.rst). Times are UTC, 2026-12-31.

The build
---------

::

    3_2_chains   scan chain 0 ends 2.9 um from its output pin, u_writer.entry_body[207]
                 scan chain 1 ends 43.2 um from its output pin, u_flows.pointer_q[46] (3,754 flops each)
    synthesis to clock tree   13:20 to 13:31 (the first start stitched the old way; it was stopped at
                              13:27 and went on from 3_2_chains with the new stitch)
    5_1_grt      13:31 to 14:24, setup -48.9 ps, hold +1.6 ps, no overflow
    5_2_route    14:24 to 15:34, 0 violations
    5_3_eco      to 15:56, start setup -37.7 ps, hold -23.7 ps; 176 cells changed, 367 nets routed again
    5_4_reroute  to 16:02, 0 violations
    5_5_eco2     to 16:16, start setup -26.6 ps, hold +11.4 ps; 65 cells changed, end setup +5.7 ps, 0 violations
    5_7_swap     to 16:19, start -3.2 ps, 23 cells made SLVT, setup +6.2 ps, hold +11.9 ps
    6_final      to 16:21, 47,932 cells (fill left out), 54.9%; views to 16:22

The final report's setup line, -0.91 ps at `in_context[2]` into `head_flow[2]`, comes from the report's own
input budget; sign-off reads that path with a positive slack, as it did on engine-q1.

Sign-off
--------

`signoff run signoff/rex_engine.toml -j 8` under `make signoff`, 16:23 to 17:17::

    PASS  slack        setup func/SS +6.2 ps (g_slot[2].u_slot.unfetched[4] to head_end); output setup func/SS
                       +29.6 ps (cfg_read_data[61]); hold func/FF +12.0 ps; scan_out[0] and [1] no longer the
                       worst outputs
    PASS  clocks       slew 40.3 ps at TT; port skew 26.0 ps at SS
    PASS  ir           drop/VDD 0.480% (3.36 mV at clkbuf_macro_4), drop/VSS 0.220% (1.54 mV)
    PASS  power        42.13 mW on the workload, func, TT
    PASS  mutants      90.0% of 30 and 85.0% of 20 in control (86.7% and 75.0% by the design's own bench
                       alone); the six survivors of engine-q1's run (bench/release_mutants)
    PASS  coverage     lines 99.77%, branches 99.70%
    PASS  gatesim 24 of 24, bench 15 of 15, drc, lvs, routing, equiv, crossings, grid, placement and the rest
    FAIL  record       wire_length_um 4.1518e+05, recorded as 4.3418e+05 (engine-n2)
    SIGNOFF FAIL rex_engine: 28 passed; failed: record

Every figure but the wire length lies within 2% of engine-n2's record. `signoff run signoff/rex_engine.toml -j 8 --record` then ran on the same build (17:18 to 17:54) and ended
``SIGNOFF PASS rex_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``; its
figures are the engine's rows of runs/signoff.csv (setup 0.006201 ns, hold 0.01203 ns, 42.134 mW, wire
415,182 um).

Our own checks on this build under `make signoff` (`make checks`, the engine's reports)::

    SCAN PASS        both chains, 7,508 flops
    RESET PASS       RTL and final netlist
    CHECK PASS       floorplan and scan targets, 54.9% utilization
    THRESHOLD PASS   SLVT 9.8% of cells, 10.8% of area
    CLOCK PASS       flops 281.1 to 337.4 ps at SS, memories 307.0 to 331.3 ps
    DENSITY PASS     worst 20 um tile 60.5%

The top's checks of that run failed for want of the top's final database, which was not built.

.. image:: engine-r1.png
   :alt: engine-r1's final layout (make engine-layout-picture)
