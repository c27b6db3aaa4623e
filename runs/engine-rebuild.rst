The engine of af0abf1 toward sign-off
=====================================

The engine with the cache's second hop to the start state (RTL of commit af0abf1) is being built again
from its floorplan in a build folder of its own (`make ENGINE_BUILD=build/engine-af0 engine-gds
engine-views`, eight threads pinned to cores 0 to 7), with the flow of commit 4e75ea2 for every engine
stage. Times are UTC, 2026-12-25, from the build's `times.txt` where it has them.

Hold before the route
---------------------

In the last build (runs/engine-routed.rst) the global route repaired hold to 10 ps, its full second
routing pass then took the worst endpoint to -5.6 ps on estimates, the ECO started at -5.9 ps on
extracted parasitics with a margin of 12 ps (sign-off's flat hold had read 2.6 ps worse than the flow's),
and it inserted 918 hold buffers and rerouted 901 nets in 47 minutes. The global route now repairs hold
to 18 ps before its second pass, the ECO's 12 ps plus the 6 ps that the second pass took off in this
engine's first global route (10.0 to 3.8 ps, 13:22).

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - end
     - figures
   * - floorplan to detailed placement
     - 15:26
     - 15:38
     - 
   * - clock tree
     - 15:39
     - 15:44
     - setup +26.9 ps, hold +2.3 ps, 47,092 cells
   * - global route with repair
     - 15:47
     - 16:28
     - no overflow and no rule dropped (verdict PASS); 4,751 endpoints under the 18 ps margin, repaired
       to +15.4 ps (RSZ-0064: not all within the margin), 4,096 more buffers (area +2.6%); after the
       second pass setup -7.9 ps on 2 endpoints (bank 5's address), hold +5.0 ps; 51,842 cells,
       utilization 55.1%
   * - detailed route
     - 16:29
     - 19:44
     - no violation left; first pass 16,497 violations after 39 min (pin access 6 min before it), then
       2,947, 2,409, 114 and 1 after optimization passes of 78, 46, 26 and 5 minutes, and the last
       violation cleared in the remaining 10 minutes; 3 hours 15 minutes on eight threads, with the top's
       trials and its detailed route (18:00 to 19:04) and then CI beside it

   * - ECO on extracted parasitics
     - 19:44
     - 20:10
     - setup +2.3 ps after it, no router violation; start: setup -4.2 ps, hold +1.1 ps (the earlier build's ECO started at -8.7 and -5.9 ps); 43 and
       17 endpoints under its 12 ps hold margin, 45 hold buffers, one cell resized for setup, 6 slew
       buffers: 52 cells added or changed and 52 nets rerouted, against 921 and 901 in the earlier build

   * - second detailed route (5_4_reroute)
     - 20:10
     - 20:25
     - no violation, no net routed again after DRT-1231
   * - power ECO, final database, GDS, views
     - 20:25
     - 20:31
     - final database on extracted parasitics: setup +2.2 ps, hold +12.0 ps (the flow's own figures); the
       final abstract is byte for byte the early one from the power grid stage

From floorplan to views the chain took 5 hours 5 minutes, 3 hours 15 minutes of it in the detailed route.
The hold repair took 41 minutes of the global route stage against 20 for the whole stage at 13:22, and it
took the ECO's work from 901 rerouted nets to 52.

Detailed route time
-------------------

The detailed route of the earlier build, with the top's routes beside it, took 3 hours 36 minutes: 35
minutes for the first pass (15,104 violations), then 61, 57 and 30 minutes for the first three
optimization passes (2,518, 2,069 and 85 violations left), and 34 minutes for the rest. Each of those
passes ran about 7.5 threads busy on average (cpu time over elapsed time), so the route was bound by its
own work, not by the top's runs beside it. This build's first pass took about as long (39 minutes,
16,497 violations).

The same engine's detailed route of 2026-12-24 03:47 took 1 hour 12 minutes on eight threads from 15,272
violations (runs/engine-routed.rst). Between the two, the engine's grid gained M5 straps at 1.08 um over the
context regfile and lost the macros' grid halos (commit c458cdf), which took M5 tracks over and beside the
regfile, and the first passes' violation counts stayed alike (15,272, 15,104, 16,497). We take the denser
grid as the likely cause of the longer optimization passes; it has not been tried apart, since the
regfile's drop needs those straps (4.21 mV against 0.6%), and a grid that meets the drop with fewer M5
tracks (twin straps on M6 over the regfile, or vias of more cuts, which the earlier analysis found to set
the drop) would need its own IR run.

Sign-off run
------------

The whole sign-off run of the rebuilt engine (`signoff run signoff/rex_engine.toml -j 14 --record` in a
worktree at commit 4e75ea2 whose build folder is this build, 20:33 to 20:54) failed three checks:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/FF: 34 pins over; worst u_writer.entry_q[435]$_DFF_P_/SE 0.3587 ns (at most 0.32)
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=spine: ... engine 7 table 1 index 129 reads 71a4cf5a50c34fb5, expected 0000000000000000
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.60671 % (at most 0.6), 4.25 mV at clkbuf_macro_11 (87.75, 200.61)
            fail drop/VSS: 0.66514 % (at most 0.6), 4.66 mV at delaybuf_48_clk (81.756, 159.84)
    SIGNOFF FAIL rex_engine (not signed off): 25 passed; failed: gatesim, ir, electrical

Slack passed at every corner and mode (setup +0.7 ps, hold +12.0 ps), as did DRC, LVS, power (74.71 mW),
mutants and the other 20. The slew misses are on the scan enable's fan-out, which the ECO does not see
because it repairs with the scan enable held by case analysis. The gate-level miss is the bench's: the
spine run reads table entries that it never wrote and expects the zeros that RTL simulation starts with.
The drop rose from 0.553% and 0.529% at the same SRAM clock buffers near the north edge, with the hold
buffers' current. Its figures were not written into runs/signoff.csv, which keeps the signed-off engine's.

Fixes of the three failing checks
---------------------------------

- gatesim: the spine run now loads every table entry that its enable changes read back (zeros, as the RTL's
  memories start), before it enables the engines, as software loads a table before enabling it; the interface
  now says that a never-written entry reads an undefined value. `signoff run --only gatesim` on this build's
  netlists with that bench (commit 64ae3d7, 2026-12-25 22:57 to 23:10): PASS, 24 of 24 (synthesized and final
  netlists, every run from every start).
- ir: the two worst points are not at the SRAM clock buffers' own current but at row ends beside the map tables,
  fed from one side by the M5 lattice (runs/power-basis.rst; the sentence above that puts the rise on the hold
  buffers was a guess that the voltage map does not bear out). The grid now has a strap pair inside each such row
  end, and the context regfile is back on the common macro pitch.
- electrical: the route and ECO stages now repair slew and load with the scan enable free, then hold it at 0 for
  timing repair.

Second rebuild (engine-b2)
--------------------------

The engine of af0abf1 again, from its grid stage, with the flow of commit 64ae3d7, in a build of its own on
cores 0 to 7, beside the top's trial-k and, from 00:17 to 00:45, CI:

.. list-table::
   :header-rows: 1

   * - stage
     - time (2026-12-25/26)
     - result
   * - grid, placement
     - 22:56 to 23:04
     - five row-end strap pairs (x = 33.276, 54.918, 68.052, 81.270, 87.426 um); utilization 50.0%; the
       placement equals engine-af0's (the drop estimate on both gives the same figures)
   * - clock tree
     - 23:04 to 23:10
     - setup +26.9 ps, hold +2.3 ps, 47,092 cells, as in engine-af0
   * - global route with repair
     - 23:10 to 23:50
     - verdict PASS (no overflow, no rule dropped); 4,803 endpoints under the 18 ps hold margin, 4,797 hold
       buffers; second round setup -11.1 ps (20 endpoints), hold +5.0 ps; 51,923 cells
   * - detailed route
     - 23:50 to 01:54, stopped
     - first pass 45 min 20 s, 16,915 markers after it (engine-af0: 39 min 7 s, 16,497; this one had CI beside
       it for its last 28 minutes); second pass 1 h 5 min 34 s, 3,474 markers (engine-af0: 1 h 9 min 41 s,
       2,947); stopped 4 minutes into the third, so that CI and the top's first pass had the machine for the
       rest of the session

The route was stopped because its remaining passes (about 1 h 20 min in engine-af0), the ECO, the second route
and the views would not have ended in time for a sign-off run in this session. The engine of af0abf1 with the
new grid has therefore no routed database, and its sign-off checks of slew and drop have not run.

Why the route takes three hours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The denser M5 straps over the context regfile were the suspected cause of the longer route (3 h 15 min against
1 h 12 min on 2026-12-24). This build has the regfile back on the common macro pitch, and its passes took as long
as engine-af0's: 45 and 66 minutes against 39 and 70, with alike counts (16,915 and 3,474 against 16,497 and
2,947). So the regfile's straps are not the cause. This first pass's markers are on the lowest layers:
5,451 end-of-line keep-out and 1,841 recheck markers on M2, 1,656 spacing markers on M3, out of 16,915. The
signed-off engine of 0bb93b5 (RTL before af0abf1, hold repaired to 10 ps before its route) also took 3 h 42 min,
with the top's routes beside it (runs/engine-routed.rst), so neither the RTL of af0abf1 nor the 18 ps hold margin is the cause. Of c458cdf's two
changes, the macro grids without a halo (core straps up to the macros' edges, beside their pins) remain, and
three other commits changed the engine's flow between the 1 h 12 min route and c458cdf (2718da8 among them,
with the engine's settings and views); these have not been tried apart, so the cause is not yet found.
