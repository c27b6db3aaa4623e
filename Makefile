# Jedburgh-REX build

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := engine
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export PYTHON_EXE ?= python3

include flow/common/kit.mk
include flow/engine/settings.mk
include flow/synth/cluster.mk

STAMP := flow/common/stamp.sh
OPENROAD := openroad -no_init -no_splash -threads $(KIT_THREADS) -exit

# NAME='value' for every variable with one of the given prefixes
settings = $(foreach v,$(sort $(filter $(addsuffix %,$(1)),$(.VARIABLES))),$(v)='$($(v))')
# a level's settings with the level prefix taken off, for a tool's environment
STAGES := SYNTH FLOOR SCAN PDN PLACE CTS ROUTE ECO SWAP FINISH
level_env = $(foreach v,$(filter $(addprefix $(1),$(addsuffix _%,$(STAGES))),$(.VARIABLES)),$(patsubst $(1)%,%,$(v))='$($(v))')
# run a tool into a log, and show the log's end when it fails; each run's
# start and end go to times.txt beside the logs' folder
stage_time = echo "$$(date -u '+%F %T') $(1) $(notdir $(basename $(2)))" >> $(dir $(2))../times.txt
logged = mkdir -p $(dir $(1)) && $(call stage_time,start,$(1)) && { $(2); } > $(1) 2>&1 \
  && $(call stage_time,end,$(1)) || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }

# RTL file lists, from the design descriptions once they exist; an entry
# may be a pattern, expanded in place so that the order holds
json_list = $(shell jq -r '.$(2) // [] | if type == "object" then to_entries | map("\(.key)=\(.value)") else . end | .[]' $(1))
json_files = $(foreach f,$(call json_list,$(1),files),$(sort $(wildcard $(f))))

ifneq ($(wildcard designs/rex_engine.json),)
ENGINE_RTL := $(filter-out tb/%,$(call json_files,designs/rex_engine.json))
ENGINE_INCDIRS := $(call json_list,designs/rex_engine.json,inc)
ENGINE_DEFINES := $(call json_list,designs/rex_engine.json,defines)
else
ENGINE_RTL := rtl/rex_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
endif
ENGINE_SDC := constraints/rex_engine.sdc

ifneq ($(wildcard designs/rex_cluster.json),)
CLUSTER_RTL := $(filter-out tb/%,$(call json_files,designs/rex_cluster.json))
CLUSTER_INCDIRS := $(call json_list,designs/rex_cluster.json,inc)
CLUSTER_DEFINES := $(call json_list,designs/rex_cluster.json,defines)
else
CLUSTER_RTL := rtl/rex_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))
endif

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis, both levels

SYNTH_FILES := flow/synth/synth.tcl flow/synth/cells/rex_clock_gate.v

# $(1) level, $(2) settings prefix, $(3) RTL, $(4) include dirs, $(5) defines, $(6) build folder
define synthesis
$(6)/stamps/1_synth: FORCE
	@printf '%s\n' $$(call settings,$(2)SYNTH_ KIT_) 'RTL=$(3)' 'INCDIRS=$(4)' 'DEFINES=$(5)' \
	  | $$(STAMP) $$@ $(3) $$(SYNTH_FILES) $$($(2)SYNTH_ABC_SCRIPT)

$(6)/1_synth.v: $(6)/stamps/1_synth
	@echo "synthesis: $(1)"
	@$$(call logged,$(6)/logs/1_synth.log, \
	  env $$(call level_env,$(2)) SYNTH_RTL='$(3)' SYNTH_INCDIRS='$(4)' SYNTH_DEFINES='$(5)' \
	    SYNTH_CLOCK_GATE=flow/synth/cells/rex_clock_gate.v WORK_DIR=$(6)/work \
	    OUTPUT=$$@ REPORT=$(6)/reports/1_synth.rpt \
	    yosys -c flow/synth/synth.tcl)
	@cat $(6)/reports/1_synth.rpt
endef

ENGINE_BUILD ?= build/rex_engine
E := $(ENGINE_BUILD)
C := build/rex_cluster/synth

$(eval $(call synthesis,rex_engine,ENGINE_,$(ENGINE_RTL),$(ENGINE_INCDIRS),$(ENGINE_DEFINES),$(E)))
$(eval $(call synthesis,rex_cluster,CLUSTER_,$(CLUSTER_RTL),$(CLUSTER_INCDIRS),$(CLUSTER_DEFINES),$(C)))

.PHONY: engine-synth cluster-synth
engine-synth: $(E)/1_synth.v
cluster-synth: $(C)/1_synth.v

# ---------------------------------------------------------------------------
# rex_engine, floorplan to placement

ENGINE_SCRIPTS := flow/common/open.tcl flow/common/report.tcl flow/common/checks.tcl
ENGINE_ENV = $(call level_env,ENGINE_) DESIGN=rex_engine SDC=$(ENGINE_SDC) \
  FLOW_DIR=$(CURDIR)/flow REPORT_DIR=$(E)/reports

# $(1) stage, $(2) input, $(3) script, $(4) settings prefixes, $(5) more scripts,
# $(6) more environment
define engine_stage
$(E)/stamps/$(1): $(2) FORCE
	@printf '%s\n' $$(call settings,KIT_ ENGINE_SCAN_EN_FREE $(4)) $(6) \
	  | $$(STAMP) $$@ $(2) $(3) $(5) $$(ENGINE_SDC) $$(ENGINE_SCRIPTS)

$(E)/$(1).odb: $(E)/stamps/$(1)
	@echo "$(1): rex_engine"
	@$$(call logged,$(E)/logs/$(1).log, env $$(ENGINE_ENV) $(6) INPUT=$(2) OUTPUT=$$@ $$(OPENROAD) $(3))
	@cat $(E)/reports/$(1).rpt
endef

$(eval $(call engine_stage,2_1_floorplan,$(E)/1_synth.v,flow/engine/floorplan.tcl,ENGINE_FLOOR_ ENGINE_PDN_TAP_DISTANCE,flow/engine/macros.tcl flow/engine/pins.tcl flow/engine/outline.tcl))
$(eval $(call engine_stage,2_2_scan,$(E)/2_1_floorplan.odb,flow/common/scan_swap.tcl,ENGINE_SCAN_))
$(eval $(call engine_stage,2_3_pdn,$(E)/2_2_scan.odb,flow/engine/pdn.tcl,ENGINE_PDN_ ENGINE_FLOOR_))
$(eval $(call engine_stage,3_1_global,$(E)/2_3_pdn.odb,flow/engine/global_place.tcl,ENGINE_PLACE_ ENGINE_FLOOR_,flow/engine/pins.tcl flow/engine/outline.tcl))
$(eval $(call engine_stage,3_2_chains,$(E)/3_1_global.odb,flow/common/scan_stitch.tcl,ENGINE_SCAN_))
$(eval $(call engine_stage,3_3_resize,$(E)/3_2_chains.odb,flow/engine/resize.tcl,ENGINE_PLACE_))
$(eval $(call engine_stage,3_4_detail,$(E)/3_3_resize.odb,flow/engine/detail_place.tcl,ENGINE_PLACE_ ENGINE_SCAN_))

# The last database of each step under its short name
$(E)/2_floorplan.odb: $(E)/2_3_pdn.odb
	ln -f $< $@
$(E)/3_place.odb: $(E)/3_4_detail.odb
	ln -f $< $@

# The committed outline and pins, written again from an engine database, e.g.
# make engine-outline OUTLINE_SOURCE=build/rex_engine/3_place.odb
OUTLINE_SOURCE ?= $(E)/3_place.odb

.PHONY: engine-outline
engine-outline:
	env INPUT=$(OUTLINE_SOURCE) OUTPUT=flow/engine/outline.tcl $(OPENROAD) flow/engine/write_outline.tcl

.PHONY: engine engine-floorplan engine-place
engine-floorplan: $(E)/2_floorplan.odb
engine-place: $(E)/3_place.odb
engine: engine-place

# Clock tree, routing, the ECO on the routed database and the final database
$(eval $(call engine_stage,4_1_cts,$(E)/3_place.odb,flow/common/clock_tree.tcl,ENGINE_CTS_ ENGINE_SCAN_))
$(eval $(call engine_stage,5_1_grt,$(E)/4_1_cts.odb,flow/common/global_route.tcl,ENGINE_ROUTE_ ENGINE_SCAN_,flow/common/route_layers.tcl))
$(eval $(call engine_stage,5_2_route,$(E)/5_1_grt.odb,flow/common/detail_route.tcl,ENGINE_ROUTE_))
# The first pass alone, on which a placement or grid trial is judged
$(eval $(call engine_stage,5_2_first,$(E)/5_1_grt.odb,flow/common/detail_route.tcl,ENGINE_ROUTE_,,ROUTE_FIRST_PASS=1))
ENGINE_FILES_ECO := flow/common/extract.tcl flow/common/cut_resistance.tcl flow/common/route_retry.tcl \
  flow/common/unbuffer.tcl flow/common/slew_drivers.tcl
$(eval $(call engine_stage,5_3_eco,$(E)/5_2_route.odb,flow/common/eco.tcl,ENGINE_ECO_ ENGINE_ROUTE_ ENGINE_SCAN_,$(ENGINE_FILES_ECO)))
$(eval $(call engine_stage,5_4_reroute,$(E)/5_3_eco.odb,flow/common/route_again.tcl,ENGINE_ROUTE_,flow/common/route_retry.tcl))
# A second ECO round on the first one's rerouted database. The first round
# repairs on global-route estimates of the nets that it reroutes, and their
# detailed routes came out longer: engine-p1's first round ended at +0.1 ps
# on its estimates and at -44.4 ps extracted, with four pins over the slew
# limit. The second round starts from an extraction of those routes.
$(eval $(call engine_stage,5_5_eco2,$(E)/5_4_reroute.odb,flow/common/eco.tcl,ENGINE_ECO_ ENGINE_ROUTE_ ENGINE_SCAN_,$(ENGINE_FILES_ECO),ECO_SETUP_MARGIN=$(ENGINE_ECO2_SETUP_MARGIN)))
# A second strap beside each strap over the dense macros, on the routed
# database (flow/engine/power_eco.tcl)
$(eval $(call engine_stage,5_6_power,$(E)/5_5_eco2.odb,flow/engine/power_eco.tcl,ENGINE_PDN_))
# The last setup misses, by threshold flavour alone (flow/common/vt_swap.tcl)
$(eval $(call engine_stage,5_7_swap,$(E)/5_6_power.odb,flow/common/vt_swap.tcl,ENGINE_SWAP_,flow/common/extract.tcl flow/common/cut_resistance.tcl))
$(eval $(call engine_stage,6_final,$(E)/5_7_swap.odb,flow/common/finish.tcl,ENGINE_FINISH_ ENGINE_SCAN_,flow/common/cut_resistance.tcl))

$(E)/6_final.gds: $(E)/6_final.odb flow/common/gds.sh
	@echo "gds: rex_engine"
	@$(call logged,$(E)/logs/6_gds.log, \
	  flow/common/gds.sh rex_engine $(E)/6_final.def $@ $(E)/work/gds "$(KIT_MACRO_LEFS)" "")

.PHONY: engine-cts engine-grt engine-route engine-route-first engine-eco engine-reroute engine-eco2 engine-power engine-swap engine-final engine-gds
engine-cts: $(E)/4_1_cts.odb
engine-grt: $(E)/5_1_grt.odb
engine-route: $(E)/5_2_route.odb
engine-route-first: $(E)/5_2_first.odb
engine-eco: $(E)/5_3_eco.odb
engine-reroute: $(E)/5_4_reroute.odb
engine-eco2: $(E)/5_5_eco2.odb
engine-power: $(E)/5_6_power.odb
engine-swap: $(E)/5_7_swap.odb
engine-final: $(E)/6_final.odb
engine-gds: $(E)/6_final.gds

# Views for the top: the abstract, and one timing model a corner, each in a
# session of its own. They come from the final database with its extracted
# parasitics; ENGINE_VIEW_STAGE=4_1_cts gives earlier ones on estimates.
ENGINE_VIEW_STAGE ?= 6_final
VIEW_CORNERS := slow:SS typical:TT fast:FF
VIEW_SOURCE := $(E)/$(ENGINE_VIEW_STAGE).odb
VIEW_SPEF := $(if $(filter 6_final,$(ENGINE_VIEW_STAGE)),$(E)/6_final.spef)

$(E)/stamps/4_views: $(VIEW_SOURCE) FORCE
	@printf '%s\n' $(call settings,KIT_ ENGINE_VIEW_) \
	  | $(STAMP) $@ $< $(VIEW_SPEF) flow/engine/views.tcl $(ENGINE_SDC) $(ENGINE_SCRIPTS)

$(E)/views/rex_engine.lef: $(E)/stamps/4_views
	@mkdir -p $(dir $@)
	@$(call logged,$(E)/logs/4_views_lef.log, \
	  env $(ENGINE_ENV) VIEW=lef VIEW_OPEN_LAYER=$(ENGINE_VIEW_OPEN_LAYER) INPUT=$(VIEW_SOURCE) OUTPUT=$@ $(OPENROAD) flow/engine/views.tcl)
	@echo "view: $@"

$(E)/views/rex_engine_%.lib: $(E)/stamps/4_views
	@mkdir -p $(dir $@)
	@$(call logged,$(E)/logs/4_views_$*.log, \
	  env $(ENGINE_ENV) VIEW=$(word 2,$(subst :, ,$(filter $*:%,$(VIEW_CORNERS)))) VIEW_NAME=$* \
	    VIEW_SPEF='$(VIEW_SPEF)' INPUT=$(VIEW_SOURCE) OUTPUT=$@ $(OPENROAD) flow/engine/views.tcl)
	@echo "view: $@"

.PHONY: engine-views
engine-views: $(E)/views/rex_engine.lef $(foreach c,$(VIEW_CORNERS),$(E)/views/rex_engine_$(word 1,$(subst :, ,$(c))).lib)

# Early views, so that the top need not wait for the routed engine: the
# abstract from the power grid stage (outline, pins, obstructions and M6
# straps are fixed there) and the timing models from the clock tree, on
# estimated parasitics. The top uses them up to its detailed route, and its
# ECO checks that the final abstract is the same.
EARLY_LEF_SOURCE := $(E)/2_3_pdn.odb
EARLY_LIB_SOURCE := $(E)/4_1_cts.odb

$(E)/stamps/4_views_early_lef: $(EARLY_LEF_SOURCE) FORCE
	@printf '%s\n' $(call settings,KIT_ ENGINE_VIEW_) \
	  | $(STAMP) $@ $< flow/engine/views.tcl $(ENGINE_SDC) $(ENGINE_SCRIPTS)

$(E)/stamps/4_views_early_lib: $(EARLY_LIB_SOURCE) FORCE
	@printf '%s\n' $(call settings,KIT_ ENGINE_VIEW_) \
	  | $(STAMP) $@ $< flow/engine/views.tcl $(ENGINE_SDC) $(ENGINE_SCRIPTS)

$(E)/views/early/rex_engine.lef: $(E)/stamps/4_views_early_lef
	@mkdir -p $(dir $@)
	@$(call logged,$(E)/logs/4_views_early_lef.log, \
	  env $(ENGINE_ENV) VIEW=lef VIEW_OPEN_LAYER=$(ENGINE_VIEW_OPEN_LAYER) INPUT=$(EARLY_LEF_SOURCE) OUTPUT=$@ $(OPENROAD) flow/engine/views.tcl)
	@echo "view: $@"

$(E)/views/early/rex_engine_%.lib: $(E)/stamps/4_views_early_lib
	@mkdir -p $(dir $@)
	@$(call logged,$(E)/logs/4_views_early_$*.log, \
	  env $(ENGINE_ENV) VIEW=$(word 2,$(subst :, ,$(filter $*:%,$(VIEW_CORNERS)))) VIEW_NAME=$* \
	    VIEW_SPEF= INPUT=$(EARLY_LIB_SOURCE) OUTPUT=$@ $(OPENROAD) flow/engine/views.tcl)
	@echo "view: $@"

.PHONY: engine-early-views
engine-early-views: $(E)/views/early/rex_engine.lef $(foreach c,$(VIEW_CORNERS),$(E)/views/early/rex_engine_$(word 1,$(subst :, ,$(c))).lib)

# A script of one's own on a stage's database, e.g.
# make engine-run STAGE=3_4_detail SCRIPT=/tmp/paths.tcl
.PHONY: engine-run
engine-run:
	env $(ENGINE_ENV) INPUT=$(E)/$(STAGE).odb OUTPUT=/dev/null $(OPENROAD) $(SCRIPT)

# Our own static drop estimate on the placed engine, for judging a grid before
# the route (flow/common/ir_estimate.tcl): relative figures only, the
# memories at the specified power
ENGINE_IR_MACRO_MW := fakeram_256x64 2.5 fakeram7_256x32 1.5 fakeregfile_128x64 1.5 fakeregfile_32x46 1.5 fakeregfile_64x64 1.5
.PHONY: engine-ir-estimate
engine-ir-estimate: $(E)/3_place.odb
	env $(ENGINE_ENV) INPUT=$< OUTPUT=/dev/null IR_MACRO_MW='$(ENGINE_IR_MACRO_MW)' \
	  IR_REPORT=$(E)/reports/3_place_ir_estimate.txt $(OPENROAD) flow/common/ir_estimate.tcl
	@cat $(E)/reports/3_place_ir_estimate.txt

# Layout picture of the placed engine
$(E)/reports/3_4_detail.png: $(E)/3_4_detail.odb flow/common/picture.tcl flow/common/picture.py
	@$(call logged,$(E)/logs/picture.log, \
	  env INPUT=$< SHAPES=$(E)/work/picture.txt $(OPENROAD) flow/common/picture.tcl \
	  && $(PYTHON_EXE) flow/common/picture.py $(E)/work/picture.txt $@ 480)
	@echo "picture: $@"

.PHONY: engine-picture
engine-picture: $(E)/reports/3_4_detail.png

# Picture of the whole routed engine from a stage's database, e.g.
# make engine-layout-picture ENGINE_LAYOUT_STAGE=6_final
ENGINE_LAYOUT_STAGE ?= 6_final
.PHONY: engine-layout-picture
engine-layout-picture:
	@mkdir -p $(E)/work $(E)/reports
	env INPUT=$(E)/$(ENGINE_LAYOUT_STAGE).odb OUTPUT=$(E)/work/$(ENGINE_LAYOUT_STAGE)_layout.def \
	  $(OPENROAD) flow/common/write_def.tcl > $(E)/logs/layout_picture.log
	$(PYTHON_EXE) flow/common/layout_picture.py $(E)/reports/$(ENGINE_LAYOUT_STAGE)_layout.png 240 \
	  $(E)/work/$(ENGINE_LAYOUT_STAGE)_layout.def $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)
	@echo "picture: $(E)/reports/$(ENGINE_LAYOUT_STAGE)_layout.png"

# The detailed router's markers: a census by type, layer, 20 um region and
# source objects, and a picture of them over the global route's layout.
# ENGINE_DRC names the marker file (5_2_first_drc.rpt of a first pass, the
# route stage's own, or one later pass's 5_2_route_drc.rpt-N.rpt).
ENGINE_DRC ?= $(E)/reports/5_2_first_drc.rpt
.PHONY: engine-drc-census
engine-drc-census:
	@mkdir -p $(E)/work
	$(PYTHON_EXE) flow/common/drc_census.py $(ENGINE_DRC) $(ENGINE_DRC).census.txt $(E)/work/markers.txt
	env INPUT=$(E)/5_1_grt.odb SHAPES=$(E)/work/drc_shapes.txt $(OPENROAD) flow/common/picture.tcl > $(E)/logs/drc_picture.log
	cat $(E)/work/drc_shapes.txt $(E)/work/markers.txt > $(E)/work/drc_picture.txt
	$(PYTHON_EXE) flow/common/picture.py $(E)/work/drc_picture.txt $(ENGINE_DRC).png 640
	@head -40 $(ENGINE_DRC).census.txt

.PHONY: clean-engine
clean-engine:
	rm -rf $(E)

# The top's flow, continuous integration, our own checks and the whole sign-off
-include flow/cluster/cluster.mk
-include mk/ci.mk
-include mk/checks.mk
-include mk/signoff.mk
-include mk/handoff.mk
