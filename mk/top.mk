TOP := huila_tm
TOP_DIR := $(BUILD)/$(TOP)
TOP_BLOCKS := $(TOP_DIR)/blocks
TOP_PARTITIONS := tm_queue tm_flow
TOP_CORNERS := SS TT FF
TOP_CFG := flow/top/huila_tm.cfg.tcl flow/top/constraints.tcl
RTL_huila_tm := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/queue/*.sv)) \
  $(sort $(wildcard rtl/flow/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_ENV := LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) LEVEL_CFG=flow/top/huila_tm.cfg.tcl BLOCKS_DIR=$(TOP_BLOCKS)

.PHONY: top top-views top-synth top-floorplan top-place top-clean

top: $(TOP_DIR)/placed.odb
top-views: $(foreach p,$(TOP_PARTITIONS),$(foreach c,$(TOP_CORNERS),$(TOP_BLOCKS)/$(p)_$(c).lib))
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/placed.odb

# Partition views from the placed databases, each corner in a session of its own, and from
# the partition's constraints less set_driving_cell.
define top_views
$(TOP_BLOCKS)/$1_$2.hash: $(BUILD)/$1/placed.odb $(TOP_BLOCKS)/$1_views.sdc FORCE
	$$(call hash,$$@,$(BUILD)/$1/placed.odb $(TOP_BLOCKS)/$1_views.sdc flow/top/views.tcl flow/platform.tcl)

$(TOP_BLOCKS)/$1_$2.lib: $(TOP_BLOCKS)/$1_$2.hash
	@echo "$(TOP): $1 view at $2"
	@env $(TOP_ENV) PARTITION=$1 CORNER=$2 PARTITION_ODB=$(BUILD)/$1/placed.odb \
	  $(OPENROAD) flow/top/views.tcl > $(TOP_BLOCKS)/$1_$2.log 2>&1 \
	  || { tail -n 20 $(TOP_BLOCKS)/$1_$2.log; exit 1; }
endef
$(foreach p,$(TOP_PARTITIONS),$(foreach c,$(TOP_CORNERS),$(eval $(call top_views,$(p),$(c)))))
$(foreach p,$(TOP_PARTITIONS),$(eval $(TOP_BLOCKS)/$(p).lef: $(TOP_BLOCKS)/$(p)_SS.lib))

$(TOP_BLOCKS)/%_views.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# the top's own logic, the partitions as black boxes
$(TOP_DIR)/synth.hash: FORCE
	$(call hash,$@,$(RTL_huila_tm) flow/top/synth.tcl flow/abc.script flow/platform.tcl $(TOP_CFG))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "$(TOP): synth"
	@env $(TOP_ENV) RTL="$(RTL_huila_tm)" yosys -c flow/top/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/synth.log; exit 1; }

# stage, script, checkpoints read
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

TOP_VIEWS := $(foreach p,$(TOP_PARTITIONS),$(TOP_BLOCKS)/$(p).lef $(TOP_BLOCKS)/$(p)_SS.lib)
$(eval $(call top_stage,floorplan,flow/top/floorplan.tcl,$(TOP_DIR)/synth.v $(TOP_VIEWS)))
$(eval $(call top_stage,scan,flow/top/scan.tcl,$(TOP_DIR)/floorplan.odb))
$(eval $(call top_stage,pdn,flow/top/pdn.tcl,$(TOP_DIR)/scan.odb))
$(eval $(call top_stage,gplace,flow/top/place_global.tcl,$(TOP_DIR)/pdn.odb))
$(eval $(call top_stage,stitch,flow/top/stitch.tcl,$(TOP_DIR)/gplace.odb))
$(eval $(call top_stage,repair,flow/top/repair.tcl,$(TOP_DIR)/stitch.odb))
$(eval $(call top_stage,placed,flow/top/place_detail.tcl,$(TOP_DIR)/repair.odb))

top-clean:
	rm -rf $(TOP_DIR)
