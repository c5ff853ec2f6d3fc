# ============================================================================
# mutant_proof.mk : eqcheck sequential proofs of surviving mutants
# ============================================================================

# Inputs and run settings
MUTANT_CASES        ?= tests/cases
MUTANT_NUMBERS      ?= 94 103
MUTANT_CONTROL      ?= $(MUTANT_CASES)/mutant_observable.patch
MUTANT_WORK         ?= $(shell mkdir -p build && realpath build)/mutant_proof
MUTANT_THREADS      ?= 4
MUTANT_WALL_S       ?= 2400
MUTANT_RESET_CYCLES ?= 6
MUTANT_SOURCES      ?= $(SYNTH_SOURCES)
MUTANT_MACROS       ?= fakeram_256x64 fakeram_256x128 fakeram7_2048x39
MUTANT_LIBS         ?= $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,LVT SLVT, \
                         build/kit/lib/asap7sc7p5t_$(group)_$(flavour)_SS_eol.lib)) \
                       $(foreach macro,$(MUTANT_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

MUTANT_RUN = tools/mutant_proof.sh \
	--threads '$(MUTANT_THREADS)' \
	--wall '$(MUTANT_WALL_S)' \
	--reset-cycles '$(MUTANT_RESET_CYCLES)' \
	--libs '$(strip $(MUTANT_LIBS))' \
	--sources '$(strip $(MUTANT_SOURCES))'

.PHONY: mutant-proof mutant-proof-control

# Every mutant runs, and the target fails if any of them is not proved
mutant-proof:
	status=0; \
	for number in $(MUTANT_NUMBERS); do \
		$(MUTANT_RUN) --patch $(MUTANT_CASES)/mutant_$$number.patch \
			--work $(MUTANT_WORK)/mutant_$$number || status=1; \
		cp $(MUTANT_WORK)/mutant_$$number/verdict.txt $(MUTANT_WORK)/verdict_$$number.txt || status=1; \
	done; \
	exit $$status

# Passes only if the observable control is refuted
mutant-proof-control:
	$(MUTANT_RUN) --patch $(MUTANT_CONTROL) --work $(MUTANT_WORK)/mutant_observable \
		--expect-different; \
	status=$$?; \
	cp $(MUTANT_WORK)/mutant_observable/verdict.txt $(MUTANT_WORK)/verdict_observable.txt || status=1; \
	exit $$status
