# ============================================================================
# sim.mk : four-state simulation of the control outputs
# ============================================================================

XCHECK_DIR    = build/xcheck
XCHECK_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_2048x39
XCHECK_RTL   ?= rtl/bfer_pkg.sv $(filter-out rtl/bfer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_SEED  ?= 1

# The kit's SRAM models OR each write into the old word, so run-time copies
# with a plain write are used.
.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)/models
	for macro in $(XCHECK_MACROS); do \
		sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(FLOW_HOME)/platforms/asap7/verilog/$$macro.v \
			> $(XCHECK_DIR)/models/$$macro.v; \
		grep -q 'mem\[addr_in\] <= wd_in;' $(XCHECK_DIR)/models/$$macro.v; \
	done
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_DIR)/models/*.v tb/models/ICGx1_ASAP7_75t_L.v \
		tb/bfer_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --top bfer_xcheck_tb --seed $(XCHECK_SEED) \
		> $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -n 20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -n 20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep '^xcheck:' $(XCHECK_DIR)/xcheck.log
