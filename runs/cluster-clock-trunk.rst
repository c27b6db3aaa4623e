The top's clock: an engine trunk and one shared delay chain
===========================================================

The top's clock arrived at its registers 1.1 ns after the clock port at the slow corner, and most of its
hold buffers and its setup misses at the global route came from that tree. This record reads the tree of trial-m
(the top whose full route is in "The top's full detailed route"), names its cause, and shows the fix
(flow/cluster/engine_clock.tcl) on the same placement (trial-p). Times are UTC, 2026-12-26.

Where the 1.1 ns came from
--------------------------

A probe of trial-m's clock-tree database (its own corners and SDC, placement parasitics, 22:00) read the clock
paths at the slow corner::

    clk (in)                                   40.7 ps
    three wire buffers to the test-mode mux   161.3
    _54850_ (AO21x2, the clock mux)           233.5   output slew 158.9 ps
    delaybuf_141 .. delaybuf_169 (29)         678.9   the tree builder's delay chain, register part
    clkbuf_regs_0 .. leaf (15 levels)        1103.3   steer_read's clock pin
    ------------------------------------------------
    clkbuf_0_core_clock, delaybuf_115 .. 135 (21)      the same builder's chain in the clock gates' part
    u_engine_4/clk                            852.4   through the gates' part and four balance buffers

The tree builder puts the engines and the 418 clock gates in one part ("core_clock for macros") and the 2,974
ungated registers in another ("core_clock_regs"), and balances the registers against the engines' pins plus the
latency of their timing views (min_clock_tree_path 204 ps, max_clock_tree_path 300 ps at the slow corner). The
engines' part is deep (eight levels and long wires to 852 ps), so each part got a chain of its own: 446 ps of
delay buffers behind the mux in the register part, another chain in the gates' part. The two chains are not
shared, so between a gated and an ungated register, or between an engine and the top, on-chip variation (5%)
counts on 900 ps or more of clock on each side. The clock stage then balanced every register to within 50 ps of
the latest (631 buffers, 1,098 to 1,148 ps) and bought 5,605 hold buffers; setup after its repair was -93.9 ps,
and after the global route's repair and second routing round -98.3 ps (setup, `steer_read` into the hub's
decisions, with eleven hold buffers on the path) and -161.7 ps (hold, `s_axis_tdata` into the ingress skid).

The fix
-------

`CLUSTER_CTS_DETACH_MACROS = rex_engine` takes the engines' clock pins off the net before the tree is built,
so the builder sees only registers and clock gates. `CLUSTER_CTS_ENGINE_TRUNK = 1` then has the clock stage
source flow/cluster/engine_clock.tcl, once the SDC is read with propagated clocks:

1. A trunk of BUFx16f buffers from the clock mux (which the tree builder moves near the middle of its loads,
   here x 288.8, y 225.6 um, in the spine) along the spine's middle line to the last engine column on either
   side, a station at each column and none farther than 70 um apart, and a buffer beside each engine's clock
   pin: 17 buffers.
2. One chain of BUFx12f buffers between the mux and everything else that it drives, so that the registers' mean
   arrival comes to the engines' latest pin plus their view latency (the mean of the two arcs, 252.3 ps) plus
   10 ps. Every top register and clock gate is behind that chain, so paths inside the top share it.
3. The clock balance (flow/cluster/clock_balance.tcl) as before: registers within 50 ps of the latest, and each
   engine's pin delayed until its view latency lands on the registers' mean.

trial-p is trial-m's placement database (3_place.odb) with the clock stage and the global route of the current
flow, on engine-h2's views (the signed-off engine; its abstract is the one trial-m was placed with), seven
threads on cores 8 to 14 (22:21 to 22:41)::

    clock root core_clock driven by _54850_ (AO21x2_ASAP7_75t_SL) at 288.80 225.58 um
    engine clock trunk: 17 buffers, 8 engine pins, spine line at y 227.97 um
    register chain round 0: registers' mean 625.2 ps, engines' latest pin 491.9 ps, view latency 252.3 ps, 129.0 ps short
    register chain round 1: registers' mean 765.5 ps, engines' latest pin 486.3 ps, view latency 252.3 ps, -16.9 ps short
    clock balance: 735 buffers, sinks from 704.1 to 879.9 ps before, 827.7 to 877.7 ps after
    engine tap round 3: u_engine_0/clk at 577.2 ps ... u_engine_4/clk at 585.1 ps (registers' mean 838.4 ps)

.. list-table:: The clock stage (4_1_cts reports), slow corner, placement parasitics
   :header-rows: 1

   * - figure
     - trial-m
     - trial-p
   * - registers' clock arrival after the balance
     - 1,098.0 to 1,147.9 ps
     - 827.7 to 877.7 ps
   * - delay buffers of the tree builder (CTS-0037)
     - 170
     - 21, one of them on the register part's path
   * - hold endpoints before repair, worst
     - 1,916, -118.6 ps
     - 1,430, -96.4 ps
   * - hold buffers
     - 5,605
     - 2,850
   * - setup WNS / TNS after the stage's repair
     - -93.9 ps / -1,270.9 ps (54 endpoints)
     - -29.6 ps / -64.8 ps (5 endpoints)
   * - standard cells / buffers
     - 47,525 / 15,516
     - 44,705 / 12,717

The clock path to steer_read now reads: the mux at 223.7 ps, ten chain buffers to 385.4 ps, the register tree to
its leaf; u_engine_4's pin at 585.7 ps through seven trunk stations and three balance buffers.

The global route
----------------

trial-p's global route (`make cluster-grt`, 22:42 to 23:14, seven threads), against trial-m's (11:10 to 11:46,
the same placement and settings but the tree of the engines' chains and engine-p1's views):

.. list-table:: The global route stage (5_1_grt reports), global-route parasitics
   :header-rows: 1

   * - figure
     - trial-m
     - trial-p
   * - hold endpoints in the repair's first pass
     - (1,313 buffers in all)
     - 347; 689 buffers, then 82 in the scan pass
   * - setup WNS / TNS, failing endpoints
     - -98.3 ps / -1,990.7 ps, 66
     - -58.0 ps / -322.7 ps, 15
   * - hold WNS
     - -161.7 ps
     - +4.0 ps
   * - standard cells / buffers
     - 48,741 / 16,732
     - 45,540 / 13,552
   * - overflow, clock rules given up
     - 0, 0
     - 0, 1 (GRT-0273 on clknet_0 of an event counter's low clock gate, in the second full pass's
       ninth extra round; verdict FAIL)
   * - global route wire length (GRT-0018)
     - 1,113,886 um (second pass)
     - 1,097,967 um (second pass)

The misses left at the global route are the `m_axis_tready` input into the merger's output control (-58.0 ps,
four endpoints) and one path from the ingress skid into `steer_read_data[11]` (-39.0 ps). The input's path
carries nine hold buffers (240 ps at the slow corner) that the fast corner's hold asks for, because a port's
clock is its budget's reference latency with no common path to share: at the slow corner the launch counts
850.2 ps and the capture 743.0 ps. `steer_read` into the hub's decisions, trial-m's worst path, is no longer
among the misses.

The first pass
--------------

trial-p's first pass (`make cluster-route-first`, 14 threads on cores 1 to 14, 23:16 to 00:29) against trial-m's
and trial-o's (seven threads each, record "The top's full detailed route"):

.. list-table::
   :header-rows: 1

   * - workers done
     - trial-m (7 threads)
     - trial-p (14 threads)
   * - 10%
     - 0:08:33, 7,133
     - 0:06:45, 7,505
   * - 30%
     - 0:25:33, 7,757
     - 0:18:28, 8,060
   * - 60%
     - 1:02:52, 17,943
     - 0:39:49, 19,342
   * - 70%
     - 1:06:36, 18,116
     - 0:42:16, 19,474
   * - 90%
     - 1:47:48, 21,037
     - 1:10:19, 22,677
   * - 100%
     - 1:49:28, 21,041; 25,123 after the pass's check
     - 1:11:32, 22,690; 26,759 after the pass's check

::

    [INFO DRT-0267] cpu time = 14:13:18, elapsed time = 01:11:36, memory = 25125.56 (MB), peak = 30614.99 (MB)

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    816      0    458      0     72      0     22      0
    EOL                  0   1323      0    309      0    375      0     49      0     20      0      2
    Metal Spacing      152    978      0   1616      0   1561      0    132      0     87      0      4
    Recheck              2   1719      0   1248      0    754      0    290      0     53      0      3
    Short                0   2484    106    757     31   1533     32    184     22    228      3     14
    eolKeepOut           0   6003      0   1159      0   1852      0    225      0     75      0      6

    wire after the pass: M2 288,236 um, M3 243,834, M4 286,146, M5 78,875, M6 91,110, M7 15,721 (1,003,923)

Twice the threads took the pass from 1 h 49 min to 1 h 12 min (1.5 times faster; 14 h 13 min of CPU against
11 h 48 min). The tree's 2,800 fewer buffers did not lower the markers: the pass left 26,759, 6.5% more than
trial-m's. `make cluster-drc-census` (00:31) puts the fullest 20 um regions in the strip's lower part, where the
merger and the register block are held (x 20 to 40 um, y 20 to 140 um: 5,106 markers in five regions), in the
spine just east of the strip (x 80 to 100, y 220 to 240 um: 1,297) and around the hub beside the ingress band
(x 40 to 60, y 180 to 280 um: 3,636); the strip above the band is nearly empty:

.. image:: cluster-markers-trial-p.png
   :alt: trial-p's first-pass markers over its global route's layout

The later passes in a session of their own
------------------------------------------

`make cluster-route-more` (stage 5_2_more, flow/common/route_more.tcl) routes on from the first pass's database
in a new session, so that a route longer than a session can go on from a saved pass. On trial-p, with
`CLUSTER_ROUTE_ITERATIONS=1` (the new session's passes 0 and 1, so that it would end and save before the
session's end), 14 threads from 00:29, it first met DRT-1231 on two of the hub table's flops
(`u_hub.u_table.entries[1615]` and `[1981]`, D pins without an access point), and its retry took those two nets'
wires out and started again at 00:50. Its pass 0 over the first pass's wires then ran at a third of the first
pass's pace: 10% of its workers after 20 min 56 s with 12,569 markers, against 6 min 45 s for the first pass
(on eleven cores, cores 4 to 14, from 00:40, since the next trial took cores 0 to 3). At that pace its two passes
would not have ended before the session's end, so it was stopped at 01:13 and its cores went to trial-q and CI.
A pass over a routed database with 26,759 markers is not cheap, so continuing in another session costs most of
a pass; the 5_2_more stage stays in the flow for that, and the route of make signoff stays one session
(5_2_route).

Not done here
-------------

The mux (AO21x2, the kit's largest AO21) leaves its output at a 168 ps slew at the slow corner with the trunk,
the chain and the gates' tree on it; no buffer was put behind it. The clock gates' part still has one delay
buffer of the tree builder's and balance chains of its own. The fast corner's tree was not read apart from the
hold figures.
