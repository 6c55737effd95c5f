CHECKS_DIR := $(BUILD)/checks
STA := sta -no_init -no_splash -exit
CHECKS_TIMEOUT ?= 3600

# Inputs of the checks: each level's netlist, parasitics and database from its final stage.
# Point CHECKS_FROM at build/checks/estimate to time the placed levels before routing, with
# CHECKS_IDEAL_CLOCKS=1 until a tree is built, and CHECKS_STAGE at placed for their databases.
# CHECKS_LAYOUT_FROM holds the databases, build unless it is set.
CHECKS_FROM ?= $(BUILD)
CHECKS_LAYOUT_FROM ?= $(BUILD)
CHECKS_STAGE ?= final
CHECKS_IDEAL_CLOCKS ?= 0
CHECKS_CORNERS := SS FF
CHECKS_MODES := func bist shift
CHECKS_NETLIST = $(CHECKS_FROM)/$1/final.v
CHECKS_SPEF = $(CHECKS_FROM)/$1/final_$2.spef
CHECKS_ODB = $(CHECKS_LAYOUT_FROM)/$1/$(CHECKS_STAGE).odb

FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_SPEFS = TOP_SPEF=$(call CHECKS_SPEF,huila_tm,$1) QUEUE_SPEF=$(call CHECKS_SPEF,tm_queue,$1) \
  FLOW_SPEF=$(call CHECKS_SPEF,tm_flow,$1) BOUNDARY_SPEF=$(FLAT_DIR)/boundary_$1.spef
FLAT_ENV = TOP_NETLIST=$(call CHECKS_NETLIST,huila_tm) QUEUE_NETLIST=$(call CHECKS_NETLIST,tm_queue) \
  FLOW_NETLIST=$(call CHECKS_NETLIST,tm_flow) IDEAL_CLOCKS=$(CHECKS_IDEAL_CLOCKS) REPORTS=$(FLAT_DIR)

.PHONY: checks check-flat check-utilization check-layers check-channels checks-estimate \
  checks-cases case-flat-setup case-flat-budget case-flat-skew case-flat-missing \
  case-utilization case-layers case-channels case-slvt case-sram-slack

checks: check-flat check-utilization check-layers check-channels

# The checks build no level. Their inputs are not prerequisites, so that a missing one fails
# the check with its own message instead of starting a flow stage, and what they derive from
# the inputs is written afresh on every run.

# the nets that cross a partition pin, joined across the levels, for each corner
$(FLAT_DIR)/boundary_%.spef: FORCE
	@mkdir -p $(@D)
	tclsh scripts/boundary_spef.tcl $@ $(call CHECKS_SPEF,huila_tm,$*) \
	  u_queue0 $(call CHECKS_SPEF,tm_queue,$*) u_queue1 $(call CHECKS_SPEF,tm_queue,$*) \
	  u_queue2 $(call CHECKS_SPEF,tm_queue,$*) u_queue3 $(call CHECKS_SPEF,tm_queue,$*) \
	  u_flow $(call CHECKS_SPEF,tm_flow,$*)

# the queue partition's port budgets in each mode, from its own constraints
$(FLAT_DIR)/queue_budgets_%.txt: FORCE
	@mkdir -p $(@D)
	env MODE=$* QUEUE_NETLIST=$(call CHECKS_NETLIST,tm_queue) BUDGETS=$@ $(STA) scripts/queue_budgets.tcl > $(FLAT_DIR)/queue_budgets_$*.log 2>&1 \
	  || { grep -v Warning $(FLAT_DIR)/queue_budgets_$*.log | tail -n 20; exit 1; }

# every mode at both corners, a session each; all six run before the verdict
check-flat: $(foreach corner,$(CHECKS_CORNERS),$(FLAT_DIR)/boundary_$(corner).spef) \
  $(foreach mode,$(CHECKS_MODES),$(FLAT_DIR)/queue_budgets_$(mode).txt)
	@failed=0; \
	for corner in $(CHECKS_CORNERS); do for mode in $(CHECKS_MODES); do \
	  env $(FLAT_ENV) MODE=$$mode CORNER=$$corner $(call FLAT_SPEFS,$$corner) \
	    BUDGETS=$(FLAT_DIR)/queue_budgets_$$mode.txt \
	    timeout $(CHECKS_TIMEOUT) $(STA) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -E "^(FAIL|$$mode $$corner:|flat_timing)" $(FLAT_DIR)/flat_$${mode}_$$corner.log \
	    || echo "FAIL $$mode $$corner: no verdict, see $(FLAT_DIR)/flat_$${mode}_$$corner.log"; \
	done; done; \
	echo "check-flat: $$failed of 6 sessions failed"; test $$failed -eq 0

check-utilization:
	@mkdir -p $(CHECKS_DIR); failed=0; \
	for level in tm_queue tm_flow; do \
	  env LEVEL=$$level ODB=$(CHECKS_LAYOUT_FROM)/$$level/$(CHECKS_STAGE).odb $(OPENROAD) scripts/check_utilization.tcl \
	    > $(CHECKS_DIR)/utilization_$$level.log 2>&1 || failed=1; \
	  grep -E "^(FAIL|$$level:|check_utilization)" $(CHECKS_DIR)/utilization_$$level.log \
	    || tail -n 5 $(CHECKS_DIR)/utilization_$$level.log; \
	done; test $$failed -eq 0

check-layers:
	@mkdir -p $(CHECKS_DIR)
	env TOP_ODB=$(call CHECKS_ODB,huila_tm) QUEUE_ODB=$(call CHECKS_ODB,tm_queue) FLOW_ODB=$(call CHECKS_ODB,tm_flow) \
	  $(OPENROAD) scripts/check_layers.tcl > $(CHECKS_DIR)/layers.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(CHECKS_DIR)/layers.log; exit 1; }
	@grep -E '^(tm_|huila_tm|check_layers)' $(CHECKS_DIR)/layers.log

check-channels:
	@mkdir -p $(CHECKS_DIR)
	env ODB=$(call CHECKS_ODB,huila_tm) $(OPENROAD) scripts/check_channels.tcl > $(CHECKS_DIR)/channels.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(CHECKS_DIR)/channels.log; exit 1; }
	@tail -n 1 $(CHECKS_DIR)/channels.log

# Netlists and parasitics estimated from each level's database, in the layout that CHECKS_FROM
# expects: placed by default, or the stage that ESTIMATE_STAGE_<level> names (cts and grt
# keep their tree, grt estimates from its routes). A final level is taken as it was extracted.
# The clock wires take the layer of each level's own tree stage. The top reads the
# partitions' views for their bus ports.
ESTIMATE_DIR := $(CHECKS_DIR)/estimate
ESTIMATE_STAGE_tm_queue ?= placed
ESTIMATE_STAGE_tm_flow ?= placed
ESTIMATE_STAGE_huila_tm ?= placed
ESTIMATE_CLOCK_LAYER_tm_queue := M5
ESTIMATE_CLOCK_LAYER_tm_flow := M5
ESTIMATE_CLOCK_LAYER_huila_tm := M6

define estimate_level
@mkdir -p $(ESTIMATE_DIR)/$1
@if [ $(ESTIMATE_STAGE_$1) = final ]; then \
  for file in final.v final_SS.spef final_FF.spef; do ln -sf $(abspath $(CHECKS_LAYOUT_FROM)/$1/$$file) $(ESTIMATE_DIR)/$1/$$file; done; \
else \
  env ODB=$(CHECKS_LAYOUT_FROM)/$1/$(ESTIMATE_STAGE_$1).odb NETLIST=$(ESTIMATE_DIR)/$1/final.v \
    SPEF=$(ESTIMATE_DIR)/$1/final_SS.spef CLOCK_LAYER=$(ESTIMATE_CLOCK_LAYER_$1) \
    GLOBAL_ROUTES=$(if $(filter grt,$(ESTIMATE_STAGE_$1)),1,0) \
    EXTRA_LIBS="$(if $(filter huila_tm,$1),$$(ls $(CHECKS_LAYOUT_FROM)/huila_tm/blocks/*/*_SS.lib))" \
    $(OPENROAD) scripts/estimate_views.tcl > $(ESTIMATE_DIR)/$1/estimate.log 2>&1 \
    || { tail -n 20 $(ESTIMATE_DIR)/$1/estimate.log; exit 1; }; \
  cp $(ESTIMATE_DIR)/$1/final_SS.spef $(ESTIMATE_DIR)/$1/final_FF.spef; \
fi
@echo "$1: views of $(ESTIMATE_STAGE_$1) in $(ESTIMATE_DIR)/$1"

endef

checks-estimate:
	$(foreach level,tm_queue tm_flow huila_tm,$(call estimate_level,$(level)))
# Each check must fail on its bad input. A case target passes when the check fails with
# the expected message.
CASES_DIR := $(CHECKS_DIR)/cases
checks-cases: case-flat-setup case-flat-budget case-flat-skew case-flat-missing \
  case-utilization case-layers case-channels case-slvt case-sram-slack

define flat_case
	@mkdir -p $(CASES_DIR)
	! env $(FLAT_ENV) REPORTS=$(CASES_DIR)/$1 MODE=func CORNER=SS $(call FLAT_SPEFS,SS) \
	  BUDGETS=$(FLAT_DIR)/queue_budgets_func.txt CASE=$(if $2,tests/cases/$2) $3 \
	  timeout $(CHECKS_TIMEOUT) $(STA) scripts/flat_timing.tcl > $(CASES_DIR)/$1.log 2>&1
	grep -E '$4' $(CASES_DIR)/$1.log
endef

case-flat-setup: $(FLAT_DIR)/boundary_SS.spef $(FLAT_DIR)/queue_budgets_func.txt
	$(call flat_case,flat_setup,flat_detour.tcl,,^FAIL func SS: setup slack)

case-flat-budget: $(FLAT_DIR)/boundary_SS.spef $(FLAT_DIR)/queue_budgets_func.txt
	$(call flat_case,flat_budget,queue_pin_late.tcl,,^FAIL func SS: u_queue2/enq_valid takes)

case-flat-skew: $(FLAT_DIR)/boundary_SS.spef $(FLAT_DIR)/queue_budgets_func.txt
	$(call flat_case,flat_skew,clock_branch_late.tcl,,^FAIL func SS: clock skew)

# a level's parasitics missing
case-flat-missing: $(FLAT_DIR)/queue_budgets_func.txt
	$(call flat_case,flat_missing,,QUEUE_SPEF=$(CASES_DIR)/missing.spef,^FAIL func SS: no QUEUE_SPEF)

case-utilization:
	@mkdir -p $(CASES_DIR)
	env ODB=$(call CHECKS_ODB,tm_queue) OUT=$(CASES_DIR)/macros_removed.odb $(OPENROAD) tests/cases/macros_removed.tcl > $(CASES_DIR)/macros_removed.log 2>&1
	! env LEVEL=tm_queue ODB=$(CASES_DIR)/macros_removed.odb $(OPENROAD) scripts/check_utilization.tcl > $(CASES_DIR)/utilization.log 2>&1
	grep '^FAIL tm_queue: utilization' $(CASES_DIR)/utilization.log

case-layers:
	@mkdir -p $(CASES_DIR)
	env ODB=$(call CHECKS_ODB,huila_tm) OUT=$(CASES_DIR)/stray_wire.odb $(OPENROAD) tests/cases/stray_wire.tcl > $(CASES_DIR)/stray_wire.log 2>&1
	! env TOP_ODB=$(CASES_DIR)/stray_wire.odb QUEUE_ODB=$(call CHECKS_ODB,tm_queue) FLOW_ODB=$(call CHECKS_ODB,tm_flow) \
	  $(OPENROAD) scripts/check_layers.tcl > $(CASES_DIR)/layers.log 2>&1
	grep '^FAIL huila_tm: M4 of case_stray' $(CASES_DIR)/layers.log

case-channels:
	@mkdir -p $(CASES_DIR)
	env ODB=$(call CHECKS_ODB,huila_tm) OUT=$(CASES_DIR)/partition_shifted.odb $(OPENROAD) tests/cases/partition_shifted.tcl > $(CASES_DIR)/partition_shifted.log 2>&1
	! env ODB=$(CASES_DIR)/partition_shifted.odb $(OPENROAD) scripts/check_channels.tcl > $(CASES_DIR)/channels.log 2>&1
	grep '^FAIL huila_tm: u_queue0 to u_queue1' $(CASES_DIR)/channels.log

case-slvt:
	@mkdir -p $(CASES_DIR)
	env ODB=$(call CHECKS_ODB,tm_queue) OUT=$(CASES_DIR)/slvt_swap.odb $(OPENROAD) tests/cases/slvt_swap.tcl > $(CASES_DIR)/slvt_swap.log 2>&1
	! env LEVEL=tm_queue ODB=$(CASES_DIR)/slvt_swap.odb $(OPENROAD) scripts/check_slvt.tcl > $(CASES_DIR)/slvt.log 2>&1
	grep '^FAIL tm_queue: SLVT share' $(CASES_DIR)/slvt.log

# A macro moved away from its logic on the placed database must miss the margin, and the
# routed database must not be timed without its parasitics.
case-sram-slack:
	@mkdir -p $(CASES_DIR)
	env ODB=$(CHECKS_LAYOUT_FROM)/tm_queue/placed.odb OUT=$(CASES_DIR)/sram_moved.odb $(OPENROAD) tests/cases/sram_moved.tcl > $(CASES_DIR)/sram_moved.log 2>&1
	! env LEVEL=tm_queue ODB=$(CASES_DIR)/sram_moved.odb $(OPENROAD) scripts/check_sram_slack.tcl > $(CASES_DIR)/sram_slack.log 2>&1
	grep '^FAIL tm_queue: .* ps into' $(CASES_DIR)/sram_slack.log
	! env LEVEL=tm_queue ODB=$(call CHECKS_ODB,tm_queue) $(OPENROAD) scripts/check_sram_slack.tcl > $(CASES_DIR)/sram_slack_unextracted.log 2>&1
	grep '^FAIL tm_queue: .* routed nets and no parasitics given' $(CASES_DIR)/sram_slack_unextracted.log
