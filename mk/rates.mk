RATES_DIR := $(BUILD)/rates
RATES_BENCH := $(RATES_DIR)/obj/bench
RATES_SOURCES := sim/models/fakeregfile_64x64.sv sim/models/fakeregfile_128x64.sv \
  $(shell $(PYTHON_EXE) -c 'import json; d = json.load(open("designs/huila_tm.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

# The C++ is built without optimisation: Verilator's default took about 12 minutes for
# the bench's largest file on a loaded machine, and the slower simulation still runs
# every cell in a few seconds.
RATES_VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module huila_tm_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: rates rates-bench

$(RATES_BENCH): $(RATES_SOURCES) designs/huila_tm.json
	@mkdir -p $(@D)
	@echo "rates: building the bench in $(@D)"
	@$(RATES_VERILATOR) -Mdir $(@D) -o bench $(RATES_SOURCES) > $(RATES_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(RATES_DIR)/build.log; exit 1; }

rates-bench: $(RATES_BENCH)

# both rate tables, one bench binary run with each cell's plusargs
rates: $(RATES_BENCH)
	scripts/rate_tables.sh $(RATES_BENCH) $(RATES_DIR)
