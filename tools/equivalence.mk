# ============================================================================
# equivalence.mk : eqcheck proofs of netlists against RTL or synthesis
# ============================================================================

# Inputs and run settings
EQUIV_NETLIST ?= $(FLOW_RESULTS)/6_final.v
EQUIV_SYNTH   ?= $(SYNTH_NETLIST)
EQUIV_HINTS   ?= $(SYNTH_DIR)/hints
EQUIV_SOURCES ?= $(SYNTH_SOURCES)
EQUIV_WORK    ?= build/equivalence/$(FLOW_VARIANT)
EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 1800
EQUIV_MACROS  ?= fakeram_256x64 fakeram_256x128 fakeram7_2048x39
EQUIV_LIBS    ?= $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,LVT SLVT, \
                   build/kit/lib/asap7sc7p5t_$(group)_$(flavour)_SS_eol.lib)) \
                 $(foreach macro,$(EQUIV_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# The synthesis netlist that the layout read, which must be EQUIV_SYNTH, or
# the hints do not fit. Empty for a netlist that is not a layout's.
EQUIV_FROM    ?= $(dir $(EQUIV_NETLIST))1_2_yosys.v

# Output of the bad input
EQUIV_BAD_PORT ?= disp_valid

EQUIV_RUN = tools/equivalence.sh \
	--netlist '$(EQUIV_NETLIST)' \
	--from '$(EQUIV_FROM)' \
	--synth '$(EQUIV_SYNTH)' \
	--hints '$(EQUIV_HINTS)' \
	--threads '$(EQUIV_THREADS)' \
	--wall '$(EQUIV_WALL_S)' \
	--libs '$(strip $(EQUIV_LIBS))' \
	--sources '$(strip $(EQUIV_SOURCES))'

.PHONY: equivalence equivalence-bad

equivalence:
	$(EQUIV_RUN) --work '$(EQUIV_WORK)'

# Passes only if the check refutes the netlist with one output inverted
equivalence-bad:
	$(EQUIV_RUN) --work '$(EQUIV_WORK)_bad' --invert '$(EQUIV_BAD_PORT)'
