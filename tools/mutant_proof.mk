# ============================================================================
# mutant_proof.mk : eqcheck sequential proofs of surviving mutants
# ============================================================================

# Inputs and run settings
MUTANT_CASES        ?= tests/cases
MUTANT_NUMBERS      ?= 94 103
MUTANT_WORK         ?= $(shell mkdir -p build && realpath build)/mutant_proof
MUTANT_THREADS      ?= 4
MUTANT_WALL_S       ?= 2400
MUTANT_SEARCH_S     ?= 2200
MUTANT_RESET_CYCLES ?= 6
MUTANT_SOURCES      ?= $(SYNTH_SOURCES)
MUTANT_MACROS       ?= fakeram_256x64 fakeram_256x128 fakeram7_2048x39
MUTANT_LIBS         ?= $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,LVT SLVT, \
                         build/kit/lib/asap7sc7p5t_$(group)_$(flavour)_SS_eol.lib)) \
                       $(foreach macro,$(MUTANT_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Walker proofs, with the walker that each patch changes
MUTANT_WALKER_WALL_S       ?= 1200
MUTANT_WALKER_RESET_CYCLES ?= 2
MUTANT_WALKER_94           ?= 4
MUTANT_WALKER_103          ?= 3

# Controls: one that the block ports show, one that walker 4 shows
MUTANT_PORT_CONTROL   ?= $(MUTANT_CASES)/mutant_read_data.patch
MUTANT_WALKER_CONTROL ?= $(MUTANT_CASES)/mutant_observable.patch
MUTANT_CONTROL_WALKER ?= 4
MUTANT_CONTROL_WALL_S ?= 900
MUTANT_CONTROL_SEARCH_S ?=

MUTANT_RUN = tools/mutant_proof.sh \
	--threads '$(MUTANT_THREADS)' \
	--libs '$(strip $(MUTANT_LIBS))' \
	--sources '$(strip $(MUTANT_SOURCES))'

MUTANT_BLOCK  = --wall '$(MUTANT_WALL_S)' --reset-cycles '$(MUTANT_RESET_CYCLES)' \
	$(if $(MUTANT_SEARCH_S),--search '$(MUTANT_SEARCH_S)')
MUTANT_WALKER = --wall '$(MUTANT_WALKER_WALL_S)' --reset-cycles '$(MUTANT_WALKER_RESET_CYCLES)'

.PHONY: mutant-proof mutant-proof-walker mutant-proof-control

# Every mutant runs, and the target fails if any of them is not proved
mutant-proof:
	status=0; \
	for number in $(MUTANT_NUMBERS); do \
		$(MUTANT_RUN) $(MUTANT_BLOCK) --patch $(MUTANT_CASES)/mutant_$$number.patch \
			--work $(MUTANT_WORK)/mutant_$$number || status=1; \
		cp $(MUTANT_WORK)/mutant_$$number/verdict.txt $(MUTANT_WORK)/verdict_$$number.txt || status=1; \
	done; \
	exit $$status

# The same at the walker that each patch changes. A refutation here does not
# decide the block, and the target fails on it as on no answer.
mutant-proof-walker:
	status=0; \
	$(foreach number,$(MUTANT_NUMBERS), \
		$(MUTANT_RUN) $(MUTANT_WALKER) --walker '$(or $(MUTANT_WALKER_$(number)),none)' \
			--patch $(MUTANT_CASES)/mutant_$(number).patch \
			--work $(MUTANT_WORK)/walker_$(number) || status=1; \
		cp $(MUTANT_WORK)/walker_$(number)/verdict.txt $(MUTANT_WORK)/verdict_walker_$(number).txt || status=1;) \
	exit $$status

# Passes only if both controls are refuted, the first at a block port
mutant-proof-control:
	status=0; \
	$(MUTANT_RUN) --wall '$(MUTANT_CONTROL_WALL_S)' --reset-cycles '$(MUTANT_RESET_CYCLES)' \
		$(if $(MUTANT_CONTROL_SEARCH_S),--search '$(MUTANT_CONTROL_SEARCH_S)') \
		--patch $(MUTANT_PORT_CONTROL) --work $(MUTANT_WORK)/control_port \
		--expect-different || status=1; \
	cp $(MUTANT_WORK)/control_port/verdict.txt $(MUTANT_WORK)/verdict_control_port.txt || status=1; \
	$(MUTANT_RUN) --wall '$(MUTANT_CONTROL_WALL_S)' --reset-cycles '$(MUTANT_WALKER_RESET_CYCLES)' \
		--walker '$(MUTANT_CONTROL_WALKER)' \
		--patch $(MUTANT_WALKER_CONTROL) --work $(MUTANT_WORK)/control_walker \
		--expect-different || status=1; \
	cp $(MUTANT_WORK)/control_walker/verdict.txt $(MUTANT_WORK)/verdict_control_walker.txt || status=1; \
	exit $$status
