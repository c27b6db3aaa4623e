Engine: hops in runs on a drawn engine, and the six-beat input queue
=====================================================================

Case
----

The requirement holds an engine to 0.85 steps per cycle while seven or more flows hold data and steps average
at most one default hop, for any order of beats among the busy flows. The bench's `hop_order` run checks hops
in runs of 100 steps (two uncached hops a step in every other run) on a fixed table of engine 0 with beats for
random tags. The new run `hop_draw` (tb/rex_cluster_tb.sv, bench commit f1b023f) draws the engine, seven of its
contexts, the 64 state numbers of the table (13 states whose words take the step, 16 whose words default twice,
to 32 targets that are neither start states nor in the cache's four recent entries, and the other three start
states) and the marks (one record in 7 to 32 steps). Messages hold 2 to 5 runs, each tag starts at a random
step of its first run, and STEPS, HOPS and BYTES are read 12,000 cycles apart after 3,000 cycles of traffic.
FLOWS = 16, `m_axis_tready` high, every record checked against the reference model.

Trials
------

Each trial is the RTL of commit 424cb23 (five-beat queue) with one change, built as `tb/run_bench.sh` builds
the bench, and run on hop_draw and hop_order seeds 1 to 120 (2026-12-30). A draw fails below 0.85. `give_way` checks that no
flow steps more than 23 times in a row with two uncached hops a step (rows 45 and 46 of the design review).

.. list-table::
   :header-rows: 1

   * - RTL
     - hop_draw 1 to 120
     - hop_order 1 to 120
     - give_way
   * - five-beat queue (424cb23)
     - 0.816 to 0.876, mean 0.854, 37 below
     - 0.859 or more, none below (an earlier run of the same RTL)
     - pass
   * - a flow with a beat held for room steps first, and a flow without one gives way to it after 8 turns
     - 0.844 to 0.883, mean 0.866, 6 below
     - 0.860 or more, none below (an earlier run of the same RTL)
     - **fails**: 26 steps in a row (a held flow that gave way takes a phase again at once)
   * - the 8-turn rule alone, the load order kept
     - 0.832 to 0.881, mean 0.860, 20 below
     - 0.858 to 0.910, none below
     - **fails**: 29 steps in a row (the turns are short enough that a flow comes round again within the
       run's 40-cycle gap)
   * - held flows first and the 8-turn rule, a flow that gave way kept behind the load order until it steps,
       a flow without a held beat passed over at most once
     - 0.826 to 0.879, mean 0.854, 41 below
     - 0.855 to 0.911, none below
     - **fails**: 27 steps in a row
   * - held flows first with those two limits, without the 8-turn rule
     - 0.825 to 0.877, mean 0.854, 40 below
     - not run
     - pass
   * - six-beat queue (INPUT_CREDITS = 6), nothing else changed
     - 0.832 to 0.885, mean 0.861, 22 below
     - 0.848 to 0.923, seed 35 below (0.848)
     - pass

The first trial's gain comes from letting a flow in its hop run keep stepping past its turn: the 64-turn rule
shares the read ports' turns evenly among the flows, while beats for random tags bring every flow the same
bytes, so a flow whose steps take three turns fills its region and holds a queued beat, and its credit, while
the flows without hops run dry. Kept within the give-way bound, a choice by held beats gains next to nothing.
The six-beat queue passes every other run and is the change that landed (commit 3c548bf). Of its 22 failing
hop_draw draws, 14 read 0.977 to 1.000 hops a step in their window and 8 read 1.001 to 1.026. With it, seeds 23,
45 and 100 read 0.866, 0.862 and 0.869 (0.847, 0.837 and 0.847 on five beats) and run in tb/run_bench.sh and
sign-off's extra bench; seeds 3, 25, 40, 59, 63 and 103 and hop_order seed 35 run in tb/run_bench.sh as listed
misses (signoff/pending: bench/hop_draw_rate). Seed 77 (0.846 on five beats) reads 0.858 in the bench's build and
in sign-off's mutant build but 0.848 in sign-off's coverage build, whose evaluation order differs, so it stands
in neither; the rates of these draws move by about 0.01 with such changes, and the three seeds kept read 0.865
to 0.867 in the coverage build. Any_order (one uncached hop a step) reads 0.972 to 0.998 on seeds 1 to
20, hop_order 0.863 to 0.907 on seeds 1 to 28, block_order 14.024, 12.888 (listed miss), 13.786 and 14.351 on
seeds 1 to 4, and the workload 0.975 steps and 15.718 bytes per cycle.

At synthesis the six-beat queue takes 12,040.1 um2 of cells and macros against 11,962.4 for five (41,992
cells). The placed engine reads 51.9% utilization, 54.8% after the flow's growth, against 53% and its two
points (scripts/check/floorplan.tcl on engine-q1's placement).

Layout of the six-beat queue (engine-q1)
----------------------------------------

`make signoff-engine` in a tree at the queue's commit, build folder of its own, cores 0 to 7, 2026-12-30. The
outline and pins are the committed ones, so the abstract is unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - engine-q1
   * - synthesis (04:22)
     - 41,992 cells, 12,040.1 um2 with the macros
   * - placement (04:27)
     - 51.9% utilization, 54.8% after the flow's growth (scripts/check/floorplan.tcl)
   * - global route, first start (04:30 to 05:07)
     - stopped on GRT-0228 (horizontal edge usage 65,534 against 2,500 at gcell (73, 291)) in the first setup
       repair pass with incremental routing, at WNS -96.7 ps over 130 endpoints (`u_writer.offset_q[11]`)
   * - global route without incremental routing in the repair (05:09 to 06:09)
     - setup -59.6 ps, 106 endpoints, TNS -1.93 ns, hold -6.7 ps, 47,811 cells, 54.9%, no overflow, no rule
       dropped; the hold repair of 1,997 endpoints took most of the hour, where the incremental one took
       minutes on engine-n2
   * - detailed route (06:09 to 07:29)
     - 17,626, 2,521 and 1,852 markers after passes 0 to 2, none at the end
   * - 5_3_eco (07:44)
     - start setup -26.6 ps, hold -21.8 ps; 6 slew drivers upsized, 5 loads buffered, 242 cells changed,
       521 nets routed again; end -3.1 ps
   * - 5_5_eco2 (08:04)
     - start setup -18.5 ps, hold +10.7 ps
   * - 5_7_swap (08:06)
     - 104 cells SLVT, none undone for hold; -19.1 ps at one endpoint
   * - 6_final (08:07)
     - setup -0.9 ps at one endpoint, 48,029 cells, 54.9%
   * - sign-off (08:10 to 08:42)
     - SIGNOFF FAIL, 27 passed: setup -21.0 ps at `scan_out[1]` (output setup, func, SS, 1 of 141 output
       endpoints), hold +11.8 ps, drop 0.485%, 42.13 mW, gatesim 24 of 24, mutants 90.0% and 85.0% (86.7%
       and 75.0% by the twelve release runs), coverage 99.8% and 99.7%; record fails on the changed figures

The incremental router's usage count wraps at 65,535, as in its earlier stops on GRT-0228 at the top (trial-o)
and GRT-0183 at the engine (engine-h4). The engine's settings now repair without it (commit 1ecb975); the full
pass after the repair routes every net again and reports the overflow.

The top on the six-beat engine's early views (top-q1)
-----------------------------------------------------

`make cluster-grt` in a tree at the queue's commit, build folder of its own, cores 8 to 14 (seven threads), 04:31
to 05:17, with the engine's early views built there from the same RTL: global route without overflow or a
dropped rule, setup -28.2 ps over 6 endpoints (TNS -87.9 ps), hold -10.3 ps, 47,918 cells, shift-mode hold
+8.8 ps. The first whole `make signoff` run of 2026-12-29 read -16.1 ps at the same stage on the five-beat
engine.

Where the top's detailed route spends its memory
------------------------------------------------

The top's detailed route grew to about 29 GB on seven threads in the first whole `make signoff` run
(signoff/pending: flow/make_signoff). A probe ran the router's first pass alone on top-q1's global-route
database (`detailed_route -droute_end_iter 0`, four threads, 05:19 to 06:12, stopped at 70% to leave the memory
to the engine's route). The router's own lines::

    track assignment done          elapsed 00:00:21   memory  1,825 MB
    Completing 10% with 5848 violations    00:06:54   19,614 MB
    Completing 20% with 6425 violations    00:08:00   19,693 MB
    Completing 30% with 6468 violations    00:18:01   21,701 MB
    Completing 40% with 11545 violations   00:20:08   21,101 MB
    Completing 50% with 11614 violations   00:20:55   21,093 MB
    Completing 60% with 15281 violations   00:39:57   23,447 MB
    Completing 70% with 15418 violations   00:42:03   21,991 MB

Almost all the memory is taken in the first tenth of the pass, 18 GB in under seven minutes, and three tenths
of the workers (the first, third and sixth) take 36 of the 42 minutes; the violations rise most in the first,
fourth and sixth tenths. So the memory and the time sit in a few parts of the die rather than spread over it;
which parts, and what in them, has not been traced, since the pass was stopped before it wrote its markers.

Sign-off of engine-q1
---------------------

`signoff run signoff/rex_engine.toml -j 8` through `make signoff-engine`, tree at commit a23c90d, build at
engine-q1, 2026-12-30 08:10 to 08:42. The failing path runs from `u_match.entry_q[564]`, the last flop of scan
chain 1 in the match FIFO at the engine's south end, to `scan_out[1]` on the north edge, and misses by 21.0 ps;
it is the only output of 141 that misses, and the global route's repair had already stopped on it at -11.4 ps.
The chains are stitched by clock net, so the chain's last flop is not held near its pin. Our own floorplan,
threshold and density checks pass on the final database (54.9% utilization, SLVT 9.8% of cells and 10.8% of
area, densest tile 60.3%). A repair needs either the chain to end near its pin or a repeater on that net, an ECO
round and the sign-off run again (signoff/pending: engine/output_slack).

.. image:: engine-q1.png

engine-q1's final database (2026-12-30 08:07), drawn by flow/common/picture.tcl and picture.py: the eight banks
in their west and east columns, the north end's memories, the supply straps over the central column and the
placed cells between them.
