# Jedburgh-REX

Jedburgh-REX is the regex engine cluster of an inspection processor. Eight hardened DFA engines (`rex_engine`),
each with twelve SRAM macros, sit behind one top (`rex_cluster`) that steers a 128-bit AXI4-Stream of flow-tagged
bytes to them, merges their 64-bit match records into one AXI4-Stream, and gives software an APB register block
for the rule tables and counters. Each engine runs a two-byte-stride DFA with default transitions over 16
interleaved flows. The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The design is **not yet signed off as a whole**. The top has not been laid out or signed off on the current
RTL, rate draws with hops in runs miss the requirement (the interface, Throughput), and the top's core clock
spreads over more than our own 60 ps target. A whole `make signoff` run of commit e510395 from a clean checkout,
run on two machines outside our builds, failed the engine on one output path (-21.0 ps into `scan_out[1]`) and
the top on its drop on VSS (2.055% against 1.8%), setup (-24.2 ps into the counter read), hold in shift (-4.5 ps
from `request_address[9]`) and both levels' records. Four changes answer them: each engine scan chain ends on
its flop nearest its output pin (15b5dd3), the top's counter read select is registered (0b68e43), the top's M5
pairs stand at the engine's 5.4 um pitch (ff23466) and the top's shift round repairs the crossing registers'
paths to 20 ps (43754c2).

The engine of the current RTL (commit 3c548bf, six-beat input queue) with the new chain ends (engine-r1, built by
`make signoff` on 2026-12-31 from synthesis to views in 3 h 03 min) passed every sign-off check but the record in
its run of 16:23 to 17:17: setup +6.2 ps, output setup +29.6 ps, hold +12.0 ps, drop 0.480% on VDD and 0.220% on
VSS, 42.13 mW on the specified memory basis (an estimate), gatesim 24 of 24, mutants 90.0% and 85.0% in
control (86.7% and 75.0% by the design's own bench alone), with only the wire length more than 2% off engine-n2's
record; a second run with `--record` on the same build (17:18 to 17:54) ended SIGNOFF PASS, 28 checks passed, and its figures are the engine's record in runs/signoff.csv. Our own engine checks pass on it (runs/engine-scan-end.rst). The top on the new RTL and
grid (top-r1, on the engine's early views) reached its global route without overflow at setup -15.5 ps and
then routed with no marker (3 h 55 min on seven threads, to 2027-01-01 00:06); our own drop estimate puts its
cells' worst VSS node at 10.64 mV against 14.05 mV with the old grid, and the new shift pass took the crossing
registers' hold from -53.1 to +20.0 ps on global-route estimates. Its first ECO round started on the extraction
at setup -86.1 ps and hold -38.2 ps and ended routed with no marker; its later ECO stages, GDS and sign-off
have not run
(runs/cluster-grid-select.rst, top/signoff_fixes). The last top that
passed its sign-off is top-n3 on engine-n1 (commit 71ee30a, SIGNOFF PASS on 2026-12-28 15:31,
runs/cluster-signed-off.rst). The engine's outline and pins are committed floorplan inputs, so its abstract
stays that of engine-n1.

![the signed-off top (top-n3, final database of 2026-12-28 10:36): the M8 and M9 supply straps over the engines and strips, with the notch in the northeast](runs/cluster-signed-off.png)

## Targets and results

| target | requirement | measured | run |
| --- | --- | --- | --- |
| engine cells | about 26,000 (estimate); planned 38,600 in the locked limits | 41,992 at synthesis (7,508 flops); 47,932 in the final database, fill left out | engine-r1: synthesis of 2026-12-31 13:20, final database of 16:21, runs/engine-scan-end.rst |
| top cells | about 17,000 (estimate); planned 33,300 in the locked limits | 33,440 at synthesis (RTL of 0b68e43); 48,385 after the global route; the signed-off top-n3 (RTL of ebe282a) had 33,798 at synthesis and 49,430 in its final database, fill left out | top-r1: synthesis of 2026-12-31 14:04, global route of 15:59, runs/cluster-grid-select.rst; top-n3: final database of 2026-12-28 10:36, runs/cluster-signed-off.rst |
| flows per engine | 16 to 48 | 16, nearest the cell estimate | runs/flows-trial.rst |
| engine setup and hold, SS and FF, 5% OCV, macros +10%, 30 ps | 0 at sign-off | setup +6.2 ps, output setup +29.6 ps, hold +12.0 ps (engine-r1, chains ending at their pins); engine-q1 and a whole `make signoff` run of e510395 read -21.0 ps into `scan_out[1]` | engine-r1's sign-off run of 2026-12-31 16:23 (runs/engine-scan-end.rst); engine-q1's of 2026-12-30 08:10 |
| top setup and hold, SS and FF, 5% OCV, 30 ps | 0 at sign-off | **missed** in a whole `make signoff` run of e510395 (top on the six-beat engine): setup -24.2 ps into `u_regs.selected_low[15]`, hold in shift -4.5 ps from `request_address[9]`; the changes for them have not been through a top sign-off (top/signoff_fixes). top-n3 on engine-n1 read setup +9.5 ps; hold +5.1 ps in the functional mode and +0.5 ps in shift, no pin over the slew limit (worst 0.317 ns); flat timing across both levels: setup +8.7 ps, hold +5.1 ps (func) and +0.5 ps (shift) | top-n3's sign-off run of 2026-12-28 15:31 (commit 71ee30a, SIGNOFF PASS), `make check-flat` on its folders (16:50), runs/cluster-signed-off.rst; runs/cluster-grid-select.rst |
| top core-clock flops, spread at SS | at most 60 ps | **missed**: 90.5 ps (867.8 to 958.3 ps over 10,015 flops and latches, sign-off's extraction), latest in the spine's read chain | `make check-clock-cluster` on top-n3's sign-off folder (2026-12-28 16:10) |
| tile density after repair (our own ceiling, from the engine's cleanly routed tiles) | at most 85% of a 20 um tile's free rows | engine 84.3% (engine-af0, routed without a marker); top 51.4% (trial-k) and 50.8% (trial-l, padded, no repair) after the global route | scripts/check/density.tcl on the databases of 2026-12-25 16:28 (engine-af0), 23:58 (trial-k) and 2026-12-26 04:44 (trial-l), runs/tile-density.rst |
| engine utilization | 53% | 54.9% in the final database (fill left out), within the check's 2 points | `make checks` under `make signoff` on engine-r1's final database, 2026-12-31 |
| engine outline | about 1:2 | 120.96 x 211.68 um (1:1.75) | engine floorplan |
| top outline | 3:2 less a northeast notch of W/3 x H/2 | 704.70 x 469.80 um, notch 234.90 x 234.90 um | top floorplan |
| channels between engines | at most 12 um | 2.16, 11.664 (the stage pocket), 2.16 and 2.16 um in the south row, the same west of the north row's engines, spine 11.07 um, west strip 69.552 um | top floorplan of 2026-12-25 15:31, 2_2_columns report |
| SLVT share | at most 32% per level | engine 9.8% of cells (10.8% of area) in engine-r1's final database; top 11.4% of cells (11.7% of area) in top-n3's final database | `make checks` on engine-r1's final database (2026-12-31); `make check-threshold-cluster` on top-n3's final database (2026-12-28 16:10) |
| engine steps per cycle (seven or more flows busy, one hop a step) | at least 0.85 | 0.975 (workload); with beats for random tags, one uncached hop a step 0.996, 0.982 and 0.986 on the bench's draws (any_order) and 0.972 to 0.998 on seeds 1 to 20; hops in runs 0.863, 0.865 and 0.888 (hop_order) and 0.863 to 0.907 on seeds 1 to 28, **missed** on seed 35 of 120 with 0.848; on a drawn engine, table and contexts (hop_draw) **missed** on 22 of 120 seeds, lowest 0.832 (bench/hop_draw_rate); a second hop from a start word 0.998 and 0.998 (start_hops); at FLOWS = 32 and 48, which are not built, hops in runs read 0.849 to 0.869 and 0.832 to 0.839 (bench/hop_order_flows) | `tb/run_bench.sh` at commit 3c548bf and seeds outside it on the same RTL, runs/engine-queue.rst |
| block bytes per cycle | at least 13.6 | 15.72 (workload); beats for random tags of every engine 14.024, 13.786 and 14.351 on seeds 1, 3 and 4, **missed** on seed 2 with 12.888 (block_order, listed), whose draw of tags bounds any engine at 13.56 | `tb/run_bench.sh` at commit 3c548bf |
| bench runs | all pass | 35 of 43 pass, 8 are listed misses (block_order seed 2, hop_order seed 35 and six hop_draw seeds), 263 s | `tb/run_bench.sh` at commit 3c548bf, 2026-12-30 |
| mutants caught (sign-off) | 85% of 30, 70% of 20 in control | engine 90.0% and 85.0% in control with the extra bench, 86.7% and 75.0% by its own twelve runs alone, which bind at a release; six survivors without a better test (bench/release_mutants); top, RTL of 0b68e43: 86.7% of the 30 and 80.0% of the 20 in control by its own twelve runs alone | engine-r1's sign-off run of 2026-12-31 16:23; `signoff run --only lock,design,bench,mutants,coverage` at the top on the RTL of 0b68e43 (2026-12-31) |
| coverage, lines and branches | 90% | engine 99.8% and 99.7%; top 99.6% and 99.1% | engine-r1's sign-off run of 2026-12-31 16:23; the top's function run on the RTL of 0b68e43 (2026-12-31) |
| static IR drop at 1.25 x peak | at most 3% per rail (0.6% engine, 1.8% top at the workload's power) | engine (engine-r1): 0.480% (3.36 mV) on VDD and 0.220% on VSS; top: **missed** in a whole `make signoff` run of e510395, 2.055% on VSS (14.4 mV at a clock buffer of the spine between M5 pairs 10.8 um apart), with the M5 pairs now at 5.4 um not yet through sign-off (top/signoff_fixes); top-n3 (on engine-n1): 1.696% on VDD (11.9 mV at the middle of engine 2) and 1.600% on VSS, so 2.19% on VDD for the two levels together at the workload's power and 2.74% at 1.25 times, on the specified memory basis (an estimate) | sign-off runs of 2026-12-31 16:23 (engine-r1) and 2026-12-28 15:31 (top-n3, on engine-n1); runs/cluster-grid-select.rst |
| peak-workload power | recorded | engine 42.13 mW (engine-r1, estimate; engine-n2 42.31 mW; specified memory basis: 26.0 mW in its twelve memories at 2.5 mW a bank and 1.5 mW for each other memory); block 356.5 mW on engine-n1 (top-n3), of which 332.3 mW in the eight engines at engine-n1's 41.53 mW and about 24 mW in the top's own logic, at the workload's traffic window with bytes of all 256 values | sign-off runs of 2026-12-31 16:23 (engine-r1), 2026-12-29 01:35 (engine-n2) and 2026-12-28 15:31 (top-n3) |

## Status

RTL freeze is declared at commit 909d8f5. Later RTL changes, each with its reason:

- b127637 (top): the table reads return through a register chain along each engine row, which the spine's
  tracks could not carry as 512 wires, and the output skid loads its data independently of `m_axis_tready`.
- 9a44e66 (top): a second spine stage west of engine column 2 for engines 2, 3, 4 and 7. The single stage at
  the spine's west end missed setup by 450.7 ps into `u_engine_4` on global-route parasitics.
- 0cf5545 (engine): the default-target cache serves a second hop to the start state. On tables whose states
  after START share START's bank the hop runs fell to 0.673 steps per cycle, against 0.85.
- ebe282a (top): the skid buffer's `out_ready` only chooses between precomputed next states. `m_axis_tready`
  missed setup by 83.0 ps after the top's clock tree; the new version is sequentially equivalent to the old
  (scripts/check/equiv_rtl.sh) and meets on the global route.
- c41c4cb (engine, the writer): beats of different flows may pass one another in the writer's four-beat queue, so a
  beat whose region is full no longer holds the beats of the other flows (and, through the credits, the hub's
  whole ingress). With beats for random tags one engine took 0.82 steps per cycle against 0.85.
- 9768be8 (engine, the cache): the start entries form their second-hop flags as the fill writes them. A second hop from
  another group's start word to the group's own start read the bank (0.74 to 0.76 steps per cycle).
- 04f4712 (engine, the groups): the flow table gives every step of a message the group of the beat that carried its
  first byte. A steering write racing its tag's beats split a message between two groups.
- 12e24d9 (engine, the read ports and the writer): each read port's two phases step any of its four slots,
  taking the slot loaded first; a flow gives way after 64 turns of the read loop to a standby slot with work;
  the input queue holds five beats. Hops in runs with beats for random tags took 0.750 to 0.773 steps per cycle
  against 0.85.
- 3c548bf (engine, the writer): the input queue holds six beats. Hops in runs on a drawn engine, its contexts and
  table drawn, with beats for random tags read less than 0.85 steps per cycle on 37 of 120 draws with five beats
  and read less on 22 with six (bench/hop_draw_rate).
- 0b68e43 (top, the register block): the one-hot selects of the 64 event counters and of the unmapped counter
  are registers loaded with the access address, so that a counter read in DECODE starts at them and not at
  the address's decode. A whole `make signoff` run of e510395 missed setup by 24.2 ps from the access address
  to the read's register; the new version is sequentially equivalent to the old (yosys's equiv_induct,
  runs/cluster-grid-select.rst).

Closed so far:

- Specification, interface and review table (doc/, with nine findings from the review of the second spine
  stage, the clock balance and the crowded-bank miss), reference model, RTL of both levels and the
  self-checking bench with its 33 runs, 32 passing and one listed miss (signoff/pending): the hop runs on five committed table seeds
  (tests/cases/hop_runs), the spine run with enable changes and resets while beats are in flight, a probe
  of the steering false path and a per-flow check of the seven-cycle step interval.
- Constraints for `func` and `shift` at both levels, sign-off configurations, and CI, whose steps now share
  the cores so that the long mutant runs start first.
- The engine of the current RTL (six-beat queue) with its scan chains ending at their pins to its whole
  sign-off run (engine-r1, 2026-12-31, built by `make signoff` from synthesis to views), SIGNOFF PASS with
  `--record` at 17:54, 28 checks passed, its figures recorded in runs/signoff.csv, with our own engine checks
  passing on it (runs/engine-scan-end.rst).
- The engine of the RTL before the six-beat queue to its whole sign-off run (engine-n2, 2026-12-29 01:35, commit b121031,
  SIGNOFF PASS, 28 checks passed, lock included), built in one build from synthesis to views, with our own
  engine checks passing on it: floorplan and scan targets, SLVT share, tile density and the four-state reset
  on the RTL (runs/engine-rates.rst). The engines of 7ca1ee9 (engine-n1), af0abf1 (engine-h2) and 0bb93b5 had
  passed on 2026-12-27, 26 and 25. Its outline and pins are committed floorplan inputs
  (flow/engine/outline.tcl), so its abstract is the same as engine-n1's and the top is not placed again.
- The top, on the 2026-12-25 runs (runs/cluster-spine.rst, runs/cluster-pocket.rst): the floorplan with
  the bump bands on their bump columns and the second spine stage in a pocket of a widened channel, with its
  own grid; the placement with planned repeaters on the broadcasts; the clock tree, balanced to 50 ps at the
  slow corner with each engine's clock pin set from its view; a global route that ends both rounds without
  overflow and without a dropped non-default rule, judged by ten-pass probes first.
- `make signoff` builds the levels side by side on 8 and 7 threads, the top on the engine's early views
  (whose abstract equals the final one), with each level's global-route verdict in its summary and every
  stage's times in the build's times.txt.
- The detailed router's first pass as a stage of its own (`make engine-route-first`, `cluster-route-first`)
  whose markers are counted by type, layer and 20 um region and drawn over the layout, and every cell padded
  by a site on each side at both levels (runs/pin-access.rst).
- The engine's hold buffers counted by cause (runs/engine-hold.rst), and its scan chains stitched by clock net,
  which removes most of the clock tree's share (runs/engine-scan-order.rst).
- The ECO in two rounds (5_3_eco, then 5_5_eco2 on the first round's rerouted database). Each round takes out
  the hold buffers that the extraction shows not needed on setup-failing paths, moves a register ahead of a
  shared string of hold buffers where its own hold slack allows, and gives the drivers of nets over the slew
  limit a larger size, or, where the wire or a register sets the slew, a buffer half way along; extraction
  counts each via's resistance, as sign-off does (runs/engine-eco-rounds.rst). After them, the engine's last
  setup misses are taken by threshold flavour alone (5_7_swap, flow/common/vt_swap.tcl): logic cells on paths
  under a 5 ps margin take their SLVT flavour, whose footprint and pins are the same, so no wire moves.
- The power grid's straps per layer at both levels, generated from the grid databases, with their derivation
  (doc/power_grid.rst).
- The top on the signed-off engine to its whole sign-off run (top-n3, 2026-12-28 15:31, commit 71ee30a,
  SIGNOFF PASS, 29 checks passed), with our own top checks passing on it but the clock spread: scan shift
  through all 16 chains, four-state reset on the RTL and the final netlist, flat timing across both levels in
  both modes at both corners, floorplan and scan targets, SLVT share, tile density (runs/cluster-signed-off.rst).
- `make handoff`, which writes and reads back the views of a level from its final database; it has run on
  the signed-off engine and the signed-off top (top-n3, 2026-12-28 16:45), and the read-back passed at both
  levels (doc/integration.rst).
- Our own checks beside sign-off (`make checks`, `make checks-faults`): scan shift through every chain, the
  four-state reset simulation, flat timing, utilization and channels, routed wires against the layer plan,
  SLVT share, clock insertion and skew with the top's 60 ps spread target, tile density, each with a planted
  fault that it fails on. They pass on the signed-off engine.

Open (each miss is listed in signoff/pending with its figure):

- The engine's clock-tree and global-route stages still put in hold buffers that the routed engine does not
  need (engine/hold_buffers), which the ECO takes out again; its route's slow passes sit in the crossbar
  (engine/route_markers).
- The top's core clock spreads over 90.5 ps at its flops against our own 60 ps target, latest in the spine's
  read chain (top/clock_spread); sign-off's clock and slack checks and flat timing pass with it. A trial with the
  spine's registers on clock nets of their own brought it to 64.4 ps (runs/cluster-spine-clock.rst, not landed).
- The block's rate with beats for random tags of every engine misses on one of the bench's four draws, whose
  tags bound it below 13.6 bytes per cycle (bench/block_order_rate). Hops in runs with beats for random tags
  miss 0.85 steps per cycle on 22 of 120 draws of engine, contexts and table (lowest 0.832) and on one of 120
  draws of beat order on the fixed table (0.848), with the six-beat queue (bench/hop_draw_rate); they miss at
  FLOWS = 32 and 48, which are not built (bench/hop_order_flows).
- The top on the current RTL and grid has routed with no marker (top-r1) and been through its first ECO round,
  but not its later ECO stages, GDS and sign-off; the whole run of e510395 failed its drop on VSS, setup, shift hold and record, and the changes
  for them are shown only at the clock tree, the global route and the first ECO round
  (top/signoff_fixes, runs/cluster-grid-select.rst). Flat timing has not run on the current engine.
- The engine's sign-off run left six drawn mutants alive for which no better test has been written
  (bench/release_mutants).
- A legal table that numbers every state after START into START's bank is bounded at 0.50 steps per cycle
  (one_bank_throughput).
- A whole `make signoff` takes seven hours or more, since the top's detailed route (about 30 GB, 3 h 55 min on
  seven threads for top-r1) waits for the engine's ECO rounds; the top route's memory and time have not been
  brought down (flow/make_signoff).

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, elaborates the RTL with Verilator at
16, 32 and 48 flows, takes the engine through placement, runs `signoff run --early` on the placed engine and on the
top's netlist, and holds the placed engine to the floorplan and scan targets with `scripts/check/floorplan.tcl`,
whose ten fault cases must each fail. It writes the memories' power-free Liberty copies that sign-off reads
(`make macro-libs`), shows on the placed engine that they time as the kit's files do
(scripts/check/macro_lib_timing.sh), and that the copy check fails on a copy that lost a timing statement. It also builds and runs the bench with `tb/run_bench.sh`, whose build adds the
probes inside the design that sign-off's bench leaves out: the per-flow check of the seven-cycle step interval and
the steering false-path probe. That step fails when its build fails, when a run fails, or when a run prints no
step-interval figure, which would mean the probes were not built. Up to eight steps run side by side, the longest
started first. The top's mutant simulations set the length of CI, so both function runs may use every core
(`CI_FUNCTION_CORES`, by default all that `nproc` reports) at a lower priority than the engine's placement, which
runs mostly on one thread. The bench step takes two cores (`CI_BENCH_CORES`) below the function runs' priority,
because one generated file takes most of its build on one core. It took 564 s on four cores (2026-12-25 15:40) and
462 s on two (16:35), about a minute of it in the twelve runs, so it ends well inside the top's function run. With
four cores for each run, CI took 32 minutes on 15 cores (2026-12-25 07:30). Before the bench step was added, it took
21 minutes 20 seconds on a clean clone at commit 5056e94 (2026-12-25 12:15), on a machine that was also running a
global route of the top; the top's function run (mutants and coverage) took 1,274 s of it. With the bench step, CI
passed 22 of 22 steps in 28 minutes 55 seconds on a clean clone at commit 055585f (2026-12-25 19:03), beside the
engine's detailed route on eight threads: the top's function run took 1,731 s and the bench step 1,688 s.
With the two memory-Liberty steps added, CI passed 24 of 24 steps in 18 minutes 43 seconds on a clean clone at
commit e139820 (2026-12-26 02:41), alone on the machine. With padded placement, CI passed 24 of 24 steps in 38
minutes on a clean clone at commit 275506c with an empty HOME (2026-12-26 06:24 to 07:02), pinned to seven cores
beside the engine's detailed route on the other eight, and again at commit 70a6c51, 24 of 24 in 20 minutes
(2026-12-26 08:57 to 09:17), alone on the machine. At commit 458b2b6 (the ECO's slew buffers and the engine's
sign-off records), CI passed 24 of 24 on a clean clone with an empty HOME and an empty environment but PATH, in
34 minutes (2026-12-26 18:37 to 19:11), pinned to eight cores beside the top's route trials on the other seven,
and at commit 166e98c (the top's engine clock trunk) 24 of 24 in 27 minutes 27 seconds the same way (2026-12-27
01:16 to 01:43), pinned to eleven cores beside a top global route on the other four. With the engine's three
repairs, the bench's 28 runs and the new sign-off summary, CI passed 24 of 24 on a clean clone with an empty HOME
and environment at commit 393da9b in 30 minutes (2026-12-27 17:08 to 17:38), on all fifteen cores beside the
engine's detailed route at the lowest priority: the top's function run (mutants 26 of 30 and 15 of 20,
coverage) took 1,777 s and the bench step 1,782 s. With the five new bench runs, the threshold swap stage and
the read-port probe, CI passed 24 of 24 the same way at commit 512095d in 37 minutes (2026-12-27 20:58 to
21:35), pinned to seven cores beside the top's ECO on the other seven, and at commit 3fb92ac (the top's
threshold swap and sign-off configuration) in 38 minutes (23:16 to 23:54) beside the top's own checks. With each
level's new twelve bench runs, CI passed 24 of 24 the same way at commit 0fd385a in 70 minutes (2026-12-28 03:35
to 04:44), pinned to three cores beside the top's detailed route and ECO rounds on twelve threads, and at commit 8606b42
(the top's new stages and records) in 20 minutes (06:44 to 07:03) on all fifteen cores. With the top's sign-off
records, CI passed 24 of 24 the same way at commit 24fb7c5 in 63 minutes (18:46 to 19:49), on all fifteen cores
at a lower priority than a top layout trial on ten threads. With the five-beat queue, the new scheduling and
hop_order in the extra bench, CI passed 24 of 24 the same way at commit ca84317 in 39 minutes (2026-12-29 02:01
to 02:40), pinned to eight cores beside the top's ECO round; later commits change records, documents and one
RTL comment only. With the six-beat queue, the hop_draw runs and the engine's global-route setting, CI passed 24 of
24 the same way at commit a158951 in 51 minutes (2026-12-30 06:19 to 07:10), pinned to seven cores beside the
engine's detailed route on the other eight. With the engine's new chain ends and the top's register, grid and shift-round
changes, CI passed 24 of 24 the same way at commit 43754c2 in 65 minutes (2026-12-31 16:25 to 17:30), pinned to
seven cores beside the engine's sign-off run and the top's detailed route; later commits change records and
documents only.

The whole sign-off, outside CI, is

    make signoff

It builds the two levels side by side. The engine goes to GDS (ECO included), its views and
`signoff run signoff/rex_engine.toml` on eight threads. The top places and routes on seven threads against the
engine's early views (the abstract from the engine's power grid stage and timing models from its clock tree,
`make engine-early-views`), takes the final views from its ECO on, which stops if the final abstract differs
from the early one, and goes to GDS and `signoff run signoff/rex_cluster.toml`. The top's detailed route starts
only once the engine's last ECO stage has ended, because the two do not fit in the machine's memory together. Our
own checks (`make checks`) follow, and a summary that prints each level's verdict and every check's. It passes
only when both levels end SIGNOFF PASS, `make checks` exits 0, every check's report ends on its PASS verdict, and
neither level's global route left overflow or dropped a clock net's non-default rule (each route stage's
`5_1_verdict.txt`). The detailed route goes on from such a route, so that sign-off still judges a routed
database. Every stage's start and end are in each build folder's `times.txt`. It takes hours.
`make checks-faults` plants a fault for each of our own checks and expects each to fail.

Other targets:

| target | result |
| --- | --- |
| `make engine-synth`, `make cluster-synth` | synthesized netlists in build/rex_engine and build/rex_cluster/synth |
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-reroute`, `engine-eco2`, `engine-power`, `engine-swap`, `engine-final`, `engine-gds` | the engine up to each stage, build/rex_engine/STAGE.odb |
| `make engine-views` | the routed engine's abstract LEF and one Liberty view per corner |
| `make engine-early-views` | the same from the power grid stage (abstract) and the clock tree (timing), for the top's early stages |
| `make cluster-probe STAGE=3_place` | a global-route probe of at most ten passes on a top database, judged by the route stage's rule |
| `make cluster-place`, `cluster-cts`, `cluster-clock-ports`, `cluster-grt`, `cluster-route`, `cluster-eco`, `cluster-reroute`, `cluster-eco2`, `cluster-shift`, `cluster-swap`, `cluster-sinks`, `cluster-grid`, `cluster-final`, `cluster-gds` | the top up to each stage, build/rex_cluster/STAGE.odb |
| `make macro-libs` | the memories' Liberty less its internal and leakage power, in build/macro_libs, which sign-off reads |
| `make engine-ir-estimate` | our own static drop estimate on the placed engine, to compare grids before the route |
| `make engine-route-first`, `make cluster-route-first` | the detailed router's first pass alone, build/.../5_2_first.odb and its markers 5_2_first_drc.rpt, on which placement trials are judged |
| `make cluster-route-more` | the top's later detailed-route passes over its first pass's wires, in a session of their own (5_2_more.odb); `CLUSTER_ROUTED=5_2_more` starts the ECO from it |
| `make engine-drc-census`, `make cluster-drc-census CL=... DRC=...` | the detailed router's markers by type, layer, 20 um region and source, and a picture of them |
| `make checks` | our own checks, reports in build/checks |
| `bash tb/run_bench.sh` | every bench run, as sign-off runs them |

Stages rerun when the content of their inputs changes. Each stage saves its database under build/. OpenROAD
reads a stage's script as it runs it, so a script edited while a stage uses it breaks that stage (a top global
route stopped on `invalid command name "}"` after lines were added above its position, 2026-12-27 01:29).

Required tools, all as installed on the ASAP7 design machines: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and jq, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default /opt/orfs/flow), whose KLayout scripts
(`util/def2stream.py`, `util/generate_klayout_tech.py`) make the GDS. `.ci/run` installs the system packages
that CI needs.

## Contents

| path | content |
| --- | --- |
| doc/specification.rst | the specification: design, floorplan, clocking, derivations of sizes and margins |
| doc/interface.rst | ports, registers, match records and reset behaviour of both levels |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| doc/power_grid.rst | the power grid's straps per layer at both levels, generated by flow/handoff/straps.tcl, with their derivation |
| doc/integration.rst | integration notes: pins, clocks, resets, scan, bumps, current per rail, views and what is not signed off |
| rtl/ | SystemVerilog: rex_pkg, wrappers (rtl/lib), the engine (rtl/engine) and the top (rtl/top) |
| model/ | the reference model |
| tb/ | the top-level testbench and our own models of the kit macros (tb/macros) |
| tests/cases/ | committed inputs of bench runs (the hop runs' table seeds) with their generator |
| constraints/ | SDC of both levels, modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations, the locked limits and the open items (signoff/pending) |
| scripts/ | CI steps, the floorplan and scan target check and our own checks beside sign-off (scripts/check) |
| mk/ | make fragments for CI, our own checks, the whole sign-off and the hand-off views (`make handoff`) |
| runs/ | the table of runs, their records and layout pictures |
