SCAN_DIR := $(BUILD)/scan
SCAN_STAGE ?= final
SCAN_ODB_ROOT ?= $(BUILD)

# The final stage writes each level's netlist. Any other stage's netlist is written here
# from that level's database, such as make scan-shift SCAN_STAGE=placed.
ifeq ($(SCAN_STAGE),final)
SCAN_TOP_V ?= $(BUILD)/huila_tm/final.v
SCAN_QUEUE_V ?= $(BUILD)/tm_queue/final.v
SCAN_FLOW_V ?= $(BUILD)/tm_flow/final.v
else
SCAN_TOP_V ?= $(SCAN_DIR)/$(SCAN_STAGE)/huila_tm.v
SCAN_QUEUE_V ?= $(SCAN_DIR)/$(SCAN_STAGE)/tm_queue.v
SCAN_FLOW_V ?= $(SCAN_DIR)/$(SCAN_STAGE)/tm_flow.v
endif

SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_FLAVOURS := L SL
SCAN_MODELS := $(sort $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*.v)) $(SCAN_CELLS)/empty.v \
  $(foreach flavour,$(SCAN_FLAVOURS),$(SCAN_DIR)/cells/asap7_$(flavour).v) \
  sim/models/fakeregfile_64x64.sv sim/models/fakeregfile_128x64.sv

# Light optimisation of the C++. At 200,000 cells, Verilator's default -Os took 33 minutes
# to build, and -O1 took 16 for a shift of under two minutes.
SCAN_VERILATOR := verilator --binary --timing -j 2 --threads 1 --x-initial unique \
  -Wno-fatal -Wno-SPECIFYIGN --top-module scan_shift_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
SCAN_RUN := +verilator+noassert +verilator+rand+reset+2 +verilator+seed+7

.PHONY: scan-shift scan-shift-bad scan-netlists scan-clean

# the platform ships its cell models in the RVT flavour only
$(SCAN_DIR)/cells/asap7_%.v: $(SCAN_CELLS)/empty.v
	@mkdir -p $(@D)
	cat $(sort $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*.v)) $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# The database is no prerequisite, so that a scan target never starts the flow. The netlist
# is replaced only when it differs, which keeps the simulation's build when nothing changed.
$(SCAN_DIR)/$(SCAN_STAGE)/%.v: FORCE
	@mkdir -p $(@D)
	@test -f $(SCAN_ODB_ROOT)/$*/$(SCAN_STAGE).odb || { echo "scan: no $(SCAN_ODB_ROOT)/$*/$(SCAN_STAGE).odb"; exit 1; }
	@env ODB=$(SCAN_ODB_ROOT)/$*/$(SCAN_STAGE).odb NETLIST=$@.new $(OPENROAD) tests/scan/write_netlist.tcl \
	  > $(@D)/$*_netlist.log 2>&1 || { tail -n 20 $(@D)/$*_netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "scan: $@ from $(SCAN_ODB_ROOT)/$*/$(SCAN_STAGE).odb"; fi

scan-netlists: $(SCAN_TOP_V) $(SCAN_QUEUE_V) $(SCAN_FLOW_V)

# Trace, build and shift of one run: folder, then the top's, queue's and flow's netlists. A
# chain that fails its trace is still shifted, so its walking one shows where it breaks.
define scan_run
$(SCAN_DIR)/$1/chains.memh: $2 $3 $4 tests/scan/trace_chains.py
	@mkdir -p $$(@D)
	python3 tests/scan/trace_chains.py $2 $3 $4 --table $$@ --report $(SCAN_DIR)/$1/trace.txt; \
	  echo $$$$? > $(SCAN_DIR)/$1/trace.status

$(SCAN_DIR)/$1/obj/scan_shift: $2 $3 $4 tests/scan/scan_shift_tb.sv $(SCAN_MODELS)
	@mkdir -p $(SCAN_DIR)/$1
	@echo "scan: building the shift simulation in $(SCAN_DIR)/$1"
	@start=$$$$(date +%s); \
	  $(SCAN_VERILATOR) -Mdir $(SCAN_DIR)/$1/obj -o scan_shift \
	    tests/scan/scan_shift_tb.sv $2 $3 $4 $(SCAN_MODELS) > $(SCAN_DIR)/$1/build.log 2>&1 \
	    || { tail -n 20 $(SCAN_DIR)/$1/build.log; exit 1; }; \
	  echo "scan: built in $$$$(( $$$$(date +%s) - start )) s" | tee -a $(SCAN_DIR)/$1/build.log

$(SCAN_DIR)/$1/shift.status: $(SCAN_DIR)/$1/chains.memh $(SCAN_DIR)/$1/obj/scan_shift
	@start=$$$$(date +%s); \
	  $(SCAN_DIR)/$1/obj/scan_shift +chains=$(SCAN_DIR)/$1/chains.memh $(SCAN_RUN) > $(SCAN_DIR)/$1/shift.log 2>&1; \
	  echo $$$$? > $$@; \
	  echo "scan: shifted in $$$$(( $$$$(date +%s) - start )) s" | tee -a $(SCAN_DIR)/$1/shift.log
endef

$(eval $(call scan_run,$(SCAN_STAGE),$(SCAN_TOP_V),$(SCAN_QUEUE_V),$(SCAN_FLOW_V)))
$(eval $(call scan_run,$(SCAN_STAGE)_cut,$(SCAN_DIR)/$(SCAN_STAGE)_cut/huila_tm.v,$(SCAN_QUEUE_V),$(SCAN_FLOW_V)))

# every chain traced and shifted
scan-shift: $(SCAN_DIR)/$(SCAN_STAGE)/shift.status
	@cat $(SCAN_DIR)/$(SCAN_STAGE)/trace.txt
	@grep -E '^(PASS|FAIL|scan shift:)|Error' $(SCAN_DIR)/$(SCAN_STAGE)/shift.log
	@test "$$(cat $(SCAN_DIR)/$(SCAN_STAGE)/trace.status)" = 0 || { echo "FAIL scan: the netlist trace failed"; exit 1; }
	@test "$$(cat $<)" = 0 || { echo "FAIL scan: the shift simulation failed"; exit 1; }

# The same netlists with one SI pin of the top's chain tied low. Both the trace and the shift
# must fail on chain 15 alone.
SCAN_CUT_FLOP ?= 500

$(SCAN_DIR)/$(SCAN_STAGE)_cut/huila_tm.v: $(SCAN_TOP_V) tests/scan/cut_chain.py
	@mkdir -p $(@D)
	python3 tests/scan/cut_chain.py --flop $(SCAN_CUT_FLOP) $< $@

scan-shift-bad: $(SCAN_DIR)/$(SCAN_STAGE)_cut/shift.status
	@cat $(SCAN_DIR)/$(SCAN_STAGE)_cut/trace.txt
	@grep -E '^(PASS|FAIL|scan shift:)|Error' $(SCAN_DIR)/$(SCAN_STAGE)_cut/shift.log
	test "$$(cat $(SCAN_DIR)/$(SCAN_STAGE)_cut/trace.status)" != 0
	test "$$(cat $<)" != 0
	grep -q '^15 .* FAIL ' $(SCAN_DIR)/$(SCAN_STAGE)_cut/trace.txt
	grep -q '^FAIL chain 15:' $(SCAN_DIR)/$(SCAN_STAGE)_cut/shift.log
	grep -q '^scan shift: 15 passed, 1 failed' $(SCAN_DIR)/$(SCAN_STAGE)_cut/shift.log
	@echo "scan: the cut chain fails as it must"

scan-clean:
	rm -rf $(SCAN_DIR)

# Single stuck-at faults around the flow partition's macros, each judged in one capture cycle under
# full scan. SCAN_FAULTS_RTL points the check at another copy of the RTL.
SCAN_FAULTS_RTL ?= rtl
SCAN_FAULTS_DIR ?= $(BUILD)/scan_faults
SCAN_FAULTS_FILES = $(sort $(wildcard $(SCAN_FAULTS_RTL)/common/*.sv)) $(sort $(wildcard $(SCAN_FAULTS_RTL)/flow/*.sv))

.PHONY: scan-faults scan-faults-gates

scan-faults:
	@test -f $(SCAN_FAULTS_RTL)/flow/tm_flow.sv || { echo "FAIL scan faults: no $(SCAN_FAULTS_RTL)/flow/tm_flow.sv"; exit 1; }
	@mkdir -p $(SCAN_FAULTS_DIR)
	@start=$$(date +%s); \
	  env TOP=tm_flow OUT_DIR=$(SCAN_FAULTS_DIR) RTL="$(SCAN_FAULTS_FILES)" \
	    yosys -q -l $(SCAN_FAULTS_DIR)/netlist.log -c tests/dft/netlist.tcl > /dev/null \
	    || { tail -n 20 $(SCAN_FAULTS_DIR)/netlist.log; exit 1; }; \
	  echo "scan faults: netlist from $(SCAN_FAULTS_RTL) in $$(( $$(date +%s) - start )) s"
	python3 tests/dft/scan_faults.py $(SCAN_FAULTS_DIR)/netlist.json --work $(SCAN_FAULTS_DIR)/work \
	  --report $(SCAN_FAULTS_DIR)/report.txt

# The pin nets and controls on the flow's own netlist of the partition (make tm_flow-synth). The
# writer legs and multiplexer leaves are RTL structures, which the mapped netlist does not keep.
SCAN_FAULTS_NETLIST ?= $(BUILD)/tm_flow/synth.v

scan-faults-gates:
	@test -f $(SCAN_FAULTS_NETLIST) || { echo "FAIL scan faults: no $(SCAN_FAULTS_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_FAULTS_DIR)/gates
	@env TOP=tm_flow OUT_DIR=$(SCAN_FAULTS_DIR)/gates NETLIST=$(SCAN_FAULTS_NETLIST) \
	  yosys -q -l $(SCAN_FAULTS_DIR)/gates/netlist.log -c tests/dft/gates.tcl > /dev/null \
	  || { tail -n 20 $(SCAN_FAULTS_DIR)/gates/netlist.log; exit 1; }
	python3 tests/dft/scan_faults.py $(SCAN_FAULTS_DIR)/gates/netlist.json --gates \
	  --work $(SCAN_FAULTS_DIR)/gates/work --report $(SCAN_FAULTS_DIR)/gates/report.txt
