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

Layout of the repaired engine
-----------------------------

The engine of the repaired RTL (engine-n1, `make engine-gds engine-views` on eight threads, cores 7 to 14, from
15:56) passed its floorplan's sizing at 53.7% expected (6,517.9 um2 of final cells against 6,336.2 um2 of room
at exactly 53%; the stage now stops only past the floorplan check's two points). After the clock tree (16:01)
setup was +10.6 ps and hold +8.6 ps at 53.3% utilization; its global route (16:25, 24 minutes) ended without
overflow or a dropped clock rule at setup -18.6 ps (`g_port[1].u_port.compare_group[1]` into bank 0's address,
and the `in_valid` input into the writer's `held`), hold -7.3 ps on a scan link, 4,502 hold buffers, 54.6%
utilization. Its detailed route (16:25 to 17:28, eight threads at the lowest priority beside CI) left 15,544, 2,398
and 1,664 markers after its first three passes and none at its end. The run then went on into its first ECO
round and was ended with the session, so the repaired engine has no final database, GDS or sign-off run.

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
