XCHECK_DIR := $(BUILD)/xcheck

.PHONY: xcheck case-xcheck

# four-state simulation in Icarus: no control output unknown after reset
xcheck:
	XCHECK_OUT=$(XCHECK_DIR)/rtl sh tests/xcheck/run.sh > $(XCHECK_DIR).log 2>&1 \
	  || { mkdir -p $(XCHECK_DIR); grep XCHECK $(XCHECK_DIR).log | tail -n 20; exit 1; }
	@grep XCHECK $(XCHECK_DIR).log

# The same check on a copy of the RTL in which one south register of the return handshake
# has lost its reset. hl_ready must then read unknown and the check must fail.
case-xcheck:
	@rm -rf $(XCHECK_DIR)/case && mkdir -p $(XCHECK_DIR)/case
	cp -r rtl $(XCHECK_DIR)/case/rtl
	sed -i "/^      held_q <= '0;$$/d" $(XCHECK_DIR)/case/rtl/top/tm_top_south.sv
	! cmp -s rtl/top/tm_top_south.sv $(XCHECK_DIR)/case/rtl/top/tm_top_south.sv
	! env RTL_DIR=$(XCHECK_DIR)/case/rtl XCHECK_OUT=$(XCHECK_DIR)/case sh tests/xcheck/run.sh > $(XCHECK_DIR)/case.log 2>&1
	grep -q 'XCHECK unknown control output while idle: .* hl_ready xxxx' $(XCHECK_DIR)/case.log
	@echo "xcheck: the check fails on the copy without the reset, as it must"
