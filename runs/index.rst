Runs
====

One row for each run that decided something. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
the macros' 10% derate and 30 ps of uncertainty, from the project's SDC; placement runs have ideal clocks, so hold
is not measured before the clock tree. Nothing has been routed yet, so overflow and DRC are not measured. Area is
the die.

.. list-table::
   :header-rows: 1

   * - run (2026-12-23, UTC)
     - level
     - stage reached
     - WNS ps
     - TNS ns
     - hold
     - overflow
     - DRC
     - area um
     - record
   * - 17:32
     - engine
     - detailed placement
     - -118.6
     - -168.7
     - not run
     - not run
     - not run
     - 123.6 x 216.0
     - engine-reset-pin.rst
   * - 17:50
     - engine
     - generic synthesis at 16, 32, 48 flows
     - 
     - 
     - 
     - 
     - 
     - 
     - flows-trial.rst
   * - 18:38
     - engine
     - detailed placement
     - -84.2
     - -81.3
     - not run
     - not run
     - not run
     - 121.4 x 211.7
     - engine-reset-pin.rst
   * - 19:18
     - engine
     - detailed placement
     - -69.6
     - -22.5
     - not run
     - not run
     - not run
     - 121.8 x 211.7
     - engine-reset-pin.rst
   * - 19:39
     - engine
     - detailed placement
     - -40.0
     - -1.0
     - not run
     - not run
     - not run
     - 120.5 x 209.5
     - engine-reset-pin.rst
   * - 21:26
     - engine
     - detailed placement
     - +18.0
     - 0.0
     - not run
     - not run
     - not run
     - 120.96 x 211.68
     - engine-reset-pin.rst
   * - 21:51
     - top
     - detailed placement
     - -149.9 (functional), -489.3 (scan enable timed)
     - -10.8
     - not run
     - not run
     - not run
     - 704.70 x 469.80, notch 234.90 x 234.90
     - cluster-placed.rst
