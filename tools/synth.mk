# ============================================================================
# synth.mk : gatesyn synthesis of bfer
# ============================================================================

SYNTH_DIR      = build/synth
SYNTH_SOURCES  = rtl/bfer_pkg.sv $(filter-out rtl/bfer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC      = constraints/bfer.sdc
SYNTH_NETLIST  = $(SYNTH_DIR)/bfer.v
FLOW_SDC_FROM  = constraints/bfer_flow.sdc
SYNTH_FLOW_SDC = $(SYNTH_DIR)/bfer.sdc

# Any guess or failed constraint stops the run. GUESS-203 stays a warning,
# because the clock slew limit steers only the layout.
SYNTH_RUN = gatesyn --no-guess --allow GUESS-203 --run-record $(SYNTH_DIR)/run.json

# KIT_STAMP comes from kit/kit.mk.
$(SYNTH_NETLIST): $(call digest,synth) $(KIT_STAMP)
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_FLOW_SDC)
	$(SYNTH_RUN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_count.txt

# The layout reads its own constraints, which add the flow's scan_en
# exception to those of synthesis. Synthesis never reads this copy.
$(SYNTH_FLOW_SDC): $(FLOW_SDC_FROM) $(SYNTH_NETLIST)
	cp $(FLOW_SDC_FROM) $(SYNTH_FLOW_SDC)

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_FLOW_SDC)
