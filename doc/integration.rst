Jedburgh-REX integration notes
==============================

Jedburgh-REX is a hard block of 704.70 x 469.80 um less its northeast notch of 234.90 x 234.90 um, which the
crypto cluster holds. It contains eight hardened regex engines (`rex_engine`, 120.96 x 211.68 um each) and
the top's own logic (`rex_cluster`) in the strips around them. The ingress stream enters on the west edge, the
match stream and APB leave on the south edge, and supply enters from the bumps on M9. The core runs at 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C).

These notes give what the chip's integrator needs to place, connect, power and time the block. They go with
*Jedburgh-REX specification*, *Jedburgh-REX interface* and *Jedburgh-REX power grid*, which remain the
reference for behaviour, sizes, margins and the supply grid. Every figure names the run, report or script
that gave it. A figure that exists only for the engine so far is marked, and the top's figure is given as not
yet available with the run that will give it.

The engine of the current RTL (commit 3c548bf, build engine-r1) passed every check of its whole sign-off run
of 2026-12-31 16:23 but the record, whose wire length differed from the engine before it (a second run with `--record` on the same build then ended SIGNOFF PASS). The
top passed its own on an earlier engine, engine-n1 of commit 7ca1ee9, on 2026-12-28 15:31 (top-n3, commit
71ee30a, SIGNOFF PASS). Every engine since keeps engine-n1's pins and abstract, byte for byte. The top has not
been laid out or signed off on the current RTL: a whole `make signoff` run of commit e510395 failed the top's
drop on VSS, setup, hold in shift and record, and the changes made for them have reached only the top's global
route (see What is not signed off). Figures of the top below are those of top-n3 on engine-n1.

Outline and notch
-----------------

The die is the bounding rectangle, 704.70 x 469.80 um, with the notch from (469.80, 234.90) to the northeast
corner. The top's floorplan keeps the notch empty: it has no row, every routing layer M1 to M9 is obstructed
there, a placement blockage marks it, and the row just below it is removed too. No bump lies over the notch or
within 25 um of its edges, and no supply strap of the top enters it, which the power grid stage checks.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - beside the notch
     - what the block has there
   * - south edge of the notch (y 234.90)
     - the spine, 11.07 um high (y 223.83 to 234.90), carrying the ingress and configuration broadcasts
       east on M2, M4 and M6, with its repeaters in the spine's rows
   * - below the notch
     - `u_engine_3` (x 448.42 to 569.38, partly under it) and `u_engine_4` (x 571.54 to 692.50), with the
       east strip (12.20 um) beside `u_engine_4`
   * - west edge of the notch (x 469.80)
     - a gap of 23.54 um without rows between `u_engine_7` (north row, x 325.30 to 446.26) and the notch,
       crossed only by the top's wires

The engine positions are those of the top's floorplan in trial-k (engine placement of 2026-12-25 22:57,
report `2_2_columns`), with a west strip of 69.552 um, a channel of 11.664 um for the stage pocket west of
column 2 and 2.16 um channels elsewhere. Each engine draws 50.7 mA a rail at the workload (an estimate, see
Power), so the two engines under the notch draw about 101 mA a rail together. The bump row at y 234.88 um, over
the spine, has no site east of x 469.8 um, so these engines and the spine's east end are fed from the four bump
rows below them.

Pins
----

Every signal pin lies on the west edge on M4 or the south edge on M5, at least 0.768 um apart. Positions are
along the edge in um, from the southwest corner. They come from `flow/handoff/pins.tcl` on the top's clock-tree
database of 2026-12-25 04:44. The pins are placed at the floorplan, and no later stage moves them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 22 24

   * - port
     - dir
     - bits
     - edge
     - layer
     - from to (um)
     - clock
   * - clk, rst_n
     - in
     - 1, 1
     - west
     - M4
     - 163.45, 164.22
     - (clock, reset)
   * - s_axis_tvalid, s_axis_tready, s_axis_tlast
     - in, out, in
     - 1 each
     - west
     - M4
     - 171.13 to 172.67
     - clk
   * - s_axis_tuser
     - in
     - 8
     - west
     - M4
     - 173.44 to 178.81
     - clk
   * - s_axis_tkeep
     - in
     - 16
     - west
     - M4
     - 179.58 to 191.10
     - clk
   * - s_axis_tdata
     - in
     - 128
     - west
     - M4
     - 191.87 to 289.40
     - clk
   * - test_clk, test_mode, scan_en
     - in
     - 1 each
     - west
     - M4
     - 295.55 to 297.08
     - (shift clock and two static pins)
   * - scan_out
     - out
     - 16
     - west
     - M4
     - 297.85 to 309.37
     - clk (func), test_clk (shift)
   * - m_axis_tvalid, m_axis_tready
     - out, in
     - 1, 1
     - south
     - M5
     - 2.17, 2.94
     - clk
   * - m_axis_tdata
     - out
     - 64
     - south
     - M5
     - 3.71 to 52.09
     - clk
   * - pclk, presetn
     - in
     - 1, 1
     - south
     - M5
     - 59.00, 59.77
     - (clock, reset)
   * - apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr
     - in, in, in, out, out
     - 1 each
     - south
     - M5
     - 60.54 to 63.61
     - pclk
   * - apb_paddr
     - in
     - 12
     - south
     - M5
     - 64.38 to 72.83
     - pclk
   * - apb_pwdata
     - in
     - 32
     - south
     - M5
     - 73.60 to 97.40
     - pclk
   * - apb_prdata
     - out
     - 32
     - south
     - M5
     - 98.17 to 121.98
     - pclk
   * - scan_in
     - in
     - 16
     - south
     - M5
     - 163.45 to 686.46, in groups under the engine columns
     - clk (func), test_clk (shift)

The scan inputs stand under the engines that they feed, because each goes straight to an engine's pin: four
at 163.4 to 168.0 um (engines 0 and 5), four at 293.5 to 298.1 (engines 1 and 6), four at 423.5 to 428.1
(engines 2 and 7), two at 555.1 to 558.1 (engine 3) and two at 685.1 to 688.2 (engine 4). The supply pins are
the bump sites, four M9 shapes of 1.6 x 16 um under each bump (212 for VDD, 192 for VSS).

The engine's own pins, for a reader of its views, are all on M5: `in_`, `cfg_`, `clk`, `rst_n` and `scan_`
on its north edge (x 20.0 to 101.0 um in engine coordinates) and `match_` and `evt_` on its south edge (x 21.4
to 101.0 um), from the same script on the engine's final database of 2026-12-25 03:52. Its supply pins are its
M6 straps, 48 of VDD and 49 of VSS.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - period
     - mode
     - drives
   * - clk
     - 1.0 ns
     - func
     - the engines, hub, merger and register block, and every chain's ends in func
   * - pclk
     - 10 ns
     - func
     - the APB front end only, asynchronous to `clk`
   * - test_clk
     - 10 ns
     - shift
     - both domains, through the clock muxes that `test_mode` switches

Every port budget counts from the clock edge as it reaches the block's registers (the register nearest the
mean clock arrival is the reference pin of each `set_input_delay` and `set_output_delay`), not from the edge at
the clock pin. The insertion delay inside the block is therefore the chip's to balance: the block's
registers see the edge one insertion delay after the chip's clock reaches the `clk` pin, and a neighbour that
launches into the block or captures from it must be clocked accordingly.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - insertion, pin to registers
     - slow corner (SS)
     - fast corner (FF)
   * - engine `clk`, flops
     - 271.7 to 335.5 ps, mean 303.0 ps
     - 172.1 to 223.0 ps, mean 194.3 ps
   * - engine `clk`, its Liberty's clock tree path
     - 205.4 (min) to 272.0 ps (max)
     - 141.4 to 193.4 ps
   * - top `clk`, flops
     - 867.8 to 958.3 ps, mean 901.7 ps
     - 579.0 to 669.6 ps, mean 599.3 ps
   * - top `clk`, the engines' clock pins
     - 639.3 to 666.4 ps, mean 655.1 ps
     - 385.4 to 439.7 ps, mean 410.3 ps
   * - top `pclk`, flops
     - 209.0 to 234.2 ps, mean 216.1 ps
     - 136.7 to 158.3 ps, mean 143.2 ps
   * - top `test_clk`, the top's registers in shift
     - 1,085.4 to 1,201.3 ps, mean 1,149.5 ps
     - 705.4 to 808.2 ps, mean 747.2 ps

The engine's flop figures come from `make check-clock-engine` on the signed-off engine's final database with
sign-off's extraction (engine-n1, 2026-12-27 20:40), and the Liberty figures from the hand-off views of the
engine signed off on 2026-12-25 (rising edge, final database of 03:52). The top's figures come from `make
check-clock-cluster` on the signed-off top's final database with sign-off's extraction (top-n3, 2026-12-28
16:10), and those of `test_clk` from `make check-flat` on the same folders. The top's flop spread at SS is
90.5 ps, over our own 60 ps target (see What is not signed off). Sign-off's clock check reads the registers'
mean arrival at 0.844 ns at SS for `clk` at the port registers, 0.202 ns for `pclk` and 1.074 ns for `test_clk`
in shift. The port budgets count from the registers' mean arrival, so the chip must deliver `clk` at the pin
about that much ahead of the data at the ports.

`clk` and `pclk` may run in any phase relation. The two domains exchange only a four-phase handshake with held
data and the core's reset status, through two-flop synchronizers, and each crossing is bounded by a
`set_max_delay` of one core period.

Resets
------

Both resets are active low, asserted asynchronously and released through a reset synchronizer in their own
domain, so the chip may drive them from any clock.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - reset
     - minimum length
     - release
   * - rst_n
     - 100 ns
     - the core domain leaves reset 3 `clk` cycles after `rst_n` rises, `s_axis_tready` rises after 5 and
       the engines give their first credit after 6. An APB access within 4 `pclk` cycles may still end
       with PSLVERR.
   * - presetn
     - 100 ns
     - `apb_pready` stays low while it is low. An APB access started in the first `pclk` cycle after it rises
       is carried out normally, and the core domain carries on unchanged.
   * - both
     - 100 ns
     - as both above

The lengths and the events after release are those of *Jedburgh-REX interface*, section Clocks and resets,
and *Jedburgh-REX specification*, section Resets. The SDC bounds each reset's path from its pin to the
synchronizer to one core period and does not check its hold, so the chip has no timing budget to meet on
them. Inside the block, each engine's `rst_n` is a synchronous reset driven from a register of the top beside
it.

Port budgets
------------

The block's SDC states what the chip must meet outside each port. Every input is driven by a
BUFx4_ASAP7_75t_R and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 14 24

   * - ports
     - clock
     - input delay
     - output delay
     - mode
   * - s_axis_tvalid, tdata, tkeep, tlast, tuser (in), s_axis_tready (out)
     - clk
     - 450 ps
     - 450 ps
     - func
   * - m_axis_tready (in), m_axis_tvalid, tdata (out)
     - clk
     - 500 ps
     - 500 ps
     - func
   * - apb_psel, penable, pwrite, paddr, pwdata (in), apb_prdata, pready, pslverr (out)
     - pclk
     - 4.0 ns
     - 4.0 ns
     - func
   * - scan_in (in), scan_out (out)
     - clk
     - 400 ps
     - 400 ps
     - func (idle)
   * - every port but `test_mode` and `scan_en`
     - test_clk
     - 4.0 ns
     - 4.0 ns
     - shift

The minimum delay of every budget is 0. In func `test_mode` and `scan_en` are held at 0, and in shift both
at 1. Setup uncertainty is 30 ps on `clk` and 300 ps on `pclk` and `test_clk`, hold uncertainty 10 ps, and
the SDC derates every path by 5% (early 0.95, late 1.05). Every port is registered next to its pin, so each
budget meets only a short wire inside the block. The engine's own SDC gives every engine port 700 ps outside
it in func and 4.0 ns in shift, which are the top's wire budgets, not the chip's.

Test
----

In shift mode `test_mode` is high, which switches both clock muxes to `test_clk` and holds both reset
synchronizers inactive, and `scan_en` is high, which opens every clock gate through its test enable. Both are
static in each mode: `test_mode` and `scan_en` must be 0 in functional use. Capture is not a timed mode, so the
SDC covers shift alone.

The block has sixteen chains, `scan_in[k]` to `scan_out[k]`. Chain k first runs through engine k/2's chain
k mod 2 (3,754 flops on the current RTL, so `scan_in[2e+1:2e]` enter engine e), leaves at that engine's `scan_out` and goes on
through 638 or 639 of the top's flops to `scan_out[k]`. On the current RTL each chain is 4,392 or 4,393 flops
long (chains 0 and 1 have 4,393 and the others 4,392 in the chain table of top-r1's placement, 2026-12-31 15:40). Chain 0 carries the
APB domain's 133 flops between two lockup latches, so every `scan_out` is launched by a core flop. The scan
flops have only an inverted output, so a pattern leaves a chain of 4,393 flops inverted and one of 4,392
unchanged.

Power
-----

Bump map
~~~~~~~~

Bumps stand on a 50 um grid of 14 columns and 9 rows, the first at (27.36, 34.88) um. Columns alternate
VDD and VSS, starting with VDD in the west. Twenty sites lie over the notch, and the 25 um keep-out around it
removes five more, those of the row at y 234.88 um east of x 469.8 um, which stands 0.02 um below the notch's
south edge. No column loses a site to the keep-out, since the nearest column west of the notch (x 427.36 um) is
42.44 um from it. The block has 53 VDD and 48 VSS bumps. Each bump is a pad of 16 um, centred on a band of
four M9 straps, with one supply pin of 1.6 x 16 um on each strap. The map is that of the top's power grid stage
in trial-k (report `2_4_bumps`, 2026-12-25 23:01), north at the top (D for VDD, S for VSS, a dot for no bump):

.. code-block:: text

     y um    x: 27  77 127 177 227 277 327 377 427 477 527 577 627 677
    434.88       D   S   D   S   D   S   D   S   D   .   .   .   .   .
    384.88       D   S   D   S   D   S   D   S   D   .   .   .   .   .
    334.88       D   S   D   S   D   S   D   S   D   .   .   .   .   .
    284.88       D   S   D   S   D   S   D   S   D   .   .   .   .   .
    234.88       D   S   D   S   D   S   D   S   D   .   .   .   .   .
    184.88       D   S   D   S   D   S   D   S   D   S   D   S   D   S
    134.88       D   S   D   S   D   S   D   S   D   S   D   S   D   S
     84.88       D   S   D   S   D   S   D   S   D   S   D   S   D   S
     34.88       D   S   D   S   D   S   D   S   D   S   D   S   D   S

Current per rail
~~~~~~~~~~~~~~~~

Sign-off's power check runs the workload (every flow busy, every step with a default hop, matches at the full
output rate) at the typical corner, 0.70 V. The current of a rail is that power over 0.70 V, and VSS returns
what VDD brings in.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - 
     - power at the workload
     - current a rail
     - at 1.25 times
   * - one engine
     - 41.53 mW (26.03 mW in its twelve memories at the specified figures, 15.50 mW of logic and clock),
       an estimate
     - 59.3 mA
     - 74.2 mA
   * - eight engines
     - 332.3 mW, an estimate
     - 474.7 mA
     - 593.4 mA
   * - top's own logic
     - 24.3 mW
     - 34.7 mA
     - 43.4 mA
   * - block
     - 356.5 mW, an estimate
     - 509.3 mA
     - 636.7 mA

The engine's power is that of the sign-off run of 2026-12-27 20:09 on the signed-off engine (engine-n1,
runs/engine-rates.rst), and the block's that of the top's sign-off run of 2026-12-28 15:31 (top-n3), which
counts each engine at that figure (runs/cluster-signed-off.rst). The engine of the current RTL (engine-n2) reads
42.31 mW in its sign-off run of 2026-12-29 01:35, 0.78 mW more, which takes the eight engines to 338.5 mW;
the block's figure on it comes with the top's sign-off on engine-n2. Both take their activity from the workload's traffic window,
whose bytes take all 256 values. They are on the specification's basis (runs/power-basis.rst): each memory's
Liberty is read without its internal and leakage power (flow/common/macro_lib.py), and sign-off adds the
specified 2.5 mW for each of the 8 banks and 1.5 mW for each of the 4 other memories (26.0 mW an engine). The
figures are estimates, because the memories' share is specified, not modelled, and the activity comes from a
simulation without cell delays. Currents are the power over the 0.70 V at which sign-off reads the drop.

With the whole block, a VDD bump carries 9.6 mA on average (509.3 mA over 53 bumps) and a VSS bump 10.6 mA
(over 48), or 12.0 and 13.3 mA at 1.25 times the workload. These are estimates from the same runs.

Static drop
~~~~~~~~~~~

The requirement is 3% per rail at 1.25 times the workload's power, which is 2.4% at the workload's own power.
The levels' drops add, so the specification shares it: 0.6% inside an engine (from its M6 pins to its cells)
and 1.8% at the top (from the bumps to the engines' M6 pins). Sign-off reads the drop at 0.70 V, where these
are 4.2 mV and 12.6 mV. The signed-off engine (engine-n1) read 0.476% (3.33 mV, at clkbuf_macro_6) on VDD
and 0.230% (1.61 mV) on VSS in its sign-off run of 2026-12-27 20:09, with a strap pair at each row end that
the lattice fed from one side (runs/power-basis.rst). Both are estimates, since they rest on the specified
memory power and on the memories' typical-only views. The signed-off top (top-n3, sign-off run of 2026-12-28
15:31) reads 1.696% (11.9 mV, at the middle of engine 2, between two VDD bump columns) on VDD and 1.600%
(11.2 mV) on VSS, with the power-only M8 and M9 straps widened to 1.92 um after the route. Together the two
levels drop 2.17% on VDD at the workload's power, 2.71% at 1.25 times, against the required 3%. engine-n2
reads 0.495% (3.46 mV, at clkbuf_macro_6) on VDD and 0.194% on VSS in its sign-off run of 2026-12-29 01:35,
which with top-n3's drop gives 2.19% and 2.74%. The engine of the current RTL, engine-r1, reads 0.480% (3.36 mV,
at clkbuf_macro_4) on VDD and 0.220% on VSS in its sign-off run of 2026-12-31 16:23, which with top-n3's drop
gives 2.18% and 2.72%; the top on the current RTL and grid has not been measured.

Power grid by layer
~~~~~~~~~~~~~~~~~~~

The grid as built, layer by layer with its vias and the derivation of its sizes, is given in *Jedburgh-REX
power grid*, whose tables are printed from the engine's grid stage (engine-p1, 2026-12-26 03:33) and the top's
(top-r1, 2026-12-31 15:34). The chip's supply meets the block only at its bumps, so only the top's upper
layers are listed here. Positions are die coordinates in um (the core's edge lies 1.08 um inside the die),
and the pitch is that of one net.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 14 26 26

   * - layer
     - direction
     - width
     - pitch
     - first strap
     - extent
   * - M7
     - vertical
     - 0.544
     - 10.8
     - VDD at x 3.78, VSS 5.4 east
     - the whole block, over the engines too, ending below the notch
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - VDD at y 3.08, VSS 4.0 north
     - the whole width in the south half, up to x 468.45 (VDD) and 463.05 (VSS) in the north half
   * - M9
     - vertical
     - 1.6, in bands of four 4.0 apart
     - 100 (a band)
     - VDD band centred at x 27.36 (26.28 from the core's edge), VSS 50 east
     - one band under each bump column, ending at y 227.88 (VDD) and 231.88 (VSS) east of the notch's west
       edge

M8 and M9 carry power only. Below M7 the top has M1 and M2 rails on its own rows, M5 pairs every 5.4 um in the
strips and the spine (VDD at x 2.808 + 5.4 k, VSS 0.192 um east), and M6 pairs every 4.32 um. The stage
pocket west of engine column 2 has one more M5 pair 0.7 um inside its rows' east end (VDD at x 323.204, VSS
0.192 um east), which runs the core's whole height in that channel. The top of this grid has not yet been
through sign-off's drop check.

Note that the top's M6 straps do not all stop at the engines. In the grid stage's database, 99 of the 108 VSS
straps run across the engines of both rows (one of them along the south row's north edge), and 50 of the 108
VDD straps run across engines, 49 over the north row's three and one along the south row's north edge at
y 223.56. The other VDD straps of the south row are cut at its engines and remain only in the west strip, the
stage pocket's channel and the east strip. Over an engine these straps lie between the engine's own M6 pins,
0.252 to 0.636 um from the nearest one, and they take M6 room over the engines that the engine's abstract
leaves to the top's wires. Why pdngen keeps some and cuts others has not been found.

The engine's supply pins are its M6 straps (48 of VDD and 49 of VSS, 118.80 x 0.288 um every 4.32 um), which
the top's M7 straps meet. Inside the engine, M5 pairs stand every 5.4 um over the logic and every 2.16 um over
each memory, the context store's regfile included (three straps of each net, with no twin straps, since
`ENGINE_PDN_DENSE_MACROS` in flow/engine/settings.mk is empty). Five more M5 pairs stand two sites inside the
row ends beside the memories where the 5.4 um lattice ends more than 1.35 um short (VSS at x 33.336, 54.978,
68.112, 81.330 and 87.486 um in engine coordinates, VDD 0.192 um east).

Views
-----

`make handoff` writes the views of both levels from the final databases of the flow into
build/handoff/LEVEL/, copies the flow's own files where they are at least as new as the final database, and
writes the rest. build/handoff/manifest.json names every file with its size, checksum, the stage that made it,
whether it was copied or written and by which script, the commit of the checkout and whether its tree was
clean, and each level's read-back result. Nothing under build/ is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - file
     - content
     - made by
   * - LEVEL.gds
     - layout, kit cells and the engine's layout merged
     - the flow's GDS stage, copied
   * - LEVEL.lef
     - abstract
     - engine by flow/engine/views.tcl, copied, top by flow/handoff/abstract.tcl
   * - LEVEL_slow.lib, _typical.lib, _fast.lib
     - timing model at SS, TT and FF, mode func
     - engine by flow/engine/views.tcl, copied, top by flow/handoff/liberty.tcl
   * - LEVEL.v
     - final netlist without fill, taps kept
     - the final stage, copied
   * - LEVEL_slow.spef, _typical.spef, _fast.spef
     - extracted parasitics, one file under three names
     - the final stage, copied
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - each mode's constraints as plain SDC
     - flow/handoff/sdc.tcl
   * - LEVEL_pins.txt, LEVEL_grid.txt
     - the pin and strap tables behind these notes
     - flow/handoff/pins.tcl, grid.tcl

The abstracts block every layer that carries the level's shapes over the whole die. The engine's keeps M6 open
but for its supply straps, which are its supply pins, so that the top can route over the engines on M6. The
top's abstract blocks M1 to M9 and keeps the notch out of every obstruction, but the kit's technology has no
overlap layer. Its macro is therefore still a rectangle of 704.70 x 469.80 um, and a placer must be told that
the crypto cluster may overlap the notch. Its supply pins are the bump sites on M9.

The timing models are written one corner to a session, because with several corners loaded every view takes
the slow corner's clock-to-output times, and from an SDC without its port drivers, because a driving cell on
the clock port would be counted into every arc. They model mode func with `scan_en` timed as an input. Note
that `write_timing_model` gives the supply pins VDD and VSS as plain input pins without arcs, not as
`pg_pin`. A reader that checks pins against the abstract finds them there as supply pins. The SRAM
macros have typical timing views only, so every arc through a macro is an estimate.

The kit has one extraction model, so the slow, typical and fast SPEF are the same extraction. The SDC files
are written by OpenSTA's `write_sdc` after the project's SDC was read on the final database with its
parasitics, in sign-off's reading of each mode (`scan_en` held at 0 in func). Their units are ps and fF, set
by the `set_units` line at their head, and their port budgets name their reference register by instance pin,
so they fit that database's netlist only.

To time the block as a macro, read the block's model of a corner after the kit's Liberty of that corner, for
example in OpenSTA:

.. code-block:: tcl

    read_liberty rex_cluster_slow.lib
    read_verilog chip.v
    link_design chip

To time the block from its netlist, read the kit's and the macros' Liberty of a corner and the engine's view
of the same corner, then the netlist, its parasitics and a mode's SDC:

.. code-block:: tcl

    read_liberty rex_engine_slow.lib
    read_verilog rex_cluster.v
    link_design rex_cluster
    read_spef rex_cluster_slow.spef
    read_sdc rex_cluster_func.sdc

For a flat run across both levels, read rex_engine.v as well, link `rex_cluster`, read the top's SPEF and the
engine's under each instance (`read_spef -path u_engine_0 rex_engine_slow.spef`, and so on), and repeat the
engine SDC's 10% cell derate on the SRAM macros, which the top's SDC does not carry
(`scripts/check/flat_timing.tcl` does all of this).

Read-back
~~~~~~~~~

`make handoff` also reads every level's views back (`flow/handoff/readback.sh`, report in
build/handoff/check/LEVEL.txt), and fails on any warning or error in a session but the kit's known ones
(output-port timing groups in its Liberty, and black boxes in OpenSTA for the taps, which have no timing
view):

- The netlist links in OpenROAD against the kit's LEF and Liberty and, at the top, the engine's hand-off views,
  with no missing master, and every instance with a signal pin has a Liberty cell.
- A shell that instantiates the level once, with every port of the netlist connected, links against the
  level's abstract and each corner's Liberty, and both have exactly the netlist's ports with the same
  directions.
- Each mode's SDC loads in OpenSTA on the netlist with the slow corner's parasitics, with no object unmatched.

`make handoff-faults` plants a port name that the engine lacks in a copy of its func SDC, and a master that
no LEF has in a copy of its netlist, and expects each read-back to fail.

The read-back of `make handoff` at commit 0c6f7cd (2026-12-25 10:18, clean tree) passed on the engine's
views of its final database of 03:52. Its 50,629 instances (12 macros and 3,263 taps among them) linked with
no missing master, the abstract and every Liberty showed the netlist's 369 port bits, and both SDC files
loaded without a warning on the SPEF. The SPEF left 501 drivers without a load unannotated (the clock tree's
dummy loads and unused macro outputs). On 2026-12-28 `make handoff` wrote every view of both levels again, the
top's from top-n2's first final database (04:57), its SPEF included, and the read-back passed at both levels
(the top's SPEF leaves 776 drivers without a load unannotated, the engine's 481). They were written again from
the signed-off top (top-n3, final database of 10:36) at 16:45, and the read-back passed at both levels.

What is not signed off
----------------------

- The top has not passed sign-off on the current RTL. A whole `make signoff` run of commit e510395 read a drop
  of 2.055% on VSS against 1.8%, setup -24.2 ps into the register block's counter read, hold in shift -4.5 ps
  from `request_address[9]` and a record that differs from top-n3's. The top's M5 pairs now stand every 5.4 um,
  the counter read select is registered and the shift round repairs the crossing registers' paths to 20 ps;
  the top with them has reached its global route only (runs/cluster-grid-select.rst).
- No single `make signoff` run has passed both levels. The engine passed every check but the record on
  engine-r1 (a second run with `--record` on the same build then ended SIGNOFF PASS), and the top passed on top-n3 on engine-n1.
- With beats for random tags of every engine, one of the bench's four draws gives 12.888 bytes per cycle
  against 13.6, and that draw bounds any engine at 13.56 (*Jedburgh-REX interface*, Throughput).
- Hops in runs with beats for random tags read below 0.85 steps per cycle on 22 of 120 draws of engine,
  contexts and table (lowest 0.832) and on one of 120 draws of beat order on the fixed table (0.848)
  (*Jedburgh-REX interface*, Throughput).
- The engine's sign-off leaves six drawn mutants alive for which no better test has been written (86.7% and
  75.0% caught by its own twelve bench runs, 90.0% and 85.0% with the extra bench).
- The top's core clock spreads over 90.5 ps at its flops at SS against our own 60 ps target, latest in the
  spine's read chain. Sign-off's clock and slack checks and flat timing across both levels pass with it.
- Capture is not a timed mode, so no SDC covers it.
- The SRAM macros have typical timing views only, and their power for the drop analysis is the specified
  figure, so every timing figure through a macro and the engine's power and drop are estimates.
- The timing models give VDD and VSS as input pins, and the top's abstract is a rectangle over its notch (see
  Views).
- The top's M6 straps run across some of the engines and not others, for a reason not yet found (see Power
  grid by layer).
