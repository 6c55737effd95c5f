THREADS ?= 4
BUILD := build
LEVELS := tm_queue tm_flow
MODES := func bist shift

export FLOW_DIR := flow
export CONSTRAINTS_DIR := constraints
export THREADS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

RTL_tm_queue := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/queue/*.sv))
RTL_tm_flow := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/flow/*.sv))

OPENROAD := openroad -no_init -exit
OPENROAD_SETTINGS := flow/platform.tcl flow/backend.tcl flow/open.tcl flow/report.tcl flow/extract.tcl
PYTHON_EXE ?= python3

# LEF and GDS of the platform, for streaming out
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KLAYOUT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: all synth floorplan scan pdn gplace stitch repair place grt routed clean FORCE
.DELETE_ON_ERROR:

all: place

# A stage reruns when the hash of its inputs changes, whatever their dates. The hash file is
# rewritten only when it differs, so a stage whose output comes out the same stops there.
define hash
	@mkdir -p $(dir $1)
	@sha256sum $2 | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# level, stage, script, checkpoint read, checkpoint written
define stage
$(BUILD)/$1/$2.hash: $4 FORCE
	$$(call hash,$$@,$4 flow/$3 $(OPENROAD_SETTINGS) flow/$1.cfg.tcl constraints/$1.sdc)

$5: $(BUILD)/$1/$2.hash
	@mkdir -p $(BUILD)/$1/logs
	@echo "$1: $2"
	@env LEVEL=$1 LEVEL_DIR=$(BUILD)/$1 LEVEL_CFG=flow/$1.cfg.tcl \
	  $(OPENROAD) flow/$3 > $(BUILD)/$1/logs/$2.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$1/logs/$2.log; exit 1; }
	@env LEVEL_DIR=$(BUILD)/$1 STAGE=$(basename $(notdir $5)) \
	  $(OPENROAD) flow/image.tcl > $(BUILD)/$1/logs/$2_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$1/logs/$2_image.log; exit 1; }

$1-$2: $5
endef

define level_rules
$(BUILD)/$1/synth.hash: FORCE
	$$(call hash,$$@,$(RTL_$1) flow/synth.tcl flow/abc.script flow/platform.tcl)

$(BUILD)/$1/synth.v: $(BUILD)/$1/synth.hash
	@mkdir -p $(BUILD)/$1/logs $(BUILD)/$1/reports
	@echo "$1: synth"
	@env LEVEL=$1 LEVEL_DIR=$(BUILD)/$1 RTL="$(RTL_$1)" \
	  yosys -c flow/synth.tcl > $(BUILD)/$1/logs/synth.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$1/logs/synth.log; exit 1; }

$1-synth: $(BUILD)/$1/synth.v

$(eval $(call stage,$1,floorplan,floorplan.tcl,$(BUILD)/$1/synth.v,$(BUILD)/$1/floorplan.odb))
$(eval $(call stage,$1,scan,scan.tcl,$(BUILD)/$1/floorplan.odb,$(BUILD)/$1/scan.odb))
$(eval $(call stage,$1,pdn,pdn.tcl,$(BUILD)/$1/scan.odb,$(BUILD)/$1/pdn.odb))
$(eval $(call stage,$1,gplace,place_global.tcl,$(BUILD)/$1/pdn.odb,$(BUILD)/$1/gplace.odb))
$(eval $(call stage,$1,stitch,stitch.tcl,$(BUILD)/$1/gplace.odb,$(BUILD)/$1/stitch.odb))
$(eval $(call stage,$1,repair,repair.tcl,$(BUILD)/$1/stitch.odb,$(BUILD)/$1/repair.odb))
$(eval $(call stage,$1,placed,place_detail.tcl,$(BUILD)/$1/repair.odb,$(BUILD)/$1/placed.odb))
$(eval $(call stage,$1,cts,cts.tcl,$(BUILD)/$1/placed.odb flow/clock_sinks.tcl,$(BUILD)/$1/cts.odb))
$(eval $(call stage,$1,grt,route_global.tcl,$(BUILD)/$1/cts.odb,$(BUILD)/$1/grt.odb))
$(eval $(call stage,$1,route,route_detail.tcl,$(BUILD)/$1/grt.odb,$(BUILD)/$1/route.odb))
$(eval $(call stage,$1,eco,eco.tcl,$(BUILD)/$1/route.odb,$(BUILD)/$1/eco.odb))
$(eval $(call stage,$1,final,final.tcl,$(BUILD)/$1/eco.odb,$(BUILD)/$1/final.odb))

# GDS: the DEF streamed with the cells' layouts. The register files have no layout in the
# platform, so their cells stay empty.
$(BUILD)/$1/gds.hash: $(BUILD)/$1/final.odb FORCE
	$$(call hash,$$@,$(BUILD)/$1/final.def)

$(BUILD)/$1/final.gds: $(BUILD)/$1/gds.hash
	@echo "$1: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/$1/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) \
	  --reference-dir $(BUILD)/$1 > $(BUILD)/$1/logs/gds.log 2>&1
	@env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz \
	  -rd design_name=$1 \
	  -rd in_def=$(BUILD)/$1/final.def \
	  -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(BUILD)/$1/final.gds \
	  -rd tech_file=$(BUILD)/$1/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$1/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$1/logs/gds.log; exit 1; }

$1-gds: $(BUILD)/$1/final.gds

# timing of the routed partition in every mode, with its extracted parasitics
$(BUILD)/$1/final_modes.done: $(BUILD)/$1/final.odb
	@echo "$1: routed timing in $(MODES)"
	@for mode in $(MODES); do \
	  env LEVEL=$1 LEVEL_DIR=$(BUILD)/$1 LEVEL_CFG=flow/$1.cfg.tcl SIGNOFF_MODE=$$$$mode STAGE=final \
	    $(OPENROAD) flow/modes.tcl > $(BUILD)/$1/logs/final_modes_$$$$mode.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$1/logs/final_modes_$$$$mode.log; exit 1; }; \
	done
	@head -n 7 $(foreach mode,$(MODES),$(BUILD)/$1/reports/final_$(mode)_timing.txt)
	@touch $$@

$1-routed: $(BUILD)/$1/final.gds $(BUILD)/$1/final_modes.done

# placed timing in every mode, one session a mode
$(BUILD)/$1/modes.hash: $(BUILD)/$1/placed.odb FORCE
	$$(call hash,$$@,$(BUILD)/$1/placed.odb flow/modes.tcl $(OPENROAD_SETTINGS) flow/$1.cfg.tcl constraints/$1.sdc)

$(BUILD)/$1/modes.done: $(BUILD)/$1/modes.hash
	@echo "$1: timing in $(MODES)"
	@for mode in $(MODES); do \
	  env LEVEL=$1 LEVEL_DIR=$(BUILD)/$1 LEVEL_CFG=flow/$1.cfg.tcl SIGNOFF_MODE=$$$$mode \
	    $(OPENROAD) flow/modes.tcl > $(BUILD)/$1/logs/modes_$$$$mode.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$1/logs/modes_$$$$mode.log; exit 1; }; \
	done
	@head -n 5 $(foreach mode,$(MODES),$(BUILD)/$1/reports/placed_$(mode)_timing.txt)
	@touch $$@

$1-place: $(BUILD)/$1/modes.done

$1-clean:
	rm -rf $(BUILD)/$1

.PHONY: $1-synth $1-floorplan $1-scan $1-pdn $1-gplace $1-stitch $1-repair $1-placed $1-place $1-cts $1-grt $1-route $1-eco $1-final $1-gds $1-routed $1-clean
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
scan: $(foreach level,$(LEVELS),$(level)-scan)
pdn: $(foreach level,$(LEVELS),$(level)-pdn)
gplace: $(foreach level,$(LEVELS),$(level)-gplace)
stitch: $(foreach level,$(LEVELS),$(level)-stitch)
repair: $(foreach level,$(LEVELS),$(level)-repair)
place: $(foreach level,$(LEVELS),$(level)-place)
grt: $(foreach level,$(LEVELS),$(level)-grt)
routed: $(foreach level,$(LEVELS),$(level)-routed)

clean: $(foreach level,$(LEVELS),$(level)-clean)

FORCE:

-include $(sort $(wildcard mk/*.mk))
