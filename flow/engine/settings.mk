# rex_engine settings, by stage

# Synthesis
ENGINE_SYNTH_TOP := rex_engine
ENGINE_SYNTH_BLACKBOXES :=
ENGINE_SYNTH_CLOCK_PS := 1000
# abc_delay.script (map for delay) placed 30 ps worse with the same RTL
ENGINE_SYNTH_ABC_SCRIPT := flow/synth/abc_speed.script

# Floorplan
# The core is sized from the scan netlist's cell area, grown by the clock tree
# and repair, so that the final utilization lands at the target.
ENGINE_FLOOR_UTILIZATION := 0.53
# The floorplan check's tolerance on the target, 2 points
ENGINE_FLOOR_UTILIZATION_TOLERANCE := 0.02
ENGINE_FLOOR_GROWTH := 1.12
ENGINE_FLOOR_ASPECT := 1.75
ENGINE_FLOOR_MARGIN := 1.08
ENGINE_FLOOR_HALO := 2.16
ENGINE_FLOOR_CHANNEL := 10.8
# About 250 north pins over the front-end memories: the first global route
# overflowed 1,007 times in the gcells over them, where only M5 was left.
ENGINE_FLOOR_PIN_BAND := 8.64
ENGINE_FLOOR_NORTH_PINS := in_* cfg_* clk rst_n scan_*
ENGINE_FLOOR_SOUTH_PINS := match_* evt_*
ENGINE_FLOOR_PIN_LAYER := M5

# Scan
ENGINE_SCAN_CHAINS := 2
ENGINE_SCAN_EN_FREE := 1
ENGINE_SCAN_ENABLE := scan_en
ENGINE_SCAN_IN := scan_in
ENGINE_SCAN_OUT := scan_out
ENGINE_SCAN_NO_END :=
ENGINE_SCAN_PORT_BUFFER := BUFx4_ASAP7_75t_L

# Power grid
# Over the logic, M5 straps every 5.4 um leave 93% of the M5 tracks to the
# crossbar; at 10.8 um the estimated drop was 1.7 times larger.
ENGINE_PDN_TAP_DISTANCE := 25
ENGINE_PDN_M5_PITCH := 5.4
ENGINE_PDN_M5_MACRO_PITCH := 2.16
# Macros whose straps run at a finer pitch, with a twin beside each after
# the route (flow/engine/power_eco.tcl). The context store's 6.08 um regfile
# needed both while its power was counted with the kit's Liberty power on top
# of the specified 1.5 mW (10.1 mV, then 4.21 mV at its centre); on the
# specified power alone it dropped 0.57 mV with straps at 1.08 um, so no
# macro is named and the M5 tracks over it return to the crossbar.
ENGINE_PDN_DENSE_MACROS :=
ENGINE_PDN_M5_DENSE_PITCH := 1.08
# Rows beside a macro whose end lies more than this beyond the lattice's last
# M5 pair get a pair of their own just inside the end (flow/engine/pdn.tcl)
ENGINE_PDN_ROW_END_REACH := 1.35
ENGINE_PDN_M6_PITCH := 4.32

# Placement
ENGINE_PLACE_DENSITY := 0.60
# Two free sites on each side of a cell in global placement and one in every
# legalization. Abutted, the engine's first detailed-route pass left 16,915
# markers, most of them end-of-line keep-out and spacing on M2, where
# neighbouring cells' pins compete for access points.
ENGINE_PLACE_PAD_GLOBAL := 2
ENGINE_PLACE_PAD_DETAIL := 1
ENGINE_PLACE_REMOVE_BUFFERS := 1
ENGINE_PLACE_PORT_BUFFER := BUFx4_ASAP7_75t_L

# Clock tree
# The SRAMs' clock pins are hung on the register tree's leaves. Clock wires
# are estimated on M5, which the tree's upper levels use. SLVT buffers took
# the registers' mean latency from 328 to 286 ps, and with it the on-chip
# variation that hold repair has to cover.
ENGINE_CTS_DETACH_MACROS := fake*
ENGINE_CTS_WIRE_LAYER := M5
ENGINE_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
ENGINE_CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
ENGINE_CTS_SETUP_MARGIN := 10
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
ENGINE_CTS_HOLD_MARGIN := 10
ENGINE_CTS_SCAN_HOLD_MARGIN := 2
ENGINE_CTS_MAX_UTILIZATION := 70

# Routing
# Signals on M2 to M5 (M1 for pin access only), the clock on M4 and M5
ENGINE_ROUTE_SIGNAL_LAYERS := M2-M5
ENGINE_ROUTE_CLOCK_LAYERS := M4-M5
ENGINE_ROUTE_ADJUSTMENT := 0.25
ENGINE_ROUTE_MACRO_EXTENSION := 2
ENGINE_ROUTE_REPAIR := 1
# No incremental global routing in the repair: on the six-beat queue's engine
# (engine-q1) the incremental router stopped on GRT-0228 (an edge usage of
# 65,534) in the first setup repair pass, and without the SI pins in the
# functional pass it had stopped on GRT-0183 (engine-h4). The full pass after
# the repair routes every net again.
ENGINE_ROUTE_REPAIR_INCREMENTAL := 0
ENGINE_ROUTE_SETUP_MARGIN := 5
# Hold is repaired to the ECO's 12 ps and the 3 ps within which the scan
# links' global-route estimate met extraction for 99 in 100 links (engine-h1);
# the ECO rounds repair what extraction finds under 12 ps. On engine-n1's
# clock-tree database 18 ps took 4,750 buffers (346 um2), 15 ps 2,283.
ENGINE_ROUTE_HOLD_MARGIN := 15
# The scan links (SI pins) are repaired in the functional pass at its margin.
# Apart from it, the functional pass needed 213 buffers instead of 3,988, but
# the scan pass gave up after four (RSZ-0064) and left 1,714 links under
# 15 ps (engine-h5).
ENGINE_ROUTE_SCAN_APART := 0
ENGINE_ROUTE_SCAN_HOLD_MARGIN := 15
ENGINE_ROUTE_ITERATIONS := 64
ENGINE_ROUTE_CONGESTION_ITERATIONS := 50
ENGINE_ROUTE_OVERFLOW_LIMIT := 0

# ECO on the routed database
# Slew, setup and hold repair on extracted parasitics; the nets that it
# touches are routed again. The hold margin covers flat timing, which read
# hold 4 to 6 ps worse inside a block than the block alone, and sign-off's
# own extraction (-6.8 ps at FF where the flow read -4.2 before this stage).
# The slew margin (percent) covers the fast corner's extraction in sign-off.
ENGINE_ECO_SETUP_MARGIN := 0
ENGINE_ECO_HOLD_MARGIN := 12
ENGINE_ECO_SLEW_MARGIN := 10
# The libraries' max_transition (320 ps), which sign-off's slew check holds
ENGINE_ECO_SLEW_LIMIT := 320
# The buffer that takes a net's violating loads where the slew comes from the
# wire or from a driver that cannot grow (flow/common/slew_drivers.tcl)
ENGINE_ECO_SLEW_BUFFER := BUFx4_ASAP7_75t_L
# The second round's setup margin covers the detailed routes of the nets that
# it reroutes, which it sees only as global-route estimates.
ENGINE_ECO2_SETUP_MARGIN := 5

# Threshold swap on the routed database
# Logic cells on paths under the setup margin take their SLVT flavour, which
# leaves every wire in place. The second ECO round's view read +7.1 ps on the
# repaired engine, its final extraction -2.1 ps; a swap is undone where it
# takes hold below the ECO's hold margin.
ENGINE_SWAP_SETUP_MARGIN := 5
ENGINE_SWAP_HOLD_MARGIN := 12
ENGINE_SWAP_ROUNDS := 6

# Final database
# Each row is filled with fillers of its own threshold flavour.
ENGINE_FINISH_FILLERS := $(foreach t,$(KIT_VT_TAGS),FILLERxp5_ASAP7_75t_$(t) FILLER_ASAP7_75t_$(t))

# Views
# The abstract blocks M1 to M5 whole, the engine's signal layers. On M6, its
# supply layer, it keeps only the straps as supply pins, so that the top can
# route across the engines between them.
ENGINE_VIEW_OPEN_LAYER := M6
