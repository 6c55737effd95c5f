MODELS_DIR := $(BUILD)/models
MODELS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module regfile_collision_tb

.PHONY: case-regfile-collision

$(MODELS_DIR)/obj/collision: sim/models/fakeregfile_128x64.sv tests/cases/regfile_collision_tb.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) -Mdir $(@D) -o collision $^ > $(MODELS_DIR)/build.log 2>&1 || { tail -n 20 $(MODELS_DIR)/build.log; exit 1; }

# With the reset's release announced, a read enable that is high from the start must not keep
# the collision check off: the good case passes and the bad case fails on the model's message.
# Armed by quiet edges alone, as before, the same bad case passes without a word.
case-regfile-collision: $(MODELS_DIR)/obj/collision
	$< +case=good > $(MODELS_DIR)/good.log 2>&1
	grep -q 'case good: no collision flagged' $(MODELS_DIR)/good.log
	! $< +case=bad > $(MODELS_DIR)/bad.log 2>&1
	grep -q 'read and write of address 5 on one edge' $(MODELS_DIR)/bad.log
	! grep -q 'no collision flagged' $(MODELS_DIR)/bad.log
	$< +case=bad +unannounced > $(MODELS_DIR)/unannounced.log 2>&1
	grep -q 'case bad: no collision flagged' $(MODELS_DIR)/unannounced.log
	@echo "models: the collision check fails on the bad case as it must"
