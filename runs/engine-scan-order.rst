Engine scan chains by clock gate
================================

The engine's two scan chains were stitched by placement alone, so most links joined flops under different clock
gates, and the clock tree's hold repair paid for nearly every such link (record "Engine hold buffers by cause",
section Scan links). We tried the first change proposed there. Within each chain the flops of one clock net (the
core clock or the output of one clock gate) are now stitched together, the groups are taken nearest first from
the chain's north end, and each group is walked in bands as before (flow/common/scan_stitch.tcl, `by_clock`). The
split into two chains of 3,470 flops, the scan ports and the stage report stay as they were, so the top's chains
read the engine's chain report unchanged.

How it was run
--------------

The build engine-s1 starts from the placement of engine-p1 (synthesis to global placement, 2026-12-26 03:32 to
03:36 UTC), copied with its stamps. The stages 3_2_chains, 3_3_resize, 3_4_detail and 4_1_cts ran on it with the
new stitch from 04:56 to 05:04 UTC, with the commands and environment that `make -n engine-cts` prints, but at
one thread (`openroad -threads 1`, `KIT_THREADS=1`) under `nice -n 19`, because the other cores were busy.
engine-p1 ran the same four stages with the old stitch at eight threads (03:36 to 03:42). Detailed placement
repeats exactly only at one thread count, so a small part of the difference may come from the thread count and
not from the stitch. The census (flow/engine/hold_census.tcl) counted both clock tree databases the same way, at
one thread, at 05:05 (engine-s1) and 05:07 (engine-p1). The scan wire is the Manhattan distance between the
centres of consecutive flops of a chain, read from each database.

Results
-------

The tree's hold repair put in 1,806 buffers instead of 5,981::

    engine-p1  [INFO RSZ-0046] Found 4386 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 5981 hold buffers.
    engine-s1  [INFO RSZ-0046] Found 1248 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 1806 hold buffers.

Nearly all of the saving is on scan links (452 buffers against 4,573). Only 312 links still join two clock gates,
against 4,282, and 4,166 stay within one leaf buffer. Memory inputs and ports hardly move. The census had
estimated 309 links between gates and about 600 scan-link buffers at the tree from engine-b2's placement.

.. list-table:: Clock tree stage, engine-p1 (old stitch, 8 threads, 03:42) against engine-s1 (by clock gate, 1
   thread, 05:04). Buffers by class are the census's, at the fast corner on placement parasitics.
   :header-rows: 1

   * - figure
     - engine-p1
     - engine-s1
   * - hold buffers inserted by the tree's repair
     - 5,981
     - 1,806
   * - scan link buffers (census)
     - 4,573
     - 452
   * - of these, between two clock gates
     - 4,455
     - 197
   * - of these, one gate or ungated, other leaf
     - 113
     - 251
   * - memory input buffers
     - 560
     - 533
   * - port to register buffers
     - 846
     - 818
   * - register to register buffers
     - 2
     - 3
   * - scan links between two clock gates
     - 4,282
     - 312
   * - scan links within one leaf buffer
     - 1,627
     - 4,166
   * - setup WNS and TNS (SS)
     - +13.2 ps, 0
     - +13.2 ps, 0
   * - hold WNS (SS and FF)
     - +6.5 ps
     - +5.8 ps
   * - standard cells
     - 46,909
     - 42,748
   * - buffers
     - 10,646
     - 6,475
   * - cell area and utilization
     - 6,549.3 um2, 53.6%
     - 6,244.8 um2, 52.4%
   * - scan wire, flop to flop, after the tree
     - 13.7 mm
     - 27.2 mm
   * - last flop to scan_out, chains 0 and 1
     - 20 and 44 um
     - 174 and 226 um
   * - chain lengths
     - 3,470 + 3,470
     - 3,470 + 3,470

The scan wire doubles (12.7 to 26.8 mm at stitching, against the census's estimate of 24.3 mm), and the
placement's wire length after the tree grows from 318,880 to 326,628 um. A chain no longer ends near the north
edge. Its last flop lies 174 or 226 um from the scan_out pin, so repair_design put 7 buffers on the two output
nets and 2 on one 135 um link, and scan_out[1] became the worst setup endpoint after the tree (+13.2 ps against
its 0.70 ns output delay), where a bank address had been. Taking last the group nearest the scan_out pin, as the
top's chains end near their port, should remove this, but it has not been tried.

Every stage ended without an error. Stitching kept check_setup clean, detailed placement and the tree passed
check_placement, the 3_4_detail electrical report is empty, and the 3_2_chains report reads
`scan chains 3470 + 3470` as before. The netlist of engine-s1's 4_1_cts.odb (written as the final stage writes
one) passed the scan shift simulation (scripts/check/scan_shift.sh) on both chains, 6,940 of 6,940 flops. A copy
with one scan input tied low (`SCAN_BREAK=1`) failed with `CHAIN 0 FAIL no length up to 6941 flops`.

What was not run
----------------

engine-s1 stops at the clock tree. The global route and its hold repair at 18 ps, the detailed route, the ECO
and sign-off were not run, so the route database's share (the census estimated about 4,090 scan-link buffers
there instead of 8,601), the route's congestion with the longer scan wire and shift-mode timing are not known.
No run separates the thread count's share, which would take the old stitch at one thread. The other two
proposed changes (a scan-link margin of its own at the route, earlier taps for four memories) were not tried.

Through the global route (engine-s2)
------------------------------------

engine-s2 is the engine of af0abf1 with the flow of commit c3529ad (padded cells and the chains by clock net)
plus routability-driven global placement (`-routability_driven` on the engine's second global placement, not
committed), built from its floorplan through make on
eight threads pinned to seven cores (8 to 14), 07:02 to 08:13, beside engine-p1's sign-off run. Against
engine-p1 (old stitch, timing-driven placement only):

.. list-table::
   :header-rows: 1

   * - figure
     - engine-p1
     - engine-s2
   * - hold buffers, clock tree (10 ps)
     - 5,981 for 4,386 endpoints
     - 1,817 for 1,240 endpoints
   * - hold buffers, global route (18 ps)
     - 4,419 for 4,575 endpoints
     - 2,973 for 4,684 endpoints
   * - cells after the global route, utilization
     - 51,644, 55.0%
     - 47,511, 53.8%
   * - global route, setup / hold
     - -63.9 / +3.2 ps
     - -67.6 / +7.3 ps
   * - global route stage
     - 34 min
     - 59 min (on seven cores, beside a sign-off run)
   * - detailed placement, setup (ideal clocks)
     - -87.5 ps
     - -64.3 ps
   * - first pass
     - 34 min 28 s (eight cores), 15,842 markers
     - 39 min 52 s (seven cores), 16,427 markers

The route stage's own repair still finds as many endpoints as before (4,684): at its 18 ps margin even a link
within one leaf needs a buffer (record "Engine hold buffers by cause"), but it needs fewer buffers for them.
In all the route database carries 4,790 hold buffers against 10,400, and 4,133 fewer cells. The setup miss
after the global route is the input-port paths' again (record "Pin access: padded placement and the router's
first pass", section The padded engine to sign-off).

The routability-driven placement was tried for the crossbar's markers (record "Pin access: padded placement
and the router's first pass"). Its first pass left as many markers as engine-p1's (16,427 against 15,842; M2
end-of-line keep-out 5,379 against 5,406, M3 spacing 1,595 against 1,508), so it is not kept in the flow, and the
crossbar's markers remain open. engine-s2 was stopped after its first pass.
