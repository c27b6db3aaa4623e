Runs
====

One row for each run that decided something. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
the macros' 10% derate and 30 ps of uncertainty, from the project's SDC; placement runs have ideal clocks, so hold
is not measured before the clock tree. Hold is the worst of the slow and fast corners with 10 ps of uncertainty.
Flow figures use the flow's own parasitics (placement or global-route estimates, or extraction after routing);
rows marked sign-off come from `signoff run`. DRC is the router's violation count. Area is the die.

.. list-table::
   :header-rows: 1

   * - run (UTC)
     - level
     - stage reached
     - WNS ps
     - TNS ns
     - hold
     - overflow
     - DRC
     - area um
     - record
   * - 2026-12-23 17:32
     - engine
     - detailed placement
     - -118.6
     - -168.7
     - not run
     - not run
     - not run
     - 123.6 x 216.0
     - engine-reset-pin.rst
   * - 2026-12-23 17:50
     - engine
     - generic synthesis at 16, 32, 48 flows
     - 
     - 
     - 
     - 
     - 
     - 
     - flows-trial.rst
   * - 2026-12-23 18:38
     - engine
     - detailed placement
     - -84.2
     - -81.3
     - not run
     - not run
     - not run
     - 121.4 x 211.7
     - engine-reset-pin.rst
   * - 2026-12-23 19:18
     - engine
     - detailed placement
     - -69.6
     - -22.5
     - not run
     - not run
     - not run
     - 121.8 x 211.7
     - engine-reset-pin.rst
   * - 2026-12-23 19:39
     - engine
     - detailed placement
     - -40.0
     - -1.0
     - not run
     - not run
     - not run
     - 120.5 x 209.5
     - engine-reset-pin.rst
   * - 2026-12-23 21:26
     - engine
     - detailed placement
     - +18.0
     - 0.0
     - not run
     - not run
     - not run
     - 120.96 x 211.68
     - engine-reset-pin.rst
   * - 2026-12-23 21:51
     - top
     - detailed placement
     - -149.9 (functional), -489.3 (scan enable timed)
     - -10.8
     - not run
     - not run
     - not run
     - 704.70 x 469.80, notch 234.90 x 234.90
     - cluster-placed.rst
   * - 2026-12-24 02:35
     - engine
     - clock tree, LVT buffers
     - +0.3
     - 0.0
     - +11.0 (9,412 hold buffers)
     - 
     - 
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-24 03:08
     - engine
     - global route
     - 
     - 
     - 
     - 1,007
     - 
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-24 03:21
     - engine
     - global route, pin band above the front-end memories
     - +5.3
     - 0.0
     - +3.8
     - 0
     - 
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-24 05:05
     - engine
     - detailed route and final database
     - +8.8 (extracted)
     - 0.0
     - -4.2
     - 0
     - 0
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-24 05:10
     - engine
     - whole sign-off run (before the ECO)
     - +8.8
     - 0.0
     - -6.8 (9 endpoints)
     - 0
     - 0
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-24 05:39
     - top
     - detailed placement, sixteen scan chains
     - +50.1 (scan enable low)
     - 
     - 
     - 
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 05:48
     - top
     - clock tree
     - -141.6
     - -6.4
     - +6.6 (12,265 hold buffers)
     - 
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 06:15
     - top
     - global route, no extra iterations
     - 
     - 
     - 
     - 249,766 (spine)
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 09:10
     - top
     - clock tree, RTL of b127637, spine stage halfway
     - -108.9
     - 
     - 
     - 222,683 (no extra iterations)
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 10:33
     - top
     - clock tree, spine stage at the west end, M6 open over the engines
     - -92.3
     - -1.48
     - +4.6
     - 58,014 (no extra iterations)
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 10:41
     - engine
     - ECO, clock spacing rule kept
     - 
     - 
     - 
     - 
     - 1,100
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-24 15:57
     - top
     - global route, 50 extra iterations, no repair
     - -577.6
     - -124.4
     - -298.2
     - 50
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 16:40
     - engine
     - ECO, 5_4_reroute and final database (extracted)
     - +8.7
     - 0.0
     - +6.4
     - 0
     - 0
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-24 16:43
     - engine
     - whole sign-off run after the ECO (fails IR drop only)
     - +8.7
     - 0.0
     - +3.0
     - 0
     - 0
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-24 19:13
     - top
     - placement against an engine with its spine pins spread (trial outside the flow)
     - 
     - 
     - 
     - 66,905 (no extra iterations; 56,083 without the spread)
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 19:45
     - top
     - detailed route, second iteration of 64 (still running)
     - 
     - 
     - 
     - 50
     - 31,936
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 21:36
     - top
     - clock tree, placed again against the engine's clock-tree views
     - -117.5
     - -1.4
     - +6.5
     - 
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 22:10
     - top
     - global route, 50 extra iterations allowed
     - -316.8
     - -16.2
     - -175.5
     - 0
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-24 23:41
     - top
     - detailed route, first pass stopped at 50% after 77 minutes
     - 
     - 
     - 
     - 0
     - 22,984 at 50%
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-25 00:41
     - engine
     - detailed route with the grid of c458cdf, clean build
     - 
     - 
     - 
     - 0
     - 0
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-25 01:36
     - engine
     - power and IR only, on that route without the ECO (no sign-off): IR 0.601% VDD, 0.680% VSS
     - 
     - 
     - 
     - 
     - 
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-25 03:52
     - top
     - clock tree, flops of one clock gate together on the chains (engine views of its clock-tree stage): 6,979 hold buffers, against 12,327
     - -192.1
     - -1.64
     - +6.8
     - 
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-25 03:54
     - engine
     - reroute (no violation), power ECO over the context regfile, final database
     - +2.9
     - 0.0
     - +10.5
     - 0
     - 0
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-25 04:28
     - engine
     - whole sign-off run: SIGNOFF PASS, IR 0.553% VDD, 0.529% VSS
     - +2.9 (sign-off)
     - 0.0
     - +7.9 (sign-off)
     - 
     - sign-off pass
     - 120.96 x 211.68
     - engine-routed.rst
   * - 2026-12-25 04:45
     - top
     - clock tree against the signed-off engine: 6,486 hold buffers, 46,064 cells; entry 54's clock gate left unclocked by the tree
     - -163.2
     - -1.72
     - -5.7
     - 
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-25 06:23
     - top
     - global route, 50 rerouting passes
     - -450.7
     - -17.37
     - -126.7
     - 274
     - 
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-25 07:29
     - top
     - detailed route, one pass on 14 threads, stopped at 70% after 53 minutes
     - 
     - 
     - 
     - 274
     - 30,347 at 70%
     - 704.70 x 469.80
     - cluster-routing.rst
   * - 2026-12-25 10:18
     - top
     - clock tree with balance (trial-a: one spine stage, west strip 70 um)
     - -43.7
     - -0.14
     - +6.0
     - 
     - 
     - 704.70 x 469.80
     - cluster-spine.rst
   * - 2026-12-25 10:46
     - top
     - detailed placement, two spine stages, repair's repeaters
     - 
     - 
     - 
     - 67,672 (probe)
     - 
     - 704.70 x 469.80
     - cluster-spine.rst
   * - 2026-12-25 11:07
     - top
     - clock tree with balance, the placement of 10:46
     - -43.8
     - -0.10
     - +5.2
     - 
     - 
     - 704.70 x 469.80
     - cluster-spine.rst
   * - 2026-12-25 11:33
     - top
     - clock tree with balance (trial-b: planned repeaters)
     - -60.2
     - -0.32
     - +6.5
     - 2,004 placed, 3,099 after the tree (probe)
     - 
     - 704.70 x 469.80
     - cluster-spine.rst
   * - 2026-12-25 11:52
     - top
     - clock tree with balance (trial-c: hub over the whole strip)
     - -97.9
     - -0.34
     - +6.7
     - 
     - 
     - 704.70 x 469.80
     - cluster-spine.rst
   * - 2026-12-25 12:18
     - top
     - clock tree with balance (trial-d: stages in the spine's rows over 40 um)
     - -83.0
     - -0.22
     - +4.9
     - 1,183 placed, 1,859 after the tree (probe)
     - 
     - 704.70 x 469.80
     - cluster-spine.rst
   * - 2026-12-25 13:02
     - engine
     - clock tree, RTL of af0abf1 (second hop to the start state), committed outline
     - +26.9
     - 0.0
     - +2.3
     - 
     - 
     - 120.96 x 211.68
     - engine-throughput.rst
   * - 2026-12-25 13:22
     - engine
     - global route with repair, RTL of af0abf1
     - +4.5
     - 0.0
     - +3.8
     - 0
     - 
     - 120.96 x 211.68
     - engine-throughput.rst
   * - 2026-12-25 14:18
     - top
     - detailed placement (trial-f: 60 um for each spine stage, command line only)
     - 
     - 
     - 
     - 948 (probe)
     - 
     - 704.70 x 469.80
     - cluster-spine.rst
   * - 2026-12-25 16:07
     - top
     - detailed placement (trial-g: second stage in the pocket west of column 2)
     - -748.7
     - -2,625.3
     - 
     - 0 after 4 passes (probe)
     - 
     - 704.70 x 469.80
     - cluster-pocket.rst
   * - 2026-12-25 16:28
     - engine
     - global route with repair, hold margin 18 ps before the route (build of its own)
     - -7.9
     - -0.01
     - +5.0
     - 0
     - 
     - 120.96 x 211.68
     - engine-rebuild.rst
   * - 2026-12-25 16:41
     - top
     - clock tree with balance (trial-g)
     - -61.7
     - -0.10
     - +5.8
     - 0 after 7 passes at the new adjustment (probe)
     - 
     - 704.70 x 469.80
     - cluster-pocket.rst
   * - 2026-12-25 17:23
     - top
     - clock tree with balance (trial-j: skid buffer's ready at the end)
     - -17.2
     - -0.05
     - +6.0
     - 0 after 8 passes (probe)
     - 
     - 704.70 x 469.80
     - cluster-pocket.rst
   * - 2026-12-25 17:33
     - top
     - global route with repair (trial-g)
     - -73.3
     - -0.53
     - -20.3
     - 0
     - 
     - 704.70 x 469.80
     - cluster-pocket.rst
   * - 2026-12-25 17:59
     - top
     - global route with repair (trial-j)
     - -45.8
     - -0.26
     - -33.7
     - 0
     - 
     - 704.70 x 469.80
     - cluster-pocket.rst
   * - 2026-12-25 21:26
     - top
     - detailed route, first pass alone on 14 threads (trial-j's global route), stopped at the second pass
     - 
     - 
     - 
     - 
     - 47,396 after pass 1 (1 h 24 min)
     - 704.70 x 469.80
     - cluster-detail-route.rst
   * - 2026-12-25 21:37
     - engine
     - sign-off power and ir on the specified memory basis (engine-af0), sign-off
     - 
     - 
     - 
     - 
     - 
     - 120.96 x 211.68
     - power-basis.rst
   * - 2026-12-25 23:58
     - top
     - global route with repair, placement at density 0.40 (trial-k)
     - -25.4
     - -0.05
     - -26.7
     - 0
     - 
     - 704.70 x 469.80
     - cluster-detail-route.rst
   * - 2026-12-26 00:04
     - top
     - detailed route, first pass on 7 threads (trial-k), stopped at the second pass
     - 
     - 
     - 
     - 
     - 35,822 after pass 1 (2 h 29 min)
     - 704.70 x 469.80
     - cluster-detail-route.rst
   * - 2026-12-25 23:50
     - engine
     - global route (engine-b2: row-end straps, regfile on the common pitch)
     - -11.1
     - -0.10
     - +5.0
     - 0
     - 
     - 120.96 x 211.68
     - engine-rebuild.rst
   * - 2026-12-26 01:54
     - engine
     - detailed route (engine-b2), stopped in its third pass
     - 
     - 
     - 
     - 
     - 3,474 after pass 2
     - 120.96 x 211.68
     - engine-rebuild.rst
   * - 2026-12-26 03:38
     - engine
     - detailed placement, cells padded (engine-p1)
     - -87.5
     - -1.16
     - not run
     - not run
     - not run
     - 120.96 x 211.68
     - pin-access.rst
   * - 2026-12-26 03:40
     - engine
     - tile density of engine-af0's placement and global route, our density check
     - 
     - 
     - 
     - 
     - 
     - 120.96 x 211.68
     - tile-density.rst
   * - 2026-12-26 03:42
     - engine
     - clock tree, cells padded (engine-p1)
     - +13.2
     - 0
     - +6.5
     - 
     - 
     - 120.96 x 211.68
     - pin-access.rst
   * - 2026-12-26 04:16
     - engine
     - global route with repair, cells padded (engine-p1)
     - -63.9
     - -3.31
     - +3.2
     - 0
     - 
     - 120.96 x 211.68
     - pin-access.rst
   * - 2026-12-26 04:24
     - engine
     - hold-buffer census of engine-b2's clock tree and global route
     - 
     - 
     - 
     - 
     - 
     - 120.96 x 211.68
     - engine-hold.rst
   * - 2026-12-26 04:10
     - top
     - clock tree, cells padded, hub, merger and register block placed freely (trial-l)
     - -332.8
     - -40.2
     - +1.4
     - 
     - 
     - 704.70 x 469.80
     - pin-access.rst
   * - 2026-12-26 04:37
     - top
     - global route with repair (trial-l), stopped by GRT-0229 in the repair
     - 
     - 
     - 
     - 
     - 
     - 704.70 x 469.80
     - pin-access.rst
   * - 2026-12-26 04:44
     - top
     - global route without repair (trial-l), for the first pass only
     - -347.6
     - -49.5
     - -158.4
     - 41
     - 
     - 704.70 x 469.80
     - pin-access.rst
   * - 2026-12-26 04:51
     - engine
     - detailed route, first pass, cells padded (engine-p1)
     - 
     - 
     - 
     - 
     - 15,842 after pass 1 (34 min)
     - 120.96 x 211.68
     - pin-access.rst
   * - 2026-12-26 05:04
     - engine
     - clock tree with scan chains stitched by clock net, one thread (engine-s1)
     - +13.2
     - 0
     - +5.8
     - 
     - 
     - 120.96 x 211.68
     - engine-scan-order.rst
   * - 2026-12-26 06:18
     - top
     - detailed route, first pass alone on 7 threads, cells padded (trial-l)
     - 
     - 
     - 
     - 
     - 21,692 after pass 1 (1 h 31 min)
     - 704.70 x 469.80
     - pin-access.rst
   * - 2026-12-26 06:53
     - engine
     - detailed route, cells padded (engine-p1)
     - 
     - 
     - 
     - 
     - 0 after 8 passes (2 h 36 min)
     - 120.96 x 211.68
     - pin-access.rst
   * - 2026-12-26 07:24
     - top
     - global-route probe at 0.25 on every layer (trial-l's tree), stopped unfinished after 55 min
     - 
     - 
     - 
     - not read
     - 
     - 704.70 x 469.80
     - pin-access.rst
   * - 2026-12-26 07:40
     - engine
     - ECO, reroute, final database, GDS and views (engine-p1)
     - -44.4
     - -0.53
     - +7.3
     - 
     - 0
     - 120.96 x 211.68
     - pin-access.rst
   * - 2026-12-26 08:15
     - engine
     - whole sign-off run (engine-p1), SIGNOFF FAIL: slack, electrical, record; sign-off
     - -45.1
     - -0.57
     - +7.3
     - 
     - 0
     - 120.96 x 211.68
     - pin-access.rst
   * - 2026-12-26 08:13
     - engine
     - global route, chains by clock net and routability-driven placement (engine-s2)
     - -67.6
     - -3.99
     - +7.3
     - 0
     - 
     - 120.96 x 211.68
     - engine-scan-order.rst
   * - 2026-12-26 08:54
     - engine
     - detailed route, first pass alone (engine-s2)
     - 
     - 
     - 
     - 
     - 16,427 after pass 1 (40 min on 7 cores)
     - 120.96 x 211.68
     - engine-scan-order.rst
   * - 2026-12-26 10:53
     - engine
     - second ECO round without the new moves, cut resistances set (engine-p1e)
     - +5.0 (its own view)
     - 0
     - +7.3
     - 
     - 0
     - 120.96 x 211.68
     - engine-eco-rounds.rst
   * - 2026-12-26 11:46
     - top
     - global route, merger and register block held below the ingress band, hub free, cells padded, engine-p1's views (trial-m)
     - -98.3
     - -1.99
     - -161.7
     - 0
     - 
     - 704.70 x 469.80
     - pin-access.rst
   * - 2026-12-26 12:00
     - engine
     - second ECO round with 99 hold buffers taken out, power ECO, final database (engine-p1e)
     - -7.6
     - -0.01
     - +10.2
     - 
     - 0
     - 120.96 x 211.68
     - engine-eco-rounds.rst
   * - 2026-12-26 12:35
     - engine
     - whole sign-off run (engine-p1e), SIGNOFF FAIL: slack, electrical, record; sign-off
     - -11.0
     - -0.02
     - +12.0
     - 
     - 0
     - 120.96 x 211.68
     - engine-eco-rounds.rst
   * - 2026-12-26 14:04
     - top
     - detailed route on 7 threads (trial-m), stopped at 80% of its first pass to leave memory to the engine's ECO
     - 
     - 
     - 
     - 
     - 18,126 at 80% of pass 1 (1 h 21 min)
     - 704.70 x 469.80
     - pin-access.rst
   * - 2026-12-26 11:40
     - engine
     - global route, chains by clock net, cells padded (engine-h1, commit 93d439b)
     - -152.7
     - 
     - -0.3
     - 0
     - 
     - 120.96 x 211.68
     - engine-eco-rounds.rst
   * - 2026-12-26 13:51
     - engine
     - detailed route (engine-h1)
     - 
     - 
     - 
     - 
     - 0 after 7 passes (2 h 11 min)
     - 120.96 x 211.68
     - engine-eco-rounds.rst
   * - 2026-12-26 14:55
     - engine
     - two ECO rounds with hold buffers taken out, final database (engine-h1, flow of e089c49)
     - +4.8
     - 0
     - +8.1
     - 
     - 0
     - 120.96 x 211.68
     - engine-eco-rounds.rst
   * - 2026-12-26 15:34
     - engine
     - whole sign-off run (engine-h1), SIGNOFF FAIL: electrical (slew on 4 pins) alone; sign-off
     - +2.2
     - 0
     - +12.4
     - 
     - 0
     - 120.96 x 211.68
     - engine-eco-rounds.rst
   * - 2026-12-26 17:21
     - engine
     - two ECO rounds with wire-driven slew loads buffered, final database (engine-h2: engine-h1 to its route, commit 5fc5111 from the ECO on)
     - +5.8
     - 0
     - +8.1
     - 
     - 0
     - 120.96 x 211.68
     - engine-eco-rounds.rst
   * - 2026-12-26 17:59
     - engine
     - whole sign-off run (engine-h2), SIGNOFF PASS, 28 passed; our own engine checks pass
     - +4.9
     - 0
     - +12.5
     - 
     - 0
     - 120.96 x 211.68
     - engine-eco-rounds.rst
   * - 2026-12-26 18:47
     - top
     - full detailed route on 7 threads (trial-m), first pass ended, stopped at 20% of its second pass
     - 
     - 
     - 
     - 
     - 25,123 after pass 1 (1 h 49 min); 19,201 at 20% of pass 2 (40 min)
     - 704.70 x 469.80
     - cluster-full-route.rst
   * - 2026-12-26 18:36
     - top
     - global route with the west strip's M2 to M4 at 0.25 in a box (trial-n), stopped after four dropped clock rules
     - 
     - 
     - 
     - not reached
     - 
     - 704.70 x 469.80
     - cluster-full-route.rst
   * - 2026-12-26 21:25
     - top
     - first pass on 7 threads with M2 and M3 at 0.25 die-wide, global route without repair (trial-o)
     - 
     - 
     - 
     - 0
     - 21,916 after pass 1 (2 h 03 min)
     - 704.70 x 469.80
     - cluster-full-route.rst
   * - 2026-12-26 21:17
     - engine
     - global route with the scan margin at 15 ps (engine-h3), stopped after its first hold pass: 3,988 buffers, as engine-h1
     - 
     - 
     - 
     - 
     - 
     - 120.96 x 211.68
     - engine-hold.rst
   * - 2026-12-26 22:40
     - top
     - clock tree with the engines on a trunk of their own and one shared register delay chain, on trial-m's placement (trial-p)
     - -29.6
     - -0.065
     - +8.5 (2,850 hold buffers; trial-m 5,605)
     - 
     - 
     - 704.70 x 469.80
     - cluster-clock-trunk.rst
   * - 2026-12-26 23:14
     - top
     - global route of trial-p, engine-h2's views
     - -58.0
     - -0.323
     - +4.0
     - 0 (one clock rule given up, verdict FAIL)
     - 
     - 704.70 x 469.80
     - cluster-clock-trunk.rst
   * - 2026-12-26 22:35
     - engine
     - global route with the SI pins left out of the functional hold pass (engine-h4), stopped on GRT-0183 in that pass: 918 endpoints against 4,789
     - 
     - 
     - 
     - 
     - 
     - 120.96 x 211.68
     - engine-hold.rst
   * - 2026-12-27 00:29
     - top
     - first pass of trial-p on 14 threads
     - 
     - 
     - 
     - 0
     - 26,759 after pass 1 (1 h 12 min)
     - 704.70 x 469.80
     - cluster-clock-trunk.rst
   * - 2026-12-27 01:13
     - top
     - later passes of trial-p in a session of their own (5_2_more), stopped at 10% of its pass 0 (21 min, 12,569 markers)
     - 
     - 
     - 
     - 
     - 
     - 704.70 x 469.80
     - cluster-clock-trunk.rst
   * - 2026-12-27 00:50
     - engine
     - global route with the SI pins apart and no incremental repair (engine-h5): the scan pass gave up on RSZ-0064
     - -85.5
     - -1.216
     - -14.8
     - 0
     - 
     - 120.96 x 211.68
     - engine-hold.rst
   * - 2026-12-27 01:49
     - top
     - global route with the register block held above the ingress band (trial-q, commit 166e98c)
     - -183.4
     - -2.043
     - -7.8
     - 0
     - 
     - 704.70 x 469.80
     - cluster-northwest.rst
   * - 2026-12-27 02:45
     - top
     - first pass of trial-q on 14 threads
     - 
     - 
     - 
     - 0
     - 23,214 after pass 1 (52 min)
     - 704.70 x 469.80
     - cluster-northwest.rst
   * - 2026-12-27 03:17
     - top
     - clock tree with the counters' first registers free in placement (trial-r); its global route stopped on GRT-0228
     - -116.1
     - -0.683
     - +8.2
     - 
     - 
     - 704.70 x 469.80
     - cluster-northwest.rst
   * - 2026-12-27 13:00
     - top
     - global route with the counters held by engine row (trial-s, commit 11bfa61, engine views of the same day)
     - -138.1
     - -1.640
     - -4.5
     - 0
     - 
     - 704.70 x 469.80
     - cluster-northwest.rst
   * - 2026-12-27 14:04
     - top
     - first pass of trial-s on 7 threads
     - 
     - 
     - 
     - 0
     - 23,183 after pass 1 (49 min)
     - 704.70 x 469.80
     - cluster-northwest.rst
   * - 2026-12-27 14:33
     - top
     - global route (trial-t, commit 3ee35f9, the south row's merger buffers at the foot of the box below the band)
     - -126.1
     - -0.375
     - -0.2
     - 0
     - 
     - 704.70 x 469.80
     - cluster-northwest.rst
   * - 2026-12-27 15:00
     - top
     - global route (trial-u, commit 76d8f0f, the south row's strobe registers and then its merger buffers at the foot)
     - -32.5
     - -0.431
     - -31.3
     - 0
     - 
     - 704.70 x 469.80
     - cluster-northwest.rst
   * - 2026-12-27 16:01
     - engine
     - clock tree of the current RTL (engine-n1, the three repairs, 40,559 cells at synthesis)
     - +10.6
     - 0.000
     - +8.6
     - 
     - 
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-27 16:25
     - engine
     - global route of engine-n1 (utilization 54.6% before the ECO)
     - -18.6
     - -0.057
     - -7.3
     - 0
     - 
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-27 17:28
     - engine
     - detailed route of engine-n1 (eight threads, 63 minutes)
     - 
     - 
     - 
     - 0
     - 0 after the last pass (15,544, 2,398, 1,664 after passes 0 to 2)
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-27 18:17
     - engine
     - final database of engine-n1 after two ECO rounds (second round's setup margin 5 ps)
     - -2.1
     - -0.002
     - +11.8
     - 0
     - 0
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-27 18:59
     - engine
     - sign-off of engine-n1 (SIGNOFF FAIL on slack and record)
     - -2.066 (sign-off)
     - 
     - +12.2 (sign-off)
     - 
     - 
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-27 20:36
     - engine
     - sign-off of engine-n1 after the threshold swap (SIGNOFF PASS)
     - +8.7 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 
     - 0
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-27 18:28
     - top
     - global route on engine-n1's early views (counters by engine row, foot order)
     - -31.8
     - -0.175
     - -2.8
     - 0
     - 
     - 704.70 x 469.80
     - cluster-routed.rst
   * - 2026-12-27 20:34
     - top
     - detailed route, seven threads, 2 h 06 min (the top's first finished route)
     - 
     - 
     - 
     - 
     - 0 (22,524, 3,978, 2,696, 155, 1 after passes 0 to 4)
     - 704.70 x 469.80
     - cluster-routed.rst
   * - 2026-12-27 21:58
     - top
     - final database after two ECO rounds on engine-n1's final views
     - -22.4
     - -0.078
     - +1.9
     - 
     - 0
     - 704.70 x 469.80
     - cluster-routed.rst
   * - 2026-12-27 22:12
     - top
     - final database after the threshold swap
     - +6.4
     - 0
     - +1.9
     - 
     - 0
     - 704.70 x 469.80
     - cluster-routed.rst
   * - 2026-12-27 23:13
     - top
     - first whole sign-off run (SIGNOFF FAIL on electrical, slack and clocks in shift, ir)
     - +6.4 func (sign-off)
     - 
     - +1.9 func, -682 shift (sign-off)
     - 
     - 0
     - 704.70 x 469.80
     - cluster-routed.rst
   * - 2026-12-28 02:15
     - engine
     - sign-off run with the designs' new twelve bench runs (SIGNOFF PASS)
     - +8.7 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 
     - 0
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-28 01:38
     - top
     - top-n2 global route (clock ports, test clock match, grid halo, engines' early delays derated)
     - -64.8
     - -0.274
     - -12.4
     - 0
     - 
     - 704.70 x 469.80
     - cluster-second-layout.rst
   * - 2026-12-28 03:37
     - top
     - top-n2 detailed route, twelve threads, 1 h 58 min
     - 
     - 
     - 
     - 
     - 0 (23,248, 3,914, 2,683, 270, 59, 4, 4 after passes 0 to 6)
     - 704.70 x 469.80
     - cluster-second-layout.rst
   * - 2026-12-28 04:57
     - top
     - top-n2 final database after two ECO rounds, the shift round and the threshold swap
     - +3.1
     - 0
     - +0.07
     - 
     - 0
     - 704.70 x 469.80
     - cluster-second-layout.rst
   * - 2026-12-28 05:54
     - top
     - top-n2 first whole sign-off run (SIGNOFF FAIL on slack in shift, clocks, ir; 26 passed)
     - +3.1 func (sign-off)
     - 
     - -4.2 shift FF (sign-off)
     - 
     - 0
     - 704.70 x 469.80
     - cluster-second-layout.rst
   * - 2026-12-28 10:36
     - top
     - top-n3 final database: ECO rounds with the input-port hold pass, shift round on sign-off's reference,
       threshold swap, clock-sink buffer, widened M8 and M9 straps
     - +9.5
     - 0
     - +5.05 (scan enable low)
     - 
     - 0
     - 704.70 x 469.80
     - cluster-signed-off.rst
   * - 2026-12-28 16:24
     - top
     - top-n3 whole sign-off run (SIGNOFF PASS, 29 passed)
     - +9.5 func (sign-off)
     - 0
     - +5.1 func, +0.5 shift (sign-off)
     - 
     - 0
     - 704.70 x 469.80
     - cluster-signed-off.rst
   * - 2026-12-28 20:12
     - top
     - trial top-t1 final database (spine's registers on clock nets of their own), clock spread 64.4 ps
     - +8.7
     - 0
     - +5.1 (scan enable low)
     - 0
     - 0
     - 704.70 x 469.80
     - cluster-spine-clock.rst
   * - 2026-12-28 18:29
     - engine
     - third rate trial, global route (port-wide phases with a load order)
     - -67.0
     - 
     - +1.2
     - 0
     - 
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-28 21:51
     - engine
     - engine-n2 global route (five-beat queue, hold repaired to 15 ps), 54.8%
     - -56.2
     - -4.65
     - -14.4
     - 0
     - 
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-28 23:26
     - engine
     - engine-n2 final database after two ECO rounds and the threshold swap
     - +6.4
     - 0
     - -0.9 (flow's view)
     - 0
     - 0
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-29 01:58
     - engine
     - engine-n2 whole sign-off run (SIGNOFF PASS, 28 passed)
     - +4.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 
     - 0
     - 120.96 x 211.68
     - engine-rates.rst
   * - 2026-12-29 02:14
     - top
     - top-n4 first ECO round on engine-n2's views, stopped by the out-of-memory killer (start figures)
     - -130.9
     - 
     - -34.1
     - 
     - 
     - 704.70 x 469.80
     - cluster-signed-off.rst
   * - 2026-12-30 04:27
     - engine
     - engine-q1 detailed placement (six-beat queue)
     - 
     - 
     - not run
     - not run
     - not run
     - 120.96 x 211.68
     - engine-queue.rst
   * - 2026-12-30 05:07
     - engine
     - engine-q1 global route, stopped on GRT-0228 in the incremental setup repair
     - -96.7 (repair start)
     - 
     - 
     - 
     - 
     - 120.96 x 211.68
     - engine-queue.rst
   * - 2026-12-30 05:17
     - top
     - top-q1 global route on the six-beat engine's early views
     - -28.2
     - -0.09
     - -10.3
     - 0
     - 
     - 704.70 x 469.80
     - engine-queue.rst
   * - 2026-12-30 06:09
     - engine
     - engine-q1 global route, repair without incremental routing
     - -59.6
     - -1.93
     - -6.7
     - 0
     - 
     - 120.96 x 211.68
     - engine-queue.rst
   * - 2026-12-30 06:12
     - top
     - detailed route first-pass probe on top-q1, four threads, stopped at 70% (22 GB)
     - 
     - 
     - 
     - 
     - 15,418 at 70%
     - 704.70 x 469.80
     - engine-queue.rst
   * - 2026-12-30 07:29
     - engine
     - engine-q1 detailed route
     - -133.7 (route stage's view)
     - -184.7
     - 
     - 
     - 0
     - 120.96 x 211.68
     - engine-queue.rst
   * - 2026-12-30 08:07
     - engine
     - engine-q1 final database after two ECO rounds and the threshold swap
     - -0.9
     - 0
     - 
     - 0
     - 0
     - 120.96 x 211.68
     - engine-queue.rst
   * - 2026-12-30 08:42
     - engine
     - engine-q1 whole sign-off run (SIGNOFF FAIL: slack, record; 27 passed)
     - -21.0 (sign-off)
     - 
     - +11.8 (sign-off)
     - 
     - 0
     - 120.96 x 211.68
     - engine-queue.rst
   * - 2026-12-31 14:24
     - engine
     - engine-r1 global route (chains ending at their pins)
     - -48.9
     - 
     - +1.6
     - 0
     - 
     - 120.96 x 211.68
     - engine-scan-end.rst
   * - 2026-12-31 14:35
     - top
     - top-r1 global route, registered counter select, M5 at 5.4 um from offset 2.7 um (grid over engines 1 and 6, not kept)
     - -2.1
     - 
     - -13.1
     - 0
     - 
     - 704.70 x 469.80
     - cluster-grid-select.rst
   * - 2026-12-31 15:10
     - top
     - probe build, M5 at 10.8 um on the new RTL, clock tree (drop estimate only)
     - 
     - 
     - 
     - 
     - 
     - 704.70 x 469.80
     - cluster-grid-select.rst
   * - 2026-12-31 15:59
     - top
     - top-r1 global route, M5 at 5.4 um from offset 1.728 um
     - -15.5
     - -0.04
     - -10.4
     - 0
     - 
     - 704.70 x 469.80
     - cluster-grid-select.rst
   * - 2026-12-31 16:21
     - engine
     - engine-r1 final database after two ECO rounds and the threshold swap
     - +6.2 (swap), -0.9 (final report's input budget)
     - 
     - +11.9
     - 0
     - 0
     - 120.96 x 211.68
     - engine-scan-end.rst
   * - 2026-12-31 17:17
     - engine
     - engine-r1 whole sign-off run (SIGNOFF FAIL: record alone; 28 passed)
     - +6.2 (sign-off)
     - 
     - +12.0 (sign-off)
     - 
     - 0
     - 120.96 x 211.68
     - engine-scan-end.rst
   * - 2026-12-31 17:18
     - top
     - top-r1 detailed route, first pass (stopped at 17:28 in the second)
     - 
     - 
     - 
     - 
     - 29,922 after the first pass
     - 704.70 x 469.80
     - cluster-grid-select.rst
   * - 2026-12-31 17:54
     - engine
     - engine-r1 sign-off run with --record (SIGNOFF PASS, 28 passed)
     - +6.2 (sign-off)
     - 
     - +12.0 (sign-off)
     - 
     - 0
     - 120.96 x 211.68
     - engine-scan-end.rst
   * - 2027-01-01 00:06
     - top
     - top-r1 detailed route, whole (3 h 55 min on seven threads, peak 30.4 GB)
     - -623.4 (route stage, no parasitics read)
     - 
     - 
     - 
     - 0 (29,922 after the first pass)
     - 704.70 x 469.80
     - cluster-grid-select.rst
   * - 2027-01-01 01:24
     - top
     - top-r1 first ECO round (5_3_eco), from the extraction's setup -86.1 ps and hold -38.2 ps
     - +0.1
     - 0.0
     - +5.0 (flow's view; input ports +15.0)
     - 
     - 0 (9,866 after the round's first pass)
     - 704.70 x 469.80
     - cluster-grid-select.rst
