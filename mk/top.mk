TOP := huila_tm
TOP_DIR := $(BUILD)/$(TOP)
TOP_BLOCKS := $(TOP_DIR)/blocks
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_PARTITIONS := tm_queue tm_flow
TOP_CORNERS := SS TT FF
TOP_CFG := flow/top/huila_tm.cfg.tcl flow/top/constraints.tcl
RTL_huila_tm := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/queue/*.sv)) \
  $(sort $(wildcard rtl/flow/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_ENV := LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) LEVEL_CFG=flow/top/huila_tm.cfg.tcl BLOCKS_DIR=$(TOP_BLOCKS)

# The views come from the routed partitions (final) or, before they are routed, from their
# placed databases with ideal clocks and estimated wires (placed). A partition's own setting
# overrides it: route takes the detail-routed database before the ECO stage, with its clock
# tree as built and the parasitics extracted from its wires, and cts or grt the tree as built
# with wires estimated from placement.
PARTITION_STAGE ?= final
PARTITION_STAGE_tm_queue ?= $(PARTITION_STAGE)
PARTITION_STAGE_tm_flow ?= $(PARTITION_STAGE)
ESTIMATED_STAGES := placed cts grt

.PHONY: top top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-gds top-routed top-clean

top: $(TOP_DIR)/modes.done
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/modes.done
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-routed: $(TOP_DIR)/final.gds $(TOP_DIR)/final_modes.done

# Hand-off set of each partition, one folder each: abstract, Liberty at every corner, netlist,
# constraints, and for a routed partition its parasitics and layout. Each corner's Liberty is
# written in a session of its own from the partition's constraints less set_driving_cell.
define top_views
$(TOP_VIEWS_DIR)/$1_$2.hash: $(BUILD)/$1/$(PARTITION_STAGE_$1).odb $(TOP_VIEWS_DIR)/$1.sdc \
  $(if $(filter route,$(PARTITION_STAGE_$1)),$(BUILD)/$1/route_$2.spef) FORCE
	$$(call hash,$$@,$(BUILD)/$1/$(PARTITION_STAGE_$1).odb $(if $(filter $(ESTIMATED_STAGES),$(PARTITION_STAGE_$1)),,$(BUILD)/$1/$(PARTITION_STAGE_$1)_$2.spef) $(TOP_VIEWS_DIR)/$1.sdc flow/top/views.tcl flow/platform.tcl flow/backend.tcl)

$(TOP_BLOCKS)/$1/$1_$2.lib: $(TOP_VIEWS_DIR)/$1_$2.hash
	@mkdir -p $(TOP_BLOCKS)/$1
	@echo "$(TOP): $1 view at $2 from $(PARTITION_STAGE_$1).odb"
	@env $(TOP_ENV) PARTITION=$1 CORNER=$2 PARTITION_STAGE=$(PARTITION_STAGE_$1) PARTITION_DIR=$(BUILD)/$1 \
	  HANDOFF_DIR=$(TOP_BLOCKS)/$1 VIEWS_DIR=$(TOP_VIEWS_DIR) \
	  $(OPENROAD) flow/top/views.tcl > $(TOP_VIEWS_DIR)/$1_$2.log 2>&1 \
	  || { tail -n 20 $(TOP_VIEWS_DIR)/$1_$2.log; exit 1; }

$(TOP_BLOCKS)/$1/$1_$2.spef: $(TOP_VIEWS_DIR)/$1_$2.hash
	@mkdir -p $(TOP_BLOCKS)/$1
	cp $(BUILD)/$1/$(PARTITION_STAGE_$1)_$2.spef $$@
endef
$(foreach p,$(TOP_PARTITIONS),$(foreach c,$(TOP_CORNERS),$(eval $(call top_views,$(p),$(c)))))

# parasitics of a detail-routed partition before its ECO stage, one extraction for every
# corner, as the platform has one set of rules
define route_spef
$(BUILD)/$1/route_SS.spef: $(BUILD)/$1/route.odb
	@echo "$1: parasitics of route.odb"
	@env EXTRACT_ODB=$$< EXTRACT_SPEF=$$@ $(OPENROAD) flow/extract.tcl > $(BUILD)/$1/logs/route_spef.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$1/logs/route_spef.log; exit 1; }

$(BUILD)/$1/route_TT.spef $(BUILD)/$1/route_FF.spef: $(BUILD)/$1/route_SS.spef
	cp $$< $$@
endef
$(foreach p,$(TOP_PARTITIONS),$(eval $(call route_spef,$(p))))

define top_handoff
$(TOP_BLOCKS)/$1/$1.lef $(TOP_BLOCKS)/$1/$1.v $(TOP_BLOCKS)/$1/$1_budgets.txt: $(TOP_BLOCKS)/$1/$1_SS.lib

$(TOP_VIEWS_DIR)/$1.sdc: constraints/$1.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(TOP_BLOCKS)/$1/$1.sdc: constraints/$1.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(TOP_BLOCKS)/$1/$1.gds: $(BUILD)/$1/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

TOP_HANDOFF_$1 := $(foreach f,$1.lef $1.v $1.sdc $(foreach c,$(TOP_CORNERS),$1_$c.lib),$(TOP_BLOCKS)/$1/$f) \
  $(if $(filter $(ESTIMATED_STAGES),$(PARTITION_STAGE_$1)),,$(foreach c,$(TOP_CORNERS),$(TOP_BLOCKS)/$1/$1_$c.spef) $(TOP_BLOCKS)/$1/$1.gds)
endef
$(foreach p,$(TOP_PARTITIONS),$(eval $(call top_handoff,$(p))))

top-views: $(foreach p,$(TOP_PARTITIONS),$(TOP_HANDOFF_$(p)))

# the top's own logic, the partitions as black boxes
$(TOP_DIR)/synth.hash: FORCE
	$(call hash,$@,$(RTL_huila_tm) flow/top/synth.tcl flow/abc.script flow/platform.tcl $(TOP_CFG))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "$(TOP): synth"
	@env $(TOP_ENV) RTL="$(RTL_huila_tm)" yosys -c flow/top/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/synth.log; exit 1; }

# stage, script, checkpoints and views read
define top_stage
$(TOP_DIR)/$1.hash: $3 FORCE
	$$(call hash,$$@,$3 $2 $(OPENROAD_SETTINGS) $(TOP_CFG) constraints/$(TOP).sdc)

$(TOP_DIR)/$1.odb: $(TOP_DIR)/$1.hash
	@mkdir -p $(TOP_DIR)/logs
	@echo "$(TOP): $1"
	@env $(TOP_ENV) $(OPENROAD) $2 > $(TOP_DIR)/logs/$1.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/$1.log; exit 1; }
	@env LEVEL_DIR=$(TOP_DIR) STAGE=$1 $(OPENROAD) flow/image.tcl > $(TOP_DIR)/logs/$1_image.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/$1_image.log; exit 1; }
endef

# placement reads the slow views and the port budgets; the tree and everything after it repair
# hold at the fast views
TOP_VIEWS := $(foreach p,$(TOP_PARTITIONS),$(TOP_BLOCKS)/$(p)/$(p).lef $(TOP_BLOCKS)/$(p)/$(p)_SS.lib \
  $(TOP_BLOCKS)/$(p)/$(p)_budgets.txt)
TOP_FAST_VIEWS := $(foreach p,$(TOP_PARTITIONS),$(TOP_BLOCKS)/$(p)/$(p)_FF.lib)
$(eval $(call top_stage,floorplan,flow/top/floorplan.tcl,$(TOP_DIR)/synth.v $(TOP_VIEWS)))
$(eval $(call top_stage,scan,flow/top/scan.tcl,$(TOP_DIR)/floorplan.odb))
$(eval $(call top_stage,pdn,flow/top/pdn.tcl,$(TOP_DIR)/scan.odb))
$(eval $(call top_stage,gplace,flow/top/place_global.tcl,$(TOP_DIR)/pdn.odb))
$(eval $(call top_stage,stitch,flow/top/stitch.tcl,$(TOP_DIR)/gplace.odb))
$(eval $(call top_stage,repair,flow/top/repair.tcl,$(TOP_DIR)/stitch.odb))
$(eval $(call top_stage,placed,flow/top/place_detail.tcl,$(TOP_DIR)/repair.odb))
$(eval $(call top_stage,cts,flow/top/cts.tcl,$(TOP_DIR)/placed.odb flow/clock_sinks.tcl $(TOP_FAST_VIEWS)))
$(eval $(call top_stage,grt,flow/top/route_global.tcl,$(TOP_DIR)/cts.odb $(TOP_FAST_VIEWS)))
$(eval $(call top_stage,route,flow/top/route_detail.tcl,$(TOP_DIR)/grt.odb $(TOP_FAST_VIEWS)))
$(eval $(call top_stage,eco,flow/eco.tcl,$(TOP_DIR)/route.odb $(TOP_FAST_VIEWS)))
$(eval $(call top_stage,relink,flow/top/relink.tcl,$(TOP_DIR)/eco.odb $(TOP_VIEWS)))
$(eval $(call top_stage,final,flow/top/final.tcl,$(TOP_DIR)/relink.odb $(TOP_FAST_VIEWS)))

# timing in every mode, one session a mode: placed at SS on estimated wires, final at SS and
# FF on the extracted parasitics with the fast views
$(TOP_DIR)/modes.hash: $(TOP_DIR)/placed.odb FORCE
	$(call hash,$@,$(TOP_DIR)/placed.odb flow/modes.tcl $(OPENROAD_SETTINGS) $(TOP_CFG) constraints/$(TOP).sdc)

$(TOP_DIR)/modes.done: $(TOP_DIR)/modes.hash
	@echo "$(TOP): placed timing in $(MODES)"
	@for mode in $(MODES); do \
	  env $(TOP_ENV) SIGNOFF_MODE=$$mode $(OPENROAD) flow/modes.tcl > $(TOP_DIR)/logs/modes_$$mode.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/modes_$$mode.log; exit 1; }; \
	done
	@head -n 7 $(foreach mode,$(MODES),$(TOP_DIR)/reports/placed_$(mode)_timing.txt)
	@touch $@

$(TOP_DIR)/final_modes.hash: $(TOP_DIR)/final.odb FORCE
	$(call hash,$@,$(TOP_DIR)/final.odb $(foreach c,SS FF,$(TOP_DIR)/final_$c.spef) $(TOP_FAST_VIEWS) flow/top/timing.tcl $(OPENROAD_SETTINGS) $(TOP_CFG) constraints/$(TOP).sdc)

$(TOP_DIR)/final_modes.done: $(TOP_DIR)/final_modes.hash
	@echo "$(TOP): routed timing in $(MODES)"
	@for mode in $(MODES); do \
	  env $(TOP_ENV) SIGNOFF_MODE=$$mode $(OPENROAD) flow/top/timing.tcl > $(TOP_DIR)/logs/final_modes_$$mode.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/final_modes_$$mode.log; exit 1; }; \
	done
	@head -n 7 $(foreach mode,$(MODES),$(TOP_DIR)/reports/final_$(mode)_timing.txt)
	@touch $@

# GDS: the top's DEF streamed with the cells' layouts and the partitions' own GDS. The
# register files have no layout in the platform, so their cells stay empty.
TOP_GDS_INPUTS := $(foreach p,$(TOP_PARTITIONS),$(TOP_BLOCKS)/$(p)/$(p).gds)

$(TOP_DIR)/gds.hash: $(TOP_DIR)/final.odb $(TOP_GDS_INPUTS) FORCE
	$(call hash,$@,$(TOP_DIR)/final.def $(TOP_GDS_INPUTS))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.hash
	@echo "$(TOP): gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) $(foreach p,$(TOP_PARTITIONS),$(TOP_BLOCKS)/$(p)/$(p).lef) \
	  --reference-dir $(TOP_DIR) > $(TOP_DIR)/logs/gds.log 2>&1
	@env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz \
	  -rd design_name=$(TOP) \
	  -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(KLAYOUT_GDS) $(TOP_GDS_INPUTS)" \
	  -rd seal_file="" \
	  -rd out_file=$(TOP_DIR)/final.gds \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }

top-clean:
	rm -rf $(TOP_DIR)

# Feed points at the bump sites on the top's M9 straps, for the [power] sources of
# signoff/huila_tm.toml, which holds them as this target writes them.
$(TOP_DIR)/reports/bump_sources.toml: $(TOP_DIR)/pdn.odb flow/top/bumps.tcl
	@mkdir -p $(TOP_DIR)/reports
	@env ODB=$< LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/top/bumps.tcl > $(TOP_DIR)/logs/bumps.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/bumps.log; exit 1; }
	@grep -E "^(VDD|VSS):" $(TOP_DIR)/logs/bumps.log

.PHONY: top-bumps
top-bumps: $(TOP_DIR)/reports/bump_sources.toml
