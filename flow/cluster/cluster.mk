# rex_cluster, floorplan to placement

CL ?= build/rex_cluster

# Inputs
CLUSTER_NETLIST ?= $(CL)/synth/1_synth.v
CLUSTER_SDC ?= constraints/rex_cluster.sdc
CLUSTER_ENGINE_LEF ?= build/rex_engine/views/rex_engine.lef
CLUSTER_ENGINE_LIB ?= build/rex_engine/views/rex_engine_slow.lib

# Floorplan
# Strips and the spine are the only room for the top's own cells. The
# outline follows from them and from the engine's abstract.
CLUSTER_FLOOR_SOUTH_ROW := 5
CLUSTER_FLOOR_NORTH_ROW := 3
CLUSTER_FLOOR_SOUTH_STRIP := 12
CLUSTER_FLOOR_SPINE := 11
CLUSTER_FLOOR_WEST_STRIP := 50
CLUSTER_FLOOR_EAST_STRIP := 12
CLUSTER_FLOOR_CHANNEL_MIN := 2.16
CLUSTER_FLOOR_CHANNEL_MAX := 12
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
CLUSTER_SCAN_EN_FREE := 1

# Power grid
# Bumps on a 50 um grid with none within 25 um of the notch. M8 and M9 carry
# power only, and no strap is wider than the kit's 2 um.
CLUSTER_PDN_BUMP_PITCH := 50
CLUSTER_PDN_BUMP_KEEPOUT := 25
CLUSTER_PDN_BUMP_PAD := 16
CLUSTER_PDN_M5_PITCH := 10.8
CLUSTER_PDN_M6_PITCH := 4.32
CLUSTER_PDN_M7_WIDTH := 0.544
CLUSTER_PDN_M7_PITCH := 10.8
CLUSTER_PDN_M8_WIDTH := 1.6
CLUSTER_PDN_M8_PITCH := 8
CLUSTER_PDN_M9_WIDTH := 1.6
CLUSTER_PDN_M9_BAND := 4
CLUSTER_PDN_M9_BAND_PITCH := 4

# Placement
CLUSTER_PLACE_DENSITY := 0.60
CLUSTER_PLACE_REMOVE_BUFFERS := 1
CLUSTER_PLACE_PORT_BUFFER := BUFx4_ASAP7_75t_L
CLUSTER_PLACE_BROADCAST_PINS := in_* cfg_*
CLUSTER_PLACE_REPEATER_SPAN := 60
CLUSTER_PLACE_HUB_CELLS := u_ingress.* u_hub.*
CLUSTER_PLACE_SOUTHWEST_CELLS := u_merger.* u_regs.* u_apb_front.*
CLUSTER_PLACE_MAX_DISPLACEMENT := 100

CL_SCRIPTS := flow/common/open.tcl flow/common/report.tcl flow/common/checks.tcl flow/cluster/rows.tcl
CL_VIEWS = $(CLUSTER_ENGINE_LEF) $(CLUSTER_ENGINE_LIB)
CL_ENV = $(call level_env,CLUSTER_) DESIGN=rex_cluster SDC=$(CLUSTER_SDC) \
  ENGINE_LEF=$(CLUSTER_ENGINE_LEF) ENGINE_LIB=$(CLUSTER_ENGINE_LIB) \
  FLOW_DIR=$(CURDIR)/flow REPORT_DIR=$(CL)/reports

# $(1) stage, $(2) input, $(3) script, $(4) settings prefixes
define cluster_stage
$(CL)/stamps/$(1): $(2) $(CL_VIEWS) FORCE
	@printf '%s\n' $$(call settings,KIT_ CLUSTER_SCAN_EN_FREE $(4)) \
	  | $$(STAMP) $$@ $(2) $(3) $$(CLUSTER_SDC) $$(CL_VIEWS) $$(CL_SCRIPTS)

$(CL)/$(1).odb: $(CL)/stamps/$(1)
	@echo "$(1): rex_cluster"
	@$$(call logged,$(CL)/logs/$(1).log, env $$(CL_ENV) INPUT=$(2) OUTPUT=$$@ $$(OPENROAD) $(3))
	@cat $(CL)/reports/$(1).rpt
endef

$(eval $(call cluster_stage,2_1_floorplan,$(CLUSTER_NETLIST),flow/cluster/floorplan.tcl,CLUSTER_FLOOR_))
$(eval $(call cluster_stage,2_2_engines,$(CL)/2_1_floorplan.odb,flow/cluster/engines.tcl,CLUSTER_FLOOR_))
$(eval $(call cluster_stage,2_3_pins,$(CL)/2_2_engines.odb,flow/cluster/pins.tcl,CLUSTER_FLOOR_))
$(eval $(call cluster_stage,2_4_pdn,$(CL)/2_3_pins.odb,flow/cluster/pdn.tcl,CLUSTER_PDN_ CLUSTER_FLOOR_))

# The floorplan's database is that of its last step.
$(CL)/2_floorplan.odb: $(CL)/2_4_pdn.odb
	cp $< $@

$(eval $(call cluster_stage,3_1_global,$(CL)/2_floorplan.odb,flow/cluster/global_place.tcl,CLUSTER_PLACE_ CLUSTER_FLOOR_))
$(eval $(call cluster_stage,3_2_resize,$(CL)/3_1_global.odb,flow/cluster/resize.tcl,CLUSTER_PLACE_))
$(eval $(call cluster_stage,3_3_detail,$(CL)/3_2_resize.odb,flow/cluster/detail_place.tcl,CLUSTER_PLACE_))

# The placement's database is that of its last step.
$(CL)/3_place.odb: $(CL)/3_3_detail.odb
	cp $< $@

# Layout picture of the placed top
$(CL)/reports/3_3_detail.png: $(CL)/3_3_detail.odb flow/common/picture.tcl flow/common/picture.py
	@$(call logged,$(CL)/logs/picture.log, \
	  mkdir -p $(CL)/work \
	  && env INPUT=$< SHAPES=$(CL)/work/picture.txt $(OPENROAD) flow/common/picture.tcl \
	  && $(PYTHON_EXE) flow/common/picture.py $(CL)/work/picture.txt $@ 480)
	@echo "picture: $@"

.PHONY: cluster-floorplan cluster-place cluster-picture
cluster-floorplan: $(CL)/2_floorplan.odb
cluster-place: $(CL)/3_place.odb
cluster-picture: $(CL)/reports/3_3_detail.png

# A script of one's own on a stage's database, e.g.
# make cluster-run STAGE=3_3_detail SCRIPT=/tmp/paths.tcl
.PHONY: cluster-run
cluster-run:
	env $(CL_ENV) INPUT=$(CL)/$(STAGE).odb OUTPUT=/dev/null $(OPENROAD) $(SCRIPT)
