# ============================================================================
# scan.mk : scan shift of the routed netlist in poppy
# ============================================================================

# Inputs and run settings
SCAN_NETLIST      ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS       ?= $(FLOW_RESULTS)/scan_chains.tsv
SCAN_DIR          ?= build/scan
SCAN_SEED         ?= 1
SCAN_THREADS      ?= 4
SCAN_TIMEOUT_S    ?= 600
SCAN_MACROS        = fakeram_256x64 fakeram_256x128 fakeram7_2048x39
SCAN_CELL_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Link of the bad input
SCAN_BAD_CHAIN    ?= 3
SCAN_BAD_POSITION ?= 400

# Run-time cell models
# The kit models only the R flavour; the netlist uses L and SL, so the
# copies take each flavour's name.
define scan_cells
	rm -rf $(SCAN_DIR)/cells
	mkdir -p $(SCAN_DIR)/cells
	set -e; models=$$(ls $(SCAN_CELL_MODELS)/asap7sc7p5t_*.v); \
	for model in $$models; do \
		for flavour in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
				> $(SCAN_DIR)/cells/$$(basename $$model .v)_$$flavour.v; \
		done; \
	done
	grep -q 'module SDFHx1_ASAP7_75t_L ' $(SCAN_DIR)/cells/*_L.v
	grep -q 'module ICGx1_ASAP7_75t_L ' $(SCAN_DIR)/cells/*_L.v
endef

# Netlist, folder, expected verdict
define scan_run
	rm -rf $(2)
	mkdir -p $(2)
	test -r '$(1)' || { echo "scan shift: cannot read the netlist $(1)"; exit 1; }
	python3 scripts/scan_chains.py table '$(SCAN_CHAINS)' '$(1)' $(2)/scan_chains.svh
	printf '%s\n' $(SCAN_DIR)/cells/*.v \
		$(foreach macro,$(SCAN_MACROS),$(FLOW_HOME)/platforms/asap7/verilog/$(macro).v) \
		'$(1)' tb/bfer_scan_tb.sv > $(2)/files.f
	start=$$(date +%s); status=0; \
	timeout $(SCAN_TIMEOUT_S) poppy sim -f $(2)/files.f -I$(2) -nospecify --timescale 1ns/1ps \
		--top bfer_scan_tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED) \
		--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
		> $(2)/scan.log 2>&1 || status=$$?; \
	grep -E '^(scan shift|chain )' $(2)/scan.log || true; \
	echo "scan shift: simulation exit $$status after $$(( $$(date +%s) - start )) s, log $(2)/scan.log"; \
	if [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(2)/scan.log && ! grep -q 'SCAN FAIL' $(2)/scan.log; then \
		verdict=PASS; \
	else \
		grep -m 10 -iE 'error|fatal' $(2)/scan.log || tail -n 10 $(2)/scan.log; \
		verdict=FAIL; \
	fi; \
	echo "SCAN $$verdict"; \
	[ $$verdict = $(3) ]
endef

.PHONY: scan-shift scan-shift-bad

scan-shift:
	$(scan_cells)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/routed,PASS)

# Bad input must fail
scan-shift-bad:
	$(scan_cells)
	mkdir -p $(SCAN_DIR)/bad_input
	python3 scripts/scan_chains.py break '$(SCAN_CHAINS)' '$(SCAN_NETLIST)' $(SCAN_DIR)/bad_input/6_final.v \
		$(SCAN_BAD_CHAIN) $(SCAN_BAD_POSITION)
	$(call scan_run,$(SCAN_DIR)/bad_input/6_final.v,$(SCAN_DIR)/bad,FAIL)
	grep -q '^chain *$(SCAN_BAD_CHAIN) .*FAIL$$' $(SCAN_DIR)/bad/scan.log
	echo "scan shift: the broken link of chain $(SCAN_BAD_CHAIN) was caught"
