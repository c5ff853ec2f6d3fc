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

# ============================================================================
# ECO synthesis
# ============================================================================

# The patched RTL of release 1.3, synthesized by the same script. Its
# netlist is the reference that the ECO's equivalence steps and sign-off's
# equiv check read, and its hints serve only its own proof.
ECO_SYNTH_DIR     = build/eco/synth
ECO_SYNTH_SOURCES = $(ECO_SRC)/rtl/bfer_pkg.sv $(filter-out %/bfer_pkg.sv,$(addprefix $(ECO_SRC)/,$(SYNTH_SOURCES)))
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/bfer.v

$(ECO_SYNTH_NETLIST): $(ECO_RTL_STAMP) $(call digest,synth) $(KIT_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_RUN:$(SYNTH_DIR)/%=$(ECO_SYNTH_DIR)/%) tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_SYNTH_SOURCES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/cell_count.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# ============================================================================
# Metal-only change synthesis
# ============================================================================

# The patched RTL of release 1.5, synthesized by the same script. Its
# netlist is the reference of the metal-only change's proofs and the
# sign-off configurations' files.synth; the change itself is read from the
# RTL patch, not from this netlist, which maps unchanged logic afresh.
METAL_SYNTH_DIR     = build/metal/synth
METAL_SYNTH_SOURCES = $(METAL_SRC)/rtl/bfer_pkg.sv $(filter-out %/bfer_pkg.sv,$(addprefix $(METAL_SRC)/,$(SYNTH_SOURCES)))
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/bfer.v

$(METAL_SYNTH_NETLIST): $(METAL_RTL_STAMP) $(call digest,synth) $(KIT_STAMP)
	mkdir -p $(METAL_SYNTH_DIR)
	$(SYNTH_RUN:$(SYNTH_DIR)/%=$(METAL_SYNTH_DIR)/%) tools/synth.tcl $(METAL_SYNTH_DIR) $(METAL_SYNTH_SOURCES) > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(METAL_SYNTH_DIR)/synth.log
	cat $(METAL_SYNTH_DIR)/cell_count.txt

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH_NETLIST)
