# rex_cluster, floorplan to placement

CL ?= build/rex_cluster

# Inputs
CLUSTER_NETLIST ?= $(CL)/synth/1_synth.v
CLUSTER_SDC ?= constraints/rex_cluster.sdc
# The engine's early views (from its power grid and clock tree stages) serve
# the top up to its detailed route; its ECO and everything after it take the
# final views of the routed engine.
CLUSTER_ENGINE_LEF ?= $(E)/views/early/rex_engine.lef
CLUSTER_ENGINE_LIB ?= $(E)/views/early/rex_engine_slow.lib

# Floorplan
# Strips and the spine are the only room for the top's own cells. The
# outline follows from them and from the engine's abstract.
CLUSTER_FLOOR_SOUTH_ROW := 5
CLUSTER_FLOOR_NORTH_ROW := 3
CLUSTER_FLOOR_SOUTH_STRIP := 12
CLUSTER_FLOOR_SPINE := 11
# The west strip holds the hub, the merger and the register block. At 50 um
# the hub's densest 20 um tile reached 89%; about 70 um serves. It takes
# what the channels leave: with the stage's channel at 27 steps of the
# 0.432 um engine grid and the other three at the 2.16 um minimum, that is
# 69.552 um.
CLUSTER_FLOOR_WEST_STRIP := 69.552
CLUSTER_FLOOR_EAST_STRIP := 12
CLUSTER_FLOOR_CHANNEL_MIN := 2.16
CLUSTER_FLOOR_CHANNEL_MAX := 12
# The spine's second register stage stands off the spine's through path, in
# the channel west of engine column 2 (counted from 0), widened for it, in
# rows up to 20 um north and south of the spine. In the spine itself the
# stage's 434 cells, hold and repair buffers had left 208 of the 216
# congested gcells of a global-route probe (runs/cluster-spine.rst).
CLUSTER_FLOOR_STAGE_COLUMN := 2
CLUSTER_FLOOR_STAGE_CHANNEL := 11.664
CLUSTER_FLOOR_POCKET_DEPTH := 20
CLUSTER_FLOOR_HALO := 1.08
CLUSTER_FLOOR_MARGIN := 1.08
CLUSTER_FLOOR_TAP_DISTANCE := 25
CLUSTER_FLOOR_SPINE_PINS = $(ENGINE_FLOOR_NORTH_PINS)

# Pins
CLUSTER_FLOOR_PINS_INGRESS := s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser* s_axis_tkeep* s_axis_tdata*
CLUSTER_FLOOR_PINS_CORE := clk rst_n
CLUSTER_FLOOR_PINS_TEST := test_clk test_mode scan_en scan_in* scan_out*
CLUSTER_FLOOR_PINS_MATCH := m_axis_tvalid m_axis_tready m_axis_tdata*
CLUSTER_FLOOR_PINS_APB := pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* apb_pwdata* apb_prdata*
CLUSTER_FLOOR_PINS_WEST_LAYER := M4
CLUSTER_FLOOR_PINS_SOUTH_LAYER := M5
CLUSTER_FLOOR_PINS_PITCH := 0.768
CLUSTER_FLOOR_PINS_GAP := 4.32
CLUSTER_FLOOR_PINS_CORNER := 2.16

# Scan
# The scan enable is timed and buffered in the flow, like any other input.
# Only the reset synchronizers' flops with an asynchronous reset stay off the
# chains. The APB flops form a segment of their own between lockup latches.
CLUSTER_SCAN_EN_FREE := 1
CLUSTER_SCAN_IN := scan_in
CLUSTER_SCAN_OUT := scan_out
CLUSTER_SCAN_PLAIN := *_reset_sync.meta* *_reset_sync.released*
CLUSTER_SCAN_NO_END := *_sync.meta*
CLUSTER_SCAN_SEGMENT_CLOCKS := pclk
CLUSTER_SCAN_LOCKUP := DLLx1_ASAP7_75t_L
CLUSTER_SCAN_PORT_BUFFER := BUFx4_ASAP7_75t_L
CLUSTER_SCAN_ENGINE_REPORT ?= build/rex_engine/reports/3_2_chains.rpt

# Power grid
# Bumps on a 50 um grid with none within 25 um of the notch. M8 and M9 carry
# power only, and no strap is wider than the kit's 2 um.
CLUSTER_PDN_BUMP_PITCH := 50
CLUSTER_PDN_BUMP_KEEPOUT := 25
CLUSTER_PDN_BUMP_PAD := 16
# The straps stop this far from the engines (flow/cluster/pdn.tcl): a row
# inside the rows' halo, so that they reach the rails of the rows beside
# the engines.
CLUSTER_PDN_MACRO_HALO := 0.81
# M5 pairs at the engine's pitch. At twice it (10.8 um) a cell in the middle
# of a bay sees about 1.8 times the resistance to a strap (the power grid
# document), and a whole sign-off run of commit e510395 read 2.055% of drop
# on VSS, against 1.8%, at a clock buffer of the spine in such a place.
CLUSTER_PDN_M5_PITCH := 5.4
# The engines' edges fall at 0.216, 0.432, 1.296, 2.376, 2.592, 3.456,
# 3.672, 4.536 and 4.752 um past a multiple of 5.4 from the core's west
# edge. pdngen runs a pair that straddles an edge over the whole column of
# engines (as it did at offsets 2.7 and 0), so the pairs stand in the widest
# gap, 0.37 um and more from every edge; the grid stage fails on an M5 strap
# over an engine.
CLUSTER_PDN_M5_OFFSET := 1.728
CLUSTER_PDN_M5_ROW_END_REACH := 1.35
CLUSTER_PDN_M6_PITCH := 4.32
CLUSTER_PDN_M7_WIDTH := 0.544
CLUSTER_PDN_M7_PITCH := 10.8
CLUSTER_PDN_M8_WIDTH := 1.6
CLUSTER_PDN_M8_PITCH := 8
CLUSTER_PDN_M9_WIDTH := 1.6
CLUSTER_PDN_M9_BAND := 4
CLUSTER_PDN_M9_BAND_PITCH := 4

# Placement
# The west strip holds nearly all of the top's logic (6,700 of 7,650 um2 of
# cells in trial-j), and at a target density of 0.60 the placer packed its
# 20 um tiles up to 60% along x 20 to 40 um and left its east side nearly
# empty. The first detailed-route pass of that placement left 47,396
# markers, nearly all of them from the router's tiles west of x = 140 um
# (runs/cluster-detail-route.rst); at 0.40 the strip's logic spreads over
# its width.
CLUSTER_PLACE_DENSITY := 0.40
# Two free sites on each side of a cell in global placement and one in every
# legalization, for pin access on M1 and M2 between neighbours; the first
# detailed-route passes of abutted placements left most of their markers on
# M2 to M4 (end-of-line keep-out, shorts, spacing).
CLUSTER_PLACE_PAD_GLOBAL := 2
CLUSTER_PLACE_PAD_DETAIL := 1
CLUSTER_PLACE_REMOVE_BUFFERS := 1
CLUSTER_PLACE_PORT_BUFFER := BUFx4_ASAP7_75t_L
CLUSTER_PLACE_BROADCAST_PINS := in_* cfg_*
CLUSTER_PLACE_SPINE_STAGE_WIDTH := 40
CLUSTER_PLACE_SPINE_REPEATER := BUFx4_ASAP7_75t_L
CLUSTER_PLACE_SPINE_REPEATER_WIDTH := 20
CLUSTER_PLACE_SPINE_EDGE_ROWS := 6
CLUSTER_PLACE_INGRESS_CELLS := u_ingress.*
# The merger and the APB front below the ingress band, toward the match and
# APB pins; the register block above the band, between the relays, less the
# cells that only the south row's event strobes reach within three register
# stages (their counters), which join the merger below the band
CLUSTER_PLACE_SOUTHWEST_CELLS := u_merger.* u_apb_front.*
CLUSTER_PLACE_NORTHWEST_CELLS := u_regs.*
CLUSTER_PLACE_NORTHWEST_FREE :=
CLUSTER_PLACE_ROW_SOURCE_PINS := evt_*
CLUSTER_PLACE_ROW_STAGES := 3
# The first registers that the south row's strobes and match buses reach
# (strobe registers, then merger buffers) at the foot of the box below the band
CLUSTER_PLACE_ROW_FOOT_PINS := evt_* match_*
CLUSTER_PLACE_MAX_DISPLACEMENT := 100
CLUSTER_PLACE_RELAY_CELLS := g_match*.g_relay.*
CLUSTER_PLACE_RELAY_HEIGHT := 20
CLUSTER_PLACE_CLOCK_MUX_NETS := core_clock apb_clock

# Threads
# In make signoff the top's stages run beside the engine's, which take eight:
# seven here keep the two chains within the machine's fifteen cores. Like
# every thread count it is fixed, so that a run repeats.
CLUSTER_THREADS := 7
CL_OPENROAD = openroad -no_init -no_splash -threads $(CLUSTER_THREADS) -exit

CL_SCRIPTS := flow/common/open.tcl flow/common/report.tcl flow/common/checks.tcl flow/cluster/rows.tcl
CL_VIEWS = $(CLUSTER_ENGINE_LEF) $(CLUSTER_ENGINE_LIB)
CL_ENV = $(call level_env,CLUSTER_) KIT_THREADS=$(CLUSTER_THREADS) DESIGN=rex_cluster SDC=$(CLUSTER_SDC) \
  ENGINE_EARLY_DERATE=$(CLUSTER_ENGINE_EARLY_DERATE) \
  ENGINE_LEF=$(CLUSTER_ENGINE_LEF) ENGINE_LIB=$(CLUSTER_ENGINE_LIB) \
  FLOW_DIR=$(CURDIR)/flow REPORT_DIR=$(CL)/reports

# $(1) stage, $(2) input, $(3) script, $(4) settings prefixes, $(5) more inputs
define cluster_stage
$(CL)/stamps/$(1): $(2) $(CL_VIEWS) FORCE
	@printf '%s\n' $$(call settings,KIT_ CLUSTER_THREADS CLUSTER_SCAN_EN_FREE CLUSTER_ENGINE_EARLY_DERATE $(4)) \
	  | $$(STAMP) $$@ $(2) $(3) $(5) $$(CLUSTER_SDC) $$(CL_VIEWS) $$(CL_SCRIPTS)

$(CL)/$(1).odb: $(CL)/stamps/$(1)
	@echo "$(1): rex_cluster"
	@$$(call logged,$(CL)/logs/$(1).log, env $$(CL_ENV) INPUT=$(2) OUTPUT=$$@ $$(CL_OPENROAD) $(3))
	@cat $(CL)/reports/$(1).rpt
endef

$(eval $(call cluster_stage,2_1_floorplan,$(CLUSTER_NETLIST),flow/cluster/floorplan.tcl,CLUSTER_FLOOR_))
$(eval $(call cluster_stage,2_2_engines,$(CL)/2_1_floorplan.odb,flow/cluster/engines.tcl,CLUSTER_FLOOR_))
$(eval $(call cluster_stage,2_3_pins,$(CL)/2_2_engines.odb,flow/cluster/pins.tcl,CLUSTER_FLOOR_))
$(eval $(call cluster_stage,2_4_pdn,$(CL)/2_3_pins.odb,flow/cluster/pdn.tcl,CLUSTER_PDN_ CLUSTER_FLOOR_))
$(eval $(call cluster_stage,2_5_scan,$(CL)/2_4_pdn.odb,flow/cluster/scan_swap.tcl,CLUSTER_SCAN_))

# The floorplan's database is that of its last step.
$(CL)/2_floorplan.odb: $(CL)/2_5_scan.odb
	cp $< $@

$(eval $(call cluster_stage,3_1_global,$(CL)/2_floorplan.odb,flow/cluster/global_place.tcl,CLUSTER_PLACE_ CLUSTER_FLOOR_))
$(eval $(call cluster_stage,3_2_chains,$(CL)/3_1_global.odb,flow/cluster/scan_chains.tcl,CLUSTER_SCAN_,$(CLUSTER_SCAN_ENGINE_REPORT)))
$(eval $(call cluster_stage,3_2_resize,$(CL)/3_2_chains.odb,flow/cluster/resize.tcl,CLUSTER_PLACE_,flow/cluster/spine_repeaters.tcl))
$(eval $(call cluster_stage,3_3_detail,$(CL)/3_2_resize.odb,flow/cluster/detail_place.tcl,CLUSTER_PLACE_))

# The placement's database is that of its last step.
$(CL)/3_place.odb: $(CL)/3_3_detail.odb
	cp $< $@

# Layout picture of the placed top
$(CL)/reports/3_3_detail.png: $(CL)/3_3_detail.odb flow/common/picture.tcl flow/common/picture.py
	@$(call logged,$(CL)/logs/picture.log, \
	  mkdir -p $(CL)/work \
	  && env INPUT=$< SHAPES=$(CL)/work/picture.txt $(CL_OPENROAD) flow/common/picture.tcl \
	  && $(PYTHON_EXE) flow/common/picture.py $(CL)/work/picture.txt $@ 480)
	@echo "picture: $@"

# The detailed router's markers: a census by type, layer, 20 um region and
# source objects, and a picture of the markers over the routed layout.
# DRC names the marker file (5_2_first_drc.rpt of a first pass, the route
# stage's own, or one later pass's 5_2_route_drc.rpt-N.rpt).
DRC ?= $(CL)/reports/5_2_first_drc.rpt
.PHONY: cluster-drc-census
cluster-drc-census:
	@mkdir -p $(CL)/work
	$(PYTHON_EXE) flow/common/drc_census.py $(DRC) $(DRC).census.txt $(CL)/work/markers.txt
	env INPUT=$(CL)/5_1_grt.odb SHAPES=$(CL)/work/drc_shapes.txt $(CL_OPENROAD) flow/common/picture.tcl > $(CL)/logs/drc_picture.log
	cat $(CL)/work/drc_shapes.txt $(CL)/work/markers.txt > $(CL)/work/drc_picture.txt
	$(PYTHON_EXE) flow/common/picture.py $(CL)/work/drc_picture.txt $(DRC).png 640
	@head -40 $(DRC).census.txt

# Picture of a whole routed (or partly routed) top, e.g.
# make cluster-layout-picture LAYOUT_STAGE=5_2_first
LAYOUT_STAGE ?= 6_final
.PHONY: cluster-layout-picture
cluster-layout-picture:
	@mkdir -p $(CL)/work $(CL)/reports
	env INPUT=$(CL)/$(LAYOUT_STAGE).odb OUTPUT=$(CL)/work/$(LAYOUT_STAGE)_layout.def \
	  $(CL_OPENROAD) flow/common/write_def.tcl > $(CL)/logs/layout_picture.log
	$(PYTHON_EXE) flow/common/layout_picture.py $(CL)/reports/$(LAYOUT_STAGE)_layout.png 640 \
	  $(CL)/work/$(LAYOUT_STAGE)_layout.def $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(CLUSTER_ENGINE_LEF)
	@echo "picture: $(CL)/reports/$(LAYOUT_STAGE)_layout.png"

.PHONY: cluster-floorplan cluster-place cluster-picture
cluster-floorplan: $(CL)/2_floorplan.odb
cluster-place: $(CL)/3_place.odb
cluster-picture: $(CL)/reports/3_3_detail.png

# A script of one's own on a stage's database, e.g.
# make cluster-run STAGE=3_3_detail SCRIPT=/tmp/paths.tcl
.PHONY: cluster-run
cluster-run:
	env $(CL_ENV) INPUT=$(CL)/$(STAGE).odb OUTPUT=/dev/null $(CL_OPENROAD) $(SCRIPT)

# ---------------------------------------------------------------------------
# rex_cluster, clock tree to GDS

# Clock tree
# The engines' clock pins are taken off the tree and hung on a trunk of their
# own from the clock mux along the spine (flow/cluster/engine_clock.tcl); the
# register tree gets one shared delay chain behind the mux instead of the
# builder's separate chains for its register and clock-gate parts.
CLUSTER_CTS_DETACH_MACROS := rex_engine
CLUSTER_CTS_ENGINE_TRUNK := 1
CLUSTER_CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
CLUSTER_CTS_TRUNK_CHAIN_BUFFER := BUFx12f_ASAP7_75t_SL
CLUSTER_CTS_TRUNK_STEP := 70
CLUSTER_CTS_TRUNK_MARGIN := 10
CLUSTER_CTS_WIRE_LAYER := M5
CLUSTER_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
CLUSTER_CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLUSTER_CTS_SETUP_MARGIN := 10
CLUSTER_CTS_HOLD_MARGIN := 10
CLUSTER_CTS_SCAN_HOLD_MARGIN := 2
CLUSTER_CTS_MAX_UTILIZATION := 70
# Balance after the tree (flow/cluster/clock_balance.tcl): every flop of the
# core clock within 50 ps of the latest at the slow corner, inside the
# specification's 60 ps, with delay chains of LVT buffers.
CLUSTER_CTS_BALANCE_CLOCK := clk
CLUSTER_CTS_BALANCE_ROOT := core_clock
CLUSTER_CTS_BALANCE_SPREAD := 50
CLUSTER_CTS_BALANCE_ROUNDS := 8
CLUSTER_CTS_BALANCE_BUFFER := BUFx2_ASAP7_75t_L
CLUSTER_CTS_BALANCE_BLOCK_CLOCK := clk
CLUSTER_SCAN_ENABLE := scan_en
# Clock ports to clock muxes, and the test clock's branches, in a stage of
# their own after the tree (flow/cluster/clock_ports.tcl): repeaters on every
# net of the muxes' fan-in longer than the step, and a chain on the APB mux's
# test-clock input that brings the APB registers to the core registers' mean
# in shift, with the buffer of the core tree's own chain; the stage then
# repairs the shift mode's hold at the clock tree's margin.
CLUSTER_CTS_PORT_STEP := 60
CLUSTER_CTS_PORT_BUFFER := BUFx8_ASAP7_75t_SL
CLUSTER_CTS_TEST_MATCH_ROOT := apb_clock
CLUSTER_CTS_TEST_MATCH_CLOCK := test_clk
CLUSTER_CTS_TEST_MATCH_PORT := test_clk
CLUSTER_CTS_TEST_MATCH_BUFFER := $(CLUSTER_CTS_TRUNK_CHAIN_BUFFER)
CLUSTER_CTS_TEST_MATCH_MARGIN := 10

# Hold margin at the engines' outputs
# Flat timing across both levels (make check-flat, 2026-12-27) read
# functional hold at FF 13.2 ps short at the engines' read data into the
# spine, where the top on the engines' views read +1.9 ps. The flow's stages
# (never sign-off, which reads the SDC without it) derate the engines' early
# cell delays to this, against sign-off's 0.95: about 19 ps more hold margin
# on the 233 ps of an engine's FF clock-to-output, on the paths from the
# engines' outputs alone.
CLUSTER_ENGINE_EARLY_DERATE := 0.87

# Routing
# Signals on M2 to M7, so that they cross the engines on M7; M8 and M9 carry
# power only.
CLUSTER_ROUTE_SIGNAL_LAYERS := M2-M7
CLUSTER_ROUTE_CLOCK_LAYERS := M4-M7
# The spine is the top's only horizontal path between the engine rows. Its
# first global routes, at an adjustment of 0.25 and a macro extension of two
# gcells, overflowed there (runs/cluster-routing.rst); 0.15 and none gave it
# about a third more tracks. With the stage pocket, a ten-pass probe of the
# clock-tree database still left overflow at 0.15 (the spine west of the
# pocket, mostly M6 and M4, after the tree's hold buffers), dropped a clock
# net's non-default rule and stopped on GRT-0183; M2 and M3, where the pins
# are reached, keep 0.15, and the upper layers take 0.05, which passed.
CLUSTER_ROUTE_ADJUSTMENT := M2-M3 0.15 M4-M7 0.05
# Boxes where other adjustments hold, as groups of "x1 y1 x2 y2 layers
# adjustment" (flow/common/route_layers.tcl); none by default. The west strip
# at 0.25 on M2 to M4 (trial-n) took the whole die's derated M2 tracks from
# 17.7% to 28.2% and M4's from 8.5% to 20.3%, more than the strip's tenth of
# the die holds, and its global route gave up clock nets' rules four times
# in its first 25 minutes; the command does not do what its description says
# here, and no box is set.
CLUSTER_ROUTE_REGION_ADJUSTMENT :=
CLUSTER_ROUTE_MACRO_EXTENSION := 0
# Timing repair on the global route's parasitics, as at the engine. The
# incremental router once stopped on GRT-0229 (an edge usage of 65535 in the
# spine) while the repair moved nets, on a spine that was over capacity.
CLUSTER_ROUTE_REPAIR := 1
CLUSTER_ROUTE_SETUP_MARGIN := 5
CLUSTER_ROUTE_HOLD_MARGIN := 5
# The scan links (SI pins) are repaired in the scan pass, apart from the
# functional pass, at the same 5 ps (the ECO's), with the paths from the scan
# enable (trial-p: 689 and 82 buffers, hold +4.0 ps after the stage)
CLUSTER_ROUTE_SCAN_APART := 1
CLUSTER_ROUTE_SCAN_HOLD_MARGIN := 5
# The detailed router runs until it leaves no violation. The global route's
# rerouting passes took 1 to 5 minutes each on a congested spine, so ten
# bound the stage to about half an hour; overflow or a dropped non-default
# rule then fails the stage in make signoff's summary.
CLUSTER_ROUTE_ITERATIONS := 64
CLUSTER_ROUTE_CONGESTION_ITERATIONS := 10
CLUSTER_ROUTE_OVERFLOW_LIMIT := 0

# ECO on the routed database
# Slew, setup and hold repair on extracted parasitics; the nets that it
# touches are routed again.
CLUSTER_ECO_SETUP_MARGIN := 0
CLUSTER_ECO_HOLD_MARGIN := 5
CLUSTER_ECO_SLEW_MARGIN := 10
# The libraries' max_transition (320 ps), which sign-off's slew check holds
CLUSTER_ECO_SLEW_LIMIT := 320
# The buffer that takes a net's violating loads where the slew comes from the
# wire or from a driver that cannot grow (flow/common/slew_drivers.tcl)
CLUSTER_ECO_SLEW_BUFFER := BUFx4_ASAP7_75t_L
# Paths from the input ports are repaired to a margin of their own in every
# round (flow/common/eco.tcl). Flat timing chooses the ports' reference
# register among the engines' registers too: on top-n2 the ingress inputs
# read 10.9 ps less hold there at FF in the functional mode and 7.7 ps less in
# shift than in sign-off, which sees the engines as blocks.
CLUSTER_ECO_PORT_HOLD_MARGIN := 15
# The second round's setup margin covers the detailed routes of the nets that
# it reroutes, which it sees only as global-route estimates.
CLUSTER_ECO2_SETUP_MARGIN := 5

# Threshold swap on the routed database
# As at the engine: logic cells on paths under the setup margin take their
# SLVT flavour and no wire moves. After the second round, whose view read
# +5.1 ps, the top's final extraction read -22.4 ps in the counters' read
# select.
CLUSTER_SWAP_SETUP_MARGIN := 5
CLUSTER_SWAP_HOLD_MARGIN := 5
CLUSTER_SWAP_ROUNDS := 6
# With every logic cell of the read select already SLVT the path still missed
# by 8.3 ps, so its launch register takes the SLVT flavour too.
CLUSTER_SWAP_REGISTERS := 1

# Final database
CLUSTER_FINISH_FILLERS := $(foreach t,$(KIT_VT_TAGS),FILLERxp5_ASAP7_75t_$(t) FILLER_ASAP7_75t_$(t))

CLUSTER_ENGINE_LIB_FAST ?= $(E)/views/early/rex_engine_fast.lib
CLUSTER_ENGINE_FINAL_LEF ?= $(E)/views/rex_engine.lef
CLUSTER_ENGINE_FINAL_LIB ?= $(E)/views/rex_engine_slow.lib
CLUSTER_ENGINE_FINAL_LIB_FAST ?= $(E)/views/rex_engine_fast.lib
CLUSTER_ENGINE_GDS ?= $(E)/6_final.gds
CL_CORNER_ENV = $(CL_ENV) BLOCK_LIBS_SS=$(CLUSTER_ENGINE_LIB) BLOCK_LIBS_FF=$(CLUSTER_ENGINE_LIB_FAST)
CL_FINAL_VIEWS = $(CLUSTER_ENGINE_FINAL_LEF) $(CLUSTER_ENGINE_FINAL_LIB) $(CLUSTER_ENGINE_FINAL_LIB_FAST)
CL_FINAL_ENV = $(call level_env,CLUSTER_) KIT_THREADS=$(CLUSTER_THREADS) DESIGN=rex_cluster SDC=$(CLUSTER_SDC) \
  ENGINE_EARLY_DERATE=$(CLUSTER_ENGINE_EARLY_DERATE) \
  ENGINE_LEF=$(CLUSTER_ENGINE_FINAL_LEF) ENGINE_LIB=$(CLUSTER_ENGINE_FINAL_LIB) \
  FLOW_DIR=$(CURDIR)/flow REPORT_DIR=$(CL)/reports \
  BLOCK_LIBS_SS=$(CLUSTER_ENGINE_FINAL_LIB) BLOCK_LIBS_FF=$(CLUSTER_ENGINE_FINAL_LIB_FAST)

# The final abstract must be the early one, on which the top was placed and
# routed: any difference stops the top's ECO.
$(CL)/stamps/abstract_match: $(CLUSTER_ENGINE_LEF) $(CLUSTER_ENGINE_FINAL_LEF)
	@mkdir -p $(dir $@)
	@if ! cmp -s $(CLUSTER_ENGINE_LEF) $(CLUSTER_ENGINE_FINAL_LEF); then \
	  diff $(CLUSTER_ENGINE_LEF) $(CLUSTER_ENGINE_FINAL_LEF) | head -n 20; \
	  echo "the engine's final abstract differs from the early one that the top used"; exit 1; fi
	@echo "engine abstract: final equals early" > $@


# $(1) stage, $(2) input, $(3) script, $(4) settings prefixes, $(5) more scripts,
# $(6) more environment
define cluster_late_stage
$(CL)/stamps/$(1): $(2) $(CL_VIEWS) $(CLUSTER_ENGINE_LIB_FAST) FORCE
	@printf '%s\n' $$(call settings,KIT_ CLUSTER_THREADS CLUSTER_SCAN_EN_FREE CLUSTER_ENGINE_EARLY_DERATE $(4)) \
	  | $$(STAMP) $$@ $(2) $(3) $(5) $$(CLUSTER_SDC) $$(CL_VIEWS) $$(CLUSTER_ENGINE_LIB_FAST) $$(CL_SCRIPTS)

$(CL)/$(1).odb: $(CL)/stamps/$(1)
	@echo "$(1): rex_cluster"
	@$$(call logged,$(CL)/logs/$(1).log, env $$(CL_CORNER_ENV) $(6) INPUT=$(2) OUTPUT=$$@ $$(CL_OPENROAD) $(3))
	@cat $(CL)/reports/$(1).rpt
endef

# The same, on the engine's final views, from the ECO on
define cluster_final_stage
$(CL)/stamps/$(1): $(2) $(CL_FINAL_VIEWS) $(CL)/stamps/abstract_match FORCE
	@printf '%s\n' $$(call settings,KIT_ CLUSTER_THREADS CLUSTER_SCAN_EN_FREE CLUSTER_ENGINE_EARLY_DERATE $(4)) \
	  | $$(STAMP) $$@ $(2) $(3) $(5) $$(CLUSTER_SDC) $$(CL_FINAL_VIEWS) $$(CL_SCRIPTS)

$(CL)/$(1).odb: $(CL)/stamps/$(1)
	@echo "$(1): rex_cluster"
	@$$(call logged,$(CL)/logs/$(1).log, env $$(CL_FINAL_ENV) $(6) INPUT=$(2) OUTPUT=$$@ $$(CL_OPENROAD) $(3))
	@cat $(CL)/reports/$(1).rpt
endef

$(eval $(call cluster_late_stage,4_1_cts,$(CL)/3_place.odb,flow/common/clock_tree.tcl,CLUSTER_CTS_ CLUSTER_SCAN_,flow/cluster/clock_balance.tcl flow/cluster/clock_procs.tcl flow/cluster/engine_clock.tcl))
$(eval $(call cluster_late_stage,4_2_clock_ports,$(CL)/4_1_cts.odb,flow/cluster/clock_ports.tcl,CLUSTER_CTS_ CLUSTER_PLACE_CLOCK_MUX_NETS,flow/cluster/clock_procs.tcl,SIGNOFF_MODE=shift))
$(eval $(call cluster_late_stage,5_1_grt,$(CL)/4_2_clock_ports.odb,flow/common/global_route.tcl,CLUSTER_ROUTE_ CLUSTER_SCAN_,flow/common/route_layers.tcl))
$(eval $(call cluster_late_stage,5_2_route,$(CL)/5_1_grt.odb,flow/common/detail_route.tcl,CLUSTER_ROUTE_))
# The first pass alone, on which a placement trial is judged
$(eval $(call cluster_late_stage,5_2_first,$(CL)/5_1_grt.odb,flow/common/detail_route.tcl,CLUSTER_ROUTE_,,ROUTE_FIRST_PASS=1))
# The passes after the first, in a session of their own over its wires (5_2_first then
# 5_2_more, for a route longer than a session); the ECO starts from the
# stage that CLUSTER_ROUTED names.
CLUSTER_ROUTED := 5_2_route
$(eval $(call cluster_late_stage,5_2_more,$(CL)/5_2_first.odb,flow/common/route_more.tcl,CLUSTER_ROUTE_,flow/common/route_retry.tcl))
CLUSTER_FILES_ECO := flow/common/extract.tcl flow/common/cut_resistance.tcl flow/common/route_retry.tcl \
  flow/common/unbuffer.tcl flow/common/slew_drivers.tcl
$(eval $(call cluster_final_stage,5_3_eco,$(CL)/$(CLUSTER_ROUTED).odb,flow/common/eco.tcl,CLUSTER_ECO_ CLUSTER_ROUTE_ CLUSTER_SCAN_,$(CLUSTER_FILES_ECO)))
$(eval $(call cluster_final_stage,5_4_reroute,$(CL)/5_3_eco.odb,flow/common/route_again.tcl,CLUSTER_ROUTE_,flow/common/route_retry.tcl))
# A second ECO round on the first one's rerouted database, as at the engine:
# the first round repairs on global-route estimates of the nets that it
# reroutes, and the second starts from an extraction of their routes.
$(eval $(call cluster_final_stage,5_5_eco2,$(CL)/5_4_reroute.odb,flow/common/eco.tcl,CLUSTER_ECO_ CLUSTER_ROUTE_ CLUSTER_SCAN_,$(CLUSTER_FILES_ECO),ECO_SETUP_MARGIN=$(CLUSTER_ECO2_SETUP_MARGIN)))
# A round in the shift mode's constraints, which repairs hold alone: the
# rounds before it, like every stage since the clock ports' (4_2), judge the
# functional mode. The top's first whole sign-off run missed hold in shift by
# up to 682 ps between the APB and core domains and at 34 outputs.
# Its hold margin is the functional rounds'. On the second layout (top-n2) the
# round repaired shift hold to +5.0 ps on its view, and sign-off then read
# -4.2 ps at FF on ingress inputs (s_axis_tkeep[7] into the ingress skid):
# sign-off's input budget counted from a register behind a clock gate
# (u_regs.counter_high[47]), chosen at FF alone, while the round had chosen
# its reference with both corners loaded and before the gated registers were
# timed. The round now loads FF alone and times the gates first. A round at
# 15 ps for every endpoint on the same database found 2,850 endpoints, left
# 6,030 nets to route again and ended with 549 router violations, and the
# swap after it read functional hold at -3.5 ps, so the margin stays 5 ps
# and only the input ports take 15.
CLUSTER_SHIFT_HOLD_MARGIN := 5
# The registers that launch the functional crossings between the APB and core
# domains (signoff/rex_cluster.toml's qualified and synchroniser crossings)
# meet their capture registers in shift alone. The stages after this round
# took 9.5 ps of hold from such a path (flow/common/eco.tcl), so their paths
# take 20 ps here.
CLUSTER_SHIFT_CROSSING_REGISTERS := request request_address request_write request_write_data \
  acknowledge core_ready response_error response_read_data
CLUSTER_SHIFT_CROSSING_HOLD_MARGIN := 20
$(eval $(call cluster_final_stage,5_6_shift,$(CL)/5_5_eco2.odb,flow/common/eco.tcl,CLUSTER_ECO_ CLUSTER_ROUTE_ CLUSTER_SCAN_ CLUSTER_SHIFT_,$(CLUSTER_FILES_ECO),ECO_MODE=shift ECO_HOLD_MARGIN=$(CLUSTER_SHIFT_HOLD_MARGIN) ECO_CROSSING_HOLD_MARGIN=$(CLUSTER_SHIFT_CROSSING_HOLD_MARGIN) ECO_CROSSING_REGISTERS='$(CLUSTER_SHIFT_CROSSING_REGISTERS)'))
# The last setup misses, by threshold flavour alone (flow/common/vt_swap.tcl)
$(eval $(call cluster_final_stage,5_7_swap,$(CL)/5_6_shift.odb,flow/common/vt_swap.tcl,CLUSTER_SWAP_,flow/common/extract.tcl flow/common/cut_resistance.tcl))
# Register clock pins over the slew limit get a buffer of their own
# (flow/cluster/clock_sinks.tcl): sign-off's limit at the registers' clock
# pins is 60 ps at TT, and on top-n2's extraction the one pin over it (124.75
# ps at TT) was the only register pin over 80 ps at SS.
CLUSTER_SINK_SLEW_LIMIT := 80
CLUSTER_SINK_BUFFER := BUFx8_ASAP7_75t_SL
$(eval $(call cluster_final_stage,5_8_sinks,$(CL)/5_7_swap.odb,flow/cluster/clock_sinks.tcl,CLUSTER_SINK_ CLUSTER_ROUTE_ CLUSTER_SCAN_,flow/common/extract.tcl flow/common/cut_resistance.tcl flow/common/route_retry.tcl,SINK_SLEW_LIMIT=$(CLUSTER_SINK_SLEW_LIMIT) SINK_BUFFER=$(CLUSTER_SINK_BUFFER)))
# M8 and M9, which carry power only, widened on the routed top
# (flow/cluster/grid_widen.tcl): top-n2's sign-off read 1.844% of drop on VDD
# against 1.8% at the middle of engine 2, between two VDD bump columns.
CLUSTER_GRID_M8_WIDTH := 1.92
CLUSTER_GRID_M9_WIDTH := 1.92
CLUSTER_GRID_SPACING := 0.5
$(eval $(call cluster_final_stage,5_9_grid,$(CL)/5_8_sinks.odb,flow/cluster/grid_widen.tcl,CLUSTER_GRID_ CLUSTER_PDN_,,GRID_M8_WIDTH=$(CLUSTER_GRID_M8_WIDTH) GRID_M9_WIDTH=$(CLUSTER_GRID_M9_WIDTH) GRID_SPACING=$(CLUSTER_GRID_SPACING)))
# The top is finished from its widened grid.
CLUSTER_FINAL_INPUT ?= $(CL)/5_9_grid.odb
$(eval $(call cluster_final_stage,6_final,$(CLUSTER_FINAL_INPUT),flow/common/finish.tcl,CLUSTER_FINISH_ CLUSTER_SCAN_,flow/common/cut_resistance.tcl))

$(CL)/6_final.gds: $(CL)/6_final.odb $(CLUSTER_ENGINE_GDS) flow/common/gds.sh
	@echo "gds: rex_cluster"
	@$(call logged,$(CL)/logs/6_gds.log, \
	  flow/common/gds.sh rex_cluster $(CL)/6_final.def $@ $(CL)/work/gds "$(CLUSTER_ENGINE_FINAL_LEF)" "$(CLUSTER_ENGINE_GDS)")

.PHONY: cluster-cts cluster-clock-ports cluster-grt cluster-route cluster-route-first cluster-route-more cluster-eco cluster-reroute cluster-eco2 cluster-shift cluster-swap cluster-sinks cluster-grid cluster-final cluster-gds
cluster-cts: $(CL)/4_1_cts.odb
cluster-clock-ports: $(CL)/4_2_clock_ports.odb
cluster-grt: $(CL)/5_1_grt.odb
cluster-route: $(CL)/5_2_route.odb
cluster-route-first: $(CL)/5_2_first.odb
cluster-route-more: $(CL)/5_2_more.odb
cluster-eco: $(CL)/5_3_eco.odb
cluster-reroute: $(CL)/5_4_reroute.odb
cluster-eco2: $(CL)/5_5_eco2.odb
cluster-shift: $(CL)/5_6_shift.odb
cluster-swap: $(CL)/5_7_swap.odb
cluster-sinks: $(CL)/5_8_sinks.odb
cluster-grid: $(CL)/5_9_grid.odb
cluster-final: $(CL)/6_final.odb
cluster-gds: $(CL)/6_final.gds

# Global-route probe of a stage's database (flow/common/route_probe.tcl), e.g.
# make cluster-probe STAGE=3_place PROBE_PASSES=10
PROBE_PASSES ?= 10
.PHONY: cluster-probe
cluster-probe:
	@mkdir -p $(CL)/reports
	env $(CL_ENV) INPUT=$(CL)/$(STAGE).odb PROBE_PASSES=$(PROBE_PASSES) \
	  PROBE_REPORT=$(CL)/reports/probe_$(STAGE).rpt $(CL_OPENROAD) flow/common/route_probe.tcl
