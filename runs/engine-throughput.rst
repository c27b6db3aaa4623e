Engine: the second hop to the start state, and the hop-run seeds
================================================================

The bench's `hop_runs` run now also runs its traffic (100 steps without a hop, then 100 with two hops) on five
committed table seeds (tests/cases/hop_runs, written by its generator). On the RTL before commit af0abf1 two of
them missed the 0.85 steps per cycle that the requirements set for any table:

.. list-table::
   :header-rows: 1

   * - table seed
     - states that share a bank
     - before (bench at 340bb54)
     - after (bench at af0abf1)
   * - 1
     - none
     - 0.966
     - 0.986
   * - 2
     - P1 with START
     - 0.972
     - 0.991
   * - 60
     - P1 with Y1
     - 0.966
     - 0.988
   * - 19
     - Y1 with START
     - 0.673
     - 0.986
   * - 52
     - Y1 with START
     - 0.678
     - 0.991

Cause
-----

When the state after START shares START's bank, every two-hop step reads that state's word and then START's
from one bank. A cached word that missed the label sent its own default hop to the bank even when the target
was the group's start state, whose word the cache already holds. Each step then took two turns of the loop,
which is the label unit's whole rate, so every collision between the two ports cost a step. On the worst seed
of a probe outside the bench (a copy of the bench with event counters in engine 0), 4,767 cycles gave 3,200
steps: about 1,482 of the 1,567 lost cycles were bank collisions (2,964 retry turns), about 31 were waits for
bytes or flows, and the rest pipeline fill and drain.

Fix
---

Each of the cache's four recent entries keeps one flag per rule group, set when the word is written if its
default pointer is that group's start state. A cached word that misses the label and has the flag takes the
cached start word's transition in the same compare cycle (rex_engine_cache, rex_engine_port). Two other ways
were tried on the probe and not taken: precomputing the link in the read cycle (+980 cells, and the die would
have grown to 121.82 um wide) and a select of its own in the compare cycle (+486 cells, and the loop's slack at
placement fell from +29.7 to +6.9 ps).

Cost and placement
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (signed-off engine)
     - after
   * - cells at synthesis
     - 38,554
     - 39,089 (12:10)
   * - outline
     - 120.96 x 211.68 um
     - the same, committed (flow/engine/outline.tcl); the floorplan passes at 53% utilization
   * - setup WNS after detailed placement, SS
     - +29.7 ps (2026-12-24 20:50)
     - +2.1 ps (12:55)
   * - setup WNS after the clock tree, SS
     - +34.2 ps (2026-12-24 20:54)
     - +26.9 ps (13:02)
   * - hold WNS after the clock tree, SS and FF
     - -1.2 ps
     - +2.3 ps
   * - cells after the clock tree
     - 46,075, utilization 53.3%, SLVT 9.1% of cells
     - 47,092, utilization 53.7%, SLVT 9.1% of cells
   * - global route with repair: overflow, setup and hold WNS
     - 0, +2.0 ps, -5.6 ps (2026-12-24 20:59)
     - 0, +4.5 ps, +3.8 ps (13:22), 47,746 cells

The engine of af0abf1 was taken through its global route in a build folder of its own
(engine-af0), so that the signed-off engine's views, which the top is built against, stay as they are. Its
detailed route, ECO and sign-off have not been run; the engine's detailed route took 3 hours 42 minutes in
its last build (runs/engine-routed.rst).

The bench passes all twelve runs at af0abf1, and CI on a clean clone at 5056e94 (12:15) caught 26 of 30 mutants
and 19 of 20 in control at the engine, with 99.7% of lines and 99.6% of branches covered.
