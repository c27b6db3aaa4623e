The top's full detailed route, its layer demand and its port hold
==================================================================

The top has never finished a detailed route. This record follows the first full route of a top whose global
route ended without overflow (trial-m), reads where the global route puts the wires by layer, tries a box
adjustment of the west strip's tracks (trial-n), and traces the clock arrivals behind the top's hold misses at
its input ports. Times are UTC, 2026-12-26.

The full route of trial-m
-------------------------

trial-m is the top placed with commit 3962b22's placement (the ingress skid held at its pins, the merger and
register block held below the ingress band, the hub free), on engine-p1's final views, with its global route of
11:46 (record "Pin access: padded placement and the router's first pass"). Its detailed route ran again from
that database (`make cluster-route` in a worktree at commit 93d439b, seven threads on cores 8 to 14) from 16:15.
From 17:15 to 17:18 it was held (SIGSTOP) while the engine's second ECO round routed beside it, since the two
together had left 1 GB of the 47 GB free; nothing else stopped it.

The first pass repeated the earlier, stopped attempt's counts at each point, as a run at a fixed thread count
should, and this time ended:

.. list-table::
   :header-rows: 1

   * - workers done
     - elapsed
     - markers
   * - 10%
     - 0:08:33
     - 7,133
   * - 30%
     - 0:25:33
     - 7,757
   * - 50%
     - 0:31:26
     - 14,524
   * - 60%
     - 1:02:52
     - 17,943
   * - 80%
     - 1:39:22
     - 18,126
   * - 100%
     - 1:49:28
     - 21,041; 25,123 after the pass's check

::

    [INFO DRT-0267] cpu time = 11:48:29, elapsed time = 01:49:33, memory = 24975.84 (MB), peak = 27246.55 (MB)

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    750      0    445      0     75      0      9      0
    EOL                  0   1201      0    277      0    378      0     54      0     18      0      1
    Metal Spacing      154    861      0   1512      0   1488      0    140      0     88      0      1
    Recheck              3   1673      0   1242      0    791      0    315      0     51      0      7
    Short                0   2291    104    701     15   1381     44    130     15    193      3      3
    eolKeepOut           0   5655      0   1056      0   1712      0    216      0     66      0      3

    wire after the pass: M2 291,282 um, M3 246,534, M4 286,264, M5 83,929, M6 94,006, M7 14,438 (1,016,456)

Against trial-l's first pass (21,692 after its check, 1 h 31 min), trial-m's holds 16% more markers and took
18 minutes longer. The second pass started at 1:49:33 (18:05) and reached 10% of its workers at 0:36:20 with
19,535 markers and 20% at 0:40:11 with 19,201. At that rate the route would not have ended within the session,
so it was stopped at 18:47, and its cores and memory went to trial-o (below). Its marker file, written only at
the route's end, does not exist.

Where the global route puts the wires
-------------------------------------

Four fifths of the routed wire is on M2 to M4 and 1.4% on M7, which the top's signals are meant to cross the
engines on. The global route's guides show the same, read by `flow/cluster/guide_census.py` on trial-m's
global-route database (lengths in um):

.. list-table::
   :header-rows: 1

   * - region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - west strip (x 0 to 69.552 um, full height)
     - 230,391
     - 265,393
     - 136,547
     - 73,022
     - 41,368
     - 5,803
   * - spine east of the strip (y 215 to 240 um)
     - 94,067
     - 26,878
     - 89,534
     - 13,804
     - 41,041
     - 743
   * - die
     - 426,948
     - 305,982
     - 298,646
     - 91,486
     - 95,451
     - 14,497

The strip holds 54% of the die's M2 guides and 87% of its M3 guides in a tenth of its area. Against the strip's
raw track length (its area over each layer's pitch: M2 837,800 um, M3 907,700 um, M4 and M5 680,700 um, M6 and
M7 510,600 um), the guides fill M2 to 27.5%, M3 to 29.2%, M4 to 20.1%, M5 to 10.7%, M6 to 8.1% and M7 to 1.1%:
on average the strip is not full, but its upper layers carry little, so the pins' layers also carry the strip's
through wires. The script fails on a database without guides (trial-m's placement database: "no global-route
guides").

A box adjustment for the strip (trial-n)
----------------------------------------

To push the strip's through wires up, its M2 to M4 tracks were derated to the engine's 0.25 inside the strip
alone (`CLUSTER_ROUTE_REGION_ADJUSTMENT=0 0 69.552 469.8 M2-M4 0.25`, flow/common/route_layers.tcl, commit
25821b6), from trial-m's clock-tree database, in a worktree at that commit on cores 0 to 7 (18:08 to 18:36).
The router's resource table then read the whole die's derated M2 at 28.24% (trial-m 17.72%), M3 at 29.78%
(18.96%) and M4 at 20.29% (8.52%): 10.5 to 11.8 points more of the die's tracks than before, where the strip is
a tenth of the die and a quarter of its tracks was asked for. In its first 25 minutes the route gave up the
non-default rule of four clock nets (GRT-0273), each after ten extra rounds, and it was stopped there without a
verdict. So the command took more than the strip's tracks here, not a quarter of them; no box is set in the flow
(the setting's comment says so), and the strip's layer balance is still open.

The pins' layers derated die-wide (trial-o)
-------------------------------------------

trial-o raises the global route's adjustment on M2 and M3 from 0.15 to the engine's 0.25 over the whole die and
keeps M4 to M7 at 0.05, so that the router takes through wires off the pins' layers without taking tracks from
the spine's M4 and M6 (`CLUSTER_ROUTE_ADJUSTMENT="M2-M3 0.25 M4-M7 0.05"`), from trial-m's clock-tree database,
in the worktree at commit 25821b6, seven threads on cores 8 to 14. With its repair on, the stage stopped in the
setup repair's incremental routing (18:47 to 19:05)::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (9, 324) usage=65531 limit=3300

the same kind of error as trial-l's GRT-0229 (a usage of 65,535 or just under it, which a count below zero
gives), after a first round without overflow. It ran again without its repair (`CLUSTER_ROUTE_REPAIR=0`, as
trial-l's marker trial did; 19:13 to 19:19): overflow 0, no rule dropped, verdict PASS, setup -153.6 ps and hold
-56.0 ps before any repair. Against trial-m's first round, the guides' demand moved up a little:

::

                 M2        M3        M4        M5        M6        M7
    trial-m   515,533   398,825   482,792   144,773   171,321    29,513
    trial-o   481,575   385,773   506,940   159,364   181,778    34,586

Its first pass (`make cluster-route-first`, from 19:26) against trial-m's, same thread count; trial-o's database
lacks trial-m's repair (1,313 hold and 104 other buffers in, 201 out, 523 cells resized), so the comparison is
close but not exact:

.. list-table::
   :header-rows: 1

   * - workers done
     - trial-m elapsed, markers
     - trial-o elapsed, markers
   * - 10%
     - 0:08:33, 7,133
     - 0:09:20, 6,200
   * - 30%
     - 0:25:33, 7,757
     - 0:28:29, 6,878
   * - 50%
     - 0:31:26, 14,524
     - 0:34:47, 12,835
   * - 60%
     - 1:02:52, 17,943
     - 1:07:10, 15,476
   * - 70%
     - 1:06:36, 18,116
     - 1:11:48, 15,606
   * - 80%
     - 1:39:22, 18,126
     - 1:50:38, 15,603
   * - 90%
     - 1:47:48, 21,037
     - 2:01:13, 17,782
   * - 100%
     - 1:49:28, 21,041; 25,123 after the pass's check
     - 2:03:34, 17,763; 21,916 after the pass's check

::

    [INFO DRT-0267] cpu time = 13:39:56, elapsed time = 02:03:40, memory = 25608.25 (MB), peak = 27481.76 (MB)

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    683      0    453      0     61      0     10      0
    EOL                  0   1014      0    238      0    330      0     56      0     10      0      0
    Metal Spacing      121    514      0   1044      0   1437      0    120      0     66      0      1
    Recheck              3   1705      0   1309      0    805      0    278      0     50      0      3
    Short                0   1701     62    459     13   1366     34    131     13    190      4      4
    eolKeepOut           0   4980      0    854      0   1506      0    234      0     54      0      0

    wire after the pass: M2 269,451 um, M3 230,682, M4 289,923, M5 89,824, M6 103,591, M7 19,750 (1,003,224)

The pass left 13% fewer markers than trial-m's (M2 9,914 against 11,681; shorts on M2 1,701 against 2,291) and
moved 38,000 um of wire off M2 and M3, but it took 14 minutes longer (2 h 03 min, 13 h 40 min of CPU against
11 h 48 min), most of it in the same slow stretches (50 to 60% and 70 to 80% of the workers). Fewer markers
alone do not make the pass faster. Its marker file, counted by `make cluster-drc-census` (21:27): 89.4% of the markers touch signal nets only, 7.0% a
signal and a supply net. The fullest 20 um regions are the spine just east of the strip (x 80 to 100, y 220 to
240 um: 1,345) and the strip's middle column (x 20 to 40 um) from y 80 to 140 um (2,918 in three regions):

.. image:: cluster-markers-trial-o.png
   :alt: trial-o's first-pass markers over its global route's layout

The whole top after that pass, drawn by `make cluster-layout-picture LAYOUT_STAGE=5_2_first` (the top's M8 in pink
and M9 in green over the signal layers; the notch white):

.. image:: cluster-first-pass-layout.png
   :alt: the whole top after trial-o's first detailed-route pass

The top's port hold: where the clock arrivals part
--------------------------------------------------

trial-m's global route ended at hold -161.7 ps, from `s_axis_tdata` into the ingress skid. Its port budgets
count from the register nearest the registers' mean clock arrival, a steering-table entry of the hub
(u_hub.u_table.entries[900]). A probe of trial-m's clock-tree database (the stage's own corners and SDC,
placement parasitics, then one global route and its parasitics; cores 4 to 7, 18:11 to 18:21) read the fast
corner's arrivals:

::

                                              placement    global route
    reference register entries[900]/CLK        629.7 ps      646.2 ps
    ingress skid entry_data[0][6]/CLK           774.1 ps      795.4 ps
    the clock mux output _54850_, common        138.5 ps      136.8 ps
    input path s_axis_tdata[6] to the skid      13 hold buffers, hold +9.2 ps (placement), +7.2 ps (route)

The two clocks part at the test-mode clock mux (_54850_, 138.5 ps), so clock reconvergence pessimism removes
the derate only up to there. After it, each branch has a chain of the tree builder's delay buffers of its own
(23 in the hub's subtree, deep under clkbuf_3_4_1_core_clock; 29 at the root of the registers' subtree,
delaybuf_141 to 169), then its own levels to the leaves. The skid's leaf buffer (clkbuf_leaf_115, BUFx8) comes
after a BUFx16f driving 20 leaf buffers through 46 fF, and the step into it takes 73.6 ps at the fast corner. At
the slow corner the hold-side arrivals differ by 143 ps (skid 1,114.8 ps late, reference 944.5 ps early), at the
fast corner by 144 ps, so the gap is not a corner's: about 60 ps is the branches' own difference at the slow
corner without derates, and the rest is the 5% derate over about 700 ps of clock that the two do not share.

So every input port into the skid needs about 150 ps of hold delay at the fast corner, which the clock-tree and
global-route stages buy as strings of up to 13 buffers. The global-route stage's setup repair then took
buffers off that path (201 buffers removed, hold21437 resized to a BUFx12f), its hold repair met +5.0 ps again
with 1,312 buffers, and its second round of routing left -161.7 ps (report 5_1_grt of 11:45). What would
shorten the gap at its cause is a tree whose subtrees share their delay chains above the point where they part,
so that the derate on them cancels; that has not been built or tried.

Not done here
-------------

The full route of trial-m was stopped in its second pass. trial-o went no further than its first pass, and
its global route has no repair, so its timing is not a candidate.
trial-n's global route was stopped without its report. The shared-chain tree is an idea from these figures, not
a tried change.
