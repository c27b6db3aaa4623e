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
