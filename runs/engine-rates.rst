Engine: beats in any order, a hop from a start word, and a group change racing its beats
========================================================================================

Three cases that the bench did not have were added as runs, each at FLOWS = 16 with `m_axis_tready` high,
tables loaded while the engines are disabled and rates read from the STEPS and BYTES counters over 10,000
cycles after 3,000 cycles of traffic, records checked against the reference model (`tb/run_bench.sh`, 27 runs).
Each failed on the RTL of af0abf1, and the engine was repaired in three commits. Figures are steps per cycle for
one engine, bytes per cycle for the block, with beats for random tags unless noted; the seeds were fixed before
any run.

.. list-table::
   :header-rows: 1

   * - run (seeds)
     - RTL of af0abf1
     - with the repairs (bench at the commit that adds this record)
     - requirement
   * - `any_order`: one uncached hop a step, seven tags of one engine (1, 2, 3)
     - 0.817, 0.828, 0.818 (in turn 0.914)
     - 0.888, 0.881, 0.860
     - 0.85
   * - `hop_order`: runs of 100 steps in their own word and 100 with two hops (1, 2, 3)
     - 0.695, 0.708, 0.684 (in turn 0.753)
     - 0.750, 0.759, 0.773, **missed**
     - 0.85
   * - `block_order`: every engine, 56 to 72 tags (1, 2, 3, 4)
     - 13.228, 12.148, 13.058, 13.394
     - 13.723, 12.508, 13.543, 13.812, **missed on 2 and 3**
     - 13.6
   * - `start_hops`: a second hop from START[1]'s word to START[0] (1, 2)
     - 0.760, 0.735
     - 0.987, 0.978
     - 0.85
   * - `group_race`, `group_race_random` (1, 2): a STEER write racing its tag's beats
     - records of one message in two groups
     - every message in one group
     - one group a message

The writer (commit c41c4cb) keeps the arrival order of its four beats and chooses its next beat a cycle ahead,
the oldest of its flow whose region has room, so a full region no longer holds the other flows' beats. It costs
43 flops (39,603 cells at synthesis against 39,089). The cache (commit 9768be8) forms the start entries'
second-hop flags at the fill, 16 flops. The flow table (commit 04f4712) keeps each flow's latest group, the
group of the message being labeled and the bytes to label before the latest group takes effect, and each label
carries its group to the record, 154 flops. The twelve earlier runs pass with their figures unchanged, except
the workload, whose traffic window now carries bytes of all 256 values (0.973 steps and 15.721 bytes per cycle
against 0.978 and 15.760).

What is still missed
--------------------

With an eight-beat queue in the writer (a trial, not kept) `hop_order` read 0.773, 0.760 and 0.785 and
`block_order` seed 2 12.921, for about 2,500 more cells, which the engine's committed outline cannot take at
its 53% utilization. With beats in turn `hop_order` read 0.753 even before the repair, so the order of beats is
not its whole cause: a flow in its two-hop run consumes its 64-byte region slowly, and its next beat holds the
single ingress stream until the region has room, while the flows in their 200-byte match runs drain. A step with two uncached hops takes about six cycles, so at 0.85 steps per
cycle each flow in its hop run needs about three quarters of a stepping slot, while a stepping slot belongs to
its pair and alternates between the pair's two flows. In trials sixteen queued beats gave 0.815 and 0.848, and
giving way after 16 steps instead of 64 gave 0.789 to 0.819, so the limit of `hop_order` is in how flows take
the stepping slots. `block_order` seed 2 cannot reach 13.6 with any engine: engines 4 and 5 each hold 9 of its
61 tags, and an engine takes at most two bytes a cycle, which bounds the block at 2 x 61 / 9 = 13.56 bytes a
cycle (engine 4 ran at 0.996 steps per cycle). A probe of `any_order` on five seeds other than the bench's read
0.837 to 0.877 with four queued beats, so some draws fall below 0.85 (signoff/pending: bench/any_order_margin).
The five
runs stay in the bench as listed misses (signoff/pending: bench/hop_order_rate, bench/block_order_rate);
`tb/run_bench.sh` prints them as MISS, and fails if one of them passes while still listed. They stand outside
sign-off's extra bench, whose runs must all pass for the mutants to count. Sign-off's bench check takes twelve
runs and has twelve, so none of the new runs reaches its rate goals.

At FLOWS = 48, where a region holds one beat, `FLOWS=48 tb/run_bench.sh` builds a bench of its own and runs
`any_order` alone: 0.800, 0.768 and 0.797 on seeds 1 to 3, against 0.616, 0.627 and 0.613 on the RTL of
af0abf1. The built engine has FLOWS = 16, and CI does not run this build.

Where the read ports' cycles go in hop_order
--------------------------------------------

A probe of engine 0's read ports (tb/rex_port_probe.sv, built with the bench's probes) counts each port's
compare cycle by what its pair did then, over the 10,008 measured cycles (20,016 port cycles) of `hop_order`:

.. list-table::
   :header-rows: 1

   * - compare cycle
     - seed 1
     - seed 2
     - seed 3
   * - step read (with those from a cached start word)
     - 37.8%
     - 37.9%
     - 38.4%
   * - hop read
     - 37.2%
     - 37.3%
     - 37.8%
   * - retry after a lost collision
     - 1.5%
     - 1.3%
     - 1.9%
   * - idle, pair empty
     - 10.8%
     - 9.9%
     - 10.4%
   * - idle, label still in the class maps
     - 7.9%
     - 9.9%
     - 7.5%
   * - idle, no complete step left, unloading, fetch, switch, give-way and loading
     - 4.9%
     - 3.7%
     - 4.0%
   * - steps per cycle
     - 0.750
     - 0.759
     - 0.773

Nearly all of the empty-pair cycles are on port 1. A new flow goes into the lowest free slot, so one pair often
holds a single flow, and when that flow runs dry the pair stands empty while the other pairs hold standby flows
with full regions (about 1,600 of some 2,000 such cycles). Those full regions also keep the writer's queue full
and not writing in 31 to 35% of the cycles. In about 60% of the label cycles the label was pushed in that same
cycle and reaches the port a cycle later. While the active slots of several pairs are in their hop runs at once
(13 to 34% of the window), the ports are 98% busy at 0.667 steps per cycle, and no schedule that keeps the
seven-cycle step bound can use those turns for a standby flow.

A trial of four changes together (not landed; the patch is runs/hop-order-trial.patch against commit 37c30d0)
let a label pushed into an empty queue issue from the push, moved the active slot of a full pair into an empty
pair when no flow waits (standby slots without a label first), switched a pair as soon as its active slot was
drained, and gave the label unit's first choice to pairs in their compare cycle by a turn bit per phase. It read
0.842, 0.832 and 0.849 steps per cycle on hop_order seeds 1 to 3 (0.865, 0.849 and 0.853 on seeds 4 to 6),
still below 0.85, with the worst step interval at six cycles, 40,665 cells at synthesis (106 more) and every
other run passing: any_order 0.973, 0.969 and 0.978, block_order 13.917, 12.660, 13.545 and 14.052. Single
changes gave less: the label bypass alone 0.760 to 0.785, with the move 0.801 to 0.824, a give-way after 32
steps 0.818 to 0.847. The largest remaining loss is the move's own latency, since the leaving slot first steps
its two queued labels (about 18 cycles in a hop run) and the moved flow then reloads, fetches and labels; some
560 to 930 empty-pair cycles remain. Starting the move once the lone flow has no bytes left to fetch was not
tried. The engine that was laid out is the RTL without these changes.

A second trial (runs/hop-order-ports.patch, against commit 3fb92ac, not landed) keeps the label bypass and the
label priority and lets each read port's two phases step any of its four slots: a phase whose slot has no
label or complete step left takes another loaded slot of its port that the other phase is not using, a new
flow goes into the port with fewer busy slots, a port with fewer than two busy slots takes a flow from one
with three or more, the two ports run their loops in opposite phases, and the 64-step give-way counts any
standby slot of the port. The step monitor and the port probe were rebound to the new signals with the same
checks.

.. list-table::
   :header-rows: 1

   * - variant
     - hop_order seeds 1 to 3
     - seeds 4 to 6
     - other runs
     - cells at synthesis
   * - the RTL
     - 0.750, 0.759, 0.773
     -
     -
     - 40,559
   * - first trial
     - 0.842, 0.832, 0.849
     - 0.865, 0.849, 0.853
     - pass
     - 40,665
   * - port-wide phases, without opposite phases
     - 0.876, 0.855, 0.865
     - 0.881, 0.875, 0.887
     - group_race fails (68 errors)
     -
   * - port-wide phases with opposite phases (the patch)
     - 0.864, 0.856, 0.876
     - 0.876, 0.856, 0.867
     - pass, but for block_order seeds 2 and 3 (12.529, 13.565)
     - 41,226
   * - the same with registered move and load choices
     - 0.865, 0.860, 0.883
     -
     - block_order seed 1 fails (13.565), hop_runs 0.968
     - 40,971

The patch meets the rate on all six seeds with the worst step interval at six cycles, but it adds 667 cells
against the outline's room of about 300, and OpenSTA on its synthesis netlist (slow corner, ideal clocks, no
wires) puts the compare cycle's worst path at 636.9 ps and 21 cells against 605.3 ps and 19 for the RTL (word
register, tag compare, select, bank address), so it is not landed. Replacing the pairs by port-wide phases
also changes the engine's architecture, which the design review would take up first.

Port-wide phases with a load order (third trial)
------------------------------------------------

The second trial's port-wide phases were taken on (runs/rate-ports.patch, `git diff cbc3e0d` of the trial's
branch, not landed) and its two failing runs traced to their causes:

- group_race: a new flow went to the port with fewer flows, so two lone flows stood one on each port and, with
  both in bank 0, lost every other read to a collision. A port that holds exactly one flow now takes the next,
  port 0 first, so two lone flows share the two phases of one port. The ports' opposite phases were dropped.
- give_way: a freed phase took the lowest slot with a label, so a flow that had just given way was loaded back
  ahead of older standby flows (96 steps in a row). Each port now keeps the load order of its four slots, and a
  freed phase takes the slot loaded first.
- hop_order seed 2: with all four phases in two-hop runs the ports are full at 0.667 steps per cycle while the
  label unit waits. The 64-step give-way now counts turns of the read loop (a step, and each hop read from a
  bank), so a flow in a two-hop run gives way after about 22 steps and one without hops after 64.

Bench (`tb/run_bench.sh` on the trial at commit 987d480, 2026-12-28 17:41), steps per cycle unless marked:

.. list-table::
   :header-rows: 1

   * - run
     - the RTL
     - second trial
     - third trial
   * - hop_order, seeds 1 to 3
     - 0.750, 0.759, 0.773
     - 0.874, 0.842, 0.881
     - 0.853, 0.853, 0.881
   * - hop_order, seeds 4 to 6
     -
     -
     - 0.871, 0.863, 0.868
   * - any_order, seeds 1 to 3
     - 0.888, 0.881, 0.860
     - 0.989, 0.977, 0.988
     - 0.988, 0.981, 0.988 (0.969 to 0.990 on seeds 4 to 17)
   * - block_order, seeds 1 to 4, bytes per cycle
     - 13.723, 12.508, 13.543, 13.812
     - 13.746, 12.480, 13.557, 13.804
     - 13.773, 12.796, 13.701, 14.028
   * - group_race, give_way
     - pass
     - fail (68 and 1 errors)
     - pass

Every other run passes, with the worst step interval at six cycles. At FLOWS = 32 hop_order reads 0.817 to
0.829 and at 48 0.770 to 0.800 (any_order 0.957 to 0.967 and 0.909 to 0.921). Synthesis gives 40,867 cells
(+308) and 11,877.1 um2 (+29.7), and OpenSTA on the netlist (slow corner, ideal clocks, no wires) puts the
compare cycle's worst path at 652.6 ps and 21 cells against 635.6 ps and 20 for the RTL.

A review of the change against the requirements and the plan worked its cases through the RTL and the bench.
It found no wrong step or hang, and re-derived the seven-cycle interval and the 2,400-cycle wait bound. Its
findings:

.. list-table::
   :header-rows: 1

   * - finding
     - severity
   * - hop_order seeds 15 and 21 of 25 further draws read 0.843 and 0.845 (0.863 to 0.899 on the rest). On
       seed 15 the writer's queue is full and not writing in 26% of the cycles, the ingress is held 89% of the
       time, and 5% of the compare cycles have no flow for the phase.
     - serious
   * - hop_order at FLOWS = 32 and 48 misses and is neither in the bench's list there nor in the pending rows.
     - moderate
   * - a phase switch after a one-turn last step idles two cycles (62 of 236 switches with the new slot's label
       ready on engine 0, seed 1), against the specification's sentence that the new slot issues as the old
       one completes.
     - minor
   * - no run checks the hops' part of the turn count: with hops left out of it give_way still passes, and only
       hop_order seed 2 fails, on its rate.
     - minor
   * - the interface says a flow gives way to a waiting flow, while the RTL gives way to any loaded standby slot
       of its port, a drained one included.
     - minor

The engine of the trial was placed and routed globally (build rate-t1, `make engine-grt` at commit 987d480,
eight threads on four cores, 18:00 to 18:29) beside engine-n1's figures:

.. list-table::
   :header-rows: 1

   * - stage
     - engine-n1
     - third trial
   * - detailed placement
     - setup -14.1 ps, 40,353 cells, 50.9%
     - setup +0.3 ps, 40,731 cells, 51.1%
   * - clock tree
     - setup +10.6 ps, hold +8.6 ps, 53.3%
     - setup -4.4 ps (`in_valid` into the writer's `held`), hold +9.4 ps, 53.5%
   * - global route
     - setup -18.6 ps (`compare_group[1]` into bank 0's address), hold -7.3 ps, 48,819 cells, 54.6%
     - setup -67.0 ps (`cfg_write_data[42]` into the control's register), -60.2 ps on the compare cycle
       (`default_state[7]` into bank 0's write enable), hold +1.2 ps, 49,705 cells, 55.0%, no overflow

The compare cycle lost about 40 ps against engine-n1 at the global route, where engine-n1's first ECO round
still started at -48.1 ps. With the serious finding open and the loop that much deeper, the trial is not
landed; the engine that is signed off is the RTL without it.

A fourth trial on top of it (runs/rate-queue.patch, `git diff cbc3e0d` of the trial's branch at commit
9434510, not landed) takes up each finding. A phase now changes slot one cycle ahead, on the old slot's
drained state of the next cycle; the label unit serves the standby slot that a port takes next ahead of
refills; a flow gives way only to a standby slot with work; new flows go to the port with fewer flows that have
work. give_way gains a case with two uncached hops a step, which fails (40 errors, flows stepping up to 66
times in a row) on a copy with hops left out of the turn count. On hop_order seed 15 two or three flows in
their hop runs each held a beat for a full region in the writer's four-beat queue for about 50 cycles, so the
other flows ran dry. The scheduling changes alone left seed 21 below 0.85, and the queue was deepened to six
beats.

With both, the bench passes every run but the listed block_order seed 2 (12.888 bytes per cycle): hop_order
0.863 to 0.907 on seeds 1 to 28 (mean 0.886), any_order 0.972 to 0.998 on seeds 1 to 17, block_order 14.024,
13.786 and 14.351 on seeds 1, 3 and 4, the worst step interval six cycles. At FLOWS = 32 hop_order reads
0.849, 0.854 and 0.869, and at 48 0.832 to 0.839. The six-beat queue costs 1,146 cells and 315 flops an engine
(41,992 cells at synthesis), well over the outline's room of about 300 cells, and the compare cycle's depth
at synthesis varied by 90 ps between builds that differ only off its path, so it is not known. The deeper
queue changes the engine's architecture and has not been reviewed. The trial was not placed.

Layout of the repaired engine
-----------------------------

The engine of the repaired RTL (engine-n1, `make engine-gds engine-views` on eight threads, cores 7 to 14, from
15:56) passed its floorplan's sizing at 53.7% expected (6,517.9 um2 of final cells against 6,336.2 um2 of room
at exactly 53%; the stage now stops only past the floorplan check's two points). After the clock tree (16:01)
setup was +10.6 ps and hold +8.6 ps at 53.3% utilization; its global route (16:25, 24 minutes) ended without
overflow or a dropped clock rule at setup -18.6 ps (`g_port[1].u_port.compare_group[1]` into bank 0's address,
and the `in_valid` input into the writer's `held`), hold -7.3 ps on a scan link, 4,502 hold buffers, 54.6%
utilization. Its detailed route (16:25 to 17:28, eight threads at the lowest priority beside CI) left 15,544, 2,398
and 1,664 markers after its first three passes and none at its end.

Its ECO went on from that route in the next session (`make engine-gds engine-views` again in the same tree and
build, eight threads on cores 0 to 7, 18:05 to 18:19 on 2026-12-27, after the first round's database of the
session before)::

    5_3_eco     start setup -48.1 ps, hold -7.6 ps; 89 cells changed, 192 nets routed again, 0 violations
    5_5_eco2    start setup  -8.2 ps, hold 11.4 ps;  7 cells changed,  20 nets routed again, 0 violations
                setup +7.1 ps on the round's view (global-route estimates on the rerouted nets)
    6_final     setup -2.1 ps (1 endpoint: compare_group[1] into bank 0's addr_in[7]), hold +11.8 ps

The whole sign-off run (`signoff run signoff/rex_engine.toml -j 8`, in a tree at commit 37c30d0 with
build/rex_engine linked to engine-n1, 18:34 to 18:59) read the same slack::

    FAIL  slack        35 of 36 items passed     setup -2.066 ps at SS, hold +12.2 ps
    PASS  ir           drop 0.476% (3.33 mV), at most 0.6
    PASS  power        41.53 mW (workload's traffic window, TT; memories on the specified basis, an estimate)
    PASS  mutants      26 of 30 (86.7%), 17 of 20 (85%)
    FAIL  record       the figures of runs/signoff.csv are engine-h2's
    SIGNOFF FAIL rex_engine: 27 passed; failed: slack, record

Every other check passed, gatesim 24 of 24, drc, lvs and equiv among them. The power rose from engine-h2's
35.44 mW to 41.53 mW because sign-off now takes the workload's traffic window, whose bytes take all 256 values
(pending row power/workload_window), and the drop from 0.424% to 0.476%. The miss is left by the second ECO round,
whose view, with its rerouted nets on global-route estimates, read +7.1 ps against the 5 ps margin, 9.2 ps above
the final extraction. Which of its seven changed cells' nets lost the time was not traced.

A second round's larger margin would have cost another detailed route of the engine, whose 20 GB did not fit
beside the top's route. The new stage 5_7_swap (flow/common/vt_swap.tcl, commit 7ca1ee9) takes the last setup
misses of the routed database by threshold flavour alone: on every path under its 5 ps margin the logic cells
take their SLVT flavour, whose footprint and pin shapes the script checks are those of the LVT cell, so no
wire moves, and a swap that takes hold below 12 ps is undone. On engine-n1 (20:04 to 20:08, then 6_final, GDS
and views again)::

    start: setup -2.1 ps, hold 12.2 ps
    round 1: 9 cells, setup 8.7 ps, hold 12.2 ps
    cells made SLVT 9, swaps undone for hold 0, SLVT share of cells 10.5%

The nine are the buffers and gates of the bank address path (BUFx6f, AO21x1, AND2x4, BUFx3, AO33x2, OA21x2,
OA211x2, NAND2x1, BUFx3). The whole sign-off run again, recording its figures (`signoff run
signoff/rex_engine.toml -j 8 --record --out build/signoff/rex_engine`, in a tree at commit 7ca1ee9 with
build/rex_engine linked to engine-n1, cores 0 to 7, 20:09 to 20:36)::

    PASS  slack        36 of 36 items passed     setup +8.7 ps at SS (default_state[10] into bank 4's addr_in[0]),
                                                 hold +12.2 ps
    PASS  electrical   worst slew place7152/A 0.283 ns (at most 0.32)
    PASS  ir           drop/VDD 0.476% (3.33 mV at clkbuf_macro_6), drop/VSS 0.230% (at most 0.6)
    PASS  power        41.53 mW (workload's traffic window, TT; memories on the specified basis, an estimate)
    PASS  mutants      26 of 30 (86.7%), 18 of 20 (90%)
    PASS  gatesim 24 of 24, drc, lvs, equiv, rtl, bench, routing, macros and the rest
    SIGNOFF PASS rex_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first SIGNOFF PASS of the engine of the current RTL. Its figures are in runs/signoff.csv. Our own
engine checks passed on it the same evening (`make check-scan-engine check-reset-engine
check-reset-engine-netlist check-floorplan-engine check-threshold-engine check-clock-engine
check-density-engine`): both chains shift (3,577 and 3,576 flops), every output is known after reset in the RTL
and the final netlist, and the densest tile is at 66.3% of the 85% ceiling.

.. image:: engine-repaired.png
   :alt: engine-n1's final layout, drawn by make engine-layout-picture

Mutants of the top
------------------

With the repairs the top's draw of 30 mutants changed, and CI's run (clean clone at commit a437207) caught 25
of them against the 85% bar: survivors were the engine's idle flag with its match FIFO stuck empty, the APB
reset synchronizer's first stage stuck at 1, the test clock inverted in the clock mux, a start entry's valid
bit of the cache stuck at 1 (no step runs between an enable's clear and the fill, so it shows nowhere) and the
APB front's request capture enable stuck at 1. A new run, `test_clock`, takes traffic with `test_mode` high and
both domains on `test_clk` (a copy of `clk`, no APB access meanwhile) and checks every record: it passes on
the design (1,684 records) and fails with the test clock inverted in `rex_clock_mux.sv`, 1,900 errors
beginning "m_axis_tdata changed before its record was taken" (a copy of the RTL with that one change, built
and run by `tb/run_bench.sh`). It stands in both levels' extra bench and in `tb/run_bench.sh`.

CI on a clean clone at commit 393da9b caught 26 of the top's 30 mutants (15 of 20 in control) and 26 of the
engine's (17 of 20).

Port-wide phases and a five-beat queue in layout (engine-n2)
------------------------------------------------------------

The fourth trial's scheduling landed with a five-beat input queue instead of six (commit 12e24d9). Five beats
give hop_order 0.859 to 0.899 on seeds 1 to 28, any_order 0.974 to 0.992 on seeds 1 to 20, and every other
run passes but the listed block_order seed 2 (12.671 bytes per cycle, bounded by its draw at 13.56). At
synthesis the engine has 41,680 cells, 7,351 flops and 11,962.4 um2 against engine-n1's 40,559, 7,153 and
11,847.4; six beats took 12,040.1 um2. The floorplan's sizing expected 54.3%, but engine-n1 had grown from
its 53.7% expected to 54.6% routed, so the same growth would have put the new engine near 55.3%, past the
floorplan check's 55.0%.

Most of that growth is hold buffers from the global route's repair, which works to 18 ps so that the ECO's
12 ps holds on extraction. We ran that repair alone on engine-n1's clock-tree database with three margins
(placement estimates, OpenROAD `repair_timing -hold`, build holdexp)::

    margin 18 ps   4,750 BUFx2 inserted, 346.3 um2
    margin 15 ps   2,283 BUFx2 inserted, 166.4 um2
    margin 12 ps     477 BUFx2 inserted,  34.8 um2
    margin 18 ps with the kit's HB1 to HB4 hold cells allowed: 4,663 HB4xp67, 475.9 um2

Nearly every repaired endpoint takes a single buffer, so a slower hold cell does not cut the count and costs
more area. The route stage now repairs to 15 ps, the ECO's 12 ps and the 3 ps within which the scan links'
global-route estimates met extraction for 99 in 100 links (engine-h1); the ECO rounds repair on extraction
whatever falls under 12 ps (commit 366fd27).

Build engine-n2 (`make engine-grt`, then `make engine-gds engine-views`, eight threads on cores 0 to 7,
2026-12-28, times UTC):

.. list-table::
   :header-rows: 1

   * - stage (end)
     - engine-n1
     - engine-n2
   * - detailed placement (21:27)
     - setup -14.1 ps, 2 endpoints
     - setup -32.8 ps, 38 endpoints (`default_state` into a bank's address, 23 cells)
   * - clock tree (21:29)
     - setup +10.6 ps, hold +8.6 ps, 53.3%
     - setup -7.1 ps (`in_valid` into `held`), hold +8.1 ps, 54.0%
   * - global route (21:51)
     - setup -18.6 ps, 6 endpoints, hold -7.3 ps, 48,819 cells, 54.6%
     - setup -56.2 ps, 306 endpoints, TNS -4.65 ns, hold -14.4 ps, 48,590 cells, 54.8%, no overflow
   * - detailed route (22:56, 58 minutes)
     - 15,544, 2,398 and 1,664 markers after passes 0 to 2, none at the end
     - 15,923, 2,576 and 1,725, none at the end
   * - 5_3_eco (23:08)
     - start -48.1 ps, hold -7.6 ps
     - start -74.7 ps, hold -9.6 ps; 235 hold buffers out, 70 registers moved ahead of hold buffers, 184
       cells changed, 672 nets routed again, 0 violations
   * - 5_5_eco2 (23:24)
     - start -8.2 ps, hold +11.4 ps
     - start -25.5 ps, hold +3.6 ps; 48 hold buffers out, 56 registers moved, view -5.0 ps
   * - 5_7_swap (23:25)
     - start -2.1 ps; 9 cells SLVT; +8.7 ps
     - start -16.8 ps, hold +12.0 ps; 67 cells SLVT, 51 swaps undone for hold; +5.3 ps
   * - 6_final (23:27)
     - setup +8.7 ps, hold +12.2 ps
     - setup +6.4 ps, hold -0.9 ps (`in_data[39]` into `u_writer.entry_body[455]` at FF)

The global route's worst paths ran from `in_data` into the queue's entries through eight hold buffers on the
port's net. The fifth entry's clock gate hangs on a leaf buffer 37 um away, which reaches the gated clock
72.7 ps after the leaf at FF against 23.6 ps for the gate of engine-n1's worst entry, so that entry's flops
clock 55 ps later, and the hold repair put its delay on the net that the other entries share for setup. The
ECO rounds moved those registers ahead of the shared buffers where their own hold allowed. The final
database holds 4,570 hold buffers against engine-n1's 6,359, and 48,465 cells at 54.8% utilization (fill left
out), which `make check-floorplan-engine` passes against 53% and its two points. Our own threshold, density
and RTL reset checks passed on it (SLVT 9.8% of cells, densest tile 64.1%).

The whole sign-off run on it (`signoff run signoff/rex_engine.toml -j 8 --record --out build/signoff/rex_engine`,
in a tree at commit b121031 with build linked to engine-n2, cores 0 to 7, 2026-12-29 01:35 to 01:58)::

    PASS  slack        36 of 36 items passed     setup +4.9 ps at SS (in_data[127] into u_writer.entry_body[271]),
                                                 hold +12.0 ps at FF
    PASS  electrical   13 of 13 items passed
    PASS  ir           drop/VDD 0.49486% (3.46 mV at clkbuf_macro_6), drop/VSS 0.19429% (at most 0.6)
    PASS  power        42.31 mW on the run test=workload, mode func, corner TT
    PASS  mutants      90 % (at least 85), 27 of 30; control 80 % (at least 70), 16 of 20
                       all: 83.3% by the design's own bench alone; control: 75.0%
    PASS  gatesim 24 of 24, drc, lvs, equiv, rtl, bench, routing, macros and the rest
    SIGNOFF PASS rex_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A later commit (6054494) changes one comment in rex_engine_port.sv and nothing else in the RTL.

Sign-off's extraction reads hold +12.0 ps where the flow's final view read -0.9 ps; the two differ in the
input budget's reference, the register nearest the registers' mean clock arrival, which the flow's view put
at 166.0 ps at FF. A first start of the run stopped on the memories' power-free Liberty copies, which the
build folder lacked (`make macro-libs` had not run in it); it was stopped and run again after that target.

Among the survivors are two mutants of the new scheduling: the label unit's standby choice with
`!slot_active[s]` inverted, and the turn count held below its top bit (control). No run shows either, and by
the design's own twelve runs the engine catches 83.3% against 85% (pending bench/release_mutants).

Our own engine checks on it: `make check-floorplan-engine check-threshold-engine check-density-engine
check-reset-engine` (01:50) and `make check-scan-engine check-reset-engine-netlist check-clock-engine` (02:02 to 02:07) pass: utilization
54.8% against 53% and its two points, both chains shift through all 7,351 flops, every output is known after
reset in the RTL and the final netlist, SLVT 9.8% of cells, densest tile 64.1%, and the flops' clock
arrives 182.6 to 240.6 ps after the port at SS (mean 207.2 ps). Flat timing with the top has
not run on engine-n2, since the top's ECO rounds on its views (top-n4) had not finished.

.. image:: engine-n2.png
   :alt: engine-n2's final layout, drawn by make engine-layout-picture
