Engine ECO in two rounds
========================

engine-p1's whole sign-off run (2026-12-26 07:40, record "Pin access at both levels") failed setup at SS by
45.1 ps on 57 input-port endpoints and slew on four pins, with every other check passing but record. This record
finds the causes on engine-p1's own databases and tests the fixes on a copy of it, engine-p1e, which shares its
databases up to the first ECO round's reroute (5_4_reroute.odb, 2026-12-26 07:32). The stages after it ran in a
worktree at commit 3962b22 (the flow of engine-p1) with the ECO changes of commits f999e0e and e089c49 applied,
on cores 8 to 14 (`make -o 5_4_reroute.odb`, so that nothing before it was made again).

Why the port paths miss setup
-----------------------------

The worst path, read at sign-off's own SS and FF timing (parasitics/SS.spef and FF.spef of the sign-off run,
one corner a session as sign-off reads them):

::

    in_data[55] -> u_writer.entry_q[347]   SS setup  -45.1 ps   FF hold  +86.9 ps
    path: hold14775, hold7761, hold7717, hold7762, input229, hold7718 (fanout 4, one register
          of each write-buffer entry)

The five hold buffers carry 150 ps at SS while the path meets hold by 87 ps at FF: they were not needed on the
routed layout. They were put in by the clock-tree stage (hold7717 to hold7762) and the global-route stage
(hold14775), on estimated parasitics. On the clock-tree database (4_1_cts.odb), with the stage's own
placement estimates, the path of the next port bit, cfg_write_data[43] into u_control.write_data[43], read:

- the capture register's clock at 212.2 ps at FF against a mean of 178.9 ps (the leaf
  clkbuf_leaf_71_clk_regs alone 45.4 ps), where the routed tree clocks such registers near the mean;
- its eight hold buffers at 9.5 to 10.2 ps each at FF, about half of what each buffer of the routed string
  takes (14 to 28 ps), since the estimate puts the string's wires at half their routed load.

So the estimates asked for a hold delay that the routed layout did not need, and gave each buffer half its
routed delay, and both errors add buffers. The routed result is strings of up to ten buffers on one port wire:
cfg_write_data[40] into u_control.write_data[40] carried ten and met hold at FF by 74 ps while missing setup at
SS by 36 ps (engine-p1e after its second round without the new moves).

The first ECO round does not see this either. It repairs on extraction of the routed database but on
global-route estimates of every net that it reroutes, and the rerouted nets came out longer: its own view ended
at +0.1 ps (report 5_3_eco) and the final extraction read -44.4 ps (6_final).

Why the slew misses stayed
--------------------------

The ECO's repair_design prints EST-0027 (no estimated parasitics, wire-load models used): it times the routed
nets without their extraction, so it neither saw nor fixed the four pins that extraction put over 0.32 ns
(_44549_/B at 0.360 ns, driven by an AND3x1). The final stage's own report (6_final_electrical.rpt) lists the
same four pins as sign-off.

Smaller differences found on the way
------------------------------------

- The kit's technology LEF gives the vias no resistance, so the flow's extraction counted each via as a short;
  sign-off extracts with the cut resistances of the kit's wire estimates (setRC.tcl, 17.2 ohm on V1 to V3).
  With them the second round started at -47.2 ps where the final stage without them had read -44.4 ps.
- The ECO read its SDC before its parasitics, so the register whose arrival the port budgets count from was
  chosen on pin loads alone: 154.4 ps at FF against 158.9 ps for the one chosen on the extraction (engine-p1's
  route database, 5_3_eco_start.spef).

Fixes (commits f999e0e and e089c49)
-----------------------------------

- A second ECO round, 5_5_eco2, on the first round's rerouted database; the power ECO becomes 5_6_power.
- In each round, before the repair (flow/common/unbuffer.tcl): on each path that misses setup, one hold buffer
  a round is removed where the hold slack through its output at the fast corner, less the buffer's own delay
  there and the hold margin, stays positive; the paths of a round share no hold buffer. Where a string of hold
  buffers is shared by registers whose clocks differ, a register that misses setup is connected ahead of as many
  of them as its own hold slack allows, and a buffer left without a load is removed.
- After repair_design (flow/common/slew_drivers.tcl): the violators against the limit less the slew margin are
  read on the extraction, and each one's driver takes the next size of its own cell, or its SLVT flavour where
  there is no larger size; registers are left as they are.
- Cut resistances in every extraction of the flow (flow/common/cut_resistance.tcl), and the ECO reads its
  extraction before its SDC.

Results on engine-p1e
---------------------

.. list-table::
   :header-rows: 1

   * - stage ended (UTC)
     - what ran
     - start (extracted)
     - end of the round's repair (its own view)
     - final database (extracted)
     - sign-off
   * - 2026-12-26 07:21
     - engine-p1, first round only
     - -66.5 ps
     - +0.1 ps
     - -44.4 ps, 4 pins over the slew limit
     - setup -45.1 ps (57 endpoints), slew 4 pins
   * - 10:53
     - second round, without the new moves, cut resistances set
     - -47.2 ps
     - +5.0 ps (373 cells resized)
     - -36.4 ps (10 endpoints)
     - not run
   * - 11:54
     - second round with the hold buffers taken out
     - -47.2 ps
     - +1.6 ps (99 hold buffers removed, 129 nets routed again, no router violation)
     - -7.6 ps (1 endpoint), 4 pins over the slew limit
     - 12:03 to 12:35, SIGNOFF FAIL, 25 passed: setup -11.0 ps (5 endpoints, in_data[127] into
       u_writer.entry_q[419]), slew 4 pins (worst 0.360 ns), record (figures not recorded); hold +12.0 ps
   * - 12:31
     - probe of the round's session up to the router, on the database above
     - -10.7 ps
     - +5.1 ps: 8 more hold buffers removed, 1 register moved ahead of shared buffers; 7 slew drivers given
       the next size and 1 (OAI22x1, made in one size) its SLVT flavour
     - not routed
     - not run

The probe stopped before the router, so its figures are the round's own view, not an extraction. Each round
added no router violation. The second round took 28 minutes, most of it in the router's passes over the whole
database (about 21 GB).

The engine of the current flow (engine-h1)
------------------------------------------

engine-h1 is the engine of commit 93d439b (chains stitched by clock net, cells padded) from its floorplan to its
detailed route, in a worktree on cores 0 to 7 at eight threads, and from its first ECO round on with commit
e089c49 (the same worktree moved forward; no input of the earlier stages changed, so none ran again):

.. list-table::
   :header-rows: 1

   * - stage (2026-12-26, UTC)
     - setup WNS at SS
     - hold WNS
     - cells
     - notes
   * - detailed placement (10:00)
     - -88.0 ps (ideal clocks)
     - 
     - 38,847
     - 
   * - clock tree (10:03)
     - +13.2 ps
     - +5.8 ps
     - 42,748
     - 1,806 hold buffers (1,248 endpoints)
   * - global route (10:03 to 11:40)
     - -152.7 ps
     - -0.3 ps
     - 47,591
     - 3,988 hold buffers (4,789 endpoints), no overflow
   * - detailed route (11:40 to 13:51)
     - 
     - 
     - 
     - passes 13,006, 2,335, 1,798, 49, 1, 1, 0 markers; 2 h 11 min
   * - first ECO round (13:51 to 14:16)
     - -175.9 ps at its start, +0.2 ps on its own view at its end
     - +0.8 ps at its start
     - 47,494
     - 146 hold buffers removed (seven rounds, -175.9 to -45.0 ps), 22 slew drivers given the next size and 2
       made SLVT, 40 hold buffers added, 285 nets routed again, no router violation
   * - reroute (14:16 to 14:27)
     - 
     - 
     - 
     - no router violation
   * - second ECO round (14:27 to 14:51)
     - -10.6 ps at its start, +5.1 ps on its own view
     - +12.0 ps at its start
     - 47,480
     - 16 hold buffers removed, 6 slew drivers given the next size, 110 nets routed again, no router violation
   * - final database (14:55)
     - +4.8 ps extracted
     - +8.1 ps
     - 47,480
     - 4 pins over the 0.32 ns slew limit in the final stage's own report (below)

The first round started 110 ps worse than engine-p1's (-175.9 against -66.5 ps): the global-route stage's hold
repair, with 3,988 buffers, had left setup at -152.7 ps, and taking out the 146 buffers that the extraction did
not need brought back 131 ps of it before any other repair. The second round started at -10.6 ps, where
engine-p1e's started at -47.2 ps.

The four slew misses of the final database are not the ones of engine-p1. The worst, hold9344/A at 0.589 ns, is
a load of net aux_data[52]: an INVx6 whose own output slew is 36 ps drives two loads 56 um apart by their box
through 45 fF of wire, about four times the wire that the box needs, so the router took a long way round and the
wire's resistance, not the driver, sets the slew; hold9410/A (0.503 ns, aux_data[34]) is the same, and
cfg_read_data[50]'s D pin (0.429 ns) sits at the end of a 106 um wire from one BUFx5. Each of these drivers was
given the next size in each round (INVx4 to INVx6 over the two), which is not enough for a wire of that length;
such nets need a repeater or a shorter route, which the ECO does not yet make.

engine-h1's whole sign-off run (`signoff run signoff/rex_engine.toml -j 8 --record`, in the worktree with
build/rex_engine linked to engine-h1, cores 0 to 7, 14:58 to 15:34)::

    PASS  slack        36 of 36 items passed      setup +2.2 ps at SS (in_data[86] to u_writer.entry_q[378]),
                                                  hold +12.4 ps
    FAIL  electrical   7 of 13 items passed       slew: 4 pins over at SS, 3 at TT and FF
                                                  (worst hold9344/A 0.5887 ns, hold9410/A 0.5028 ns)
    PASS  ir           drop/VDD 0.42371 % (2.97 mV), drop/VSS 0.19486 %
    PASS  power        35.44 mW (workload, TT)
    PASS  gatesim 24 of 24, mutants 26 of 30 and 19 of 20, drc, lvs, equiv, rtl, bench and the rest
    SIGNOFF FAIL rex_engine (not signed off): 26 passed; failed: electrical; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

The worktree lies outside the project's parent folder, so the lock check found nothing to compare; record wrote
the run's 25 figures to runs/signoff.csv (committed with this record). Setup, which failed by 45.1 ps in
engine-p1's run, passes at every corner and mode.

Loads buffered where the wire sets the slew (engine-h2)
-------------------------------------------------------

The worst of engine-h1's four pins was read on its final database and extraction (6_final.odb, 6_final.spef)
with the kit's SS libraries and the sign-off SDC:

::

    net aux_data[52]   driver _67555_ INVx6 at (100.4, 199.1) um, output slew 36 ps
                       loads hold9344/A at (60.3, 183.5) um (0.589 ns), place5965/A at (100.5, 167.5) um
                       wire: M2 74.9 um, M3 139.1 um, M4 42.4 um, M5 5.4 um; 142 VIA23, 34 VIA34
    net net5414        driver place5415 BUFx5 at (72, 100) um, load cfg_read_data[50] D at (72, 206) um (0.429 ns)
    net _04562_        driver u_writer.entry_q[282] QN (SDFHx1), load u_writer.entry_q[416] SI 29 um away (0.339 ns)

The first net has 261 um of wire, most of it a staircase of M2 and M3 with 142 cuts, for pins whose box is 40 by
32 um: the wire's resistance sets the slew, and no driver size changes that. The second is a straight 106 um
wire, the third a register's output, which the ECO does not resize.

Fix (commit 5fc5111, flow/common/slew_drivers.tcl): the ECO reads the violators on the extraction as before. Where
the driver's own output slew is below half the load's, or the driver is a register, or a cell without a larger
size or faster flavour, the violating loads of the net move to a new net, driven by a BUFx4 placed half way
between the driver and the loads (legalized with the ECO's other new cells); both nets lose their wires and are
routed again. A driver that sets the slew itself is still given the next size. On a probe of engine-h1's final
database the rule put the four sign-off pins and seven marginal ones (288 to 313 ps, within the 10% margin) on
nine buffers.

Build engine-h2 is a copy of engine-h1 up to its detailed route (5_2_route.odb of 13:51), taken on from the
first ECO round by the flow of commit 5fc5111, in a worktree at that content, on cores 0 to 7 (`make -o
5_2_route.odb engine-gds engine-views`, 2026-12-26 16:13 to 17:25):

.. list-table::
   :header-rows: 1

   * - stage (times UTC)
     - start setup / hold
     - slew repair
     - hold buffers removed
     - nets routed again
     - end
   * - 5_3_eco (16:13 to 16:39)
     - -175.9 / +0.8 ps
     - 16 loads buffered, 10 drivers upsized, 2 made SLVT
     - 146
     - 299, 0 router violations
     - +0.2 ps on its view
   * - 5_4_reroute (to 16:52)
     -
     -
     -
     -
     - 0 violations
   * - 5_5_eco2 (16:52 to 17:18)
     - -10.9 / +8.1 ps
     - 1 load buffered (_54149_/B, behind an OAI22x1), 1 driver upsized
     - 15
     - 34, 0 router violations
     - +5.1 ps on its view
   * - 6_final (to 17:21), GDS and views (to 17:25)
     -
     -
     -
     -
     - setup +5.8 ps, hold +8.1 ps, no pin over the slew limit in 6_final_electrical.rpt

The first round's loads over the limit (less the 10% margin) at its start were 20, all taken as wire-driven:
hold9344/A (633 ps, driver at 113 ps), hold9327/A, hold9410/A, cfg_read_data[50]'s D pin, three write-data pins
of the second map table's memory (456 to 473 ps behind BUFx buffers of the global route's repair) and
scan links behind registers among them.

engine-h2's whole sign-off run (`signoff run signoff/rex_engine.toml -j 8 --record`, in the project's own tree
at commit 5fc5111 with build/rex_engine linked to engine-h2, cores 0 to 7, 17:25 to 17:59)::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed     slew: 0 pins over; worst _54021_/B 0.2855 ns at SS
    PASS  slack        36 of 36 items passed     setup +4.9 ps at SS (in_data[0] to u_writer.entry_q[292]),
                                                 hold +12.5 ps
    PASS  ir           drop/VDD 0.42371 % (2.97 mV at clkbuf_macro_6), drop/VSS 0.19486 % (at most 0.6)
    PASS  power        35.44 mW (workload, TT; memories on the specified basis, an estimate)
    PASS  gatesim 24 of 24, mutants 86.7 % (26 of 30) and 95 % (19 of 20), drc, lvs, equiv, rtl, bench,
          routing, macros and the rest
    SIGNOFF PASS rex_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The signed-off engine, drawn from its final database by `make engine-layout-picture` (flow/common/layout_picture.py;
M2 blue, M3 red, M4 orange, M5 green, M6 purple, memories dark):

.. image:: engine-signed-off.png
   :alt: engine-h2's final layout: the M5 lattice and M6 straps over the core, the banks down both sides

This is the first SIGNOFF PASS of the engine of af0abf1. Its 25 figures were written to runs/signoff.csv by the
run and are committed with this record.

Not done here
-------------

engine-p1e is not the engine of the current flow (its chains are stitched by placement, as before commit
84e1407) and was not taken through a third round. engine-h2 was not built from its floorplan in one run: its
stages to the detailed route are engine-h1's (commit 93d439b), the rest commit 5fc5111's; the commits between
the two change only the stages from the ECO on. The causes above also mean that the clock-tree and global-route stages put in more
hold buffers than the routed engine needs; changing those stages' estimates has not been tried.
