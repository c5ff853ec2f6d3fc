# ==============================================================================
# views.mk : hand-off constraints by mode and their checks
# ==============================================================================

# HANDOFF_DIR and HANDOFF_SDC are set in flow.mk, whose views recipe ships
# the constraints.
HANDOFF_STAGE   ?= $(FLOW_RESULTS)
HANDOFF_VIEWS   ?= $(FLOW_VIEWS)
HANDOFF_SIGNOFF ?= build/signoff/bfer/report.json
HANDOFF_SIGNOFF_1G5 ?= build/signoff/bfer_1g5/report.json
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

# The port budgets count from the register that the constraints' budget
# procedure takes at the mean clock arrival. Over a hundred registers lie
# within 0.1 ps of the mean, and the flow's parasitics and sign-off's own
# extraction pick different ones; their late edges can differ by some ps,
# which the budgets then differ by (record R28: 2.6 ps at SS_eol). With
# HANDOFF_REFERENCES naming a sign-off output folder, the references that
# sign-off's sessions took, read from its effective constraints of each mode
# and corner, stand in for those of the arrival sessions. Empty by default,
# so that views written before any sign-off are as in earlier releases.
HANDOFF_REFERENCES ?=
ifeq ($(strip $(HANDOFF_REFERENCES)),)
HANDOFF_MODE_ARRIVALS = $(HANDOFF_DIR)/arrivals_$(1)_$(2).txt
else
HANDOFF_MODE_ARRIVALS = $(HANDOFF_DIR)/arrivals_$(1)_$(2).signoff.txt
define signoff_reference_rule
$(HANDOFF_DIR)/arrivals_%_$(1).signoff.txt: $(HANDOFF_DIR)/arrivals_%_$(1).txt FORCE
	test -s $(HANDOFF_REFERENCES)/timing/$$*/$(1)/effective.sdc \
	  || { echo "views: no effective constraints $(HANDOFF_REFERENCES)/timing/$$*/$(1)/effective.sdc"; exit 1; }
	sed -n 's/^set_input_delay .*-clock \[get_clocks {\([^}]*\)}\] .*-reference_pin \[get_pins {\([^}]*\)}\].*$$$$/reference \1 \2/p' \
	  $(HANDOFF_REFERENCES)/timing/$$*/$(1)/effective.sdc | sort -u > $$@.references
	if [ "$$$$(cut -d' ' -f2 $$@.references | sort -u | wc -l)" != 2 ] || [ "$$$$(wc -l < $$@.references)" != 2 ]; then \
	  echo "views: $(HANDOFF_REFERENCES)/timing/$$*/$(1)/effective.sdc does not name one reference for each of two clocks"; \
	  cat $$@.references; exit 1; fi
	grep -v '^reference ' $$< > $$@.new
	cat $$@.references >> $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
	sed 's/^/views: sign-off reference $(1) $$*: /' $$@.references
endef
$(eval $(call signoff_reference_rule,SS_eol))
$(eval $(call signoff_reference_rule,FF))
endif

# Both grades read the same constraints, at the period that CORE_PERIOD_PS
# gives, and the writer sets each file's period down as a number. The
# 1.4 GHz files keep the names of release 1.0.
# $(1) file prefix, $(2) core period in ps
define mode_sdc_rule
$(HANDOFF_DIR)/$(1)%.sdc: $(HANDOFF_STAGE)/6_final.odb $(HANDOFF_SPEF) constraints/bfer_%.sdc constraints/bfer.sdc \
		$(KIT_DIR)/derates.tcl scripts/mode_sdc.tcl scripts/script_inputs.tcl $(call HANDOFF_MODE_ARRIVALS,%,SS_eol) $(call HANDOFF_MODE_ARRIVALS,%,FF)
	mkdir -p $$(@D)
	$(HANDOFF_RUN) run OPENROAD_EXE=/usr/local/bin/laypnr \
	  RUN_SCRIPT=$(CURDIR)/scripts/mode_sdc.tcl \
	  RUN_LOG_NAME_STEM=mode_$(1)$$* \
	  CORE_PERIOD_PS=$(2) \
	  MODE_DB=$$(abspath $$<) \
	  MODE_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  MODE_ARRIVALS="$$(abspath $(call HANDOFF_MODE_ARRIVALS,$$*,SS_eol) $(call HANDOFF_MODE_ARRIVALS,$$*,FF))" \
	  MODE_CONSTRAINTS=constraints/bfer_$$*.sdc \
	  MODE_SDC=$(CURDIR)/$$@ > /dev/null \
	  || { tail -n 20 $(HANDOFF_LOGS)/mode_$(1)$$*.log; exit 1; }
	if [ $$* = func ] && ! grep -q '^create_clock -name core_clk -period $(2)\(\.0*\)\? ' $$@; then \
	  echo "$$@ does not clock core_clk at $(2) ps"; exit 1; fi
endef
$(eval $(call mode_sdc_rule,bfer_,714))
$(eval $(call mode_sdc_rule,bfer_1g5_,666))

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC)

# ==============================================================================
# Stand-alone timing of the views against sign-off
# ==============================================================================

HANDOFF_TIMING     = $(foreach mode,func shift,$(foreach corner,SS_eol FF,$(HANDOFF_DIR)/timing_$(mode)_$(corner).txt))
HANDOFF_TIMING_1G5 = $(foreach mode,func shift,$(foreach corner,SS_eol FF,$(HANDOFF_DIR)/timing_1g5_$(mode)_$(corner).txt))

# The specification's limit on clock nets, held at every pin of both clock
# networks, from the port through the tree and clock gates to the sinks
HANDOFF_CLOCK_SLEW_PS ?= 80

# $(1) corner, $(2) its libraries, $(3) grade's prefix of the figures, $(4) of the constraints
define handoff_timing_rule
$(HANDOFF_DIR)/timing_$(3)%_$(1).txt: $(HANDOFF_VIEWS)/bfer.v $(HANDOFF_VIEWS)/bfer.spef $(HANDOFF_VIEWS)/$(4)%.sdc \
		$(2) scripts/handoff_timing.tcl scripts/port_timing.tcl scripts/script_inputs.tcl
	mkdir -p $$(@D)
	TIMING_LIBS="$(strip $(2))" \
	TIMING_NETLIST=$(HANDOFF_VIEWS)/bfer.v \
	TIMING_SPEF=$(HANDOFF_VIEWS)/bfer.spef \
	TIMING_SDC=$(HANDOFF_VIEWS)/$(4)$$*.sdc \
	TIMING_CORNER=$(1) \
	TIMING_MODE=$$* \
	TIMING_CLOCK_SLEW_PS=$(HANDOFF_CLOCK_SLEW_PS) \
	TIMING_OUT=$$@ \
	  sta -no_splash -exit -threads 1 scripts/handoff_timing.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(eval $(call handoff_timing_rule,SS_eol,$(HANDOFF_SLOW_LIBS),,bfer_))
$(eval $(call handoff_timing_rule,FF,$(HANDOFF_FAST_LIBS),,bfer_))
$(eval $(call handoff_timing_rule,SS_eol,$(HANDOFF_SLOW_LIBS),1g5_,bfer_1g5_))
$(eval $(call handoff_timing_rule,FF,$(HANDOFF_FAST_LIBS),1g5_,bfer_1g5_))

.PHONY: handoff-timing
handoff-timing: $(HANDOFF_TIMING) $(HANDOFF_TIMING_1G5)
	python3 scripts/handoff_compare.py --report $(HANDOFF_SIGNOFF) --def $(HANDOFF_STAGE)/6_final.def $(HANDOFF_TIMING)
	python3 scripts/handoff_compare.py --report $(HANDOFF_SIGNOFF_1G5) --def $(HANDOFF_STAGE)/6_final.def $(HANDOFF_TIMING_1G5)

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

HANDOFF_TOP = $(foreach grade,_ _1g5_,$(foreach corner,SS_eol FF,$(HANDOFF_DIR)/top$(grade)$(corner).rpt))

# An arc of the model that reads more than 1 ps more optimistic than the
# flat netlist fails. The models serve both grades, so the top is timed at
# both periods.
HANDOFF_OPTIMISM_PS ?= 1

# $(1) corner, $(2) block Liberty, $(3) library of the SDC's driving cells,
# $(4) grade's prefix of the figures, $(5) of the constraints
define handoff_top_rule
$(HANDOFF_DIR)/top_$(4)$(1).rpt: $(HANDOFF_VIEWS)/bfer.lef $(HANDOFF_VIEWS)/$(2) $(HANDOFF_VIEWS)/$(5)func.sdc \
		$(HANDOFF_DIR)/timing_$(4)func_$(1).txt tests/cases/bfer_top.v flow/pin_plan.txt scripts/top_check.tcl scripts/script_inputs.tcl
	$(HANDOFF_RUN) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/top_check.tcl \
	  RUN_LOG_NAME_STEM=top_$(4)$(1) \
	  TOP_CORNER=$(1) \
	  TOP_LEF=$(abspath $(HANDOFF_VIEWS)/bfer.lef) \
	  TOP_LIB=$(abspath $(HANDOFF_VIEWS)/$(2)) \
	  TOP_DRIVER_LIBS=$(3) \
	  TOP_NETLIST=tests/cases/bfer_top.v \
	  TOP_SDC=$(abspath $(HANDOFF_VIEWS)/$(5)func.sdc) \
	  TOP_FIGURES=$(HANDOFF_DIR)/timing_$(4)func_$(1).txt \
	  TOP_FLAT_PORTS=$(HANDOFF_DIR)/timing_$(4)func_$(1).ports \
	  TOP_PIN_PLAN=flow/pin_plan.txt \
	  TOP_OPTIMISM_PS=$(HANDOFF_OPTIMISM_PS) \
	  TOP_REPORT=$(CURDIR)/$$@.new > /dev/null \
	  || { grep '^top_check:' $(HANDOFF_LOGS)/top_$(4)$(1).log; exit 1; }
	grep '^top_check:' $(HANDOFF_LOGS)/top_$(4)$(1).log
	mv $$@.new $$@
endef
$(eval $(call handoff_top_rule,SS_eol,bfer_slow.lib,$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_SS_eol.lib,,bfer_))
$(eval $(call handoff_top_rule,FF,bfer_fast.lib,$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_FF.lib,,bfer_))
$(eval $(call handoff_top_rule,SS_eol,bfer_slow.lib,$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_SS_eol.lib,1g5_,bfer_1g5_))
$(eval $(call handoff_top_rule,FF,bfer_fast.lib,$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_FF.lib,1g5_,bfer_1g5_))
$(HANDOFF_TOP): scripts/port_timing.tcl

.PHONY: handoff-top handoff-check
handoff-top: $(HANDOFF_TOP)
handoff-check: handoff-timing handoff-top handoff-insertion

# ==============================================================================
# Checks seen to fail on bad views
# ==============================================================================

HANDOFF_BAD = $(HANDOFF_DIR)/bad

.PHONY: handoff-bad-timing handoff-bad-timing-1g5 handoff-bad-top handoff-bad-model handoff-bad-model-1g5 handoff-bad-clock handoff-bad

# Every hold uncertainty is left out of the func constraints, within and
# between the clocks, so every hold path at FF reads at least 8 ps better
# than sign-off's and the comparison must fail. Leaving out the core clock's
# alone stopped moving the worst slack once an AXI path came within 1 ps of
# it (record R19). Each grade has its own case.
# $(1) target, $(2) grade's prefix of the figures, $(3) of the constraints,
# $(4) its figures, $(5) its sign-off report
define handoff_bad_timing_rule
$(1): $(4)
	mkdir -p $(HANDOFF_BAD)/$(1)
	grep -v '^set_clock_uncertainty .*-hold ' $(HANDOFF_VIEWS)/$(3)func.sdc > $(HANDOFF_BAD)/$(1)/func.sdc || true
	if cmp -s $(HANDOFF_VIEWS)/$(3)func.sdc $(HANDOFF_BAD)/$(1)/func.sdc; then echo "no uncertainty was removed"; exit 1; fi
	TIMING_LIBS="$(strip $(HANDOFF_FAST_LIBS))" \
	TIMING_NETLIST=$(HANDOFF_VIEWS)/bfer.v \
	TIMING_SPEF=$(HANDOFF_VIEWS)/bfer.spef \
	TIMING_SDC=$(HANDOFF_BAD)/$(1)/func.sdc \
	TIMING_CORNER=FF \
	TIMING_MODE=func \
	TIMING_CLOCK_SLEW_PS=$(HANDOFF_CLOCK_SLEW_PS) \
	TIMING_OUT=$(HANDOFF_BAD)/$(1)/timing_func_FF.txt \
	  sta -no_splash -exit -threads 1 scripts/handoff_timing.tcl > $(HANDOFF_BAD)/$(1)/timing_func_FF.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_BAD)/$(1)/timing_func_FF.log; exit 1; }
	status=0; python3 scripts/handoff_compare.py --report $(5) --def $(HANDOFF_STAGE)/6_final.def \
	  $$(filter-out %/timing_$(2)func_FF.txt,$(4)) $(HANDOFF_BAD)/$(1)/timing_func_FF.txt \
	  > $(HANDOFF_BAD)/$(1)/compare.txt || status=$$$$?; \
	cat $(HANDOFF_BAD)/$(1)/compare.txt; \
	if [ $$$$status -ne 1 ] || ! grep -q 'FAIL (over' $(HANDOFF_BAD)/$(1)/compare.txt; then \
	  echo "$(1): the comparison did not fail on the slack (exit $$$$status)"; exit 1; fi; \
	echo "$(1): the comparison failed, as it must"
endef
$(eval $(call handoff_bad_timing_rule,handoff-bad-timing,,bfer_,$(HANDOFF_TIMING),$(HANDOFF_SIGNOFF)))
$(eval $(call handoff_bad_timing_rule,handoff-bad-timing-1g5,1g5_,bfer_1g5_,$(HANDOFF_TIMING_1G5),$(HANDOFF_SIGNOFF_1G5)))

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
# check must fail on its arcs, at both grades' periods.
# $(1) target, $(2) grade's prefix of the figures, $(3) of the constraints
define handoff_bad_model_rule
$(1): $(HANDOFF_RAW_MODELS)/bfer_slow.lib $(HANDOFF_VIEWS)/bfer.lef $(HANDOFF_DIR)/timing_$(2)func_SS_eol.txt
	mkdir -p $(HANDOFF_BAD)
	status=0; $(HANDOFF_RUN) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/scripts/top_check.tcl \
	  RUN_LOG_NAME_STEM=bad_model_$(2) \
	  TOP_CORNER=SS_eol \
	  TOP_LEF=$(abspath $(HANDOFF_VIEWS)/bfer.lef) \
	  TOP_LIB=$(abspath $(HANDOFF_RAW_MODELS)/bfer_slow.lib) \
	  TOP_DRIVER_LIBS=$(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_SS_eol.lib \
	  TOP_NETLIST=tests/cases/bfer_top.v \
	  TOP_SDC=$(abspath $(HANDOFF_VIEWS)/$(3)func.sdc) \
	  TOP_FIGURES=$(HANDOFF_DIR)/timing_$(2)func_SS_eol.txt \
	  TOP_FLAT_PORTS=$(HANDOFF_DIR)/timing_$(2)func_SS_eol.ports \
	  TOP_PIN_PLAN=flow/pin_plan.txt \
	  TOP_OPTIMISM_PS=$(HANDOFF_OPTIMISM_PS) \
	  TOP_REPORT=$(CURDIR)/$(HANDOFF_BAD)/top_model_$(2).rpt > /dev/null 2>&1 || status=$$$$?; \
	grep '^top_check: FAIL' $(HANDOFF_LOGS)/bad_model_$(2).log || true; \
	if [ $$$$status -eq 0 ] || ! grep -q '^top_check: FAIL model/SS_eol/.*/output/setup ' $(HANDOFF_LOGS)/bad_model_$(2).log; then \
	  echo "$(1): the top check did not fail on the output setup arcs (exit $$$$status)"; exit 1; fi; \
	echo "$(1): the top check failed, as it must"
endef
$(eval $(call handoff_bad_model_rule,handoff-bad-model,,bfer_))
$(eval $(call handoff_bad_model_rule,handoff-bad-model-1g5,1g5_,bfer_1g5_))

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

handoff-bad: handoff-bad-timing handoff-bad-timing-1g5 handoff-bad-top handoff-bad-model handoff-bad-model-1g5 handoff-bad-clock handoff-bad-reference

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
