HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := tm_queue tm_flow huila_tm
HANDOFF_CORNERS := SS TT FF

# The hand-off is taken from the final databases of a finished build, by default this one.
# Like the checks, it starts no flow stage: HANDOFF_FROM is only read, and a missing input
# stops the target at its hash with the file's name.
HANDOFF_FROM ?= $(BUILD)
HANDOFF_TOP := $(HANDOFF_FROM)/huila_tm
HANDOFF_BLOCKS := $(HANDOFF_TOP)/blocks

.PHONY: handoff handoff-files handoff-check handoff-case handoff-clean pin-order pin-order-case \
  scan-chains scan-chains-case

handoff: handoff-check

# file in the hand-off, its source, copied as it is
define handoff_copy
$(HANDOFF_WORK)/$(subst /,_,$1).hash: FORCE
	$$(call hash,$$@,$2)

$(HANDOFF_DIR)/$1: $(HANDOFF_WORK)/$(subst /,_,$1).hash
	@mkdir -p $$(@D)
	cp $2 $$@
endef

# partitions: the views that the top was built and signed off on, and the final stage's
# netlist, parasitics and layout
define handoff_partition
$(eval $(call handoff_copy,$1/$1.gds,$(HANDOFF_FROM)/$1/final.gds))
$(eval $(call handoff_copy,$1/$1.lef,$(HANDOFF_BLOCKS)/$1/$1.lef))
$(eval $(call handoff_copy,$1/$1.v,$(HANDOFF_FROM)/$1/final.v))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$1/$1_$c.lib,$(HANDOFF_BLOCKS)/$1/$1_$c.lib)))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$1/$1_$c.spef,$(HANDOFF_FROM)/$1/final_$c.spef)))
endef
$(foreach p,tm_queue tm_flow,$(eval $(call handoff_partition,$(p))))

# the top: its merged layout, parasitics, and the hierarchical netlist with both partitions
$(eval $(call handoff_copy,huila_tm/huila_tm.gds,$(HANDOFF_TOP)/final.gds))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,huila_tm/huila_tm_$c.spef,$(HANDOFF_TOP)/final_$c.spef)))

HANDOFF_NETLISTS := $(HANDOFF_TOP)/final.v $(HANDOFF_FROM)/tm_queue/final.v $(HANDOFF_FROM)/tm_flow/final.v

$(HANDOFF_WORK)/huila_tm_netlist.hash: FORCE
	$(call hash,$@,$(HANDOFF_NETLISTS))

$(HANDOFF_DIR)/huila_tm/huila_tm.v: $(HANDOFF_WORK)/huila_tm_netlist.hash
	@mkdir -p $(@D)
	cat $(HANDOFF_NETLISTS) > $@

# Constraints of each mode as plain SDC, written by OpenSTA from the level's own constraints
# on its final database, so that they need neither SIGNOFF_MODE nor sign-off's sdc.tcl. The
# port delays keep their reference register at the mean clock arrival.
HANDOFF_SDC_ODB = $(if $(filter huila_tm,$1),$(HANDOFF_TOP),$(HANDOFF_FROM)/$1)/final.odb
HANDOFF_SDC_SPEF = $(if $(filter huila_tm,$1),$(HANDOFF_TOP),$(HANDOFF_FROM)/$1)/final_SS.spef
HANDOFF_SDC_LIBS = $(if $(filter huila_tm,$1),$(foreach p,tm_queue tm_flow,$(HANDOFF_BLOCKS)/$(p)/$(p)_SS.lib))

define handoff_sdc
$(HANDOFF_WORK)/$1_$2_sdc.hash: FORCE
	$$(call hash,$$@,$(call HANDOFF_SDC_ODB,$1) $(call HANDOFF_SDC_SPEF,$1) $(call HANDOFF_SDC_LIBS,$1) \
	  constraints/$1.sdc flow/handoff_sdc.tcl flow/platform.tcl)

$(HANDOFF_DIR)/$1/$1_$2.sdc: $(HANDOFF_WORK)/$1_$2_sdc.hash
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "handoff: $1 constraints in $2"
	@env ODB=$(call HANDOFF_SDC_ODB,$1) SPEF=$(call HANDOFF_SDC_SPEF,$1) EXTRA_LIBS="$(call HANDOFF_SDC_LIBS,$1)" \
	  SDC=constraints/$1.sdc MODE=$2 OUT=$$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$1_$2_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$1_$2_sdc.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# The block's timing models, one session for each corner, as the partitions' views are
# written: the top with the partitions' views of that corner alone, constraints without
# set_driving_cell. The abstract comes from the slow session.
$(HANDOFF_WORK)/huila_tm.sdc: constraints/huila_tm.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

define handoff_top_view
$(HANDOFF_WORK)/huila_tm_$1_view.hash: $(HANDOFF_WORK)/huila_tm.sdc FORCE
	$$(call hash,$$@,$(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final_$1.spef \
	  $(foreach p,tm_queue tm_flow,$(HANDOFF_BLOCKS)/$(p)/$(p)_$1.lib) $(HANDOFF_WORK)/huila_tm.sdc \
	  flow/top/handoff_views.tcl flow/platform.tcl flow/backend.tcl flow/top/huila_tm.cfg.tcl)

$(HANDOFF_DIR)/huila_tm/huila_tm_$1.lib: $(HANDOFF_WORK)/huila_tm_$1_view.hash
	@mkdir -p $$(@D)
	@echo "handoff: huila_tm view at $1"
	@env LEVEL=huila_tm BLOCKS_DIR=$(HANDOFF_BLOCKS) CORNER=$1 ODB=$(HANDOFF_TOP)/final.odb \
	  SPEF=$(HANDOFF_TOP)/final_$1.spef VIEW_SDC=$(HANDOFF_WORK)/huila_tm.sdc \
	  HANDOFF=$(HANDOFF_DIR)/huila_tm WORK=$(HANDOFF_WORK) \
	  $(OPENROAD) flow/top/handoff_views.tcl > $(HANDOFF_WORK)/huila_tm_$1_view.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/huila_tm_$1_view.log; exit 1; }
endef
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(c))))

$(HANDOFF_DIR)/huila_tm/huila_tm.lef: $(HANDOFF_DIR)/huila_tm/huila_tm_SS.lib

HANDOFF_FILES := \
  $(foreach p,tm_queue tm_flow,$(foreach f,$(p).gds $(p).lef $(p).v \
    $(foreach c,$(HANDOFF_CORNERS),$(p)_$(c).lib $(p)_$(c).spef) $(foreach m,$(MODES),$(p)_$(m).sdc),$(HANDOFF_DIR)/$(p)/$(f))) \
  $(foreach f,huila_tm.gds huila_tm.lef huila_tm.v \
    $(foreach c,$(HANDOFF_CORNERS),huila_tm_$(c).lib huila_tm_$(c).spef) $(foreach m,$(MODES),huila_tm_$(m).sdc),$(HANDOFF_DIR)/huila_tm/$(f))

handoff-files: $(HANDOFF_FILES)

# Each view checked against what it claims. The report is written afresh on every run.
HANDOFF_CHECK := $(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF_DIR) --clocks $(HANDOFF_DIR)/huila_tm/huila_tm_SS_clocks.txt

handoff-check: handoff-files
	@$(HANDOFF_CHECK) > $(HANDOFF_DIR)/check.txt 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_handoff)' $(HANDOFF_DIR)/check.txt; exit $$status

# The check must reject a block abstract with one pin less than its Liberty views, and a
# merged layout whose flow partition holds one shape more than its own GDS.
handoff-case: handoff-files
	@mkdir -p $(HANDOFF_WORK)/cases
	$(PYTHON_EXE) tests/cases/lef_pin_removed.py --pin 'hl2_length[7]' \
	  $(HANDOFF_DIR)/huila_tm/huila_tm.lef $(HANDOFF_WORK)/cases/huila_tm.lef
	! $(HANDOFF_CHECK) --replace huila_tm.lef=$(HANDOFF_WORK)/cases/huila_tm.lef > $(HANDOFF_WORK)/cases/lef_pin_removed.log 2>&1
	grep '^FAIL huila_tm: pin hl2_length\[7\] in huila_tm_SS.lib, not in the LEF' $(HANDOFF_WORK)/cases/lef_pin_removed.log
	$(PYTHON_EXE) tests/cases/gds_shape_added.py --cell tm_flow \
	  $(HANDOFF_DIR)/huila_tm/huila_tm.gds $(HANDOFF_WORK)/cases/huila_tm.gds
	! $(HANDOFF_CHECK) --replace huila_tm.gds=$(HANDOFF_WORK)/cases/huila_tm.gds > $(HANDOFF_WORK)/cases/gds_shape_added.log 2>&1
	grep '^FAIL huila_tm.gds: cell tm_flow of tm_flow on layer .* has 1 shapes that tm_flow.gds lacks' $(HANDOFF_WORK)/cases/gds_shape_added.log
	@echo "handoff: the check fails on both cases as it must"

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)

# North and south pin orders of the block, from the top's final database, checked against
# the floorplan's pin plan. The table is a committed document.
PIN_ORDER_ODB ?= $(HANDOFF_TOP)/final.odb

pin-order:
	@mkdir -p $(HANDOFF_WORK)
	env ODB=$(PIN_ORDER_ODB) OUT=doc/pin_order.rst $(OPENROAD) scripts/pin_order.tcl > $(HANDOFF_WORK)/pin_order.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/pin_order.log; exit 1; }
	@grep '^pin_order' $(HANDOFF_WORK)/pin_order.log

# the same database with arr_valid moved off u_flow must fail
pin-order-case:
	@mkdir -p $(HANDOFF_WORK)/cases
	env ODB=$(PIN_ORDER_ODB) OUT=$(HANDOFF_WORK)/cases/pin_moved.odb $(OPENROAD) tests/cases/pin_moved.tcl > $(HANDOFF_WORK)/cases/pin_moved.log 2>&1
	! env ODB=$(HANDOFF_WORK)/cases/pin_moved.odb OUT=$(HANDOFF_WORK)/cases/pin_order.rst $(OPENROAD) scripts/pin_order.tcl > $(HANDOFF_WORK)/cases/pin_order.log 2>&1
	grep '^FAIL arr_valid at x .* lies outside u_flow' $(HANDOFF_WORK)/cases/pin_order.log

# the 16 scan chains from each level's stitch database
SCAN_CHAINS_FROM ?= $(HANDOFF_FROM)

scan-chains:
	@mkdir -p $(HANDOFF_WORK)
	env QUEUE_ODB=$(SCAN_CHAINS_FROM)/tm_queue/stitch.odb FLOW_ODB=$(SCAN_CHAINS_FROM)/tm_flow/stitch.odb \
	  TOP_ODB=$(SCAN_CHAINS_FROM)/huila_tm/stitch.odb OUT=doc/scan_chains.rst \
	  $(OPENROAD) scripts/scan_chains.tcl > $(HANDOFF_WORK)/scan_chains.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/scan_chains.log; exit 1; }
	@grep '^scan_chains' $(HANDOFF_WORK)/scan_chains.log

# the top's stitch database with its chain cut at scan_in[15] must fail
scan-chains-case:
	@mkdir -p $(HANDOFF_WORK)/cases
	env ODB=$(SCAN_CHAINS_FROM)/huila_tm/stitch.odb OUT=$(HANDOFF_WORK)/cases/chain_cut.odb $(OPENROAD) tests/cases/chain_cut.tcl > $(HANDOFF_WORK)/cases/chain_cut.log 2>&1
	! env QUEUE_ODB=$(SCAN_CHAINS_FROM)/tm_queue/stitch.odb FLOW_ODB=$(SCAN_CHAINS_FROM)/tm_flow/stitch.odb \
	  TOP_ODB=$(HANDOFF_WORK)/cases/chain_cut.odb OUT=$(HANDOFF_WORK)/cases/scan_chains.rst \
	  $(OPENROAD) scripts/scan_chains.tcl > $(HANDOFF_WORK)/cases/scan_chains.log 2>&1
	grep '^FAIL chain 15 (top) is not whole' $(HANDOFF_WORK)/cases/scan_chains.log
