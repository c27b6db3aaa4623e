# Checks of our own beside sign-off: make checks, make checks-faults

CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
export CHECK_THREADS
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
EXPECT_FAILURE := scripts/ci/expect_failure.sh

# Sign-off folders of both levels, with layout/final.v and parasitics/SS.spef and FF.spef
CHECKS_ENGINE_SIGNOFF ?= build/signoff/rex_engine
CHECKS_CLUSTER_SIGNOFF ?= build/signoff/rex_cluster
CHECKS_ENGINE_NETLIST ?= $(CHECKS_ENGINE_SIGNOFF)/layout/final.v
CHECKS_CLUSTER_NETLIST ?= $(CHECKS_CLUSTER_SIGNOFF)/layout/final.v

# Routed databases and the engine's timing views
CHECKS_ENGINE_ODB ?= build/rex_engine/6_final.odb
CHECKS_CLUSTER_ODB ?= build/rex_cluster/6_final.odb
CHECKS_ENGINE_VIEWS ?= build/rex_engine/views
CHECKS_CORNERS := slow fast

# Each check writes CHECKS_DIR/NAME/report.txt and fails the target on a miss
check_report = mkdir -p $(CHECKS_DIR)/$(1) && { $(2); } 2>&1 | tee $(CHECKS_DIR)/$(1)/report.txt

.PHONY: checks checks-faults

# ---------------------------------------------------------------------------
# Scan shift through every chain

.PHONY: check-scan-engine check-scan-cluster check-fault-scan
check-scan-engine:
	scripts/check/scan_shift.sh engine $(CHECKS_DIR)/scan-engine $(CHECKS_ENGINE_NETLIST)

check-scan-cluster:
	scripts/check/scan_shift.sh cluster $(CHECKS_DIR)/scan-cluster $(CHECKS_CLUSTER_NETLIST) $(CHECKS_ENGINE_NETLIST)

# One chain link cut in a copy of the engine's netlist
check-fault-scan:
	$(EXPECT_FAILURE) "FAIL no length" env SCAN_BREAK=1 \
	  scripts/check/scan_shift.sh engine $(CHECKS_DIR)/fault-scan $(CHECKS_ENGINE_NETLIST)

# ---------------------------------------------------------------------------
# Four-state reset: RTL and final netlists

.PHONY: check-reset-engine check-reset-cluster check-reset-engine-netlist check-reset-cluster-netlist
check-reset-engine:
	scripts/check/reset_x.sh engine $(CHECKS_DIR)/reset-engine $(ENGINE_RTL)

check-reset-cluster:
	scripts/check/reset_x.sh cluster $(CHECKS_DIR)/reset-cluster $(CLUSTER_RTL)

check-reset-engine-netlist:
	GATE=1 scripts/check/reset_x.sh engine $(CHECKS_DIR)/reset-engine-netlist $(CHECKS_ENGINE_NETLIST)

check-reset-cluster-netlist:
	GATE=1 scripts/check/reset_x.sh cluster $(CHECKS_DIR)/reset-cluster-netlist \
	  $(CHECKS_CLUSTER_NETLIST) $(CHECKS_ENGINE_NETLIST)

# A control register without its reset, in a copy of the RTL
.PHONY: check-fault-reset-engine check-fault-reset-cluster
check-fault-reset-engine:
	$(EXPECT_FAILURE) "FAIL unknown at" env RESET_FAULT=1 \
	  scripts/check/reset_x.sh engine $(CHECKS_DIR)/fault-reset-engine $(ENGINE_RTL)

check-fault-reset-cluster:
	$(EXPECT_FAILURE) "FAIL unknown at" env RESET_FAULT=1 \
	  scripts/check/reset_x.sh cluster $(CHECKS_DIR)/fault-reset-cluster $(CLUSTER_RTL)

# ---------------------------------------------------------------------------
# Flat timing of the top with every engine's netlist and parasitics

.PHONY: check-flat check-fault-flat
check-flat:
	scripts/check/flat_timing.sh $(CHECKS_DIR)/flat $(CHECKS_CLUSTER_SIGNOFF) $(CHECKS_ENGINE_SIGNOFF)

# A core clock of 300 ps in a copy of the top's SDC, at one mode and corner
check-fault-flat:
	@mkdir -p $(CHECKS_DIR)/fault-flat
	sed 's/^set core_period 1000$$/set core_period 300/' constraints/rex_cluster.sdc > $(CHECKS_DIR)/fault-flat/rex_cluster.sdc
	grep -q '^set core_period 300$$' $(CHECKS_DIR)/fault-flat/rex_cluster.sdc
	$(EXPECT_FAILURE) "setup negative" env FLAT_SDC=$(CHECKS_DIR)/fault-flat/rex_cluster.sdc FLAT_MODES=func FLAT_CORNERS=slow \
	  scripts/check/flat_timing.sh $(CHECKS_DIR)/fault-flat $(CHECKS_CLUSTER_SIGNOFF) $(CHECKS_ENGINE_SIGNOFF)

# ---------------------------------------------------------------------------
# Utilization and channels on the routed databases, by the floorplan check

$(CHECKS_DIR)/%.settings: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(call settings,$(call uc,$*)_FLOOR_ $(call uc,$*)_SCAN_ $(call uc,$*)_PDN_ $(call uc,$*)_PLACE_) > $@

uc = $(subst engine,ENGINE,$(subst cluster,CLUSTER,$(1)))

.PHONY: check-floorplan-engine check-floorplan-cluster check-fault-channel
check-floorplan-engine: $(CHECKS_DIR)/engine.settings
	@$(call check_report,floorplan-engine,env CHECK_LEVEL=engine CHECK_STAGE=final CHECK_ODB=$(CHECKS_ENGINE_ODB) \
	  CHECK_SETTINGS=$< $(CHECK_OPENROAD) scripts/check/floorplan.tcl)

check-floorplan-cluster: $(CHECKS_DIR)/cluster.settings
	@$(call check_report,floorplan-cluster,env CHECK_LEVEL=cluster CHECK_STAGE=final CHECK_ODB=$(CHECKS_CLUSTER_ODB) \
	  CHECK_SETTINGS=$< $(CHECK_OPENROAD) scripts/check/floorplan.tcl)

# An engine of the top moved so that its channel is 5 um wider
check-fault-channel: $(CHECKS_DIR)/cluster.settings
	@mkdir -p $(CHECKS_DIR)/fault-channel
	FAULT=channel_wide FAULT_IN=$(CHECKS_CLUSTER_ODB) FAULT_OUT=$(CHECKS_DIR)/fault-channel/faulty.odb \
	  $(CHECK_OPENROAD) scripts/check/plant_fault.tcl
	$(EXPECT_FAILURE) "FAIL channels" env CHECK_LEVEL=cluster CHECK_STAGE=final \
	  CHECK_ODB=$(CHECKS_DIR)/fault-channel/faulty.odb CHECK_SETTINGS=$< \
	  $(CHECK_OPENROAD) scripts/check/floorplan.tcl

# A signal wire added on M6 in a copy of the routed engine
.PHONY: check-fault-wire-layer
check-fault-wire-layer: $(CHECKS_DIR)/engine.settings
	@mkdir -p $(CHECKS_DIR)/fault-wire-layer
	FAULT=wire_layer FAULT_IN=$(CHECKS_ENGINE_ODB) FAULT_OUT=$(CHECKS_DIR)/fault-wire-layer/faulty.odb \
	  $(CHECK_OPENROAD) scripts/check/plant_fault.tcl
	$(EXPECT_FAILURE) "FAIL layers/wires" env CHECK_LEVEL=engine CHECK_STAGE=final \
	  CHECK_ODB=$(CHECKS_DIR)/fault-wire-layer/faulty.odb CHECK_SETTINGS=$< \
	  $(CHECK_OPENROAD) scripts/check/floorplan.tcl

# ---------------------------------------------------------------------------
# SLVT share of each level

.PHONY: check-threshold-engine check-threshold-cluster check-fault-threshold
check-threshold-engine:
	@$(call check_report,threshold-engine,env CHECK_LEVEL=engine CHECK_ODB=$(CHECKS_ENGINE_ODB) \
	  $(CHECK_OPENROAD) scripts/check/threshold.tcl)

check-threshold-cluster:
	@$(call check_report,threshold-cluster,env CHECK_LEVEL=cluster CHECK_ODB=$(CHECKS_CLUSTER_ODB) \
	  $(CHECK_OPENROAD) scripts/check/threshold.tcl)

# Every LVT cell of the engine swapped to SLVT
check-fault-threshold:
	@mkdir -p $(CHECKS_DIR)/fault-threshold
	FAULT=slvt FAULT_IN=$(CHECKS_ENGINE_ODB) FAULT_OUT=$(CHECKS_DIR)/fault-threshold/faulty.odb \
	  $(CHECK_OPENROAD) scripts/check/plant_fault.tcl
	$(EXPECT_FAILURE) "THRESHOLD FAIL" env CHECK_LEVEL=engine CHECK_ODB=$(CHECKS_DIR)/fault-threshold/faulty.odb \
	  $(CHECK_OPENROAD) scripts/check/threshold.tcl

# ---------------------------------------------------------------------------
# Clock insertion and skew of each level, with sign-off's parasitics where they exist

# The specification's target for the top: the core clock's flops within 60 ps
# of each other at the slow corner
CHECKS_CLUSTER_CLOCK_SPREAD := 60
clock_spef = $(wildcard $(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef)

CHECKS_CLOCK := $(foreach c,$(CHECKS_CORNERS),check-clock-engine-$(c) check-clock-cluster-$(c))
.PHONY: check-clock-engine check-clock-cluster check-fault-clock $(CHECKS_CLOCK)
check-clock-engine: $(addprefix check-clock-engine-,$(CHECKS_CORNERS))
check-clock-cluster: $(addprefix check-clock-cluster-,$(CHECKS_CORNERS))

$(addprefix check-clock-engine-,$(CHECKS_CORNERS)): check-clock-engine-%:
	@$(call check_report,clock-engine-$*,env CHECK_LEVEL=engine CHECK_CORNER=$* CHECK_ODB=$(CHECKS_ENGINE_ODB) \
	  CHECK_SDC=$(ENGINE_SDC) CHECK_SPEF=$(call clock_spef,$(CHECKS_ENGINE_SIGNOFF),$*) \
	  $(CHECK_OPENROAD) scripts/check/clock_tree.tcl)

$(addprefix check-clock-cluster-,$(CHECKS_CORNERS)): check-clock-cluster-%:
	@$(call check_report,clock-cluster-$*,env CHECK_LEVEL=cluster CHECK_CORNER=$* CHECK_ODB=$(CHECKS_CLUSTER_ODB) \
	  CHECK_SDC=$(CLUSTER_SDC) CHECK_SPEF=$(call clock_spef,$(CHECKS_CLUSTER_SIGNOFF),$*) \
	  BLOCK_LIBS_SS=$(CHECKS_ENGINE_VIEWS)/rex_engine_slow.lib BLOCK_LIBS_FF=$(CHECKS_ENGINE_VIEWS)/rex_engine_fast.lib \
	  $(if $(filter slow,$*),CHECK_SPREAD_CLOCK=clk CHECK_SPREAD_LIMIT=$(CHECKS_CLUSTER_CLOCK_SPREAD)) \
	  $(CHECK_OPENROAD) scripts/check/clock_tree.tcl)

# The engine's clock port cut from its tree, and the engine's flops held to a
# spread of 1 ps
check-fault-clock:
	@mkdir -p $(CHECKS_DIR)/fault-clock
	FAULT=clock_open FAULT_IN=$(CHECKS_ENGINE_ODB) FAULT_OUT=$(CHECKS_DIR)/fault-clock/faulty.odb \
	  $(CHECK_OPENROAD) scripts/check/plant_fault.tcl
	$(EXPECT_FAILURE) "CLOCK clk FAIL" env CHECK_LEVEL=engine CHECK_CORNER=slow \
	  CHECK_ODB=$(CHECKS_DIR)/fault-clock/faulty.odb CHECK_SDC=$(ENGINE_SDC) \
	  $(CHECK_OPENROAD) scripts/check/clock_tree.tcl
	$(EXPECT_FAILURE) "flop spread over the limit" env CHECK_LEVEL=engine CHECK_CORNER=slow \
	  CHECK_ODB=$(CHECKS_ENGINE_ODB) CHECK_SDC=$(ENGINE_SDC) CHECK_SPREAD_CLOCK=clk CHECK_SPREAD_LIMIT=1 \
	  $(CHECK_OPENROAD) scripts/check/clock_tree.tcl

# ---------------------------------------------------------------------------
# Cell density in 20 um tiles

# Ceiling in percent of a tile's free row area. The engine of af0abf1 routed
# to no violation with its densest tile at 84.3% after the global route's
# repair, so a top tile up to 85% has a cleanly routed match.
CHECKS_DENSITY_LIMIT := 85

.PHONY: check-density-cluster check-density-engine check-fault-density
check-density-cluster:
	@$(call check_report,density-cluster,env CHECK_ODB=$(CHECKS_CLUSTER_ODB) CHECK_DENSITY_LIMIT=$(CHECKS_DENSITY_LIMIT) \
	  $(CHECK_OPENROAD) scripts/check/density.tcl)

check-density-engine:
	@$(call check_report,density-engine,env CHECK_ODB=$(CHECKS_ENGINE_ODB) CHECK_DENSITY_LIMIT=$(CHECKS_DENSITY_LIMIT) \
	  $(CHECK_OPENROAD) scripts/check/density.tcl)

# Cells moved into one tile of the top until they cover it one and a half times.
# The check must name that tile as its worst.
check-fault-density:
	@mkdir -p $(CHECKS_DIR)/fault-density
	tile=$$(FAULT=dense_tile FAULT_IN=$(CHECKS_CLUSTER_ODB) FAULT_OUT=$(CHECKS_DIR)/fault-density/faulty.odb \
	    $(CHECK_OPENROAD) scripts/check/plant_fault.tcl | sed -n 's/^fault: dense tile at //p') \
	  && test -n "$$tile" \
	  && $(EXPECT_FAILURE) "% at $$tile" env CHECK_ODB=$(CHECKS_DIR)/fault-density/faulty.odb \
	    CHECK_DENSITY_LIMIT=$(CHECKS_DENSITY_LIMIT) $(CHECK_OPENROAD) scripts/check/density.tcl

# ---------------------------------------------------------------------------

# Every check, by the folder of its report
CHECK_NAMES := scan-engine scan-cluster \
  reset-engine reset-cluster reset-engine-netlist reset-cluster-netlist \
  flat floorplan-engine floorplan-cluster threshold-engine threshold-cluster \
  $(addprefix clock-engine-,$(CHECKS_CORNERS)) $(addprefix clock-cluster-,$(CHECKS_CORNERS)) \
  density-engine density-cluster

# Verdict lines of the checks' reports: WORD PASS, WORD FAIL or, for the floorplan, CHECK OPEN
CHECK_VERDICT_WORDS := SCAN RESET FLAT CHECK THRESHOLD CLOCK DENSITY

checks: $(addprefix check-,$(CHECK_NAMES))

checks-faults: check-fault-scan check-fault-reset-engine check-fault-reset-cluster check-fault-flat \
  check-fault-channel check-fault-wire-layer check-fault-threshold check-fault-clock \
  check-fault-density
