Jedburgh-REX power grid
=======================

Supply enters Jedburgh-REX at 101 bumps on a 50 um grid and reaches the cells through a mesh that gets finer
on every layer down. Each bump lands on a band of four M9 straps. M8 crosses the bands and spreads the current
over the block, and M7 takes it down to the engines' M6 straps, which are the engines' supply pins, and to the
top's own M6 and M5 straps in the strips, the spine and the stage pocket. Inside an engine, M5 straps carry
the current from M6 to the M1 and M2 rails of the rows and to the memories' M4 rails. VDD and VSS alternate
on every layer, and above M2 the straps stand in pairs.

Each level's grid is built by its grid stage, `flow/engine/pdn.tcl` with the `ENGINE_PDN_` settings and
`flow/cluster/pdn.tcl` with the `CLUSTER_PDN_` settings. After the engine's route, the power ECO stage
(`flow/engine/power_eco.tcl`) adds a twin strap beside each strap over the memories named in
`ENGINE_PDN_DENSE_MACROS`. None is named today, so the routed engine keeps the grid of its grid stage.

Lengths are in um. A strap's position is its centre line, and the pitch is that of one net. Offsets are
counted from the core's west or south edge, which lies 1.08 um inside the die, as pdngen counts them, and the
tables name the origin of each.

Current and drop budget
-----------------------

Sign-off's power check runs the peak workload (every flow busy, every step with a default hop, matches at the
full output rate) at the typical corner, 0.70 V, and its ir check reads the static drop at that power. Drop
is proportional to current, so the requirement of 3% per rail at 1.25 times the workload's power is 2.4% at
the workload's own power. The drops of the two levels add, and the specification shares the 2.4% as 0.6%
inside an engine (from its M6 pins to its cells) and 1.8% at the top (from the bumps to the engines' M6 pins).

.. list-table::
   :header-rows: 1
   :widths: 14 38 14 14 10 10

   * - level
     - power at the workload
     - current a rail at 0.70 V
     - at 1.25 times
     - drop share
     - at 0.70 V
   * - engine
     - 35.50 mW, of which 26.00 mW in the twelve memories at the specified figures and 9.50 mW of logic
       and clock (estimate)
     - 50.7 mA
     - 63.4 mA
     - 0.6%
     - 4.2 mV
   * - top
     - 284.0 mW in the eight engines (estimate), the top's own logic not yet run
     - at least 405.7 mA
     - at least 507.1 mA
     - 1.8%
     - 12.6 mV
   * - block
     - 
     - 
     - 
     - 2.4%
     - 16.8 mV

The engine's power is that of the power run of 2026-12-25 21:37 (build engine-af0, RTL of af0abf1, commit
0dc01db), in which each memory's Liberty was read without its internal and leakage power and sign-off added
the specified 2.5 mW for each bank and 1.5 mW for each other memory. It rests on the specified memory power
and on activity from a simulation without cell delays, so it is an estimate, and so is every current and drop
derived from it below. The specification's first estimate for the top's own logic is 10 to 20 mW, which
would add 14 to 29 mA a rail.

Sign-off feeds each level at its supply pins on their highest layer, and neither configuration in signoff/
lists `power.sources`. The engine is fed at its 97 M6 straps, each held at the supply along its whole length,
so the engine's figure does not contain the M6 straps' own drop. The top is fed at its bump pins on M9, four
pins of 1.6 x 16 um under each bump.

The engine's grid
-----------------

The table below was printed by `flow/handoff/straps.tcl` from the engine's grid stage of 2026-12-26 03:33
(build engine-p1, `2_3_pdn.odb`), whose database is byte for byte that of the grid stage of 2026-12-25 22:56
in build engine-b2. The engine is 120.96 x 211.68 um with its core from (1.08, 1.08).

=====  ==========  =====  =====  ==================  ===============  ================  ================================================================================
layer  direction   width  pitch  first offset        net order        lines             where
=====  ==========  =====  =====  ==================  ===============  ================  ================================================================================
M1     horizontal  0.018  0.540  0.000 from core S   VSS, VDD +0.270  VDD 388, VSS 389  rails on the rows
M2     horizontal  0.018  0.540  0.000 from core S   VSS, VDD +0.270  VDD 388, VSS 389  rails on the rows
M5     vertical    0.120  5.400  2.700 from core W   VSS, VDD +0.192  VDD 22, VSS 22    clear of the macros
M5     vertical    0.120  -      die x as listed     VSS, VDD +0.192  VDD 5, VSS 5      clear of the macros, off the lattice at die x 33.336 54.978 68.112 81.330 87.486
M5     vertical    0.120  2.160  1.080 from macro W  VSS, VDD +0.192  VDD 8, VSS 8      over 2 fakeram7_256x32
M5     vertical    0.120  2.160  1.080 from macro W  VSS, VDD +0.192  VDD 64, VSS 64    over 8 fakeram_256x64
M5     vertical    0.120  2.160  1.080 from macro W  VSS, VDD +0.192  VDD 3, VSS 3      over 1 fakeregfile_32x46
M5     vertical    0.120  2.160  1.080 from macro W  VSS, VDD +0.192  VDD 4, VSS 4      over 1 fakeregfile_128x64
M6     horizontal  0.288  4.320  2.160 from core S   VSS, VDD +0.384  VDD 48, VSS 49    across 12 macros (lines across: VDD 45, VSS 46)
=====  ==========  =====  =====  ==================  ===============  ================  ================================================================================

The rails follow the rows, with VSS on the core's south edge and the nets alternating every row (0.27 um).
M1 and M2 run on top of each other and are joined along their whole length by via arrays with a cut every
0.036 um, so they act as one rail.

Over the logic, M5 pairs of 0.12 um straps, 0.072 um apart, stand every 5.4 um, VSS first and VDD 0.192 um
east of it. pdngen cuts them at the rows' 2.16 um halo around each memory. Five more pairs stand off that
lattice, two sites inside the ends of rows that a memory cuts off more than 1.35 um beyond the lattice's last
pair (`ENGINE_PDN_ROW_END_REACH`). Their VSS straps are at the x positions listed, and they run the core's
whole height, cut at the memories like the lattice.

Over each memory, pairs of the same straps stand every 2.16 um from 1.08 um inside its west edge, with no
halo, the context regfile included. They pick up the memories' own supply rails on M4, which run across each
macro (0.096 um wide, one of each net every 0.768 um, and every 1.536 um on `fakeregfile_32x46`):

==================  ===  =====  ==========  =====  ======  =====
macro               net  layer  direction   width  shapes  pitch
==================  ===  =====  ==========  =====  ======  =====
fakeram7_256x32     VSS  M4     horizontal  0.096  55      0.768
fakeram7_256x32     VDD  M4     horizontal  0.096  55      0.768
fakeram_256x64      VSS  M4     horizontal  0.096  55      0.768
fakeram_256x64      VDD  M4     horizontal  0.096  55      0.768
fakeregfile_128x64  VSS  M4     horizontal  0.096  44      0.768
fakeregfile_128x64  VDD  M4     horizontal  0.096  44      0.768
fakeregfile_32x46   VSS  M4     horizontal  0.096  11      1.536
fakeregfile_32x46   VDD  M4     horizontal  0.096  11      1.536
==================  ===  =====  ==========  =====  ======  =====

M6 pairs of 0.288 um straps stand every 4.32 um across the whole core, VSS first and VDD 0.384 um north of
it. M6 carries no signal in the engine. These straps are the engine's supply pins, and the top's M7 straps
cross them:

===  =====  ====  ===============  =======  =======
net  layer  pins  size             x pitch  y pitch
===  =====  ====  ===============  =======  =======
VSS  M6     49    118.800 x 0.288  -        4.320
VDD  M6     48    118.800 x 0.288  -        4.320
===  =====  ====  ===============  =======  =======

How the layers connect:

======  =========  ========  ==============  ===================  ====================  ===========  ==========
layers  via        cut (nm)  cut pitch x, y  cuts                 vias                  over macros  on another
======  =========  ========  ==============  ===================  ====================  ===========  ==========
M1-M2   generated  18 x 18   0.036, -        1 x 379 to 1 x 3300  VDD 560, VSS 559      0            0
M2-M3   generated  18 x 18   0.036, -        1 x 3                VDD 7539, VSS 7892    0            0
M3-M4   generated  18 x 24   0.052, -        1 x 2                VDD 7539, VSS 7892    0            0
M4-M5   generated  24 x 24   0.058, -        1 x 2                VDD 11708, VSS 12061  8338         0
M5-M6   generated  24 x 32   -, 0.078        2 x 1                VSS 27                0            0
M5-M6   generated  24 x 288  0.078, -        1 x 2                VDD 1736, VSS 1731    1466         0
M5-M6   kit VIA56  24 x 32   -, -            1 x 1                VDD 3, VSS 23         18           0
======  =========  ========  ==============  ===================  ====================  ===========  ==========

The grid stage connects M1 to M2, M2 to M5 and M5 to M6 (`add_pdn_connect`), and each macro grid M4 to M5 and
M5 to M6. Every M5 strap meets each rail of its net through a stack of three vias with a landing pad on M3
(15,431 pads), and each memory rail through a two-cut via. M5 meets M6 through two bar cuts of 0.024 x
0.288 um, 0.078 um apart (`-cut_pitch 0.078`). A bar of that size is one of the kit's V5 cut classes
(`Vx_0p864`), which the technology counts as eight cuts. In 53 places pdngen could not fit that via, along the
core's north edge and over the memories near it, and placed one or two square cuts instead. The grid stage's
log warns of three removed vias over the context regfile (PDN-0195).

The top's grid
--------------

The tables below were printed by `flow/handoff/straps.tcl` from the top's grid stage of 2026-12-31 15:34
(build top-r1, `2_4_pdn.odb`). The top is 704.70 x 469.80 um with its core from (1.08, 1.08). The engines
are the top's eight macros, from the engine abstract that its floorplan read, which is byte for byte the
signed-off engine's abstract and engine-af0's.

=====  ==========  =====  ==================================  ================================  ================  ========================  ========================================================================================
layer  direction   width  pitch                               first offset                      net order         lines                     where
=====  ==========  =====  ==================================  ================================  ================  ========================  ========================================================================================
M1     horizontal  0.018  0.540                               0.000 from core S                 VSS, VDD +0.270   VDD 866, VSS 867          rails on the rows
M2     horizontal  0.018  0.540                               0.000 from core S                 VSS, VDD +0.270   VDD 866, VSS 867          rails on the rows
M5     vertical    0.120  5.400                               1.728 from core W                 VDD, VSS +0.192   VDD 130, VSS 130          clear of the macros
M5     vertical    0.120  -                                   die x as listed                   VDD, VSS +0.192   VDD 1, VSS 1              clear of the macros, off the lattice at die x 323.204
M6     horizontal  0.288  4.320                               2.160 from core S                 VDD, VSS +0.384   VDD 108, VSS 108          across 8 macros (lines across: VDD 50, VSS 99)
M7     vertical    0.544  10.800                              2.700 from core W                 VDD, VSS +5.400   VDD 65, VSS 65            across 8 macros (lines across: VDD 55, VSS 56)
M7     vertical    0.544  -                                   die x as listed                   VDD               VDD 2                     across 8 macros (lines across: VDD 55, VSS 56), off the lattice at die x 191.440 569.872
M8     horizontal  1.600  8.000                               2.000 from core S                 VDD, VSS +4.000   VDD 59, VSS 58            across 8 macros (lines across: VDD 53, VSS 54)
M9     vertical    1.600  bands of 4 at 4.000, 100.000 apart  26.280 from core W (band centre)  VDD, VSS +50.000  VDD 7 bands, VSS 7 bands  across 8 macros (lines across: VDD 23, VSS 28)
=====  ==========  =====  ==================================  ================================  ================  ========================  ========================================================================================

The top's grid starts with VDD (`-starts_with POWER`), while its rails start with VSS on the core's south edge
like the engine's. In the strips and the spine the top has the engine's rails, M5 pairs at the engine's
pitch (5.4 um) and the same M6 pairs. With pairs at 10.8 um, a whole `make signoff` run of commit e510395 read
2.055% (14.4 mV) on VSS against 1.8% at a clock buffer of the spine in the middle of a bay (x 162.864, y
225.18 um), where a cell sees about 1.8 times the resistance that it sees at 5.4 um (see Derivation). Our own
estimate on the clock-tree database (flow/common/ir_estimate.tcl, relative figures) put the worst VSS node of
the top's own cells at 14.05 mV with 10.8 um and 10.64 mV with 5.4 um (runs/cluster-grid-select.rst).

The lattice stands 1.728 um from the core's west edge (`CLUSTER_PDN_M5_OFFSET`), first VDD at die x 2.808.
The engines' edges fall at 0.216, 0.432, 1.296, 2.376, 2.592, 3.456, 3.672, 4.536 and 4.752 um past a
multiple of 5.4 um from that edge, and pdngen ran a pair that straddled an edge over the whole column of
engines, at offsets of 2.7 um (VDD at die x 192.78, over engines 1 and 6) and 0 um (VSS at 325.272 and
692.472). At 1.728 um every pair stands 0.37 um or more from every edge, and the grid stage fails if any M5
strap lies over an engine. Pairs that fall in the 2.16 um channels between engines, where no row lies, are cut
to short pieces at the halos, and pdngen adds an M7 VDD strap beside the south row in two of those channels
(die x 191.44 and 569.872, off the M7 lattice, listed above); why it adds them there has not been traced.

The stage pocket west of column 2 has rows from x 314.712 to 324.216, between the engines' 1.08 um halos.
Two lattice pairs fall there (VDD at x 316.008 and 321.408), 1.30 um from the rows' west end and 2.62 um from
their east end. A row end more than 1.35 um from the lattice's last pair (`CLUSTER_PDN_M5_ROW_END_REACH`, the
engine's figure) gets a pair 0.7 um inside it, so the east end has one, VDD at 323.204 with VSS 0.192 east.
The M6 pairs join the pocket's M5 straps to M7.

After the route, the flow widens the top's M8 and M9 straps, which carry no signal, from 1.6 to 1.92 um about
their centre lines (5_9_grid, `CLUSTER_GRID_M8_WIDTH` and `CLUSTER_GRID_M9_WIDTH`), for the drop at the middle of
engine 2, between two VDD bump columns. The tables give the grid stage's widths. With the wider straps the
signed-off top (top-n3, sign-off run of 2026-12-28 15:31) reads 1.696% on VDD there and 1.600% on VSS, where
top-n2, on the same placement and route with 1.6 um straps, had read 1.844% on VDD (04:59).

The top's M5 straps stop 0.81 um from the engines (`CLUSTER_PDN_MACRO_HALO`), one row inside the rows' 1.08 um
halo, so that they reach the rails on the halo's edge: the top rail of the south strip's top row (y 11.07 um),
the bottom rail of the spine's lowest row (y 224.91 um) and the top rail of its highest (y 233.82 um). At the
rows' own halo, pdngen stopped the straps one rail short of those, and the top's first whole sign-off run
read a drop of 52.4% on VDD along the first two.

M7 pairs of 0.544 um straps stand every 10.8 um over the whole block, the engines included, with VSS 5.4 um
east of VDD, so the nets alternate every 5.4 um. M8 pairs of 1.6 um straps cross them every 8 um, VSS 4 um
north of VDD. On M9 each bump column has a band of four 1.6 um straps, 4 um apart and centred on the column.
The bands of one net are 100 um apart, VDD in the west band at die x 27.36 and VSS 50 um east. East of the
notch's west edge, M7 and M9 end below the notch (M9 at y 227.88 for VDD and 231.88 for VSS), and in the north
half the M8 straps end at x 468.45 (VDD) and 463.05 (VSS), short of the notch.

Note that the top's M6 straps do not all stop at the engines, although the grid script's comment expects them
to. In the database, 99 of the 108 VSS straps run across the engines of both rows, and 50 of the 108 VDD
straps run across the north row's three engines while they are cut at the south row's five. Over an engine
these straps lie between the engine's own M6 pins, 0.252 to 0.636 um from the nearest one. The VDD straps
that are cut would have passed 0.138 um from the south row's VDD pins. We have not found why pdngen keeps
some and cuts others.

======  =========  ========  ==============  ====================  ====================  ===========  ==========
layers  via        cut (nm)  cut pitch x, y  cuts                  vias                  over macros  on another
======  =========  ========  ==============  ====================  ====================  ===========  ==========
M1-M2   generated  18 x 18   0.036, -        1 x 264 to 1 x 19515  VDD 1347, VSS 1349    0            0
M2-M3   generated  18 x 18   0.036, -        1 x 3                 VDD 19569, VSS 19616  0            0
M3-M4   generated  18 x 24   0.052, -        1 x 2                 VDD 19569, VSS 19616  0            0
M4-M5   generated  24 x 24   0.058, -        1 x 2                 VDD 19569, VSS 19616  0            0
M5-M6   generated  24 x 288  0.078, -        1 x 2                 VDD 2993, VSS 2993    0            0
M6-M7   generated  32 x 32   0.078, 0.078    4 x 7                 VDD 9194, VSS 14610   20700        6138
M7-M8   generated  32 x 32   0.078, 0.078    2 x 7                 VDD 2                 0            0
M7-M8   generated  32 x 32   0.078, 0.078    21 x 7                VDD 3257, VSS 3132    4717         0
M8-M9   generated  40 x 40   0.114, 0.114    14 x 14               VDD 1412, VSS 1276    2148         0
======  =========  ========  ==============  ====================  ====================  ===========  ==========

::

    via stack landing pads: M3 39185

The top's grid connects each layer to the next one it uses, M1 to M2, M2 to M5 and so up to M9, and its grid
over the engines connects M7 to the engines' M6 pins. The M5-M6 and M6-M7 vias have a cut pitch of 0.078 um
and the M8-M9 vias one of 0.114 um, the pitches that the sign-off command's notes give for ASAP7 (`signoff
help closing`, section Power). Without them the V6 cuts break their spacing rule and the V8 cuts fail
sign-off's wire check. Where the top's own M6 straps cross the engines, the top grid and the engines' grid
each put a via on the same spot, so 6,138 of the M6-M7 vias lie exactly on another one of the same net (the
last column). They add no metal, and the via counts above include them.

M7 meets each engine pin of its net with 28 square cuts. The pins, as the top's database holds them:

==========  ===  =====  ==========  =====  ======  =====
macro       net  layer  direction   width  shapes  pitch
==========  ===  =====  ==========  =====  ======  =====
rex_engine  VSS  M6     horizontal  0.288  49      4.320
rex_engine  VDD  M6     horizontal  0.288  48      4.320
==========  ===  =====  ==========  =====  ======  =====

Bumps
~~~~~

===  =====  ====  ==============  =======  =======
net  layer  pins  size            x pitch  y pitch
===  =====  ====  ==============  =======  =======
VDD  M9     212   1.600 x 16.000  4.000    50.000
VSS  M9     192   1.600 x 16.000  4.000    50.000
===  =====  ====  ==============  =======  =======

::

    pad sites on M9: VDD 53, VSS 48, a lattice of 14 x 9 at 50.000 x 50.000 um from die (27.360, 34.880), 25 empty
    M9 obstruction (469.800, 234.900) to (704.700, 469.800): 20 empty sites inside, 5 beside it (at most 0.020 um away), nearest pad site 42.440 um away

The bumps stand on a 50 um grid centred on the die, 14 columns from die x 27.36 and 9 rows from die y 34.88,
with the columns alternating VDD and VSS from the west (`CLUSTER_PDN_BUMP_PITCH`). The kit has no bump cell,
so the pad is our own figure, 16 um (`CLUSTER_PDN_BUMP_PAD`). Each bump is four supply pins, one on each
strap of its band and as long as the pad, so sign-off feeds the rail over the pad.

No site over the notch or within 25 um of its edges gets a bump (`CLUSTER_PDN_BUMP_KEEPOUT`). Twenty sites
lie over the notch. The keep-out removes five more, the row at y 234.88 east of x 469.8, which stands 0.02 um
below the notch's south edge. No column is thinned, because the nearest column west of the notch (x 427.36) is
42.44 um from it and the rows below it are 50 um or more away. The block has 53 VDD and 48 VSS bumps. The
grid stage stops if any supply wire enters the notch or any bump pin is not inside an M9 strap of its net.

Derivation
----------

Resistances
~~~~~~~~~~~

The estimates below use the database's layer and cut resistances, which come from the kit's RC table. The
sheet resistances are 1.268 (M1), 0.832 (M2), 0.487 (M4), 0.463 (M5), 0.380 (M6) and 0.401 (M7) ohm per
square, and a cut is 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. The kit's table
gives M8 and M9 none. Sign-off's ir check sets them to 0.01, which we read in the table's units (kohm per um
of a minimum-width wire) as about 0.4 ohm per square. That reading is our assumption. A rail is M1 and M2 in
parallel, 27.9 ohm/um, and the stack from M2 to M5 is 20.2 ohm.

The engine
~~~~~~~~~~

The engine's drop is set by where its current enters the thin rails, not by its mean. Spread evenly, the
13.6 mA of logic and clock over about 18,200 um2 of rows would drop about 0.1 mV in the rails and their via
stacks. Sign-off found 3.7 to 4.7 mV at single cells, so the grid is sized by the resistance that one cell
sees to the M5 straps (estimate, both nets alike):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - place of the cell on its rail
     - resistance to M5
     - against a 5.4 um bay
   * - middle of a bay between straps 5.4 um apart
     - 48 ohm
     - 1.0
   * - middle of a bay between straps 10.8 um apart
     - 85 ohm
     - 1.8
   * - row end 1.35 um past the last strap
     - 58 ohm
     - 1.2
   * - row end 4 um past the last strap
     - 132 ohm
     - 2.8
   * - row end with a pair two sites inside it
     - 25 ohm
     - 0.5

Halving the M5 pitch from 10.8 to 5.4 um lowers the worst interior resistance by a factor of 1.8 (the
specification's figure of 1.7 comes from an estimate that names no run). A pair with its spacing takes about
eight of the 112 M5 tracks in 5.4 um, so 93% of M5 stays free for the crossbar's vertical wires. A row end
is the weak point, since it is fed from one side. A cell 1.35 um past the last strap sees about the
resistance of a bay's middle, which is why `ENGINE_PDN_ROW_END_REACH` is 1.35 um, a quarter of the pitch.
Row ends beyond that get a pair of their own two sites inside them.

The runs bear this out. With the grid of commit 0bb93b5 and the RTL of af0abf1, sign-off found its worst drops
at clock buffers in the last 3 to 5 um of rows beside the map tables, fed from one side. The row-end pairs
followed.

.. list-table::
   :header-rows: 1
   :widths: 36 34 15 15

   * - engine and grid
     - run
     - VDD
     - VSS
   * - RTL before af0abf1, two straps of each net over the context regfile
     - sign-off, 2026-12-24 16:43 (kit's memory power counted as well)
     - 1.442% (10.1 mV) at the regfile
     - 1.214% (8.5 mV) at the regfile
   * - the same, regfile straps at 1.08 um
     - power and ir on the routed database of 2026-12-25 00:41 (kit's memory power counted as well)
     - 0.601% (4.21 mV) at the regfile
     - 0.680% (4.76 mV) at the regfile
   * - the same, with twin straps over the regfile (commit 0bb93b5)
     - sign-off, 2026-12-25 04:28, SIGNOFF PASS (kit's memory power counted as well)
     - 0.553% (3.87 mV) at `clkbuf_macro_11`
     - 0.529% (3.71 mV) at `clkbuf_macro_13`
   * - RTL of af0abf1, the same grid (engine-af0)
     - sign-off, 2026-12-25 20:33, and power and ir of 21:37 on the specified basis
     - 0.607% (4.25 mV) at a row end
     - 0.665% (4.66 mV) at a row end
   * - RTL of af0abf1, row-end pairs, regfile at 2.16 um (engine-b2, engine-p1)
     - not yet run at sign-off
     - 
     - 

Every figure in that table is an estimate, since it rests on the specified memory power (with the kit's power of
the memories added, except in the run of 21:37) and on typical-only memory views. Our own drop estimate
(`flow/common/ir_estimate.tcl`, on engine-af0's placement, a relative figure) put the worst drop 31% (VDD) and
40% (VSS) lower with the row-end pairs and moved it into the rows' interior. If sign-off scales alike, that is
about 0.42% and 0.40%.

Over the memories the straps run at 2.16 um, two and a half times as dense as the lattice, because each memory's
current enters its M4 rails and sign-off puts a memory's whole current on the rail node nearest its centre.
The context regfile is only 6.08 um wide, and it has three straps of each net. It had two when a halo cut
the others away, and then it held the engine's worst drop (first row). On the kit's power of the memories
(about 7 mW for the regfile) it needed straps at 1.08 um and twins. On the specified 1.5 mW its own drop was
0.57 mV with straps at 1.08 um (run of 2026-12-25 21:37), so it went back to the common pitch. Scaling the
first row by the power gives about 2 mV with two straps of each net, and scaling the 0.57 mV by the strap
count gives about 1.2 mV at 2.16 um. Both are estimates, well inside 4.2 mV, and no run has measured the
regfile at 2.16 um on the specified power.

M6 carries no signal inside the engine, so it is dense: 0.288 um straps take 13% of the layer. That width
lets each M5 crossing take two bar cuts, the largest V5 cut class that fits the strap. The engine's own
analysis holds its M6 at the supply. Between two of the top's M7 straps of one net (10.8 um), an M6 strap
carrying its share of the engine's current (1.06 mA over 118.8 um) drops about 0.2 mV (estimate).

The top
~~~~~~~

The top has no drop run yet, so its sizes rest on estimates. The figures below use the engines' current
alone, spread over each engine's area (50.7 mA over 25,605 um2, 1.98 uA/um2), and the resistances above.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - part of the path from a VDD bump to an engine's M6 pin
     - drop (estimate)
   * - M9 band, from the pad's edge to halfway to the next bump of the column (17 um)
     - 1.0 to 1.8 mV
   * - M8 alone, halfway between two VDD bands (50 um from each)
     - 5.0 mV
   * - M7, between two M8 straps of its net (8 um)
     - 0.1 mV
   * - vias M8-M9, M7-M8 and M6-M7
     - under 0.05 mV each
   * - sum in the block's interior
     - about 6 to 7 mV
   * - M8 over `u_engine_4`, whose east edge is 65 um past the easternmost VDD band (x 627.36) and fed from
       one side
     - 6.2 mV (with the engine's M6 in parallel) to 8.4 mV (M8 alone)
   * - M9 and M7 up to the north end of `u_engine_3` and `u_engine_4` under the notch, 31 um past the pad of
       the last bump row (y 184.88) and fed from one side
     - 3.3 to 5.9 mV
   * - north-east corner of `u_engine_4`, the two above together
     - about 9.5 to 14 mV

In the block's interior the estimate uses about half of the top's share of 12.6 mV. The north-east corner of the
south row is the likeliest place for the top's worst VDD drop, and the estimate there lies around the share: the
easternmost column is VSS (an even number of columns alternating from VDD in the west), and the row of bumps
beside the notch is gone. VSS has its own long reach in the west strip, 77 um from its westernmost band, but the
strip holds only the top's logic. The top's ir run should read both corners first.

The widths follow from the kit and from what each layer must leave free. M8 and M9 carry power only, and no
strap may be wider than 2 um, so they use 1.6 um straps: M8 takes 40% of its layer, and each bump lands on four
M9 straps (6.4 um of metal) under its 16 um pad, with 7.7 mA a VDD bump and 8.5 mA a VSS bump (405.7 mA over 53
and 48 bumps, engines only). The sign-off command's notes name straps of 0.544 um on M7 and 1.6 um on M8 and M9
as passing its checks. M7 is the top's vertical signal layer over the engines, so its straps are sparse: a pair
every 10.8 um takes about 12% of M7's tracks and still crosses each of an engine's M6 pins 11 times. In the
strips the top's cells are sparse (7,622 um2 of cells after trial-k's global route of 2026-12-25 23:58, in
54,778 um2 of rows by its floorplan of 22:57), so their M5 pairs stand at twice the engine's pitch. Only the
stage pocket gets pairs of its own. Its rows are 9.5 um long, and with the lattice pair alone their ends were
4.5 to 5 um from a strap and fed from one side.

What has not been run
---------------------

- The engine with row-end pairs and the regfile at 2.16 um has no routed database, so its drop at sign-off is
  not known.
- The top has no drop run. Its figures above are our estimates, and the M8 and M9 resistance is an assumption.
- Why pdngen keeps some of the top's M6 straps across the engines and cuts others was not found, and the
  spacing of those straps to the engines' pins was not checked beyond the distances given above.
- Whether sign-off's drop analysis counts the doubled M6-M7 vias twice was not checked.

Generating the tables
---------------------

The strap, via and pin tables above are printed by `flow/handoff/straps.tcl` and copied here unchanged. It
reads a level's database (a grid stage or later) and needs no views, since the top's database holds the
engine abstract. It stops on a database without a power grid, on a supply shape that is neither a rail, a
strap nor a via landing pad, on a layer whose straps run both ways or across its tracks, and on a layer that
holds both rails and straps. On the engine's scan database, before its grid stage, it stops with
`no special supply net, so no power grid to read`. The tables of this document came from these two commands,
run from the checkout with one thread (in builds of their own, `INPUT` named the build's database):

.. code-block:: text

    env FLOW_DIR=$PWD/flow KIT_THREADS=1 DESIGN=rex_engine INPUT=build/rex_engine/2_3_pdn.odb \
      OUTPUT=build/rex_engine/reports/straps.txt \
      nice -n 10 openroad -no_init -no_splash -threads 1 -exit flow/handoff/straps.tcl
    env FLOW_DIR=$PWD/flow KIT_THREADS=1 DESIGN=rex_cluster INPUT=build/rex_cluster/2_4_pdn.odb \
      OUTPUT=build/rex_cluster/reports/straps.txt \
      nice -n 10 openroad -no_init -no_splash -threads 1 -exit flow/handoff/straps.tcl
