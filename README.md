# Jedburgh-REX

Jedburgh-REX is the regex engine cluster of an inspection processor. Eight hardened DFA engines (`rex_engine`),
each with twelve SRAM macros, sit behind one top (`rex_cluster`) that steers a 128-bit AXI4-Stream of flow-tagged
bytes to them, merges their 64-bit match records into one AXI4-Stream, and gives software an APB register block
for the rule tables and counters. Each engine runs a two-byte-stride DFA with default transitions over 16
interleaved flows. The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![placed block: eight engines in two rows, the top's logic in the west strip, the notch at the northeast](runs/cluster-placed.png)

The design is **not signed off**. It is placed at both levels; clock trees, routing, the power grid from the
bumps and the whole sign-off run are still to come (see Status).

## Targets and results

| target | requirement | measured | run |
| --- | --- | --- | --- |
| engine cells | about 26,000 (estimate) | 38,554 at synthesis, 38,173 placed | 21:21 synthesis, commit 21a63d2 |
| top cells | about 17,000 (estimate) | 31,292 at synthesis (29,400 without buffers) | cluster synthesis, commit 21a63d2 |
| flows per engine | 16 to 48 | 16, nearest the cell estimate | runs/flows-trial.rst |
| engine placed setup WNS, SS, 5% OCV, macros +10%, 30 ps | no worse than -50 ps at placement; 0 at sign-off | +18.0 ps, TNS 0 | 21:26 placement, commit 21a63d2, runs/engine-reset-pin.rst |
| top placed setup WNS, SS, 5% OCV, 30 ps | 0 at sign-off | -149.9 ps functional (`s_axis_tvalid` fan-out), TNS -10.8 ns with the scan enable timed | 21:51 placement, commit 21a63d2, runs/cluster-placed.rst |
| engine utilization | 53% | 49.8% placed, 52.8% projected after the tree and repair | 21:26 placement, `scripts/check/floorplan.tcl` |
| engine outline | about 1:2 | 120.96 x 211.68 um (1:1.75) | 21:26 placement |
| top outline | 3:2 less a northeast notch of W/3 x H/2 | 704.70 x 469.80 um, notch 234.90 x 234.90 um | cluster floorplan, commit 21a63d2 |
| channels between engines | at most 12 um | 9.07 um (all six), spine 11.07 um | cluster floorplan, 2_2_columns report |
| SLVT share | at most 32% per level | engine 6.0% placed; top 14.2% at synthesis | 21:26 placement; cluster synthesis |
| engine steps per cycle (seven or more flows busy, one hop a step) | at least 0.85 | 0.952 (workload), 0.965 (seven flows) | bench at commit c685c99 |
| block bytes per cycle | at least 13.6 | 15.55 (workload) | bench at commit c685c99 |
| bench runs | all pass | 11 of 11 pass, 28.7 s | bench at commit c685c99 |
| static IR drop at 1.25 x peak | at most 3% per rail (0.6% engine, 1.8% top at the workload's power) | not run | |
| timing closed at both levels, both modes, SS and FF | sign-off | not run (no clock tree or routing yet) | |

## Status

Closed so far:

- Specification, interface and review table (doc/), reference model, RTL of both levels and the self-checking
  bench with its eleven runs, all passing, with both throughput goals met with margin.
- Constraints for `func` and `shift` at both levels, sign-off configurations, and CI.
- The engine placed at full size with timing met at placement (+18 ps), its scan flops swapped and stitched into
  two chains, its grid built, and its abstract and timing views written.
- The top floorplanned from the stack under the notch, with the bump map and its M7 to M9 grid, and placed with the
  engines' views.

Open (each miss is listed in signoff/pending once a whole sign-off run has measured it):

- Clock trees, hold repair, routing, GDS and the whole sign-off run at both levels have not been run.
- The top's scan chains are not stitched yet, and two functional paths of the placed top miss: `s_axis_tvalid` to
  the ingress skid's data enables (-150 ps) and the north row's match outputs to the merger (-95 ps, about 750 um).
  Both need RTL changes, described in runs/cluster-placed.rst.
- Power and IR drop have not been analysed; the engine grid's own drop is estimated above its 0.6% share.
- Mutants run in CI with survivors at both levels (signoff/pending); coverage is not in CI yet.
- The cell counts are above the specification's estimates at both levels (signoff/pending, limits/cells).

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, elaborates the RTL with Verilator at 16, 32 and 48
flows, takes the engine through placement, runs `signoff run --early` on the placed engine and on the top's
netlist, and holds the placed engine to the floorplan and scan targets with `scripts/check/floorplan.tcl`, whose
ten fault cases must each fail. Without the mutants it takes about 10 minutes on 15 cores; the mutant run of the
top takes about 42 minutes and sets the total.

Other targets:

| target | result |
| --- | --- |
| `make engine-synth`, `make cluster-synth` | synthesized netlists in build/rex_engine and build/rex_cluster/synth |
| `make engine-place` | the placed engine, build/rex_engine/3_place.odb, with reports and a picture |
| `make engine-views` | the placed engine's abstract LEF and one Liberty view per corner |
| `make cluster-place` | the placed top, build/rex_cluster/3_place.odb |
| `bash tb/run_bench.sh` | every bench run, as sign-off runs them |

Stages rerun when the content of their inputs changes. Each stage saves its database under build/.

Required tools, all as installed on the ASAP7 design machines: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and jq, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default /opt/orfs/flow). `.ci/run` installs the
system packages that CI needs.

## Contents

| path | content |
| --- | --- |
| doc/specification.rst | the specification: design, floorplan, clocking, derivations of sizes and margins |
| doc/interface.rst | ports, registers, match records and reset behaviour of both levels |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| rtl/ | SystemVerilog: rex_pkg, wrappers (rtl/lib), the engine (rtl/engine) and the top (rtl/top) |
| model/ | the reference model |
| tb/ | the top-level testbench, our own models of the kit macros (tb/macros) and the open bench items (tb/pending) |
| constraints/ | SDC of both levels, modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations, the locked limits and the open items (signoff/pending) |
| scripts/ | CI steps and the floorplan and scan target check |
| runs/ | the table of runs, their records and layout pictures |
