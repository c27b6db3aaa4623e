# Whole sign-off of both levels, outside CI: make signoff
#
# Every level is built to GDS, the engine's views come from its routed
# database, and the command runs whole at the engine, then at the top, then
# our own checks. A level that fails does not stop the rest; the summary at
# the end fails if either level failed.

SIGNOFF_CORES ?= 8
SIGNOFF_STATUS := build/signoff/status

.PHONY: signoff signoff-engine signoff-cluster signoff-checks signoff-summary

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -k signoff-engine signoff-cluster signoff-checks || true
	@$(MAKE) --no-print-directory signoff-summary

signoff-engine: engine-gds engine-views
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/rex_engine.toml -j $(SIGNOFF_CORES) 2>&1 | tee $(SIGNOFF_STATUS)/rex_engine.log || true

signoff-cluster: signoff-engine cluster-gds
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/rex_cluster.toml -j $(SIGNOFF_CORES) 2>&1 | tee $(SIGNOFF_STATUS)/rex_cluster.log || true

signoff-checks: signoff-cluster
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory checks 2>&1 | tee $(SIGNOFF_STATUS)/checks.log || true

# The global route's own verdict at each level: overflow or a dropped
# non-default rule fails the summary, though the flow went on to GDS.
GRT_VERDICTS := $(E)/reports/5_1_verdict.txt $(CL)/reports/5_1_verdict.txt

signoff-summary:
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
