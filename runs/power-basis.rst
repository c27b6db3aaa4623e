Power on the specified memory basis, and the engine's drop
==========================================================

The basis
---------

The specification replaces the memories' power by fixed figures: 2.5 mW for each table bank and 1.5 mW for
each other memory. Sign-off adds these (`power.macro_mw` in the locked limits) to each memory instance's own
Liberty power. Until this run both levels' configurations left the memories on the kit's Liberty, so every
engine power and drop figure counted the kit's internal and leakage power of the twelve memories on top of
the specified 26.0 mW: 74.71 mW an engine in the run of 2026-12-25 20:33 (engine-af0), of which 65.2 mW in the
memories.

Both configurations now name, for each memory, a run-time copy of the kit's Liberty with its internal and
leakage power taken out (`flow/common/macro_lib.py`, written by `make macro-libs` into build/macro_libs; no
kit file is committed). The script checks each copy against the kit's file statement by statement: the copy
must be the kit's file less its `internal_power` and `leakage_power` groups and `cell_leakage_power`, and
nothing else. Both were seen to work on 2026-12-25:

- Timing unchanged: `scripts/check/macro_lib_timing.sh` on the engine's placement (engine-af0, 3_place)
  reports timing into and out of one instance of each memory, once with the kit's files and once with the
  copies. PASS: 4 memories (the 64x64 regfile is not used at 16 flows), 32 timing paths identical; the
  instances' power lines differ, since the copies carry none. CI runs it on its own placed engine
  (`macro-lib-timing`).
- The check fails on a copy that lost more than power: a copy of fakeram_256x64 with its first
  `timing_type` line removed fails with "differs from ... in more than power: statement 104" (CI step
  `macro-lib-fault`).

Engine power and drop on that basis
-----------------------------------

`signoff run signoff/rex_engine.toml --only power,ir` at commit 0dc01db, in a worktree whose build folder is
the rebuilt engine of 2026-12-25 (engine-af0: RTL of af0abf1, flow of 4e75ea2), 21:37 to 22:32 on one core:

.. list-table::
   :header-rows: 1

   * - figure
     - kit Liberty plus specified (20:33 run)
     - specified basis (21:37 run)
   * - engine power at the workload
     - 74.71 mW
     - 35.50 mW
   * - of which memories
     - 65.2 mW
     - 26.00 mW
   * - of which logic and clock
     - 9.5 mW
     - 9.50 mW (internal 6.72, switching 2.57, leakage 0.22; clock 5.82)
   * - drop, VDD
     - 0.60671% (4.25 mV) at clkbuf_macro_11 (87.75, 200.61)
     - the same
   * - drop, VSS
     - 0.66514% (4.66 mV) at delaybuf_48_clk (81.756, 159.84)
     - the same
   * - the context regfile's own drop (VDD at its pin)
     - 2.66 mV
     - 0.57 mV

Eight engines take 284.0 mW on this basis (estimate: the memories' share is the specification's, and the
activity comes from a simulation without cell delays).

The worst drops did not move, to the microvolt, because they are not where the memories' current flows.
Both are at row ends beside the SRAMs, in the last 3 to 5 um of rows that a macro's halo cuts off after the M5
lattice's last strap pair: the VDD worst at the row end west of the second map table (x 68.42 um, the last VDD
strap inside that row at 63.3 um and the next at 68.71 um, just past the row's end), the VSS worst at the row
start east of it (x 81.22 um, fed only from the strap at 84.72 um), each with clock buffers on that stretch of
rail. The rails there are fed from one side only.

The grid changes (flow/engine/pdn.tcl, commit 64ae3d7)
------------------------------------------------------

- Row-end straps: where a row beside a macro ends more than 1.35 um (`ENGINE_PDN_ROW_END_REACH`) beyond the
  lattice's last pair, one more M5 pair stands two sites inside the end, the core's whole height, cut at the
  macros like the lattice. The engine gets five: x = 33.276, 54.918, 68.052, 81.270 and 87.426 um.
- The context regfile's straps return to the common macro pitch (2.16 um) and its twin straps after the route
  are dropped (`ENGINE_PDN_DENSE_MACROS` empty), since on the specified power its drop was 0.57 mV with the
  finer straps. The M5 tracks over it return to the crossbar.

Judged before the route with our own estimate (`flow/common/ir_estimate.tcl`: the placed database, the typical
corner's vectorless activity, the memories at the specified power, supply at the M6 pins; a relative figure,
not sign-off's), on engine-af0's placement with its grid rebuilt each way:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
   * - as built (engine-af0, 3_place)
     - 26.28 mV at a row end (67.53, 161.73)
     - 27.06 mV at a row end (67.69, 165.78)
   * - the same grid rebuilt by the script (control)
     - 26.28 mV
     - 27.06 mV
   * - row-end pairs, regfile on the common pitch
     - 18.11 mV, in the rows' interior (65.04, 88.29)
     - 16.18 mV, in the rows' interior (77.14, 108.00)

The estimate's absolute figures are about six times sign-off's (its layer resistances and activity are not
sign-off's), so only the ratio counts: the worst drop falls by 31% (VDD) and 40% (VSS) and leaves the row ends.
Scaled, sign-off's 0.607% and 0.665% would come to about 0.42% and 0.40%. Sign-off's own figure comes from the
engine rebuilt with this grid (engine-b2).
