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

# ============================================================================
# ECO of release 1.3
# ============================================================================

# The patched synthesis is proved against the patched RTL with its own hints,
# then the ECO layout against that synthesis, register by register. The 1.2
# hints fit neither the patched RTL nor the ECO netlist.
ECO_EQUIV_SYNTH       ?= $(ECO_SYNTH_NETLIST)
ECO_EQUIV_HINTS       ?= $(ECO_SYNTH_DIR)/hints
ECO_EQUIV_SOURCES     ?= $(ECO_SYNTH_SOURCES)
ECO_EQUIV_NETLIST     ?= $(FLOW_WORK)/results/asap7/bfer/eco/6_final.v
ECO_EQUIV_SYNTH_WORK  ?= build/equivalence/eco_synth
ECO_EQUIV_LAYOUT_WORK ?= build/equivalence/eco_layout
ECO_EQUIV_WALL_S      ?= 300

ECO_EQUIV_COMMON = tools/equivalence.sh \
	--synth '$(ECO_EQUIV_SYNTH)' \
	--threads '$(EQUIV_THREADS)' \
	--wall '$(ECO_EQUIV_WALL_S)' \
	--libs '$(strip $(EQUIV_LIBS))'

ECO_EQUIV_SYNTH_RUN = $(ECO_EQUIV_COMMON) \
	--netlist '$(ECO_EQUIV_SYNTH)' \
	--from '$(ECO_EQUIV_SYNTH)' \
	--hints '$(ECO_EQUIV_HINTS)' \
	--sources '$(strip $(ECO_EQUIV_SOURCES))'

ECO_EQUIV_LAYOUT_RUN = $(ECO_EQUIV_COMMON) \
	--reference netlist \
	--netlist '$(ECO_EQUIV_NETLIST)'

.PHONY: eco-equivalence eco-equivalence-synth eco-equivalence-layout \
	eco-equivalence-synth-bad eco-equivalence-layout-bad

eco-equivalence: eco-equivalence-synth eco-equivalence-layout

eco-equivalence-synth:
	$(ECO_EQUIV_SYNTH_RUN) --work '$(ECO_EQUIV_SYNTH_WORK)'

eco-equivalence-layout:
	$(ECO_EQUIV_LAYOUT_RUN) --work '$(ECO_EQUIV_LAYOUT_WORK)'

# Pass only if the check refutes the netlist with one output inverted
eco-equivalence-synth-bad:
	$(ECO_EQUIV_SYNTH_RUN) --work '$(ECO_EQUIV_SYNTH_WORK)_bad' --invert '$(EQUIV_BAD_PORT)'

eco-equivalence-layout-bad:
	$(ECO_EQUIV_LAYOUT_RUN) --work '$(ECO_EQUIV_LAYOUT_WORK)_bad' --invert '$(EQUIV_BAD_PORT)'

# ============================================================================
# Spare cells of release 1.4
# ============================================================================

# The spare layout takes the ECO layout's second step against the patched
# synthesis, after a census that finds its spare cells tied and driving
# nothing. The first step is eco-equivalence-synth, unchanged.
SPARE_EQUIV_NETLIST ?= $(FLOW_WORK)/results/asap7/bfer/spares/6_final.v
SPARE_EQUIV_WORK    ?= build/equivalence/spare_layout

SPARE_EQUIV_RUN = $(ECO_EQUIV_COMMON) \
	--reference netlist \
	--netlist '$(SPARE_EQUIV_NETLIST)' \
	--spares required

.PHONY: spare-equivalence spare-equivalence-layout spare-equivalence-layout-bad

# One proof at a time
.NOTPARALLEL: spare-equivalence
spare-equivalence: eco-equivalence-synth spare-equivalence-layout

spare-equivalence-layout:
	$(SPARE_EQUIV_RUN) --work '$(SPARE_EQUIV_WORK)'

# Passes only if the check refutes the netlist with the data input of its
# first register moved onto the output of a spare gate
spare-equivalence-layout-bad:
	$(SPARE_EQUIV_RUN) --work '$(SPARE_EQUIV_WORK)_bad' --spare-load first-register

# ============================================================================
# Metal-only change of release 1.5
# ============================================================================

# The 1.5 synthesis is proved against the 1.5 patched RTL with its own
# hints, then the metal-only layout against that synthesis, register by
# register. The census leaves out the spares that the plan takes into use,
# and the flip-flop among them takes the name of the new register in the
# copy, so that eqcheck pairs the two by name rather than by behaviour.
METAL_EQUIV_SYNTH       ?= $(METAL_SYNTH_NETLIST)
METAL_EQUIV_HINTS       ?= $(METAL_SYNTH_DIR)/hints
METAL_EQUIV_SOURCES     ?= $(METAL_SYNTH_SOURCES)
METAL_EQUIV_NETLIST     ?= $(FLOW_WORK)/results/asap7/bfer/metal/6_final.v
METAL_EQUIV_SYNTH_WORK  ?= build/equivalence/metal_synth
METAL_EQUIV_LAYOUT_WORK ?= build/equivalence/metal_layout
METAL_EQUIV_WALL_S      ?= 300
METAL_SPARES_USED        = $(sort $(shell awk -F '\t' '$$1 ~ /^spare_/ { print $$1 }' $(METAL_PLAN)))
METAL_EQUIV_PAIRS       ?= spare_c062_sdfh_0=u_table_port.proto_drop$$_DFFE_PP_

# Input of the punt and drop select left on its tie net by the bad case
METAL_EQUIV_BAD_TIE     ?= spare_c007_aoi21_0/A1

METAL_EQUIV_COMMON = tools/equivalence.sh \
	--synth '$(METAL_EQUIV_SYNTH)' \
	--threads '$(EQUIV_THREADS)' \
	--wall '$(METAL_EQUIV_WALL_S)' \
	--libs '$(strip $(EQUIV_LIBS))'

METAL_EQUIV_SYNTH_RUN = $(METAL_EQUIV_COMMON) \
	--netlist '$(METAL_EQUIV_SYNTH)' \
	--from '$(METAL_EQUIV_SYNTH)' \
	--hints '$(METAL_EQUIV_HINTS)' \
	--sources '$(strip $(METAL_EQUIV_SOURCES))'

METAL_EQUIV_LAYOUT_RUN = $(METAL_EQUIV_COMMON) \
	--reference netlist \
	--netlist '$(METAL_EQUIV_NETLIST)' \
	--spares required \
	--used '$(METAL_SPARES_USED)' \
	--pair '$(METAL_EQUIV_PAIRS)'

.PHONY: metal-equivalence metal-equivalence-synth metal-equivalence-layout \
	metal-equivalence-synth-bad metal-equivalence-layout-bad

# One proof at a time
.NOTPARALLEL: metal-equivalence
metal-equivalence: metal-equivalence-synth metal-equivalence-layout

metal-equivalence-synth:
	$(METAL_EQUIV_SYNTH_RUN) --work '$(METAL_EQUIV_SYNTH_WORK)'

metal-equivalence-layout:
	$(METAL_EQUIV_LAYOUT_RUN) --work '$(METAL_EQUIV_LAYOUT_WORK)'

# Passes only if the check refutes the netlist with one output inverted
metal-equivalence-synth-bad:
	$(METAL_EQUIV_SYNTH_RUN) --work '$(METAL_EQUIV_SYNTH_WORK)_bad' --invert '$(EQUIV_BAD_PORT)'

# Passes only if the check refutes the netlist with one input of a spare in
# use back on its tie net
metal-equivalence-layout-bad:
	$(METAL_EQUIV_LAYOUT_RUN) --work '$(METAL_EQUIV_LAYOUT_WORK)_bad' --spare-tie '$(METAL_EQUIV_BAD_TIE)'

