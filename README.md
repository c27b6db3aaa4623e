# Jedburgh-REX

Jedburgh-REX is the regex engine cluster of an inspection processor. Eight hardened DFA engines (`rex_engine`),
each with twelve SRAM macros, sit behind one top (`rex_cluster`) that steers a 128-bit AXI4-Stream of flow-tagged
bytes to them, merges their 64-bit match records into one AXI4-Stream, and gives software an APB register block
for the rule tables and counters. Each engine runs a two-byte-stride DFA with default transitions over 16
interleaved flows. The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![the top after its clock tree of 2026-12-25 04:45: eight engines in two rows with their M6 supply straps, the top's logic in the west strip and the spine, the notch at the northeast](runs/cluster-cts.png)

The design is **not signed off** as a whole. The engine is signed off: its whole sign-off run of
2026-12-25 04:28 ended in SIGNOFF PASS (runs/engine-routed.rst). The top is placed with its scan chains and
clock tree and globally routed (an overflow of 274 left in 40 gcells); its detailed route has not finished, and it has
no sign-off run.

## Targets and results

| target | requirement | measured | run |
| --- | --- | --- | --- |
| engine cells | about 26,000 (estimate) | 38,554 at synthesis; 47,354 in the final database, fill left out | engine final database of 2026-12-25 03:54, runs/engine-routed.rst |
| top cells | about 17,000 (estimate) | 33,315 at synthesis (RTL of b127637); 46,064 after the clock tree | top clock tree of 2026-12-25 04:45, runs/cluster-routing.rst |
| flows per engine | 16 to 48 | 16, nearest the cell estimate | runs/flows-trial.rst |
| engine setup and hold, SS and FF, 5% OCV, macros +10%, 30 ps | 0 at sign-off | setup +2.9 ps at SS, hold +7.9 ps | engine sign-off run of 2026-12-25 04:28, commit 0bb93b5 |
| top setup and hold, SS and FF, 5% OCV, 30 ps | 0 at sign-off | setup -163.2 ps after the clock tree, -450.7 ps on global-route parasitics; hold -5.7 ps after the tree, -126.7 ps at FF on global-route parasitics | top clock tree of 2026-12-25 04:45 and global route of 06:23, against the signed-off engine, runs/cluster-routing.rst |
| engine utilization | 53% | 53.6% in the final database (fill left out) | `make check-floorplan-engine` on the final database of 2026-12-25 03:54 |
| engine outline | about 1:2 | 120.96 x 211.68 um (1:1.75) | engine floorplan |
| top outline | 3:2 less a northeast notch of W/3 x H/2 | 704.70 x 469.80 um, notch 234.90 x 234.90 um | top floorplan |
| channels between engines | at most 12 um | 9.07 um (all six), spine 11.07 um | top floorplan, 2_2_columns report |
| SLVT share | at most 32% per level | engine 8.9% of cells (10.4% of area) in the final database; top 11.6% of cells (12.2% of area) after the clock tree | `make check-threshold-engine` on the engine's final database of 2026-12-25 03:54; `make check-threshold-cluster` on the top's clock-tree database of 04:45 |
| engine steps per cycle (seven or more flows busy, one hop a step) | at least 0.85 | 0.979 (workload), 0.972 (seven flows) | bench at commit b127637 |
| block bytes per cycle | at least 13.6 | 15.76 (workload) | bench at commit b127637; engine sign-off run of 2026-12-25 04:28 |
| bench runs | all pass | 11 of 11 pass, 30 s | bench at commit b127637 |
| mutants caught (sign-off) | 85% of 30, 70% of 20 in control | engine 26/30, 19/20; top 26/30, 15/20 | engine: sign-off run of 2026-12-25 04:28 (engine RTL unchanged since 909d8f5); top: CI's signoff --only mutants at commit 70a35b1 (RTL of b127637) |
| coverage, lines and branches | 90% | engine 99.7% and 99.6%; top 99.7% and 99.1% | engine: sign-off run of 2026-12-25 04:28; top: CI's signoff --only coverage at commit 70a35b1 |
| static IR drop at 1.25 x peak | at most 3% per rail (0.6% engine, 1.8% top at the workload's power) | engine 0.553% VDD (3.87 mV), 0.529% VSS (3.71 mV), at SRAM clock buffers; top not run | engine sign-off run of 2026-12-25 04:28, commit 0bb93b5 |
| peak-workload power | recorded | engine 74.6 mW (65.2 mW of it in the macros, from their Liberty); top not run | engine sign-off run of 2026-12-25 04:28 |

## Status

RTL freeze is declared at commit 909d8f5. Commit b127637 changed the top's RTL for two reasons from its
runs: the table reads now return through a register chain along each engine row, which the spine's tracks
could not carry as 512 wires, and the output skid loads its data independently of `m_axis_tready`, which
missed by 142 ps after the clock tree. Later RTL changes need a reason from a report, a review or a failing
test.

Closed so far:

- Specification, interface and review table (doc/), reference model, RTL of both levels and the self-checking
  bench with its eleven runs, all passing, with both throughput goals met with margin, the mutant bars met at
  both levels and coverage above 99%.
- Constraints for `func` and `shift` at both levels, sign-off configurations, and CI (coverage included since
  the freeze).
- The engine from synthesis to GDS: scan swapped and stitched into two chains, SLVT clock tree with the SRAM
  clock pins hung on the register tree, global and detailed routing, the ECO on the routed database (918 hold
  buffers), a second detailed route in a session of its own that leaves no violation, a power ECO that doubles
  the straps over the context regfile, fill, GDS, and its abstract and one timing view per corner from the
  final database. Its whole sign-off run (2026-12-25 04:28, commit 0bb93b5) ends in SIGNOFF PASS: 28 checks
  pass, DRC, LVS, setup (+2.9 ps), hold (+7.9 ps) and IR drop (0.553%) among them, and our own engine checks
  (scan shift, reset in RTL and netlist, floorplan, SLVT share, clock insertion and skew) pass on it.
- The top floorplanned from the stack under the notch, with the bump map and its M7 to M9 grid, placed with the
  engines' views, its sixteen scan chains stitched, its clock tree built against the engines' insertion delay,
  and globally routed (runs/cluster-routing.rst).
- Our own checks beside sign-off (`make checks`, `make checks-faults`): scan shift through every chain, the
  four-state reset simulation, flat timing, utilization and channels, routed wires against the layer plan,
  SLVT share, clock insertion and skew, each with a planted fault that it fails on. They pass on the signed-off
  engine. On the top's clock-tree database of 2026-12-25 04:45 the floorplan, scan-target, SLVT and clock
  checks pass, and the reset simulation passes on the top's RTL and on that database's netlist; flat timing
  waits for a routed top, and the scan shift failed there (Open).

Open (each miss is listed in signoff/pending with its figure):

- The top's detailed route has not finished in any working session. Built again against the signed-off
  engine (runs/cluster-routing.rst), its clock tree needs 6,486 hold buffers, against 12,327 before, with the
  scan chains keeping each clock gate's flops together; but its global route ended its 50 rerouting passes
  with an overflow of 274 in 40 gcells at the spine's west end, and on its parasitics the top misses setup by
  451 ps (252 endpoints; spine broadcasts from the west end to the far east engines) and hold by 127 ps
  (scan shifts into the steering table's gated entries). Its clock tree spreads the core clock over 160 ps at
  the slow corner. The flow routes the top in one pass, with an overflow of up to 300, and finishes it
  without its ECO, so its final database will carry that pass's markers.
- The top's detailed route reached 70% of its one pass (30,347 markers) after 50 minutes on 14 threads and
  was stopped for the end of the session. The top's GDS, power, IR drop and whole sign-off run, and flat
  timing and our own checks on a routed top, have not been reached.
- Our scan shift simulation failed on the top's clock-tree netlists: the tree command left one or two clock
  gates' clock pins unconnected (the steering table's entries 54, 110 and 120 in two builds). The clock-tree
  stage now hangs such pins on the tree, and all 16 chains then shift in a netlist of that stage's steps, but
  the top has not yet been built through the changed stage (signoff/pending, check/scan_cluster).
- `make signoff` (below) has not yet run from a clean checkout to the end.
- The cell counts are above the specification's estimates at both levels (signoff/pending, limits/cells).

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, elaborates the RTL with Verilator
at 16, 32 and 48 flows, takes the engine through placement, runs `signoff run --early` on the placed engine and on
the top's netlist, and holds the placed engine to the floorplan and scan targets with
`scripts/check/floorplan.tcl`, whose ten fault cases must each fail. Up to eight steps run side by side, the
longest started first. The top's mutant simulations set the length of CI, so both function runs may use every core
(`CI_FUNCTION_CORES`, by default all that `nproc` reports) at a lower priority than the engine's placement, which
runs mostly on one thread. With four cores for each run, CI took 32 minutes on 15 cores (2026-12-25 07:30). The
present arrangement has not yet run on the CI machine. From that run and from the function runs of 2026-12-25 09:29
to 11:30, each measured alone on four cores, it is estimated at 15 to 17 minutes there.

The whole sign-off, outside CI, is

    make signoff

It builds the engine to GDS (ECO included) and its views, runs `signoff run signoff/rex_engine.toml`, builds the
top to GDS, runs `signoff run signoff/rex_cluster.toml`, then our own checks (`make checks`), and ends with a
summary that fails if either level failed. It takes hours. `make checks-faults` plants a fault for each of our
own checks and expects each to fail.

Other targets:

| target | result |
| --- | --- |
| `make engine-synth`, `make cluster-synth` | synthesized netlists in build/rex_engine and build/rex_cluster/synth |
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-reroute`, `engine-power`, `engine-final`, `engine-gds` | the engine up to each stage, build/rex_engine/STAGE.odb |
| `make engine-views` | the routed engine's abstract LEF and one Liberty view per corner |
| `make cluster-place`, `cluster-cts`, `cluster-grt`, `cluster-route`, `cluster-eco`, `cluster-reroute`, `cluster-final`, `cluster-gds` | the top up to each stage, build/rex_cluster/STAGE.odb |
| `make checks` | our own checks, reports in build/checks |
| `bash tb/run_bench.sh` | every bench run, as sign-off runs them |

Stages rerun when the content of their inputs changes. Each stage saves its database under build/.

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
| rtl/ | SystemVerilog: rex_pkg, wrappers (rtl/lib), the engine (rtl/engine) and the top (rtl/top) |
| model/ | the reference model |
| tb/ | the top-level testbench and our own models of the kit macros (tb/macros) |
| constraints/ | SDC of both levels, modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations, the locked limits and the open items (signoff/pending) |
| scripts/ | CI steps, the floorplan and scan target check and our own checks beside sign-off (scripts/check) |
| mk/ | make fragments for CI, our own checks and the whole sign-off |
| runs/ | the table of runs, their records and layout pictures |
