MODELS_DIR := $(BUILD)/models
MODELS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module regfile_collision_tb

.PHONY: case-regfile-collision

$(MODELS_DIR)/%/obj/collision: tests/cases/regfile_collision_tb.sv sim/models/fakeregfile_128x64.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) $(if $(filter armed,$*),-DFAKEREGFILE_RESET=regfile_collision_tb.rst_n) \
	  -Mdir $(@D) -o collision $^ > $(MODELS_DIR)/$*/build.log 2>&1 || { tail -n 20 $(MODELS_DIR)/$*/build.log; exit 1; }

# With the bench's reset named, a read enable that is high from the start must not keep the
# collision check off: the good case passes and the bad case fails on the model's message.
# Armed by quiet edges alone, as before, the same bad case passes without a word.
case-regfile-collision: $(MODELS_DIR)/armed/obj/collision $(MODELS_DIR)/quiet/obj/collision
	$(MODELS_DIR)/armed/obj/collision +case=good > $(MODELS_DIR)/armed/good.log 2>&1
	grep -q 'case good: no collision flagged' $(MODELS_DIR)/armed/good.log
	! $(MODELS_DIR)/armed/obj/collision +case=bad > $(MODELS_DIR)/armed/bad.log 2>&1
	grep -q 'read and write of address 5 on one edge' $(MODELS_DIR)/armed/bad.log
	! grep -q 'no collision flagged' $(MODELS_DIR)/armed/bad.log
	$(MODELS_DIR)/quiet/obj/collision +case=bad > $(MODELS_DIR)/quiet/bad.log 2>&1
	grep -q 'case bad: no collision flagged' $(MODELS_DIR)/quiet/bad.log
	@echo "models: the collision check fails on the bad case as it must"
