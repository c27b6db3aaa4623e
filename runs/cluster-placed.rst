Top placement with the placed engine's views
============================================

Run of 2026-12-23, 21:34 to 21:51 UTC, commit 21a63d2, `make cluster-place` after `make engine-views`, timed at
SS with 5% OCV and 30 ps of uncertainty from constraints/rex_cluster.sdc, with the engine's slow Liberty view
written from its own placement (engine WNS +18.0 ps).

The outline follows from the stack under the notch. The engine abstract is 120.96 x 211.68 um, so half the
height is 12.15 (south strip) + 211.68 (engine) + 11.07 (spine) = 234.90 um, and the outline is
704.70 x 469.80 um with a 234.90 x 234.90 um notch. Five engines stand in the south row and three in the north
row (mirrored, so their spine pins face south), with channels of 9.07 um and a west strip of 51.41 um for the
hub, merger and register block. The bump map has 53 VDD and 48 VSS bumps on a 50 um grid, 25 sites dropped at
the notch.

The first real run stopped on 64 unconstrained endpoints: the merger stored the record's two upper context
bits, which are constant with 16 flows and have no arc in the engine's view. The merger now stores only the
bits in use. The flow's own check also stopped on the asynchronous resets having no input delay, which the SDC
omits on purpose (they are bounded by set_max_delay), so that class is left out of the flow's check.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - top cells at synthesis
     - 31,292 (29,400 without buffers), 9,175 flops, 418 clock gates
   * - placed standard cells
     - 35,368, of which 5,968 buffers
   * - SLVT share, placed
     - 8.3%
   * - worst functional setup slack
     - -149.9 ps, `s_axis_tvalid` to the ingress skid's data enables
   * - worst setup slack with `scan_en` timed
     - -489.3 ps, `scan_en` to the engines' `scan_en` pins (held at 0 in `func` at sign-off)
   * - TNS, failing endpoints (scan enable included)
     - -10.8 ns, 87

Two functional paths miss. `s_axis_tvalid` enables every data flop of the two-entry skid, so its 450 ps input
budget leaves too little for that fan-out; the fix is to load the skid's data from the pins whenever its entry
is free, with `s_axis_tvalid` only setting the valid flop. The north row's match outputs reach the merger's
clock-gate enables in the west strip over about 750 um (-95 ps in the 20:42 run), which needs a relay
register in the north strip. Neither change has been made yet. Scan chains at the top are not stitched.

.. image:: cluster-placed.png
