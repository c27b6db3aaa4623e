The top's drop, read select and shift crossings (top-r1)
========================================================

A whole `make signoff` run of commit e510395 from a clean checkout, run on two machines outside this project's
builds, ended SIGNOFF FAIL at both levels. At the top (on that run's six-beat engine) it read::

    ir:drop/VSS               2.0551 % (at most 1.8), 14.4 mV at clkbuf_5_18_0_core_clock_regs (162.864, 225.18)
    slack:setup/func/SS       -0.024162 ns, steer_index[0]$_DFFE_PP_/QN to u_regs.selected_low[15]$_DFFE_PP_/D,
                              8 of 22504 endpoints
    slack:hold/shift/FF       -0.004543 ns, request_address[9]$_DFFE_PP_/QN to u_regs.access_address[9]$_DFFE_PP_/D,
                              2 of 22496 endpoints
    record:setup_slack_ns     -0.024162, recorded as 0.009533 (top-n3)

This record gives the three changes made for them and what was run on each. The top was built again from
synthesis in build top-r1 (the worktree of the engine's build engine-r1, runs/engine-scan-end.rst), on the
engine's early views, with `make cluster-grt` on seven threads. It has since routed with no marker
(`make cluster-route`, 3 h 55 min on seven threads, see Detailed route below); its ECO rounds, GDS and
sign-off have not finished. None of the four items is shown met; they stay in signoff/pending (top/signoff_fixes).
Times are UTC, 2026-12-31.

Drop on VSS: M5 pairs at 5.4 um
-------------------------------

The failing cell stands in the spine's lowest rows, 5.1 um from the M5 pair at x 157.8 and 5.7 um from the one
at 168.6, near the middle of a 10.8 um bay, where a cell sees about 1.8 times the resistance to a strap that
it sees at 5.4 um (*Jedburgh-REX power grid*, Derivation). The nearest VSS bump is 15 um away, so the drop is
the rails'. The top's M5 pairs now stand at the engine's pitch (`CLUSTER_PDN_M5_PITCH`).

At the lattice's first offset, half the pitch (2.7 um), pdngen ran a VDD pair at x 192.78, which straddles
engine 1's west edge, over the whole column of engines 1 and 6; at 0 um it did the same with VSS pairs at
325.272 (engines 2 and 7) and 692.472 (engine 4). The engines' edges fall at nine places modulo 5.4 um, and
1.728 um puts every pair 0.37 um or more from each (`CLUSTER_PDN_M5_OFFSET`). The grid stage now fails on an
M5 strap over an engine; at 2.7 um it stopped with::

    power grid:
    VDD M5 strap at x 192.780 over u_engine_1
    VDD M5 strap at x 192.780 over u_engine_6

Our own drop estimate (flow/common/ir_estimate.tcl with M8 and M9 given the extraction rules' 8.4e-3 and
8.9e-3 and the engines at 42.13 mW each; cells at TT with vectorless activity, so relative figures only) on the
clock-tree database of the same RTL with each grid:

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD node
     - worst VSS node
     - worst VSS node of the top's own cells
   * - M5 at 10.8 um (probe build, 15:10)
     - 12.10 mV at u_engine_2
     - 14.05 mV (2.01%), west strip, x 22.9 um
     - 14.05 mV
   * - M5 at 5.4 um, offset 2.7 um (top-r1's first grid, 14:28)
     - 12.08 mV at u_engine_2
     - 10.97 mV at u_engine_4
     - 10.84 mV
   * - M5 at 5.4 um, offset 1.728 um (top-r1, 15:51)
     - 12.08 mV at u_engine_2
     - 10.97 mV at u_engine_4
     - 10.64 mV, west strip, x 26.9 um

The engines' pins read the same with either grid; they are fed by M7 to M9, which did not change. The top's
M8 and M9 are widened after the route (5_9_grid), which this estimate leaves out. The tables of
*Jedburgh-REX power grid* are printed from top-r1's grid stage of 15:34.

Setup: the counter read select
------------------------------

The failing path starts at access_address[0] (synthesis names the register after the port `steer_index`
that it drives), decodes the kind and engine of the counter, fans out to 264 AND terms, and ends in the 64-way
AND-OR of the counters at `u_regs.selected_low`. The RTL now registers the 64 one-hot counter selects and the
unmapped counter's select from `request_address` on the same condition as the access address (commit
0b68e43), so the read in DECODE starts at them; 65 flops more. Sequential equivalence with the previous
version was proven with yosys (equiv_induct -seq 5, 7,891 equivalences, the combinational read renamed so
that it is not matched), and a copy with the unmapped address changed failed it. The top's function checks
passed on it (`signoff run --only lock,design,bench,mutants,coverage`: bench 17 of 17, mutants 86.7% of 30 and
80.0% of 20 in control, lines 99.6% and branches 99.1%). The crossings check, which needs the final netlist,
has not run on it.

.. list-table::
   :header-rows: 1

   * - build
     - RTL
     - global route (flow's view)
   * - top-q1 (2026-12-30)
     - before the change
     - setup -28.2 ps (6 endpoints), hold -10.3 ps
   * - top-r1, first grid (14:35)
     - registered select
     - setup -2.1 ps (1 endpoint), hold -13.1 ps, no overflow
   * - top-r1 (15:59)
     - registered select, M5 at offset 1.728 um
     - setup -15.5 ps (3 endpoints), hold -10.4 ps, no overflow

The global route's setup moves by tens of ps from one placement to the next, and the ECO rounds start from
the extraction (top-n3's first round began at -121.0 ps and the swap ended at +9.5 ps), so these figures
show no more than that the route is in the usual range. On the global-route database with placement
parasitics, the select's path reads -1.4 ps at SS, its launch register's gated clock arriving 147 ps after the
capture register's; whether the ECO rounds close it has not been run.

Shift hold: the crossing registers
----------------------------------

The failing path runs from the APB domain's request_address register to the core domain's access_address,
which only shift mode times for hold (the functional mode has a max delay and no hold check between the two
clocks). The shift round (5_6_shift) had repaired it to its 5 ps margin, and top-n3's sign-off read +0.5 ps on
the same path; the stages after the round (the threshold swap, the clock sinks' buffers) move it by several ps.
The shift round now repairs the paths from the registers that launch the functional crossings
(`CLUSTER_SHIFT_CROSSING_REGISTERS`: request, request_address, request_write, request_write_data,
acknowledge, core_ready, response_error, response_read_data) to 20 ps in a pass of its own
(`CLUSTER_SHIFT_CROSSING_HOLD_MARGIN`), with every other startpoint false for it. Tried on top-r1's
global-route database (FF, shift, placement parasitics), the pass found the 79 registers and took their worst
hold from -53.1 ps to +20.0 ps with 87 buffers. The round itself has not run on a routed top.

Detailed route
--------------

`make cluster-route` on top-r1's global route (seven threads, the flow's setting) first started at 16:21 at the
lowest priority beside the engine's sign-off run and a CI run. Its first pass ended after 56 minutes (5 h 26 min
of CPU, peak 26.8 GB) with 29,922 markers, and it was stopped at 17:28 in its second pass, when the machine's
free memory had fallen to 5 GB beside the engine's recording run.

It ran again alone from 20:10 (same database, same settings) and ended at 00:06 on 2027-01-01 with no marker,
after 3 h 55 min (23 h 24 min of CPU, peak 30.4 GB). The markers after each pass and each pass's time:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - markers
     - 29,922
     - 6,152
     - 3,992
     - 339
     - 55
     - 15
     - 15
     - 0
   * - minutes
     - 44
     - 67
     - 47
     - 24
     - 6
     - 15
     - 14
     - 19

The top's first whole `make signoff` run (2026-12-29, M5 at 10.8 um, an earlier engine) had left 19,364 markers
after its first pass, so the first pass of this grid left about half as many again; where they lay was not
read, since the router writes its marker file only at the stage's end. Passes 5 and 6 ran on one thread for
most of their time (CPU time about equal to the elapsed time) on the last 15 markers, which sets about half an
hour of the route's length; which region that is has not been traced. The route stage's own timing report reads
setup -623.4 ps at 4,545 endpoints. That stage reads no parasitics (flow/common/detail_route.tcl calls neither
an estimate nor an extraction), and why its figure lies so far below the global route's has not been traced;
engine-r1's route stage read -133.7 ps in the same way and its ECO rounds closed at +6.2 ps. The ECO rounds
start from the extraction.

.. image:: cluster-r1-routed.png
   :alt: top-r1's routed database (5_2_route, 2027-01-01 00:06), layers M1 to M9

top-r1's routed database, drawn by `make cluster-layout-picture LAYOUT_STAGE=5_2_route` (640 pixels wide).

First ECO round
---------------

`make cluster-gds` went on from the routed database at 00:17 on 2027-01-01 (seven threads). The first ECO round
(5_3_eco, on the engine's final views of engine-r1) read on its extraction setup -86.1 ps (53 endpoints at SS)
and hold -38.2 ps (445 endpoints), against top-n3's first round's start at -121.0 ps. On its own view it
repaired setup to +0.1 ps (88 cells resized, 63 of them to a faster threshold), hold to +5.0 ps with 1,225
buffers, and the input ports' hold from 5.1 to 15.0 ps with 91 more; 1,598 cells were added, moved or resized.
Its detailed route of the touched nets (3,064 nets routed again) left 9,866 markers after its first pass
(22 minutes, peak 31.5 GB) and none after its eighth; the round ended at 01:24 (1 h 08 min), its stage report reading
setup +0.1 ps at SS, 49,884 cells, utilization 64.8% and 10.2% SLVT cells. The second stage
(5_4_reroute) had started when the run was stopped, before 02:00. Still to
run on this top: that stage, the second round, the shift round, the threshold swap, the clock sinks, the grid
widening, the final database and GDS, then the sign-off run. The first round's database (5_3_eco) is the
point to restart from.
