Tile density ceiling from the engine
====================================

Our density check (`scripts/check/density.tcl`) cuts the die into 20 um tiles, divides the standard-cell area
in each tile by the tile's free row area (rows less macros, hardened blocks and placement blockages) and fails
when any tile is above its ceiling. The ceiling was 70%. It is now taken from the engine, whose router
cleared every tile. All runs below were made on 2026-12-26 between 03:34 and 03:40 UTC on one thread, on
databases in the build folders under /var/cache/rex-build. The check reads the database alone, and the top's
databases carry the engine's abstract from their floorplan, so no engine view was read.

Running the check on the engine
-------------------------------

As it was, the check failed on the engine's global-route database with eight tiles at 100%:

::

    0.0-20.0, 0.0-20.0                    0.4          0.4   100.0%
    DENSITY FAIL 16 of 66 tiles above 70%, worst 100.0% at 0.0, 0.0 um

The engine's rows east of its west banks start at x = 19.98 um, so each tile in x 0 to 20 um holds 0.4 um2 of
row and the first well tap of each row. The check now leaves out well taps as it leaves out fill, prints the
tiles by 10% bands and the shares at which the densest tenth and the densest half of the free row area begin,
and takes its ceiling from make (`CHECKS_DENSITY_LIMIT` in mk/checks.mk). A run without a ceiling fails with
`DENSITY FAIL no ceiling given`. `make check-density-engine` runs it on `CHECKS_ENGINE_ODB`.

Leaving out the taps takes 0.2 to 0.3 points off the top's densest tiles and moves none of them:

.. list-table::
   :header-rows: 1

   * - top database
     - densest tile, taps counted
     - taps left out
   * - trial-j clock tree (2026-12-25 17:23)
     - 63.9% (x 140 to 160, y 220 to 240 um)
     - 63.6%
   * - trial-j global route (17:59)
     - 64.7% (x 140 to 160, y 220 to 240 um)
     - 64.4%
   * - trial-k placement (23:24)
     - 41.9% (x 20 to 40, y 180 to 200 um)
     - 41.7%
   * - trial-k global route (23:58)
     - 51.6% (x 20 to 40, y 200 to 220 um)
     - 51.4%

The engine and the top
----------------------

The engine of engine-af0 (RTL of af0abf1) was detail-routed from its global-route database of 2026-12-25
16:28 and ended with `[INFO DRT-0199] Number of violations = 0` (record "The engine of af0abf1 toward sign-off"). Its signals use M1
to M5 only. The signed-off engine (rex_engine, commit 0bb93b5) also routed to no violation.

.. list-table::
   :header-rows: 1

   * - database
     - written
     - densest tile
     - densest tenth of free rows from
     - densest half from
   * - engine-af0/3_place.odb
     - 2026-12-25 15:36
     - 58.6% (x 80 to 100, y 100 to 120 um)
     - 56.1%
     - 49.2%
   * - engine-af0/5_1_grt.odb
     - 2026-12-25 16:28
     - 84.3% (x 20 to 40, y 200 to 220 um)
     - 70.5%
     - 57.1%
   * - engine-af0/5_2_route.odb, 6_final.odb
     - 2026-12-25 19:44, 20:28
     - 84.3%, as in 5_1_grt
     - 70.5%
     - 57.1%
   * - rex_engine/3_place.odb (signed off)
     - 2026-12-24 20:50
     - 59.1% (x 80 to 100, y 100 to 120 um)
     - 55.7%
     - 45.5%
   * - rex_engine/5_1_grt.odb (signed off)
     - 2026-12-24 20:59
     - 81.4% (x 20 to 40, y 200 to 220 um)
     - 68.8%
     - 51.8%
   * - trial-k/3_place.odb
     - 2026-12-25 23:24
     - 41.7% (x 20 to 40, y 180 to 200 um)
     - 35.1%
     - 2.5%
   * - trial-k/5_1_grt.odb
     - 2026-12-25 23:58
     - 51.4% (x 20 to 40, y 200 to 220 um)
     - 39.7%
     - 3.1%
   * - trial-j/5_1_grt.odb
     - 2026-12-25 17:59
     - 64.4% (x 140 to 160, y 220 to 240 um, the spine)
     - 39.8%
     - 2.6%

Most of the top's free rows lie in the south, north and spine strips, which hold little logic, so its densest
half begins near 3%. The densest tiles, taps left out:

.. list-table::
   :header-rows: 1

   * - engine-af0, after repair (5_1_grt)
     - engine-af0, placement
     - trial-k, after repair (5_1_grt)
     - trial-k, placement
   * - 84.3% at x 20, y 200 (186 um2 of rows, north edge)
     - 58.6% at x 80, y 100
     - 51.4% at x 20, y 200
     - 41.7% at x 20, y 180
   * - 81.4% at x 80, y 120
     - 58.1% at x 80, y 120
     - 51.3% at x 20, y 180
     - 41.4% at x 20, y 120
   * - 80.9% at x 80, y 100
     - 57.1% at x 20, y 200
     - 50.6% at x 20, y 120
     - 41.2% at x 20, y 80
   * - 71.4% at x 20, y 180
     - 56.2% at x 60, y 100
     - 50.3% at x 140, y 220 (the spine)
     - 39.9% at x 0, y 120
   * - 70.8% at x 20, y 160
     - 56.1% at x 20, y 140
     - 49.4% at x 20, y 240
     - 39.3% at x 20, y 100
   * - 70.5% at x 20, y 120
     - 55.8% at x 60, y 120
     - 46.9% at x 20, y 80
     - 38.8% at x 40, y 180

Tiles by share after repair (tiles with free rows, 66 in the engine and 224 in the top):

::

    engine-af0: 0-10% 21, 10-20% 8, 20-30% 4, 30-40% 4, 40-50% 1, 50-60% 10, 60-70% 10, 70-80% 5, 80-90% 3
    trial-k:    0-10% 146, 10-20% 22, 20-30% 23, 30-40% 19, 40-50% 10, 50-60% 4

The ceiling
-----------

The ceiling is 85%. The check judges the single densest tile, so we take the engine's single densest tile
after the global route's repair (84.3%, which the router cleared along with two full tiles at 81.4% and 80.9%)
and round it up to the next 5%, so that the engine passes its own check. A high percentile would have put the
ceiling at about 70%, where the densest tenth of the engine's free rows begins.

trial-k against the new ceiling
-------------------------------

The check passes on trial-k. It does not fail on either database:

::

    make check-density-cluster CHECKS_CLUSTER_ODB=.../trial-k/3_place.odb
    DENSITY PASS 224 tiles at most 85%, worst 41.7% at 20.0, 180.0 um

    make check-density-cluster CHECKS_CLUSTER_ODB=.../trial-k/5_1_grt.odb
    DENSITY PASS 224 tiles at most 85%, worst 51.4% at 20.0, 200.0 um

trial-j's global route, whose first detailed-route pass left 47,396 markers, passes as well (64.4% at the
spine, 60.1% at x 20 to 40, y 180 to 200 um). trial-k's densest tile after repair (51.4%) is below the share
at which the densest half of the engine's free rows begins (57.1%), so no ceiling taken from the engine can
fail trial-k, and one that did would fail most of the engine. By cell area the top's west strip is sparser
than the engine that routed cleanly on fewer layers. A count by cell centre on the same databases (a scratch
script, not part of the check, over tiles with at least 100 um2 of rows) gives the same order: at most 19.9
signal pins and 6.8 cells per um2 of free row in the engine after repair, against 13.8 and 4.6 in trial-k
after repair and 16.5 and 5.8 in trial-j. The
west strip's markers therefore do not come from local cell density. The other causes named in the record
"Top detailed route: the first pass, its cause and the fix" remain: pin access at the west edge's ports, the
strip's layer adjustment and its grid's via stacks.

The planted fault
-----------------

`make check-fault-density` on trial-k's databases still fails as intended:

::

    trial-k/5_1_grt.odb: DENSITY FAIL 1 of 224 tiles above 85%, worst 192.5% at 0.0, 60.0 um
    failed as expected (exit 1, '% at 0.0, 60.0 um')
    trial-k/3_place.odb: DENSITY FAIL 1 of 224 tiles above 85%, worst 190.0% at 0.0, 60.0 um
    failed as expected (exit 1, '% at 0.0, 60.0 um')

Not run
-------

The density targets were not run on their default databases (build/rex_cluster/6_final.odb and
build/rex_engine/6_final.odb) because no routed top exists. They were run with `CHECKS_CLUSTER_ODB` and
`CHECKS_ENGINE_ODB` set to the databases above. `make checks` and the other planted faults were not run. The
engine of engine-b2, which has no routed database, was not measured.
