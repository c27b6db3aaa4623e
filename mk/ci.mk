# Continuous integration: make ci

CI_DIR := build/ci
CI_STATUS := $(CI_DIR)/status
CI_STEP := scripts/ci/step.sh $(CI_STATUS)

# Steps side by side, and the cores of each signoff run
# Both function runs may take every core, because their mutants keep busy all the cores that they
# are given and the top's run sets the length of CI. They run at a lower priority, so that the
# placement chain, which is mostly one thread, is not slowed down behind them.
CI_JOBS ?= 8
CI_CORES ?= $(shell nproc)
CI_FUNCTION_CORES ?= $(CI_CORES)
CI_FUNCTION_PRIORITY ?= nice -n 5
CI_EARLY_CORES ?= 4

# The bench with its probes inside the design. One generated file takes most of its build on one core,
# so two cores are enough, and it runs below the function runs so that it does not slow them.
CI_BENCH_CORES ?= 2
CI_BENCH_PRIORITY ?= nice -n 10

# Function checks: mutants since the bench first passed, coverage since RTL freeze
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# Flow products that CI judges
CI_ENGINE_PLACE_GOAL ?= engine-place
CI_ENGINE_PLACED ?= build/rex_engine/3_place.odb
CI_CLUSTER_SYNTH_GOAL ?= cluster-synth
CI_CLUSTER_NETLIST ?= build/rex_cluster/synth/1_synth.v

CI_FLOWS := 16 32 48
CI_FAULTS := pin_side bank_orientation front_end keepout unplaced scan_break pin_layer utilization scan_setting stale_pending

# Longest first, since make starts them in this order
CI_STEPS := function-cluster engine-place function-engine bench-probes cluster-synth \
  $(addprefix elaborate-,$(CI_FLOWS)) elaborate-fault \
  early-cluster early-engine floorplan-engine macro-lib-timing macro-lib-fault $(addprefix fault-,$(CI_FAULTS))

ci_settings = $(foreach v,$(sort $(filter $(addsuffix %,$(1)),$(.VARIABLES))),$(v)='$($(v))')

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_STATUS)
	@mkdir -p $(CI_STATUS)
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-steps || true
	@scripts/ci/summary.sh $(CI_STATUS) $(CI_STEPS)

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Function checks at both levels
ci-function-cluster: macro-libs
	@$(CI_STEP) function-cluster $(CI_FUNCTION_PRIORITY) signoff run signoff/rex_cluster.toml \
	  --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) --out $(CI_DIR)/signoff/cluster-function

ci-function-engine: macro-libs
	@$(CI_STEP) function-engine $(CI_FUNCTION_PRIORITY) signoff run signoff/rex_engine.toml \
	  --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) --out $(CI_DIR)/signoff/engine-function

# Step-interval monitor and steering false-path probe, which sign-off's bench leaves out
ci-bench-probes:
	@$(CI_STEP) bench-probes $(CI_BENCH_PRIORITY) scripts/ci/bench_probes.sh $(CI_BENCH_CORES)

# RTL elaborated at the ends and middle of the FLOWS range
$(addprefix ci-elaborate-,$(CI_FLOWS)): ci-elaborate-%:
	@$(CI_STEP) elaborate-$* scripts/ci/elaborate.sh $*

# A package with a syntax error must fail the same elaboration
ci-elaborate-fault:
	@mkdir -p $(CI_DIR)/faults
	@sed 's/endpackage/endpackage endpackage/' rtl/rex_pkg.sv > $(CI_DIR)/faults/rex_pkg_broken.sv
	@$(CI_STEP) elaborate-fault scripts/ci/expect_failure.sh "syntax error" \
	  scripts/ci/elaborate.sh 32 $(CI_DIR)/faults/rex_pkg_broken.sv

# Engine flow through global placement, and the top's synthesis
# Their thread count is the kit's own (KIT_THREADS), since placement repeats only with the same count.
ci-engine-place:
	@$(CI_STEP) engine-place $(MAKE) --no-print-directory $(CI_ENGINE_PLACE_GOAL)

ci-cluster-synth:
	@$(CI_STEP) cluster-synth $(MAKE) --no-print-directory $(CI_CLUSTER_SYNTH_GOAL)

# Constraints and taps before routing
ci-early-engine: ci-engine-place
	@$(CI_STEP) early-engine signoff run signoff/rex_engine.toml --early $(CI_ENGINE_PLACED) \
	  -j $(CI_EARLY_CORES) --out $(CI_DIR)/signoff/engine-early

ci-early-cluster: ci-cluster-synth
	@$(CI_STEP) early-cluster signoff run signoff/rex_cluster.toml --early $(CI_CLUSTER_NETLIST) \
	  -j $(CI_EARLY_CORES) --out $(CI_DIR)/signoff/cluster-early

# Floorplan and scan targets on the placed engine
$(CI_DIR)/engine.settings: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(call ci_settings,$(addprefix ENGINE_,FLOOR_ SCAN_ PDN_ PLACE_ ROUTE_)) > $@

ci-floorplan-engine: ci-engine-place $(CI_DIR)/engine.settings
	@$(CI_STEP) floorplan-engine env CHECK_LEVEL=engine CHECK_ODB=$(CI_ENGINE_PLACED) \
	  CHECK_SETTINGS=$(CI_DIR)/engine.settings \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check/floorplan.tcl

# Each fault is planted in a copy of the placed engine or its settings, and the check must fail on its item
$(addprefix ci-fault-,$(CI_FAULTS)): ci-fault-%: ci-engine-place $(CI_DIR)/engine.settings
	@$(CI_STEP) fault-$* scripts/check/fault.sh $* $(CI_ENGINE_PLACED) $(CI_DIR)/engine.settings $(CI_DIR)/faults/$*

# The memories' power-free Liberty: the same timing through every memory of the placed engine as with the
# kit's files, and a copy that lost a timing statement as well as its power must fail the check
ci-macro-lib-timing: ci-engine-place macro-libs
	@$(CI_STEP) macro-lib-timing scripts/check/macro_lib_timing.sh $(CI_ENGINE_PLACED) constraints/rex_engine.sdc \
	  $(MACRO_LIB_DIR) $(CI_DIR)/macro_lib_timing

ci-macro-lib-fault: macro-libs
	@mkdir -p $(CI_DIR)/faults
	@sed '0,/timing_type/{/timing_type/d}' $(MACRO_LIB_DIR)/fakeram_256x64.lib > $(CI_DIR)/faults/fakeram_256x64.lib
	@$(CI_STEP) macro-lib-fault scripts/ci/expect_failure.sh "differs from" \
	  $(PYTHON_EXE) flow/common/macro_lib.py check $(KIT_LIB_DIR)/fakeram_256x64.lib $(CI_DIR)/faults/fakeram_256x64.lib
