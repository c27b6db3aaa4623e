The register block above the ingress band (trial-q)
===================================================

trial-p's first pass (record "The top's clock: an engine trunk and one shared delay chain") found its densest
markers in the west strip's lower part, where global placement held the merger, the register block and the APB
front (4,759 cells spread evenly below the ingress band, y 0 to 171.1 um), while the strip above the band
(y 289.4 to 468.7 um) held only the three relays. trial-q holds the register block (`u_regs.*`, 2,595 cells:
the engines' event counters and the table and status registers) in the strip above the band, between the
relays, and leaves the merger and the APB front (2,164 cells) below it (commit 166e98c,
`CLUSTER_PLACE_NORTHWEST_CELLS`). Everything else is trial-p's: trial-m's floorplan database, the engine clock
trunk, engine-h2's views. Times are UTC, 2026-12-27.

The run
-------

Placement to global route in a build of its own, four threads on cores 0 to 3 (00:35 to 01:49; its first global
route stopped at 01:29 on a script that was edited under it, `invalid command name "}"`, and ran again from the
clock-tree database), then its first pass on 14 threads on cores 1 to 14 (from 01:50)::

    northwest block: 2595, held in the west strip above 289.416 um, between the relays
    ingress skid: 312, held in the west strip from 171.120 to 289.416 um
    southwest block: 2164, held in the west strip below 171.120 um

.. list-table::
   :header-rows: 1

   * - figure
     - trial-p
     - trial-q
   * - hold buffers, clock tree / global route
     - 2,850 / 771
     - 3,044 / 210
   * - setup WNS after the clock tree's repair
     - -29.6 ps (5 endpoints)
     - -257.2 ps (20 endpoints)
   * - setup WNS / TNS after the global route, failing endpoints
     - -58.0 ps / -322.7 ps, 15
     - -183.4 ps / -2,042.9 ps, 35
   * - hold WNS after the global route
     - +4.0 ps
     - -7.8 ps (`u_spine.read_chain[49]` into `table_read_data[49]`)
   * - global route wire length (second pass)
     - 1,097,967 um
     - 1,199,153 um
   * - clock rules given up, verdict
     - 1, FAIL
     - 0, PASS

The setup misses are the engines' event strobes into their counters, worst from `u_engine_4` (the eastmost
engine of the south row) into `u_regs.g_engine[4].g_counter[6].u_counter.step[1]`: the counters' first
registers now stand in the strip above the band, spread in name order over 180 um of height, and engine 4's
strobes cross the whole spine to reach them. Below the band with the merger none of them was among trial-p's
five worst paths, the fifth of which was at -25.5 ps.
The wire is 9% longer.

First pass
----------

(the first pass of trial-q is running)
