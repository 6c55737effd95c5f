SIGNOFF_CORES ?= 6
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-tm_queue signoff-tm_flow signoff-huila_tm signoff-own

# Every level from its sources to GDS, then signoff on each and the project's own checks.
# Each step leaves its exit status, so that one failure does not hide the others, and the
# target fails at the end if any step failed. The figures go to runs/signoff.csv.
signoff: signoff-huila_tm signoff-own
	@failed=0; \
	for step in tm_queue tm_flow huila_tm own; do \
	  status=$$(cat $(SIGNOFF_DIR)/$$step.status 2>/dev/null || echo missing); \
	  echo "signoff $$step: $$status"; \
	  test "$$status" = 0 || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of 4 steps failed"; test $$failed -eq 0

signoff-tm_queue signoff-tm_flow: signoff-%: %-routed
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --record; echo $$? > $(SIGNOFF_DIR)/$*.status

signoff-huila_tm: top-routed top-views signoff-tm_queue signoff-tm_flow
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/huila_tm.toml -j $(SIGNOFF_CORES) --record; echo $$? > $(SIGNOFF_DIR)/huila_tm.status

# the project's own checks on the final databases, each seen to fail in its case
signoff-own: routed top-routed
	@mkdir -p $(SIGNOFF_DIR)
	@failed=0; \
	$(MAKE) -k scan-shift checks xcheck scan-faults scan-faults-gates || failed=1; \
	for level in tm_queue tm_flow huila_tm; do \
	  $(MAKE) check-slvt CHECK_LEVEL=$$level CHECK_STAGE=final || failed=1; \
	done; \
	for level in tm_queue tm_flow; do \
	  $(MAKE) check-sram-slack CHECK_LEVEL=$$level CHECK_STAGE=final || failed=1; \
	done; \
	echo $$failed > $(SIGNOFF_DIR)/own.status
