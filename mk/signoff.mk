# Whole sign-off of both levels, outside CI: make signoff
#
# The two levels are built side by side: the top places and routes on the
# engine's early views while the engine routes, and takes the final views
# from its ECO on. The engine's stages take eight threads and the top's
# seven, and each sign-off run takes as many, so that the two chains never
# ask for more than the machine's fifteen cores. Our own checks follow. A
# level that fails does not stop the rest; the summary at the end fails if
# either level failed. Every stage's start and end are in the build folder's
# times.txt.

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

signoff-checks:
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory checks 2>&1 | tee $(SIGNOFF_STATUS)/checks.log || true

# The global route's own verdict at each level: overflow or a dropped
# non-default rule fails the summary, though the flow went on to GDS.
GRT_VERDICTS := $(E)/reports/5_1_verdict.txt $(CL)/reports/5_1_verdict.txt

signoff-summary:
	@cat $(SIGNOFF_STATUS)/times.txt 2>/dev/null || true
	@for times in $(E)/times.txt $(CL)/times.txt; do \
	  [ -f $$times ] && sed "s|$$| ($$(dirname $$times))|" $$times | tail -n 40 || true; \
	done
	@for verdict in $(GRT_VERDICTS); do \
	  if [ -f $$verdict ]; then echo "$$(cat $$verdict) ($$verdict)"; else echo "FAIL global route: no verdict ($$verdict)"; fi; \
	done
	@for level in rex_engine rex_cluster; do \
	  if [ -f $(SIGNOFF_STATUS)/$$level.log ]; then tail -n 1 $(SIGNOFF_STATUS)/$$level.log; \
	  else echo "$$level: not run"; fi; \
	done
	@if [ -f $(SIGNOFF_STATUS)/checks.log ]; then grep -E '^(PASS|FAIL)' $(SIGNOFF_STATUS)/checks.log || true; \
	  else echo "checks: not run"; fi
	@! grep -qs 'SIGNOFF FAIL\|SIGNOFF ERROR' $(SIGNOFF_STATUS)/rex_engine.log $(SIGNOFF_STATUS)/rex_cluster.log
	@grep -qsx 'PASS .*' $(word 1,$(GRT_VERDICTS)) && grep -qsx 'PASS .*' $(word 2,$(GRT_VERDICTS))
	@grep -qs 'SIGNOFF' $(SIGNOFF_STATUS)/rex_engine.log
	@grep -qs 'SIGNOFF' $(SIGNOFF_STATUS)/rex_cluster.log
