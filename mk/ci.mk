CI_DIR := $(BUILD)/ci
CI_QUEUE := $(BUILD)/tm_queue/stitch.odb
CI_FLOW := $(BUILD)/tm_flow/synth.v
CI_TOP := $(BUILD)/huila_tm/synth.v

.PHONY: ci ci-bench ci-xcheck ci-scan-faults ci-queue ci-early ci-floorplan ci-floorplan-bad check-floorplan check-slvt check-sram-slack

ci: ci-bench ci-xcheck ci-scan-faults ci-queue ci-early ci-floorplan ci-floorplan-bad
	@echo "ci: 7 passed, 0 failed"

# the top's bench on the RTL, its coverage and its mutants
ci-bench:
	signoff run signoff/huila_tm.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_huila_tm

# no control output unknown after reset, and the check failing on its case
ci-xcheck: xcheck case-xcheck

# stuck-at faults around the flow partition's macros, judged under full scan
ci-scan-faults: scan-faults

# The queue partition through global placement and chain stitching, with its macros legal
# and every supply pin on the grid. Constraints that match nothing and unconstrained
# endpoints fail in ci-early, which times the same database in every mode.
ci-queue: $(CI_QUEUE)
	@mkdir -p $(CI_DIR)
	env LEVEL=tm_queue STAGE=stitch ODB=$(CI_QUEUE) $(OPENROAD) scripts/check_placed.tcl > $(CI_DIR)/placed_tm_queue.log 2>&1 \
	  || { grep -v '^\[' $(CI_DIR)/placed_tm_queue.log | tail -n 20; exit 1; }
	@tail -n 1 $(CI_DIR)/placed_tm_queue.log

# each level's constraints and taps, on the queue as placed and on the others as synthesized
ci-early: $(CI_QUEUE) $(CI_FLOW) $(CI_TOP)
	signoff run signoff/tm_queue.toml --early $(CI_QUEUE) --out $(CI_DIR)/early_tm_queue
	signoff run signoff/tm_flow.toml --early $(CI_FLOW) --out $(CI_DIR)/early_tm_flow
	signoff run signoff/huila_tm.toml --early $(CI_TOP) --out $(CI_DIR)/early_huila_tm

ci-floorplan: $(CI_QUEUE)
	@mkdir -p $(CI_DIR)
	env LEVEL=tm_queue STAGE=stitch ODB=$(CI_QUEUE) $(OPENROAD) scripts/check_floorplan.tcl > $(CI_DIR)/floorplan_tm_queue.log 2>&1 \
	  || { grep -v '^\[' $(CI_DIR)/floorplan_tm_queue.log | tail -n 20; exit 1; }
	@tail -n 1 $(CI_DIR)/floorplan_tm_queue.log

# the floorplan check must fail on the same database with one SRAM turned about
ci-floorplan-bad: $(CI_QUEUE)
	@mkdir -p $(CI_DIR)
	env ODB=$(CI_QUEUE) OUT=$(CI_DIR)/macro_rotated.odb $(OPENROAD) tests/cases/macro_rotated.tcl > $(CI_DIR)/macro_rotated.log 2>&1
	! env LEVEL=tm_queue STAGE=stitch ODB=$(CI_DIR)/macro_rotated.odb $(OPENROAD) scripts/check_floorplan.tcl > $(CI_DIR)/floorplan_rotated.log 2>&1
	grep 'FAIL tm_queue: pins of' $(CI_DIR)/floorplan_rotated.log

# the project's own checks on one level's database, such as make check-slvt CHECK_LEVEL=tm_flow
CHECK_LEVEL ?= tm_queue
CHECK_STAGE ?= placed
CHECK_ODB := $(BUILD)/$(CHECK_LEVEL)/$(CHECK_STAGE).odb

check-floorplan: $(CHECK_ODB)
	env LEVEL=$(CHECK_LEVEL) STAGE=$(CHECK_STAGE) ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

check-slvt: $(CHECK_ODB)
	env LEVEL=$(CHECK_LEVEL) ODB=$< $(OPENROAD) scripts/check_slvt.tcl

# a routed level is timed with its extracted parasitics at SS, which its final stage writes
CHECK_SPEF := $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/$(CHECK_LEVEL)/final_SS.spef)

check-sram-slack: $(CHECK_ODB)
	env LEVEL=$(CHECK_LEVEL) ODB=$< $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) $(OPENROAD) scripts/check_sram_slack.tcl
