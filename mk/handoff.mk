# Hand-off views of both levels: make handoff, make handoff-check, make handoff-faults

HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS := rex_engine rex_cluster
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV := FLOW_DIR=$(CURDIR)/flow KIT_THREADS=$(HANDOFF_THREADS)
HANDOFF_TAKE := flow/handoff/take.sh
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := $(addprefix flow/handoff/,abstract.tcl extract.tcl grid.tcl layout.tcl liberty.tcl pins.tcl sdc.tcl \
  gds.sh take.sh) flow/common/open.tcl flow/common/gds.sh flow/common/cut_resistance.tcl \
  flow/engine/views.tcl

# Each level is taken from one stage of its build, the final database unless
# a stage is named (HANDOFF_STAGE_rex_cluster=4_1_cts).
HANDOFF_STAGE_rex_engine ?= 6_final
HANDOFF_STAGE_rex_cluster ?= 6_final
HANDOFF_BUILD_rex_engine := $(E)
HANDOFF_BUILD_rex_cluster := $(CL)
HANDOFF_SDC_rex_engine := $(ENGINE_SDC)
HANDOFF_SDC_rex_cluster := $(CLUSTER_SDC)
HANDOFF_FILLERS_rex_engine := $(ENGINE_FINISH_FILLERS)
HANDOFF_FILLERS_rex_cluster := $(CLUSTER_FINISH_FILLERS)
HANDOFF_MAKE_rex_engine := make engine-final engine-gds engine-views
HANDOFF_MAKE_rex_cluster := make cluster-final cluster-gds

# The engine's own abstract and timing models come from flow/engine/views.tcl;
# the flow writes none for the top, so the top's are written here.
HANDOFF_FLOW_VIEWS_rex_engine := $(E)/views
HANDOFF_FLOW_VIEWS_rex_cluster :=

# The top holds eight engines: it is linked, timed and merged with the
# engine's hand-off views.
HE := $(HANDOFF_DIR)/rex_engine
HANDOFF_BLOCK_VIEWS_rex_engine :=
HANDOFF_BLOCK_VIEWS_rex_cluster := $(HE)/rex_engine.lef $(HE)/rex_engine.gds \
  $(foreach c,$(HANDOFF_CORNERS),$(HE)/rex_engine_$(word 1,$(subst :, ,$(c))).lib)
HANDOFF_BLOCK_ENV_rex_engine :=
HANDOFF_BLOCK_ENV_rex_cluster := BLOCK_LEFS=$(HE)/rex_engine.lef \
  $(foreach c,$(HANDOFF_CORNERS),BLOCK_LIBS_$(word 2,$(subst :, ,$(c)))=$(HE)/rex_engine_$(word 1,$(subst :, ,$(c))).lib)
HANDOFF_BLOCK_GDS_rex_engine :=
HANDOFF_BLOCK_GDS_rex_cluster := $(HE)/rex_engine.gds

handoff_corner_name = $(word 1,$(subst :, ,$(1)))
handoff_corner_tag = $(word 2,$(subst :, ,$(filter $(1):%,$(HANDOFF_CORNERS))))

# $(1) level
define handoff_level
$(1)_DIR := $(HANDOFF_DIR)/$(1)
$(1)_SOURCE := $$(HANDOFF_BUILD_$(1))/$$(HANDOFF_STAGE_$(1))
$(1)_ODB := $$($(1)_SOURCE).odb
$(1)_SPEF_SOURCE = $$(wildcard $$($(1)_SOURCE).spef)
$(1)_VIEWS := $$(addprefix $$($(1)_DIR)/$(1),.gds .lef .v \
  $$(foreach c,$$(HANDOFF_CORNERS),_$$(call handoff_corner_name,$$(c)).lib _$$(call handoff_corner_name,$$(c)).spef) \
  $$(foreach m,$$(HANDOFF_MODES),_$$(m).sdc) _pins.txt _grid.txt)

# The stage's database must exist; make never builds it from here.
$$($(1)_DIR)/stamps/source: FORCE
	@test -f $$($(1)_ODB) || { echo "handoff: $(1) has no database $$($(1)_ODB) (stage $$(HANDOFF_STAGE_$(1))); $$(HANDOFF_MAKE_$(1)) builds it"; exit 1; }
	@printf '%s\n' $(1) $$(HANDOFF_STAGE_$(1)) | $$(STAMP) $$@ $$($(1)_ODB) \
	  $$(wildcard $$($(1)_SOURCE).gds $$($(1)_SOURCE).v $$($(1)_SOURCE).spef \
	    $$(addsuffix /*.lef,$$(HANDOFF_FLOW_VIEWS_$(1))) $$(addsuffix /*.lib,$$(HANDOFF_FLOW_VIEWS_$(1)))) \
	  $$(HANDOFF_SDC_$(1)) $$(HANDOFF_SCRIPTS)

$$($(1)_DIR)/$(1).gds: $$($(1)_DIR)/stamps/source $$(HANDOFF_BLOCK_VIEWS_$(1))
	@$$(HANDOFF_TAKE) $$@ $$($(1)_ODB) $$($(1)_SOURCE).gds $$(HANDOFF_STAGE_$(1)) flow/handoff/gds.sh -- \
	  env $$(HANDOFF_ENV) flow/handoff/gds.sh $(1) $$($(1)_ODB) $$@ $$($(1)_DIR)/work/gds \
	    "$$(filter %.lef,$$(HANDOFF_BLOCK_VIEWS_$(1)))" "$$(HANDOFF_BLOCK_GDS_$(1))"

$$($(1)_DIR)/$(1).v: $$($(1)_DIR)/stamps/source
	@$$(HANDOFF_TAKE) $$@ $$($(1)_ODB) $$($(1)_SOURCE).v $$(HANDOFF_STAGE_$(1)) flow/handoff/layout.tcl -- \
	  env $$(HANDOFF_ENV) VIEW=verilog VIEW_FILLERS='$$(HANDOFF_FILLERS_$(1))' INPUT=$$($(1)_ODB) OUTPUT=$$@ \
	    $$(HANDOFF_OPENROAD) flow/handoff/layout.tcl

# The kit has one extraction model, so the three corners' parasitics are one
# extraction under three names.
$$($(1)_DIR)/$(1)_slow.spef: $$($(1)_DIR)/stamps/source
	@$$(HANDOFF_TAKE) $$@ $$($(1)_ODB) $$($(1)_SOURCE).spef $$(HANDOFF_STAGE_$(1)) flow/handoff/extract.tcl -- \
	  env $$(HANDOFF_ENV) INPUT=$$($(1)_ODB) OUTPUT=$$@ $$(HANDOFF_OPENROAD) flow/handoff/extract.tcl

$$($(1)_DIR)/$(1)_typical.spef $$($(1)_DIR)/$(1)_fast.spef: $$($(1)_DIR)/$(1)_slow.spef
	@ln -f $$< $$@
	@sed 's/^how=.*/how=linked to $$(notdir $$<), the same extraction (one RC model in the kit)/' \
	  $$($(1)_DIR)/notes/$$(notdir $$<).txt > $$($(1)_DIR)/notes/$$(notdir $$@).txt
	@echo "handoff: $$@ is $$(notdir $$<)"

# Each mode's SDC, resolved on the stage's database and parasitics
$$($(1)_DIR)/$(1)_%.sdc: $$($(1)_DIR)/stamps/source $$(filter %.lib,$$(HANDOFF_BLOCK_VIEWS_$(1)))
	@$$(HANDOFF_TAKE) $$@ $$($(1)_ODB) "" $$(HANDOFF_STAGE_$(1)) flow/handoff/sdc.tcl -- \
	  env $$(HANDOFF_ENV) $$(HANDOFF_BLOCK_ENV_$(1)) DESIGN=$(1) SDC=$$(HANDOFF_SDC_$(1)) SDC_MODE=$$* \
	    SDC_SPEF='$$($(1)_SPEF_SOURCE)' INPUT=$$($(1)_ODB) OUTPUT=$$@ $$(HANDOFF_OPENROAD) flow/handoff/sdc.tcl

# Reports for the integration notes
$$($(1)_DIR)/$(1)_%.txt: $$($(1)_DIR)/stamps/source
	@$$(HANDOFF_TAKE) $$@ $$($(1)_ODB) "" $$(HANDOFF_STAGE_$(1)) flow/handoff/$$*.tcl -- \
	  env $$(HANDOFF_ENV) DESIGN=$(1) INPUT=$$($(1)_ODB) OUTPUT=$$@ $$(HANDOFF_OPENROAD) flow/handoff/$$*.tcl

# The read-back runs on whatever views were made, and fails on any that is
# missing.
.PHONY: handoff-$(1) handoff-views-$(1) handoff-check-$(1)
handoff-views-$(1): $$($(1)_VIEWS)

handoff-$(1):
	@status=0; $$(MAKE) --no-print-directory -k handoff-views-$(1) || status=1; \
	  $$(MAKE) --no-print-directory handoff-check-$(1) || status=1; exit $$$$status

handoff-check-$(1): $$(filter-out %.gds,$$(HANDOFF_BLOCK_VIEWS_$(1)))
	@mkdir -p $(HANDOFF_DIR)/check
	@env $$(HANDOFF_ENV) HANDOFF_THREADS=$(HANDOFF_THREADS) $$(HANDOFF_BLOCK_ENV_$(1)) \
	  READBACK_STAGE=$$(HANDOFF_STAGE_$(1)) flow/handoff/readback.sh $(1) $$($(1)_DIR) $(HANDOFF_DIR)/check/$(1) \
	  | tee $(HANDOFF_DIR)/check/$(1).txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Abstracts: the engine's from its own views script, the top's with its notch
# kept open
$(HE)/rex_engine.lef: $(HE)/stamps/source
	@$(HANDOFF_TAKE) $@ $(rex_engine_ODB) $(HANDOFF_FLOW_VIEWS_rex_engine)/rex_engine.lef \
	  $(HANDOFF_STAGE_rex_engine) flow/engine/views.tcl -- \
	  env $(ENGINE_ENV) $(HANDOFF_ENV) VIEW=lef VIEW_OPEN_LAYER=$(ENGINE_VIEW_OPEN_LAYER) \
	    INPUT=$(rex_engine_ODB) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/engine/views.tcl

$(rex_cluster_DIR)/rex_cluster.lef: $(rex_cluster_DIR)/stamps/source
	@$(HANDOFF_TAKE) $@ $(rex_cluster_ODB) "" $(HANDOFF_STAGE_rex_cluster) flow/handoff/abstract.tcl -- \
	  env $(HANDOFF_ENV) INPUT=$(rex_cluster_ODB) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl

# Timing models, one corner a session, from an SDC without port drivers: the
# engine's by its own views script, the top's here
$(HE)/rex_engine_%.lib: $(HE)/stamps/source
	@$(HANDOFF_TAKE) $@ $(rex_engine_ODB) $(HANDOFF_FLOW_VIEWS_rex_engine)/rex_engine_$*.lib \
	  $(HANDOFF_STAGE_rex_engine) flow/engine/views.tcl -- \
	  env $(ENGINE_ENV) $(HANDOFF_ENV) VIEW=$(call handoff_corner_tag,$*) VIEW_NAME=$* \
	    VIEW_SPEF='$(rex_engine_SPEF_SOURCE)' INPUT=$(rex_engine_ODB) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/engine/views.tcl

$(rex_cluster_DIR)/rex_cluster_%.lib: $(rex_cluster_DIR)/stamps/source $(filter %.lib,$(HANDOFF_BLOCK_VIEWS_rex_cluster))
	@$(HANDOFF_TAKE) $@ $(rex_cluster_ODB) "" $(HANDOFF_STAGE_rex_cluster) flow/handoff/liberty.tcl -- \
	  env $(HANDOFF_ENV) $(HANDOFF_BLOCK_ENV_rex_cluster) DESIGN=rex_cluster SDC=$(CLUSTER_SDC) SCAN_EN_FREE=1 \
	    VIEW=$(call handoff_corner_tag,$*) VIEW_NAME=$* VIEW_SPEF='$(rex_cluster_SPEF_SOURCE)' \
	    WORK_DIR=$(rex_cluster_DIR)/work INPUT=$(rex_cluster_ODB) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl

# Both levels, then the manifest; a level that fails does not stop the other.
.PHONY: handoff handoff-check handoff-manifest
handoff:
	@status=0; $(MAKE) --no-print-directory -k $(addprefix handoff-,$(HANDOFF_LEVELS)) || status=$$?; \
	  $(MAKE) --no-print-directory handoff-manifest; exit $$status

handoff-check: $(addprefix handoff-check-,$(HANDOFF_LEVELS))

handoff-manifest:
	@mkdir -p $(HANDOFF_DIR)
	@flow/handoff/manifest.sh $(HANDOFF_DIR) $(HANDOFF_LEVELS)

# Read-back faults: each must fail
# A port name that the engine lacks, in a copy of its func SDC; and a master
# that no LEF has, in a copy of its netlist.
HANDOFF_FAULTS := $(HANDOFF_DIR)/faults
.PHONY: handoff-faults handoff-fault-sdc handoff-fault-link
handoff-faults: handoff-fault-sdc handoff-fault-link

handoff-fault-sdc: handoff-views-rex_engine
	@rm -rf $(HANDOFF_FAULTS)/sdc
	@mkdir -p $(HANDOFF_FAULTS)/sdc/views
	@ln -s $(abspath $(filter-out %_func.sdc,$(rex_engine_VIEWS))) $(HANDOFF_FAULTS)/sdc/views/
	sed 's/get_ports {cfg_enable}/get_ports {cfg_enabled}/' $(HE)/rex_engine_func.sdc > $(HANDOFF_FAULTS)/sdc/views/rex_engine_func.sdc
	grep -q 'get_ports {cfg_enabled}' $(HANDOFF_FAULTS)/sdc/views/rex_engine_func.sdc
	$(EXPECT_FAILURE) "FAIL sdc-func" env $(HANDOFF_ENV) HANDOFF_THREADS=$(HANDOFF_THREADS) READBACK_MODES=func \
	  flow/handoff/readback.sh rex_engine $(HANDOFF_FAULTS)/sdc/views $(HANDOFF_FAULTS)/sdc/check

handoff-fault-link: handoff-views-rex_engine
	@rm -rf $(HANDOFF_FAULTS)/link
	@mkdir -p $(HANDOFF_FAULTS)/link/views
	@ln -s $(abspath $(filter-out %.v,$(rex_engine_VIEWS))) $(HANDOFF_FAULTS)/link/views/
	sed '0,/^ SDFHx1_ASAP7_75t_L /s// SDFHx9_ASAP7_75t_L /' $(HE)/rex_engine.v > $(HANDOFF_FAULTS)/link/views/rex_engine.v
	grep -q '^ SDFHx9_ASAP7_75t_L ' $(HANDOFF_FAULTS)/link/views/rex_engine.v
	$(EXPECT_FAILURE) "FAIL link" env $(HANDOFF_ENV) HANDOFF_THREADS=$(HANDOFF_THREADS) READBACK_MODES= \
	  flow/handoff/readback.sh rex_engine $(HANDOFF_FAULTS)/link/views $(HANDOFF_FAULTS)/link/check
