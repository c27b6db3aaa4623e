# Whole sign-off of both levels, outside CI: make signoff
#
# The two levels are built side by side: the top places and routes on the
# engine's early views while the engine routes, and takes the final views
# from its ECO on. The engine's stages take eight threads and the top's
# seven, and each sign-off run takes as many, so that the two chains never
# ask for more than the machine's fifteen cores. The top's detailed route
# waits for the engine's last ECO stage, because the two routes and the
# ECO do not fit in memory together. Our own checks follow. A level that
# fails does not stop the rest, but the top routes only after the engine's
# ECO has passed. The summary at the end passes only when both levels end
# SIGNOFF PASS, both global routes pass, make checks exits 0 and every
# check's report ends on its PASS verdict. Every stage's start and end are
# in the build folder's times.txt.

SIGNOFF_ENGINE_CORES ?= 8
SIGNOFF_CLUSTER_CORES ?= 7
SIGNOFF_STATUS := build/signoff/status

.PHONY: signoff signoff-engine signoff-cluster signoff-checks signoff-summary

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	@date -u '+%F %T start make signoff' > $(SIGNOFF_STATUS)/times.txt
	@$(MAKE) --no-print-directory -k -j 2 signoff-engine signoff-cluster || true
	@$(MAKE) --no-print-directory -k signoff-checks || true
	@date -u '+%F %T end make signoff' >> $(SIGNOFF_STATUS)/times.txt
	@$(MAKE) --no-print-directory signoff-summary

# The top's detailed route and the engine's detailed route and ECO
# rounds must not overlap. In the first whole run (2026-12-29) the top's
# route on seven threads grew to about 29 GB and was ended by the kernel's
# out-of-memory killer when the engine's ECO (about 15 GB) started beside
# it; the engine's route peaks near 20 GB. The wait holds only under make
# signoff, so that make cluster-route alone starts at once.
ifneq ($(filter signoff signoff-cluster,$(MAKECMDGOALS)),)
$(CL)/5_2_route.odb $(CL)/5_2_first.odb $(CL)/5_2_more.odb: | $(E)/5_7_swap.odb
endif

# The memories' power-free Liberty, which both levels' configurations name
.PHONY: macro-libs
macro-libs: $(MACRO_LIB_COPIES)
$(MACRO_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib flow/common/macro_lib.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/common/macro_lib.py write $< $@

signoff-engine: engine-gds engine-views macro-libs
	@mkdir -p $(SIGNOFF_STATUS)
	@date -u '+%F %T start signoff rex_engine' >> $(SIGNOFF_STATUS)/times.txt
	signoff run signoff/rex_engine.toml -j $(SIGNOFF_ENGINE_CORES) 2>&1 | tee $(SIGNOFF_STATUS)/rex_engine.log || true
	@date -u '+%F %T end signoff rex_engine' >> $(SIGNOFF_STATUS)/times.txt

signoff-cluster: cluster-gds engine-views macro-libs
	@mkdir -p $(SIGNOFF_STATUS)
	@date -u '+%F %T start signoff rex_cluster' >> $(SIGNOFF_STATUS)/times.txt
	signoff run signoff/rex_cluster.toml -j $(SIGNOFF_CLUSTER_CORES) 2>&1 | tee $(SIGNOFF_STATUS)/rex_cluster.log || true
	@date -u '+%F %T end signoff rex_cluster' >> $(SIGNOFF_STATUS)/times.txt

# Each check's report of this run, and the exit status of make checks, go to
# the status folder
signoff-checks:
	@mkdir -p $(SIGNOFF_STATUS)/checks
	@rm -f $(foreach name,$(CHECK_NAMES),$(CHECKS_DIR)/$(name)/report.txt)
	@status=0; \
	$(MAKE) --no-print-directory -k checks 2>&1 | tee $(SIGNOFF_STATUS)/checks.log || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/checks.status; \
	for name in $(CHECK_NAMES); do \
	  if [ -f $(CHECKS_DIR)/$$name/report.txt ]; then cp $(CHECKS_DIR)/$$name/report.txt $(SIGNOFF_STATUS)/checks/$$name.txt; fi; \
	done; \
	exit $$status

# The global route's own verdict at each level: overflow or a dropped
# non-default rule fails the summary, though the flow went on to GDS.
GRT_VERDICTS := $(E)/reports/5_1_verdict.txt $(CL)/reports/5_1_verdict.txt

# A level passes on its log's last line alone, and a check on the last
# verdict line of its report
verdict_words = $(subst $() ,|,$(strip $(CHECK_VERDICT_WORDS)))
LEVEL_PASS := ^SIGNOFF PASS( |:|$$)
CHECK_VERDICT := ^($(verdict_words)) (PASS|FAIL|OPEN)( |:|$$)
CHECK_PASS := ^($(verdict_words)) PASS( |$$)

signoff-summary:
	@cat $(SIGNOFF_STATUS)/times.txt 2>/dev/null || true
	@for times in $(E)/times.txt $(CL)/times.txt; do \
	  [ -f $$times ] && sed "s|$$| ($$(dirname $$times))|" $$times | tail -n 40 || true; \
	done
	@misses=0; \
	for verdict in $(GRT_VERDICTS); do \
	  if [ -f $$verdict ]; then echo "$$(cat $$verdict) ($$verdict)"; else echo "FAIL global route: no verdict ($$verdict)"; fi; \
	  grep -qsx 'PASS .*' $$verdict || misses=$$((misses + 1)); \
	done; \
	for level in rex_engine rex_cluster; do \
	  last="not run"; \
	  [ -f $(SIGNOFF_STATUS)/$$level.log ] && last=$$(tail -n 1 $(SIGNOFF_STATUS)/$$level.log); \
	  echo "$$level: $$last"; \
	  grep -qE '$(LEVEL_PASS)' <<< "$$last" || misses=$$((misses + 1)); \
	done; \
	status="no exit status, not run"; \
	[ -f $(SIGNOFF_STATUS)/checks.status ] && status="exit $$(cat $(SIGNOFF_STATUS)/checks.status)"; \
	echo "make checks: $$status"; \
	[ "$$status" = "exit 0" ] || misses=$$((misses + 1)); \
	for name in $(CHECK_NAMES); do \
	  verdict=$$(grep -sE '$(CHECK_VERDICT)' $(SIGNOFF_STATUS)/checks/$$name.txt | tail -n 1 || true); \
	  printf '  %-24s %s\n' "$$name" "$${verdict:-no verdict}"; \
	  grep -qE '$(CHECK_PASS)' <<< "$$verdict" || misses=$$((misses + 1)); \
	done; \
	if [ $$misses -eq 0 ]; then echo "SUMMARY PASS"; else echo "SUMMARY FAIL ($$misses items)"; exit 1; fi
