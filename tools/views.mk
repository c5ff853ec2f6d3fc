# ==============================================================================
# views.mk : hand-off constraints by mode and their checks
# ==============================================================================

# HANDOFF_DIR and HANDOFF_SDC are set in flow.mk, whose views recipe ships
# the constraints.
HANDOFF_STAGE   ?= $(FLOW_RESULTS)
HANDOFF_VIEWS   ?= $(FLOW_VIEWS)
HANDOFF_SIGNOFF ?= build/signoff/bfer/report.json
HANDOFF_CORES   ?= 1

# laypnr and OpenROAD steps run under the stock flow's make, which sets the
# platform's files and libraries; its logs go to the hand-off folder.
HANDOFF_RUN = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(HANDOFF_DIR)/flow \
	FLOW_VARIANT=handoff \
	NUM_CORES=$(HANDOFF_CORES)
HANDOFF_LOGS = $(HANDOFF_DIR)/flow/logs/asap7/bfer/handoff

# ==============================================================================
# Libraries of the stand-alone timer
# ==============================================================================

# The kit's copies, whose clock gates pass the clock with scan_en held high
PLATFORM_LIB       = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_2048x39,$(PLATFORM_LIB)/$(macro).lib)
HANDOFF_CELL_LIBS  = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                       $(KIT_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_$(1).lib))

HANDOFF_SLOW_LIBS = $(call HANDOFF_CELL_LIBS,SS_eol) $(HANDOFF_MACRO_LIBS)
HANDOFF_FAST_LIBS = $(call HANDOFF_CELL_LIBS,FF) $(HANDOFF_MACRO_LIBS)

# ==============================================================================
# Constraints by mode
# ==============================================================================

# Clock arrival at each register, timed one corner a session
# $(1) corner, $(2) its libraries
define arrival_rule
$(HANDOFF_DIR)/arrivals_%_$(1).txt: $(HANDOFF_STAGE)/6_final.v $(HANDOFF_SPEF) constraints/bfer_%.sdc constraints/bfer.sdc \
		$(KIT_DIR)/derates.tcl $(2) scripts/register_arrivals.tcl scripts/script_inputs.tcl
	mkdir -p $$(@D)
	ARRIVAL_LIBS="$(strip $(2))" \
	ARRIVAL_NETLIST=$(HANDOFF_STAGE)/6_final.v \
	ARRIVAL_SPEF=$(HANDOFF_SPEF) \
	ARRIVAL_SDC=constraints/bfer_$$*.sdc \
	ARRIVAL_OUT=$$@ \
	  sta -no_splash -exit -threads 1 scripts/register_arrivals.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(eval $(call arrival_rule,SS_eol,$(HANDOFF_SLOW_LIBS)))
$(eval $(call arrival_rule,FF,$(HANDOFF_FAST_LIBS)))

# Kept, or make would delete them and write the constraints again each run
HANDOFF_ARRIVALS = $(foreach mode,func shift,$(foreach corner,SS_eol FF,$(HANDOFF_DIR)/arrivals_$(mode)_$(corner).txt))
.SECONDARY: $(HANDOFF_ARRIVALS)

$(HANDOFF_DIR)/bfer_%.sdc: $(HANDOFF_STAGE)/6_final.odb $(HANDOFF_SPEF) constraints/bfer_%.sdc constraints/bfer.sdc \
		$(KIT_DIR)/derates.tcl scripts/mode_sdc.tcl scripts/script_inputs.tcl $(HANDOFF_DIR)/arrivals_%_SS_eol.txt $(HANDOFF_DIR)/arrivals_%_FF.txt
	mkdir -p $(@D)
	$(HANDOFF_RUN) run OPENROAD_EXE=/usr/local/bin/laypnr \
	  RUN_SCRIPT=$(CURDIR)/scripts/mode_sdc.tcl \
	  RUN_LOG_NAME_STEM=mode_$* \
	  MODE_DB=$(abspath $<) \
	  MODE_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  MODE_ARRIVALS="$(abspath $(HANDOFF_DIR)/arrivals_$*_SS_eol.txt $(HANDOFF_DIR)/arrivals_$*_FF.txt)" \
	  MODE_CONSTRAINTS=constraints/bfer_$*.sdc \
	  MODE_SDC=$(CURDIR)/$@ > /dev/null \
	  || { tail -n 20 $(HANDOFF_LOGS)/mode_$*.log; exit 1; }

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC)

# ==============================================================================
# Stand-alone timing of the views against sign-off
# ==============================================================================

HANDOFF_TIMING = $(foreach mode,func shift,$(foreach corner,SS_eol FF,$(HANDOFF_DIR)/timing_$(mode)_$(corner).txt))

# The specification's limit on clock nets, held at every pin of both clock
# networks, from the port through the tree and clock gates to the sinks
HANDOFF_CLOCK_SLEW_PS ?= 80

# $(1) corner, $(2) its libraries
define handoff_timing_rule
$(HANDOFF_DIR)/timing_%_$(1).txt: $(HANDOFF_VIEWS)/bfer.v $(HANDOFF_VIEWS)/bfer.spef $(HANDOFF_VIEWS)/bfer_%.sdc \
		$(2) scripts/handoff_timing.tcl scripts/port_timing.tcl scripts/script_inputs.tcl
	mkdir -p $$(@D)
	TIMING_LIBS="$(strip $(2))" \
	TIMING_NETLIST=$(HANDOFF_VIEWS)/bfer.v \
	TIMING_SPEF=$(HANDOFF_VIEWS)/bfer.spef \
	TIMING_SDC=$(HANDOFF_VIEWS)/bfer_$$*.sdc \
	TIMING_CORNER=$(1) \
	TIMING_MODE=$$* \
	TIMING_CLOCK_SLEW_PS=$(HANDOFF_CLOCK_SLEW_PS) \
	TIMING_OUT=$$@ \
	  sta -no_splash -exit -threads 1 scripts/handoff_timing.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(eval $(call handoff_timing_rule,SS_eol,$(HANDOFF_SLOW_LIBS)))
$(eval $(call handoff_timing_rule,FF,$(HANDOFF_FAST_LIBS)))

.PHONY: handoff-timing
handoff-timing: $(HANDOFF_TIMING)
	python3 scripts/handoff_compare.py --report $(HANDOFF_SIGNOFF) --def $(HANDOFF_STAGE)/6_final.def $(HANDOFF_TIMING)

# ==============================================================================
# Timing models shifted to flat timing
# ==============================================================================

# The writer's clock-to-output arcs miss the extra 3% late derate of the
# block's clock cells, about 6 ps of output setup at SS_eol, and its port
# checks see a lumped pin load where the flat netlist sees the port net, up
# to 7 ps on a few inputs. Every arc whose slack in a top is not at least
# the margin below the flat netlist's, at the same corner and constraints,
# is shifted to lie exactly the margin below it.
HANDOFF_RAW_MODELS      ?= $(FLOW_VIEW_STAGE)
HANDOFF_MODEL_MARGIN_PS ?= 0.2
HANDOFF_MODELS           = $(HANDOFF_VIEWS)/bfer_slow.lib $(HANDOFF_VIEWS)/bfer_fast.lib

# $(1) corner, $(2) block Liberty, $(3) library of the SDC's driving cells
define handoff_model_rule
$(HANDOFF_DIR)/model_$(1).ports: $(HANDOFF_RAW_MODELS)/$(2) $(HANDOFF_VIEWS)/bfer.lef $(HANDOFF_VIEWS)/bfer_func.sdc \
		$(HANDOFF_DIR)/timing_func_$(1).txt tests/cases/bfer_top.v scripts/model_slack.tcl scripts/port_timing.tcl scripts/script_inputs.tcl
	$(HANDOFF_RUN) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/model_slack.tcl \
	  RUN_LOG_NAME_STEM=model_$(1) \
	  MODEL_CORNER=$(1) \
	  MODEL_LEF=$(abspath $(HANDOFF_VIEWS)/bfer.lef) \
	  MODEL_LIB=$(abspath $(HANDOFF_RAW_MODELS)/$(2)) \
	  MODEL_DRIVER_LIBS=$(3) \
	  MODEL_NETLIST=tests/cases/bfer_top.v \
	  MODEL_SDC=$(abspath $(HANDOFF_VIEWS)/bfer_func.sdc) \
	  MODEL_FIGURES=$(HANDOFF_DIR)/timing_func_$(1).txt \
	  MODEL_PORTS=$(CURDIR)/$$@ > /dev/null \
	  || { tail -n 20 $(HANDOFF_LOGS)/model_$(1).log; exit 1; }

$(HANDOFF_VIEWS)/$(2): $(HANDOFF_RAW_MODELS)/$(2) $(HANDOFF_DIR)/model_$(1).ports $(HANDOFF_DIR)/timing_func_$(1).txt \
		$(HANDOFF_VIEWS)/bfer_func.sdc scripts/model_offsets.py
	python3 scripts/model_offsets.py \
	  --flat $(HANDOFF_DIR)/timing_func_$(1).ports \
	  --model $(HANDOFF_DIR)/model_$(1).ports \
	  --sdc $(HANDOFF_VIEWS)/bfer_func.sdc \
	  --margin $(HANDOFF_MODEL_MARGIN_PS) \
	  --offsets $(HANDOFF_DIR)/model_offsets_$(1).txt \
	  --out $$@ $$<
endef
$(eval $(call handoff_model_rule,SS_eol,bfer_slow.lib,$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_SS_eol.lib))
$(eval $(call handoff_model_rule,FF,bfer_fast.lib,$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_FF.lib))

.PHONY: handoff-models
handoff-models: $(HANDOFF_MODELS)

# ==============================================================================
# Abstract and timing models in a top design
# ==============================================================================

HANDOFF_TOP = $(HANDOFF_DIR)/top_SS_eol.rpt $(HANDOFF_DIR)/top_FF.rpt

# An arc of the model that reads more than 1 ps more optimistic than the
# flat netlist fails.
HANDOFF_OPTIMISM_PS ?= 1

# $(1) corner, $(2) block Liberty, $(3) library of the SDC's driving cells
define handoff_top_rule
$(HANDOFF_DIR)/top_$(1).rpt: $(HANDOFF_VIEWS)/bfer.lef $(HANDOFF_VIEWS)/$(2) $(HANDOFF_VIEWS)/bfer_func.sdc \
		$(HANDOFF_DIR)/timing_func_$(1).txt tests/cases/bfer_top.v flow/pin_plan.txt scripts/top_check.tcl scripts/script_inputs.tcl
	$(HANDOFF_RUN) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/top_check.tcl \
	  RUN_LOG_NAME_STEM=top_$(1) \
	  TOP_CORNER=$(1) \
	  TOP_LEF=$(abspath $(HANDOFF_VIEWS)/bfer.lef) \
	  TOP_LIB=$(abspath $(HANDOFF_VIEWS)/$(2)) \
	  TOP_DRIVER_LIBS=$(3) \
	  TOP_NETLIST=tests/cases/bfer_top.v \
	  TOP_SDC=$(abspath $(HANDOFF_VIEWS)/bfer_func.sdc) \
	  TOP_FIGURES=$(HANDOFF_DIR)/timing_func_$(1).txt \
	  TOP_FLAT_PORTS=$(HANDOFF_DIR)/timing_func_$(1).ports \
	  TOP_PIN_PLAN=flow/pin_plan.txt \
	  TOP_OPTIMISM_PS=$(HANDOFF_OPTIMISM_PS) \
	  TOP_REPORT=$(CURDIR)/$$@.new > /dev/null \
	  || { grep '^top_check:' $(HANDOFF_LOGS)/top_$(1).log; exit 1; }
	grep '^top_check:' $(HANDOFF_LOGS)/top_$(1).log
	mv $$@.new $$@
endef
$(eval $(call handoff_top_rule,SS_eol,bfer_slow.lib,$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_SS_eol.lib))
$(eval $(call handoff_top_rule,FF,bfer_fast.lib,$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_FF.lib))
$(HANDOFF_TOP): scripts/port_timing.tcl

.PHONY: handoff-top handoff-check
handoff-top: $(HANDOFF_TOP)
handoff-check: handoff-timing handoff-top handoff-insertion

# ==============================================================================
# Checks seen to fail on bad views
# ==============================================================================

HANDOFF_BAD = $(HANDOFF_DIR)/bad

.PHONY: handoff-bad-timing handoff-bad-top handoff-bad-model handoff-bad-clock handoff-bad

# Every hold uncertainty is left out of the func constraints, within and
# between the clocks, so every hold path at FF reads at least 8 ps better
# than sign-off's and the comparison must fail. Leaving out the core clock's
# alone stopped moving the worst slack once an AXI path came within 1 ps of
# it (record R19).
handoff-bad-timing: $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF_BAD)
	grep -v '^set_clock_uncertainty .*-hold ' $(HANDOFF_VIEWS)/bfer_func.sdc > $(HANDOFF_BAD)/bfer_func.sdc || true
	if cmp -s $(HANDOFF_VIEWS)/bfer_func.sdc $(HANDOFF_BAD)/bfer_func.sdc; then echo "no uncertainty was removed"; exit 1; fi
	TIMING_LIBS="$(strip $(HANDOFF_FAST_LIBS))" \
	TIMING_NETLIST=$(HANDOFF_VIEWS)/bfer.v \
	TIMING_SPEF=$(HANDOFF_VIEWS)/bfer.spef \
	TIMING_SDC=$(HANDOFF_BAD)/bfer_func.sdc \
	TIMING_CORNER=FF \
	TIMING_MODE=func \
	TIMING_CLOCK_SLEW_PS=$(HANDOFF_CLOCK_SLEW_PS) \
	TIMING_OUT=$(HANDOFF_BAD)/timing_func_FF.txt \
	  sta -no_splash -exit -threads 1 scripts/handoff_timing.tcl > $(HANDOFF_BAD)/timing_func_FF.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_BAD)/timing_func_FF.log; exit 1; }
	status=0; python3 scripts/handoff_compare.py --report $(HANDOFF_SIGNOFF) --def $(HANDOFF_STAGE)/6_final.def \
	  $(filter-out %/timing_func_FF.txt,$(HANDOFF_TIMING)) $(HANDOFF_BAD)/timing_func_FF.txt \
	  > $(HANDOFF_BAD)/compare.txt || status=$$?; \
	cat $(HANDOFF_BAD)/compare.txt; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL (over' $(HANDOFF_BAD)/compare.txt; then \
	  echo "handoff-bad-timing: the comparison did not fail on the slack (exit $$status)"; exit 1; fi; \
	echo "handoff-bad-timing: the comparison failed, as it must"

# The M3 obstruction is taken out of the abstract, so the top check must fail.
handoff-bad-top: $(HANDOFF_VIEWS)/bfer.lef $(HANDOFF_DIR)/timing_func_SS_eol.txt
	mkdir -p $(HANDOFF_BAD)
	awk '/^  OBS/ { obs = 1 } obs && /LAYER M3 ;/ { skip = 2 } skip > 0 { skip--; next } { print }' \
	  $(HANDOFF_VIEWS)/bfer.lef > $(HANDOFF_BAD)/bfer.lef
	if cmp -s $(HANDOFF_VIEWS)/bfer.lef $(HANDOFF_BAD)/bfer.lef; then echo "no obstruction was removed"; exit 1; fi
	status=0; $(HANDOFF_RUN) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/top_check.tcl \
	  RUN_LOG_NAME_STEM=bad_top \
	  TOP_CORNER=SS_eol \
	  TOP_LEF=$(abspath $(HANDOFF_BAD)/bfer.lef) \
	  TOP_LIB=$(abspath $(HANDOFF_VIEWS)/bfer_slow.lib) \
	  TOP_DRIVER_LIBS=$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_SS_eol.lib \
	  TOP_NETLIST=tests/cases/bfer_top.v \
	  TOP_SDC=$(abspath $(HANDOFF_VIEWS)/bfer_func.sdc) \
	  TOP_FIGURES=$(HANDOFF_DIR)/timing_func_SS_eol.txt \
	  TOP_FLAT_PORTS=$(HANDOFF_DIR)/timing_func_SS_eol.ports \
	  TOP_PIN_PLAN=flow/pin_plan.txt \
	  TOP_OPTIMISM_PS=$(HANDOFF_OPTIMISM_PS) \
	  TOP_REPORT=$(CURDIR)/$(HANDOFF_BAD)/top.rpt > /dev/null 2>&1 || status=$$?; \
	grep '^top_check: FAIL' $(HANDOFF_LOGS)/bad_top.log || true; \
	if [ $$status -eq 0 ] || ! grep -q '^top_check: FAIL obstruction/M3 ' $(HANDOFF_LOGS)/bad_top.log; then \
	  echo "handoff-bad-top: the top check did not fail on the M3 obstruction (exit $$status)"; exit 1; fi; \
	echo "handoff-bad-top: the top check failed, as it must"

# The slow model as the writer leaves it, as release 1.0 shipped it, reads
# output setup about 6 ps more optimistic than the flat netlist, so the top
# check must fail on its arcs.
handoff-bad-model: $(HANDOFF_RAW_MODELS)/bfer_slow.lib $(HANDOFF_VIEWS)/bfer.lef $(HANDOFF_DIR)/timing_func_SS_eol.txt
	mkdir -p $(HANDOFF_BAD)
	status=0; $(HANDOFF_RUN) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/top_check.tcl \
	  RUN_LOG_NAME_STEM=bad_model \
	  TOP_CORNER=SS_eol \
	  TOP_LEF=$(abspath $(HANDOFF_VIEWS)/bfer.lef) \
	  TOP_LIB=$(abspath $(HANDOFF_RAW_MODELS)/bfer_slow.lib) \
	  TOP_DRIVER_LIBS=$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_SS_eol.lib \
	  TOP_NETLIST=tests/cases/bfer_top.v \
	  TOP_SDC=$(abspath $(HANDOFF_VIEWS)/bfer_func.sdc) \
	  TOP_FIGURES=$(HANDOFF_DIR)/timing_func_SS_eol.txt \
	  TOP_FLAT_PORTS=$(HANDOFF_DIR)/timing_func_SS_eol.ports \
	  TOP_PIN_PLAN=flow/pin_plan.txt \
	  TOP_OPTIMISM_PS=$(HANDOFF_OPTIMISM_PS) \
	  TOP_REPORT=$(CURDIR)/$(HANDOFF_BAD)/top_model.rpt > /dev/null 2>&1 || status=$$?; \
	grep '^top_check: FAIL' $(HANDOFF_LOGS)/bad_model.log || true; \
	if [ $$status -eq 0 ] || ! grep -q '^top_check: FAIL model/SS_eol/.*/output/setup ' $(HANDOFF_LOGS)/bad_model.log; then \
	  echo "handoff-bad-model: the top check did not fail on the output setup arcs (exit $$status)"; exit 1; fi; \
	echo "handoff-bad-model: the top check failed, as it must"

# The core clock's root buffer is swapped for a BUFx2 in a copy of the
# netlist, so the root net slews far over the limit and the hand-off timing
# must fail on the clock slew.
handoff-bad-clock: $(HANDOFF_VIEWS)/bfer.v $(HANDOFF_VIEWS)/bfer.spef $(HANDOFF_VIEWS)/bfer_func.sdc \
		scripts/handoff_timing.tcl scripts/port_timing.tcl scripts/script_inputs.tcl
	mkdir -p $(HANDOFF_BAD)
	sed 's/^\( *\)BUF[A-Za-z0-9_]* clkbuf_0_core_clk /\1BUFx2_ASAP7_75t_SL clkbuf_0_core_clk /' \
	  $(HANDOFF_VIEWS)/bfer.v > $(HANDOFF_BAD)/bfer.v
	if cmp -s $(HANDOFF_VIEWS)/bfer.v $(HANDOFF_BAD)/bfer.v; then echo "no clock buffer was swapped"; exit 1; fi
	status=0; TIMING_LIBS="$(strip $(HANDOFF_SLOW_LIBS))" \
	TIMING_NETLIST=$(HANDOFF_BAD)/bfer.v \
	TIMING_SPEF=$(HANDOFF_VIEWS)/bfer.spef \
	TIMING_SDC=$(HANDOFF_VIEWS)/bfer_func.sdc \
	TIMING_CORNER=SS_eol \
	TIMING_MODE=func \
	TIMING_CLOCK_SLEW_PS=$(HANDOFF_CLOCK_SLEW_PS) \
	TIMING_OUT=$(HANDOFF_BAD)/timing_clock.txt \
	  sta -no_splash -exit -threads 1 scripts/handoff_timing.tcl > $(HANDOFF_BAD)/timing_clock.log 2>&1 || status=$$?; \
	grep '^handoff_timing: \(FAIL\|clock slew\)' $(HANDOFF_BAD)/timing_clock.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^handoff_timing: FAIL [0-9]* clock pins over ' $(HANDOFF_BAD)/timing_clock.log; then \
	  echo "handoff-bad-clock: the hand-off timing did not fail on the clock slew (exit $$status)"; exit 1; fi; \
	echo "handoff-bad-clock: the hand-off timing failed, as it must"

# The shift constraints with the budgets' procedure taken out, so that no
# reference register is chosen, on which the arrival script must fail.
.PHONY: handoff-bad-reference
handoff-bad-reference: $(HANDOFF_STAGE)/6_final.v $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_BAD)
	sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' constraints/bfer_shift.sdc > $(HANDOFF_BAD)/bfer_shift.sdc
	if cmp -s constraints/bfer_shift.sdc $(HANDOFF_BAD)/bfer_shift.sdc; then echo "no procedure was taken out"; exit 1; fi
	status=0; ARRIVAL_LIBS="$(strip $(HANDOFF_FAST_LIBS))" \
	ARRIVAL_NETLIST=$(HANDOFF_STAGE)/6_final.v \
	ARRIVAL_SPEF=$(HANDOFF_SPEF) \
	ARRIVAL_SDC=$(HANDOFF_BAD)/bfer_shift.sdc \
	ARRIVAL_OUT=$(HANDOFF_BAD)/arrivals_shift_FF.txt \
	  sta -no_splash -exit -threads 1 scripts/register_arrivals.tcl > $(HANDOFF_BAD)/arrivals.log 2>&1 || status=$$?; \
	grep 'register_arrivals: FAIL' $(HANDOFF_BAD)/arrivals.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'register_arrivals: FAIL .* chose no reference register' $(HANDOFF_BAD)/arrivals.log; then \
	  echo "handoff-bad-reference: the arrival script did not fail without a reference register (exit $$status)"; exit 1; fi; \
	echo "handoff-bad-reference: the arrival script failed, as it must"

handoff-bad: handoff-bad-timing handoff-bad-top handoff-bad-model handoff-bad-clock handoff-bad-reference

# ==============================================================================
# Clock insertion delay of the views
# ==============================================================================

HANDOFF_INSERTION = $(HANDOFF_DIR)/insertion_SS_eol.txt $(HANDOFF_DIR)/insertion_FF.txt

# $(1) corner, $(2) its libraries
define insertion_rule
$(HANDOFF_DIR)/insertion_$(1).txt: $(HANDOFF_VIEWS)/bfer.v $(HANDOFF_VIEWS)/bfer.spef $(HANDOFF_VIEWS)/bfer_func.sdc \
		$(2) scripts/clock_insertion.tcl scripts/script_inputs.tcl
	mkdir -p $$(@D)
	INSERTION_LIBS="$(strip $(2))" \
	INSERTION_NETLIST=$(HANDOFF_VIEWS)/bfer.v \
	INSERTION_SPEF=$(HANDOFF_VIEWS)/bfer.spef \
	INSERTION_SDC=$(HANDOFF_VIEWS)/bfer_func.sdc \
	INSERTION_CORNER=$(1) \
	INSERTION_OUT=$$@ \
	  sta -no_splash -exit -threads 1 scripts/clock_insertion.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(eval $(call insertion_rule,SS_eol,$(HANDOFF_SLOW_LIBS)))
$(eval $(call insertion_rule,FF,$(HANDOFF_FAST_LIBS)))

.PHONY: handoff-insertion
handoff-insertion: $(HANDOFF_INSERTION)
	cat $(HANDOFF_INSERTION)
