Jedburgh-REX design review
==========================

Before design work began, the plan was reviewed from the requirements and the plan alone. The reviewers
worked concrete cases through it and reported only faults that they could show. The first nine rows below are
the findings of that review. A second reading of the plan found six more cases, and each of them held, so
they follow as rows 10 to 15. Rows 16 to 24 come from a review, from the requirements and the
specification alone, of the spine's second register stage, the top's clock balance and the hop-run miss on
crowded banks; the global route and clock figures that they name are those of the top's runs of
2026-12-25 (runs/cluster-spine.rst). Rows 25 to 32 come from a review of the second stage's pocket in the
channel west of column 2, again from the requirements and the specification alone, and rows 33 to 35 from
a reading of the closure plan (make signoff, the route probes and the pocket's floorplan) against the
requirements, the specification, the top's run record and the floorplan scripts. Rows 39 to 42 are cases of rate and matching that were worked through the built RTL after the engine's sign-off and are now bench runs. Rows 43 to 49 come from two reviews of the read ports' port-wide phases and the five-beat input queue, worked through the RTL and the bench with probes of the queue, the phases and the waits. Row 50 is a case of rate worked through the built RTL after that, now a bench run. No requirement was eased for any of them. Run names are those of the top-level
testbench (`rex_cluster_tb`, selected by `+test=`). Every run checks every record against the reference model
and, after draining, the counters of every engine that it used.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Seven flows put four slots on one port. At one hop per step those flows step eight cycles apart, and
       twelve at two hops, against the limit of seven.
     - serious
     - Two stepping slots per port, one in each phase of the loop. The port's standby slots are filled in
       advance, and one of them takes over a phase when its stepping flow has drained.
     - run `fairness`: one flow alone with two uncached hops a step, consecutive records at most seven
       cycles apart. Several flows sharing a port are not checked, because the step interval is not visible
       at the ports.
   * - 2
     - A waiting flow receives "abc" with TLAST and then "de" with TLAST. One end in the context cannot mark
       both, so the engine steps (c, d) across the boundary. An empty TLAST beat after every byte was consumed
       has no step to carry it.
     - serious
     - An end mark for every buffered byte (1,024 flops beside the byte buffer), and an end flag in the
       context for an empty TLAST beat.
     - run `messages`: short messages (one byte, odd and even lengths, an empty TLAST beat) queued in one
       region while the flow waits
   * - 3
     - Every default pointer leads to a start state and the shallow states sit in bank 0. Bank 0 takes 9/16 of
       the reads, the ports collide in 0.34 of cycles, and the engine falls to 0.83 steps per cycle.
     - serious
     - The bank is taken from the low three state bits, and an eight-word default-target cache (four
       start-state words, four recent targets) serves hops without a bank read.
     - runs `workload` and `seven_flows`, with one hop a step to hot targets that the cache holds, and run
       `crowded`, which puts every hop target in bank 0 and prints `FIGURE crowded_steps_per_cycle`
       (recorded, not under the goal)
   * - 4
     - At 618 x 412 um with 190 um engines and a 12 um spine, the south strip under the notch is 4 um wide,
       about 248 tracks for 370 match and event nets.
     - serious
     - The outline is sized from the stack under the notch (half the height holds the south strip, an engine
       and the spine), which gives 615 x 410 um with 104 x 182 um engines and 12 um strips.
     - the floorplan check (`scripts/check/floorplan.tcl`) of channel widths, and global-route overflow at
       the top, which has not been run yet
   * - 5
     - Taking a beat only when its engine has a credit puts the 256-entry steering lookup between
       `s_axis_tuser` and `s_axis_tready` in one cycle, about 0.5 ns of logic in 0.49 ns.
     - serious
     - A two-entry skid register at the ingress drives `s_axis_tready` from its not-full flop, and every
       top-level port is registered next to its pin.
     - the top's port budgets in sign-off timing, and run `stalls`, with back-to-back full beats into one
       engine's credit stall. The run fails at present on a fault of the match FIFO, described in
       *Jedburgh-REX specification*, section Verification.
   * - 6
     - Counters behind clock gates see no edge during reset and keep X. A beat offered as `rst_n` falls is
       taken by a hub already in reset. A beat taken just after release reaches an engine still in reset.
     - moderate
     - A reset holds its domain's clock gates open, the synchronizer output holds `s_axis_tready`,
       `m_axis_tvalid` and `apb_pready` low, and engines grant credits only after their own reset.
     - the four-state reset simulation in Icarus (not yet written), and run `resets`: each reset alone and
       both, at the minimum length, in mid-traffic, with an access in the first cycle after release
   * - 7
     - While engine 3 is disabled for a reload, its regions fill and its credits run out, and its next beat
       stalls the ingress for all engines. Flows saved mid-message resume with old states against new tables.
     - moderate
     - The hub drops and counts beats for a disabled engine, enabling an engine starts every flow at a message
       start with an empty region, and idle means no slot loaded, no byte buffered and the match FIFO empty.
     - run `reload`: one engine's tables are loaded and read back while two others carry traffic
   * - 8
     - At FLOWS = 16 the reset map sends tag 0x81 to context 16, which does not exist. At 48 the context store
       has 32 words and 1,024/48 bytes is not a whole number of words.
     - moderate
     - A context field of clog2(FLOWS) bits, reset mappings only below FLOWS, `fakeregfile_64x64` above 32
       contexts, and regions of floor(128/FLOWS) words.
     - CI lints the whole RTL at FLOWS of 16, 32 and 48 (`scripts/ci/elaborate.sh`)
   * - 9
     - Both ports finish a matching step in one cycle, about one cycle in five at full rate, but the FIFO
       takes one record and each event line counts one event.
     - moderate
     - The match FIFO takes two records a cycle, and the event outputs carry counts.
     - runs `messages` and `fairness`, with flows that match on every step, and the counter check at the end
       of every run
   * - 10
     - A flow's last bytes are already staged in its slot when an empty TLAST beat arrives. The mark lands
       beside the byte buffer, the slot never sees it, and the next message starts from a mid-message state.
       An end flag set while the flow is in a slot is lost when the slot is unloaded.
     - serious
     - The writer holds a late end while the flow's slot fetches, then marks the byte where it is (buffer or
       slot) or starts the slot's next step at a message start. A flow without a slot keeps a pending end in
       flops, which an unload cannot overwrite.
     - run `messages`: an empty TLAST beat at every distance from the message's last bytes
   * - 11
     - A disabled engine holds one odd byte of an unfinished message. No second byte or end can arrive, so
       the engine never becomes idle and every table access fails.
     - serious
     - Once a disabled engine has taken every complete step, it discards the remaining bytes and reports
       idle.
     - run `reload`: the engine is disabled in the middle of odd-length messages and must become idle
   * - 12
     - Four flows with endless streams keep their regions full and never give up their slots, so a fifth
       flow's short message waits for as long as they last.
     - serious
     - A stepping flow that has taken 64 turns of its read port (a step, and each hop read from a bank)
       gives way to a standby slot of its port that has work, and waiting flows are loaded in round-robin
       order.
     - run `fairness`: short messages on three contexts against four endless streams
   * - 13
     - `presetn` falls close to the `pclk` edge that raises a write request. The asynchronous reset clears
       some address and data flops but not the request, and the core performs a corrupted write.
     - serious
     - Every synchronous reset uses the synchronizer's output one flop later, so a register clears on one
       clock edge, and the direct output only holds the ports low. The request fields are set up a cycle
       before the request and are not reset.
     - run `resets`: `presetn` asserted in every `pclk` cycle of a register write, with the register read
       back afterwards
   * - 14
     - A tag is remapped to another rule group while its flow is idle, but the context store still holds the
       old group and its start state, so the next message runs against the old rules.
     - serious
     - The group travels with every beat, and the first step of each message takes its state from that
       group's start-state register.
     - run `messages`: one tag moved through all four groups while its engine stays enabled, and run
       `random` with tags in every group
   * - 15
     - Hops average one per step but come in runs (100 steps without a hop, then 100 with two). The engine
       falls to 0.81 steps per cycle.
     - serious
     - The read cycle compares the cached words with the slot's label and registers the results, so a
       cached hop costs no turn of the loop.
     - run `hop_runs`, which prints `FIGURE runs_steps_per_cycle`
   * - 16
     - The boundary budget's skew and on-chip-variation lines were 0.07 ns each. The balance keeps the flops
       within 50 ps of the latest but does not centre their mean, so a top flop may lie up to 50 ps from it,
       and the tree below the clock mux is about 1.0 ns on each side, so 5% each way costs about 0.1 ns.
       The south row's 580 um record run (0.4 to 0.5 ns estimated) may then not fit.
     - serious
     - The budget takes the worst case: 0.093 ns of skew and 0.105 ns of on-chip variation, which leaves
       0.40 ns (top to engine) and 0.47 ns (engine to top). The south row's record run is listed as at risk,
       with a relay register like the north row's as its fix if the route misses.
     - the top's global route on the balanced tree (worst paths of `u_engine_4`'s `match_` and of `in_data`
       into `u_engine_2` and `u_engine_4`), and our clock check, which prints the spread
   * - 17
     - The return paths' slacks (`in_credit` +363.2 ps, `cfg_idle` +312.9 ps into the west end) were
       measured before the balance, when the launching engine was clocked earlier than the top.
     - serious (open)
     - If they miss, a register on the idle path (round trip 6 to 7 cycles, under the 8 the register
       handshake allows) or on the credit path (9 to 10 cycles, 6.4 bytes a cycle against 1.7 needed).
     - the top's global route on the balanced tree
   * - 18
     - After the balance the port registers are clocked about 1.0 ns after the `clk` pin, and the port
       budgets do not say what clock they count from.
     - serious
     - The SDC counts every port's budget from the registers' mean clock arrival (`at_mean_arrival`), so the
       chip must deliver `clk` that much earlier than the data, and the hand-off gives the latency with the
       views.
     - sign-off's port budgets at SS and FF; the clock insertion in the integration notes
   * - 19
     - The balance and the engine taps are set at the slow corner only; the LVT chains may scale
       differently from the SLVT trees at FF.
     - minor (open)
     - Check the spread and the engine taps at FF as well.
     - our clock check at FF, and FF hold in flat timing
   * - 20
     - Hold on short paths after the balance: the hub's send stage into the first stage, and scan links
       across subtrees, each need the skew of up to 50 ps covered by buffers.
     - holds at a cost
     - Hold repair, with its buffers counted against the tile density ceiling (85%, from the engine's cleanly routed tiles; runs/tile-density.rst).
     - the clock-tree stage's hold figures and our density check
   * - 21
     - An eastern engine's enable rises in C+3 but falls in C+4, though both take the same path.
     - minor
     - The specification explains it: the hub raises the enable with CONTROL and lowers it a cycle later.
     - run `spine`
   * - 22
     - The second stage's window was given as x 290 to 310 um in one place and 320 to 340 um in another; the
       first would stand west of some of column 1's pins.
     - minor
     - One window, east of column 1's last pin.
     - the placement stage's log of each stage's window
   * - 23
     - The interface gives no outcome for an enable during a drain.
     - minor
     - A row in the interface's table of conflicts: the drain finishes, then the engine starts as enabled.
     - run `seven_flows`
   * - 24
     - A legal table may number every state after START into START's bank. One bank serves one read a cycle,
       so such a table allows at most 0.50 steps per cycle with one uncached hop a step, and 0.67 on the hop
       runs.
     - serious (open)
     - No state-to-bank mapping fixed in the engine removes it. Listed as a miss (one_bank_throughput); the
       bench holds it with table seeds 19 and 52 of `hop_runs`.
     - run `hop_runs` on the committed table seeds (tests/cases/hop_runs)
   * - 25
     - The pocket's rows, 9.5 um across, were fed by the one M5 pair of the top's 10.8 um pitch in the
       channel, leaving 4.6 to 4.9 um rail ends: about 3.3 times the rail drop of the engine's 5.4 um pitch,
       and the specification gave the top's cells no share of the drop below M7.
     - serious
     - A pair 1.6 um inside each halo (flow/cluster/pdn.tcl), so that no rail end exceeds about 3.3 um.
     - the top's IR run per rail, with the worst instance in the pocket's rows (not yet run)
   * - 26
     - The second segment, about 390 um from the pocket to column 4's far pin, was estimated at 0.35 ns
       against 0.402 ns without a measured rate; an earlier route read 1.1 to 1.4 ps/um, which would miss.
     - serious (holds on estimates)
     - Time it on the pocket floorplan's global route and extracted parasitics; fall back to another
       repeater or a wide-spaced M6 rule on the trunk.
     - slow-corner setup at `u_engine_4`'s `in_` and `cfg_` pins in the pocket trial's global route:
       +166.7 ps into `u_engine_4` (trial-g's global-route database of 2026-12-25 17:33, placement
       estimates for the wires, runs/cluster-pocket.rst); extracted figures not yet
   * - 27
     - Hold from the second stage to column 2's first pins (about 40 to 50 um) may take buffers at the net's
       root, which would add to the second segment's delay.
     - minor (open)
     - Hold repair only on the stubs to engines 2 and 7.
     - fast-corner hold at those pins, and the hold census (flow/cluster/hold_census.tcl) for buffers on
       the trunk
   * - 28
     - The pocket was said to hold 217 flops where the hub and spine table gives 229.
     - minor
     - The specification now says that the 217 broadcast flops stand in the pocket and the 12 single-engine
       flops are placed freely.
     - the placement stage's log (434 cells held in the pocket)
   * - 29
     - The spine's capacity was given as about 530 tracks in one place and 670 in another.
     - minor
     - One basis: 670 free tracks, about 570 after the router's adjustment of 0.15.
     - the box count (flow/cluster/box_count.tcl) and the global-route probe of the pocket trial
   * - 30
     - The south row's width, said to be 702.8 um, did not follow from the widths given.
     - minor
     - 704.5 um, with the west strip at its setting and the east strip at 12 um.
     - the floorplan stage's outline report (`2_1_outline`)
   * - 31
     - The top outline table gave three column widths for four columns, so it was dropped when rendered.
     - minor
     - Four widths.
     - a docutils parse of the specification with warnings as errors
   * - 32
     - The routing layers table left out the top's M1 and M2 rails and M5 and M6 straps.
     - minor
     - Added.
     - the grid stage's report and the layout picture
   * - 33
     - make signoff could not fit six hours: the engine's and the top's stages asked for 22 threads on 15
       cores, the top waited for the routed engine's final views, and the engine's detailed route took
       3 h 42 min beside the top's.
     - serious (open)
     - The engine's stages take 8 threads and the top's 7; the top runs on the engine's early views (its
       grid stage's abstract, its tree's timing models) up to its detailed route, and its ECO stops if the
       final abstract differs; the engine repairs hold to 15 ps before its route, so that its ECO has
       less to reroute.
     - the stage times of one make signoff run (times.txt of each build, runs/)
   * - 34
     - A probe of zero or ten passes can pass a database that the route stage fails, and the route stage
       once dropped the core clock's non-default rule (GRT-0273) without failing.
     - serious
     - The probe (flow/common/route_probe.tcl) is judged by the route stage's rule, no overflow and no rule
       dropped, and the route stage writes that verdict, which make signoff's summary counts.
     - the probe figures of each top placement trial, before and after repair, in runs/, and make signoff's
       summary
   * - 35
     - The new channels trip the floorplan's west-strip check (69.552 um against 70 um), and the pocket's
       rows need the top's grid up to M6.
     - minor
     - The west strip setting follows the channels (69.552 um); the pocket has rails, three M5 pairs and the
       M6 straps to M7.
     - the floorplan stage's outline report, the pocket's straps on the layout picture and its drop in the
       top's IR report (not yet run)
   * - 36
     - Every engine power and drop figure counted the kit's Liberty power of the twelve memories (39.2 mW an
       engine) on top of the specified 26.0 mW, which sign-off adds as each memory's fixed power: 74.7 mW an
       engine where the specification's basis gives 35.5 mW, and the regfile's drop four to five times too high.
     - serious
     - Sign-off and our own estimates read a run-time copy of each memory's Liberty with its internal and
       leakage power taken out (flow/common/macro_lib.py), whose timing equals the kit's; the regfile's denser
       straps, sized on the double-counted power, are dropped.
     - the engine's power and drop run on that basis (runs/power-basis.rst) and CI's macro-lib steps
   * - 37
     - The engine's worst drops were at row ends cut off by a macro's halo after the M5 lattice's last strap,
       whose rails were fed from one side only, with clock buffers on them.
     - serious
     - A strap pair just inside each such row end (flow/engine/pdn.tcl).
     - the drop estimate before the route (runs/power-basis.rst) and the rebuilt engine's sign-off drop
   * - 38
     - Both levels place their cells abutted, and their first detailed-route passes leave most of their
       markers on M2 to M4 (the engine 15,000 to 17,000 in 35 to 45 minutes, the top 36,000 to 47,000 in up
       to 2.5 hours on seven threads), where neighbouring cells' pins compete for access points.
     - serious (open)
     - Every cell is padded by one site on each side in each legalization and two in global placement. On
       the engine this took a quarter off the first pass's time and 6% off its markers, but left the M2
       end-of-line markers as they were, so the padding is not the whole remedy.
     - the first passes of engine-p1 and trial-l against engine-b2 and trial-k (runs/pin-access.rst)
   * - 39
     - Seven tags of one engine with full beats for random tags, one uncached hop a step: the writer wrote
       only its head beat, so a beat whose region was full held the other flows' beats and, through the
       credits, the hub's ingress (0.82 steps per cycle).
     - serious
     - Beats of different flows pass one another in the writer's queue, one flow's beats in order, and each
       phase of a read port can step any slot of its port.
     - `any_order` (0.992, 0.989 and 0.990 on the bench's three draws)
   * - 40
     - Hops in runs of 100 steps with two uncached hops each, seven tags: a two-hop step takes about six
       cycles, and a stepping slot alternates between its pair's two flows (0.75 to 0.77 steps per cycle).
     - serious
     - Each phase of a read port steps any slot of its port, taking the slot loaded first, and a slot gives
       way after 64 turns of the loop rather than 64 steps. The input queue holds five beats (row 44).
     - `hop_order` (0.866, 0.860 and 0.875 on the bench's three draws)
   * - 41
     - A second hop from START[1]'s word to group 0's start read the bank, because the start entries' flags
       were tied low (0.74 to 0.76 steps per cycle).
     - serious
     - The start entries form their flags at the fill.
     - `start_hops` (0.98 and 0.99)
   * - 42
     - A STEER write racing its tag's beats: every delivered beat overwrote the flow's group while earlier
       bytes were buffered, so one message was matched in two groups.
     - serious
     - The flow table gives every step of a message the group of the beat that carried its first byte.
     - `group_race`, `group_race_random`
   * - 43
     - Two lone flows loaded one on each read port, both in bank 0, lost every other read to a collision
       (group_race failed with 68 errors on an early state of the port-wide phases).
     - serious
     - A port that holds exactly one flow takes the next new flow, port 0 first, so two lone flows share
       the phases of one port.
     - `group_race`, `group_race_random`
   * - 44
     - Hops in runs with beats for random tags (hop_order seeds 15 and 21 of 25 further draws, 0.843 and
       0.845): two or three flows in their hop runs each held a beat for a full region in the writer's
       four-beat queue for about 50 cycles, while the other flows ran dry.
     - serious
     - The input queue holds five beats (INPUT_CREDITS = 5, six since row 50), and the label unit serves the
       standby slot that a port takes next ahead of refills.
     - `hop_order` seeds 1 to 28 read 0.859 to 0.899 (run outside the bench past seed 3)
   * - 45
     - A freed phase took the lowest slot with a label, so a flow that had just given way was loaded back
       ahead of older standby flows and stepped 96 times in a row.
     - serious
     - Each port keeps the load order of its four slots, and a freed phase takes the slot loaded first.
     - `give_way`
   * - 46
     - With hops left out of the turn count, a flow in a two-hop run kept its phase for 64 steps (384 cycles at
       six cycles a step), and no run failed but a rate.
     - minor
     - The count takes a turn for each hop read from a bank; give_way runs two uncached hops a step.
     - `give_way` (44 errors on a copy with hops left out of the count)
   * - 47
     - A phase change after a one-turn last step idled two cycles, against the specification's sentence that
       the new slot issues as the old one completes.
     - minor
     - The phase changes one cycle ahead, on the old slot's drained state of the next cycle. A new slot
       without a label still waits a turn (about one change in five in hop_order), which the specification
       now says.
     - port probe in bench builds (tb/rex_port_probe.sv), not a pass or fail check
   * - 48
     - At FLOWS = 32 and 48 a region holds two beats or one, and hops in runs with beats for random tags
       read 0.846 to 0.861 and 0.808 to 0.826 steps per cycle (0.849 to 0.869 and 0.832 to 0.839 with the
       six-beat queue of row 50).
     - moderate (open)
     - None yet. The built value is 16; the figures are in the specification, Number of flows.
     - `FLOWS=32` and `FLOWS=48` builds of `tb/run_bench.sh`, listed misses (bench/hop_order_flows)
   * - 49
     - The enable-in-drain case sent four beats beyond a full region, one short of the five-beat queue, so a
       new enable never met a full queue of old beats.
     - minor
     - The case sends as many beats as the queue holds.
     - `seven_flows` (run_enable_in_drain)
   * - 50
     - Hops in runs on a drawn engine, seven drawn contexts and 64 state numbers drawn at random, beats for
       random tags: 37 of 120 draws read 0.816 to 0.849 steps per cycle. Flows in their hop runs fill their
       regions and hold beats, and with them credits, in the five-beat queue while the other flows run dry.
     - serious (open)
     - The input queue holds six beats (INPUT_CREDITS = 6): 22 of the 120 draws stay below 0.85 (the lowest
       0.832), and hop_order seed 35 falls from at least 0.859 to 0.848. Letting flows with a held beat step
       first breaks the give-way bound of row 45, and kept within it leaves 41 and 40 draws below.
     - `hop_draw` seeds 23, 45 and 100 (0.847, 0.837 and 0.847 before, 0.866, 0.862 and 0.869 after);
       seeds 3, 25, 40, 59, 63 and 103 and `hop_order` seed 35 are listed misses (bench/hop_draw_rate)
