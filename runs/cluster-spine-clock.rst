The spine's registers on clock nets of their own (trial top-t1)
==============================================================

The signed-off top (top-n3, runs/cluster-signed-off.rst) spreads its core clock over 90.5 ps at its 10,015 flops
and latches at SS, against our own 60 ps target, latest in the spine's read chain. The tree builder gives every
branch the same number of leaves wherever they lie. With the spine's registers on the west strip's clock net,
the last branches of their tree stood near the strip while their leaves lay up to 500 um east along the spine,
and those long leaf nets came out 55 to 62 ps later once routed and extracted than the tree had estimated.

The trial (runs/spine-clock.patch, against commit 0f12a75, not landed) does two things in the clock-tree stage:

- Before the tree, every register of the core clock's root net east of the engines' west edge moves to a net of
  its nearest engine column, driven by a BUFx12f from the middle of that column's registers, and the column
  drivers share one net from the spine's west end (flow/cluster/spine_clock.tcl). The tree builder then grows a
  small tree for each column and one over the column drivers.
- After the tree, `repair_clock_nets -max_wire_length 70` cuts every clock wire longer than the engine trunk's
  70 um step.

It ran on top-n2's placement, in a copy of the build from the clock tree on, with the flow of commit 0f12a75
otherwise, on ten threads (2026-12-28 16:30 to 20:12).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree (16:36)
     - 282, 315, 120, 93 and 34 registers on the five column nets; 881 balance buffers, register clock arrival
       705.6 to 903.7 ps before the balance and 841.8 to 891.8 ps after; setup -25.0 ps, hold +0.8 ps
   * - global route (16:41)
     - setup -34.0 ps, hold -2.1 ps, no overflow, no clock rule dropped
   * - detailed route (to 18:27)
     - 1 h 46 min on ten threads, 22,615 markers after the first pass and none at the end
   * - ECO rounds, shift round, swap, sinks, grid (to 20:10)
     - first round from setup -103.6 ps and hold -32.4 ps (378 cells changed), second from -46.3 ps (58),
       shift round from -6.2 ps (216), swap from -41.7 ps with 92 cells made SLVT, no clock pin over 80 ps
   * - final (20:12)
     - setup +8.7 ps, hold +5.1 ps with the scan enable held low

`make check-clock-cluster` on the final database with the flow's own extraction (6_final.spef), 20:15, against
the same check on top-n3's final database with its flow extraction, which reads what sign-off's extraction
read:

.. list-table::
   :header-rows: 1

   * - core clock at the flops and latches, SS
     - top-n3
     - trial top-t1
   * - late arrival
     - 867.8 to 958.3 ps, mean 901.7 ps
     - 821.7 to 886.0 ps, mean 848.7 ps
   * - spread (at most 60 ps)
     - 90.5 ps
     - 64.4 ps
   * - latest flop
     - u_spine.g_read[3].read_east[16]
     - u_merger.g_buffer[6].u_buffer.read_pointer[2]
   * - fast corner
     - 579.0 to 669.6 ps
     - 520.0 to 586.2 ps

The spine's tail is gone and the whole tree is 53 ps earlier, but the spread still misses by 4.4 ps, now at the
merger's buffers in the south strip. Which branch carries them late has not been traced, and the trial has not
been through sign-off. The signed-off top keeps the tree without the change.
