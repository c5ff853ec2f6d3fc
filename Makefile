# ============================================================================
# Makefile : build, test and sign-off of bfer
# ============================================================================

.DEFAULT_GOAL := all
SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c

NUM_CORES ?= 8
export NUM_CORES

# ============================================================================
# Content digests
# ============================================================================

# A stage reruns when the content of its inputs changes, not their dates.
# Each digest file is rewritten only when the digest itself moves, and the
# stages depend on the digest files. Each writer takes a file of its own
# process, so that two makes side by side never share one.
DIGEST_DIR = build/digest
digest     = $(DIGEST_DIR)/$(1).sha256

define digest_rule
$(call digest,$(1)): FORCE
	@mkdir -p $(DIGEST_DIR)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Bench sources
# ============================================================================

# The testbench and model stay as locked. The patches of each change since
# apply in order to copies in build/repair/src, which the bench, sign-off's
# design file and the gate simulations read. The RTL is read from rtl/.
BENCH_SRC     = build/repair/src
BENCH_STAMP   = $(BENCH_SRC)/bench.sha256
BENCH_PATCHES = eco/model.patch eco/tb.patch eco/proto_drop_model.patch eco/proto_drop_tb.patch eco/repair_tb.patch

# $(1) stamp, $(2) digest, $(3) folders copied, $(4) patches in order,
# $(5) folder of the copies
define patched_copy_rule
$(1): $(2)
	rm -rf $(addprefix $(5)/,$(3)) $$@
	mkdir -p $(5)
	cp -r $(3) $(5)/
	for patch in $(4); do \
	  [ -s $$$$patch ] || { echo "missing $$$$patch"; exit 1; }; \
	  (cd $(5) && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$$$patch) \
	    || { echo "$$$$patch does not apply"; exit 1; }; \
	done
	cp $$< $$@
endef

$(eval $(call digest_rule,bench,$(wildcard model/*.sv tb/*.sv tb/*.svh tb/run_bench.sh tb/models/*.v) $(BENCH_PATCHES)))
$(eval $(call patched_copy_rule,$(BENCH_STAMP),$(call digest,bench),model tb,$(BENCH_PATCHES),$(BENCH_SRC)))

.PHONY: bench-sources
bench-sources: $(BENCH_STAMP)

# ============================================================================
# Stages
# ============================================================================

include kit/kit.mk
include tools/synth.mk
include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/equivalence.mk
include tools/present.mk
include tools/mutant_proof.mk
include tools/views.mk

$(eval $(call digest_rule,kit,kit/setup_kit.tcl kit/check_kit.tcl))
$(eval $(call digest_rule,synth,tools/synth.tcl $(SYNTH_SOURCES) constraints/bfer.sdc))
# The floorplan check and the picture only read the layout.
FLOW_INPUTS = flow/config.mk flow/pin_plan.txt $(filter-out flow/check_floorplan.tcl flow/picture.tcl flow/extract_spef.tcl,$(wildcard flow/*.tcl)) \
              tools/clock_layers.tcl tools/route_repair.tcl tools/hold_repair.tcl $(wildcard constraints/*.sdc)
$(eval $(call digest_rule,flow,$(FLOW_INPUTS)))
$(eval $(call digest_rule,eco,tools/hold_trim.tcl tools/hold_eco.tcl scripts/script_inputs.tcl flow/extract_spef.tcl flow/config.mk constraints/bfer.sdc constraints/bfer_func.sdc constraints/bfer_shift.sdc))

# A changed layout script starts the layout afresh.
$(FLOW_RESULTS)/inputs.sha256: $(call digest,flow)
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/reports/asap7/bfer/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/bfer/$(FLOW_VARIANT)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

flow-netlist: $(FLOW_RESULTS)/inputs.sha256

# ============================================================================
# Tests
# ============================================================================

.PHONY: all bench lock design ci signoff early flow-metrics views

all: synth flow-final

bench: $(BENCH_STAMP)
	RTL_DIR=$(CURDIR)/rtl $(BENCH_SRC)/tb/run_bench.sh

lock:
	signoff lock

design: $(BENCH_STAMP)
	signoff run signoff/bfer_repair.toml --only lock,design,bench --out build/signoff/design

early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/bfer_repair.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

# More draws of the deck's windows on the layout, side by side, and the
# share of the die that they judged together, counted from their clips.
# The seeds are those of record R18: 11 to 17 as drawn, the rest chosen by
# the windows that their clips add. Fourteen draws side by side take 28
# threads; give DECK_SEEDS in groups where fewer cores are free.
DECK_SEEDS ?= 11 12 13 14 15 16 17 116 123 122 104 102 121 119
DECK_RUNS   = $(foreach seed,$(DECK_SEEDS),build/signoff/drc_seed$(seed))

.PHONY: deck-draws deck-coverage
deck-draws:
	for seed in $(DECK_SEEDS); do \
	  signoff run signoff/bfer_repair.toml --only drc --seed $$seed --out build/signoff/drc_seed$$seed -j 2 \
	    > build/signoff/drc_seed$$seed.log 2>&1 & \
	done; wait
	tail -n 4 $(addsuffix .log,$(DECK_RUNS))

deck-coverage:
	$(PYTHON_EXE) scripts/deck_windows.py --windows 1100 --least 80 --jobs 4 $(DECK_RUNS)

# Hand-off views in build/flow/views: GDS, LEF abstract, Liberty of the
# slow and fast corners, netlist, SPEF and the constraints by mode.
views: flow-views

# ============================================================================
# Pin plan
# ============================================================================

.PHONY: handoff-pins handoff-bad-pins

PIN_PLAN    = flow/pin_plan.txt
PIN_SCRIPTS = scripts/pin_check.py scripts/pin_shapes.py

handoff-pins: $(FLOW_VIEWS)/bfer.lef $(PIN_PLAN) $(PIN_SCRIPTS)
	python3 scripts/pin_check.py --plan $(PIN_PLAN) --lef $<

# A copy of the abstract with core_clk moved by 1 um, the first VSS strap
# removed and the outline 1 um wider, on which the pin check must fail.
handoff-bad-pins: $(FLOW_VIEWS)/bfer.lef $(PIN_PLAN) $(PIN_SCRIPTS)
	mkdir -p $(HANDOFF_BAD)
	awk '/^  SIZE / { $$0 = sprintf("  SIZE %.3f BY %s ;", $$2 + 1, $$4) } \
	  /^  PIN / { pin = $$2 } \
	  /^  END / { pin = "" } \
	  pin == "core_clk" && $$1 == "RECT" { $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + 1, $$3, $$4 + 1, $$5) } \
	  pin == "VSS" && $$1 == "RECT" && !dropped { dropped = 1; next } \
	  { print }' $< > $(HANDOFF_BAD)/pins.lef
	status=0; python3 scripts/pin_check.py --plan $(PIN_PLAN) --lef $(HANDOFF_BAD)/pins.lef \
	  > $(HANDOFF_BAD)/pins.txt || status=$$?; \
	cat $(HANDOFF_BAD)/pins.txt; \
	if [ $$status -ne 1 ] \
	  || ! grep -q '^pin_check: FAIL outline bfer ' $(HANDOFF_BAD)/pins.txt \
	  || ! grep -q '^pin_check: FAIL signal  core_clk  *moved to M5 ' $(HANDOFF_BAD)/pins.txt \
	  || ! grep -q '^pin_check: FAIL supply  VSS  *lost M9 ' $(HANDOFF_BAD)/pins.txt \
	  || ! grep -q '^pin_check: 3 differences;' $(HANDOFF_BAD)/pins.txt; then \
	  echo "handoff-bad-pins: the pin check did not fail on the moved pin, the lost strap and the outline (exit $$status)"; exit 1; fi; \
	echo "handoff-bad-pins: the pin check failed, as it must"

flow-metrics:
	scripts/flow_metrics.py $(FLOW_WORK)/logs/asap7/bfer/$(FLOW_VARIANT)

# Continuous integration: the test command of the README.
ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh
