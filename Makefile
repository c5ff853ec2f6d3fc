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
# ECO sources
# ============================================================================

# Release 1.3 adds CTRL.MISS_DROP as an ECO on the 1.2 layout. rtl/, model/
# and tb/ stay as released; the patches in eco/ apply to copies, which the
# ECO's synthesis, design files and bench read. The RTL copy and the bench
# copies are made apart, so that a new test case does not synthesize again.
ECO_SRC         = build/eco/src
ECO_RTL_STAMP   = $(ECO_SRC)/rtl.sha256
ECO_BENCH_STAMP = $(ECO_SRC)/bench.sha256

$(eval $(call digest_rule,eco_rtl,$(wildcard rtl/*.sv) eco/rtl.patch))
$(eval $(call digest_rule,eco_bench,$(wildcard model/*.sv tb/*.sv tb/*.svh tb/run_bench.sh tb/models/*.v) eco/model.patch eco/tb.patch))

# $(1) stamp, $(2) digest, $(3) folders copied, $(4) patches in order,
# $(5) folder of the copies
define eco_copy_rule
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
$(eval $(call eco_copy_rule,$(ECO_RTL_STAMP),$(call digest,eco_rtl),rtl,eco/rtl.patch,$(ECO_SRC)))
$(eval $(call eco_copy_rule,$(ECO_BENCH_STAMP),$(call digest,eco_bench),model tb,eco/model.patch eco/tb.patch,$(ECO_SRC)))

.PHONY: eco-sources
eco-sources: $(ECO_RTL_STAMP) $(ECO_BENCH_STAMP)

# ============================================================================
# Metal-only change sources
# ============================================================================

# Release 1.5 adds CTRL.PROTO_DROP as a metal-only change on the spares of
# release 1.4. Its patches apply to copies after those of release 1.3,
# which stay as they are, so the 1.3 sources in build/eco/src and the 1.5
# sources in build/metal/src are built side by side.
METAL_SRC           = build/metal/src
METAL_RTL_STAMP     = $(METAL_SRC)/rtl.sha256
METAL_BENCH_STAMP   = $(METAL_SRC)/bench.sha256
METAL_RTL_PATCHES   = eco/rtl.patch eco/proto_drop_rtl.patch
METAL_BENCH_PATCHES = eco/model.patch eco/tb.patch eco/proto_drop_model.patch eco/proto_drop_tb.patch

$(eval $(call digest_rule,metal_rtl,$(wildcard rtl/*.sv) $(METAL_RTL_PATCHES)))
$(eval $(call digest_rule,metal_bench,$(wildcard model/*.sv tb/*.sv tb/*.svh tb/run_bench.sh tb/models/*.v) $(METAL_BENCH_PATCHES)))
$(eval $(call eco_copy_rule,$(METAL_RTL_STAMP),$(call digest,metal_rtl),rtl,$(METAL_RTL_PATCHES),$(METAL_SRC)))
$(eval $(call eco_copy_rule,$(METAL_BENCH_STAMP),$(call digest,metal_bench),model tb,$(METAL_BENCH_PATCHES),$(METAL_SRC)))

.PHONY: metal-sources metal-bench
metal-sources: $(METAL_RTL_STAMP) $(METAL_BENCH_STAMP)

# The testbench of release 1.5, with its extended runs, on the patched copies
metal-bench: $(METAL_RTL_STAMP) $(METAL_BENCH_STAMP)
	$(METAL_SRC)/tb/run_bench.sh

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
include tools/eco.mk
include tools/spares.mk
include tools/metal.mk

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

bench:
	tb/run_bench.sh

lock:
	signoff lock

design:
	signoff run signoff/bfer.toml --only lock,design,bench --out build/signoff/design

early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/bfer.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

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
	  signoff run signoff/bfer.toml --only drc --seed $$seed --out build/signoff/drc_seed$$seed -j 2 \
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

# Sign-off of the release 1.2 layout, as released
.PHONY: signoff-base
signoff-base:
	scripts/signoff_base.sh

# Sign-off of the release 1.3 layout, as released
.PHONY: signoff-eco
signoff-eco:
	scripts/signoff_eco.sh

# Sign-off of the release 1.4 layout, as released
.PHONY: signoff-spares
signoff-spares:
	scripts/signoff_spares.sh

# The testbench of release 1.3, with the new runs, on the patched copies
.PHONY: eco-bench
eco-bench: $(ECO_RTL_STAMP) $(ECO_BENCH_STAMP)
	$(ECO_SRC)/tb/run_bench.sh

# ============================================================================
# Spare clock wiring
# ============================================================================

# Every clock net of the spare layout keeps its 1.3 wiring; none may differ.
.PHONY: spare-clock-wiring spare-clock-wiring-bad

SPARE_CLOCK_DIR = build/spares/clock_wiring

spare-clock-wiring: scripts/clock_wiring.py
	$(CLOCK_WIRING) --base $(ECO_RESULTS)/6_final.def --eco $(SPARE_RESULTS)/6_final.def \
	  --report $(SPARE_CLOCK_DIR)/report.txt

# The ECO check's bad case, on a copy of the spare layout
spare-clock-wiring-bad:
	$(MAKE) eco-clock-wiring-bad CLOCK_BASE_DEF=$(SPARE_RESULTS)/6_final.def CLOCK_WIRING_DIR=$(SPARE_CLOCK_DIR)

# ============================================================================
# ECO clock wiring
# ============================================================================

.PHONY: eco-clock-wiring eco-clock-wiring-bad

CLOCK_BASE_DEF   ?= build/flow/results/asap7/bfer/base/6_final.def
CLOCK_ECO_DEF    ?= build/flow/results/asap7/bfer/eco/6_final.def
# The new register's leaf, which the ECO stage names, may differ
CLOCK_ALLOW      ?= $(shell awk '$$1 == "leaf" { print $$2 }' build/flow/results/asap7/bfer/eco/eco_cells.txt 2>/dev/null)
CLOCK_WIRING_DIR ?= build/eco/clock_wiring
CLOCK_WIRING      = python3 scripts/clock_wiring.py --lef $(FLOW_HOME)/platforms/asap7/lef

# The layouts are no prerequisites, so that the check never starts the flow.
# A missing DEF fails in the script.
eco-clock-wiring: scripts/clock_wiring.py
	$(CLOCK_WIRING) --base $(CLOCK_BASE_DEF) --eco $(CLOCK_ECO_DEF) \
	  $(addprefix --allow ,$(CLOCK_ALLOW)) --report $(CLOCK_WIRING_DIR)/report.txt

# A copy of the base layout with one M5 segment of a clknet_ net moved by
# one track and one via of the next clknet_ net removed, on which the check
# must fail and name exactly these two nets.
eco-clock-wiring-bad: scripts/clock_wiring.py
	mkdir -p $(CLOCK_WIRING_DIR)
	rm -f $(CLOCK_WIRING_DIR)/bad_nets.txt
	awk -v nets=$(CLOCK_WIRING_DIR)/bad_nets.txt ' \
	  /^NETS / { wiring = 1 } \
	  wiring && $$1 == "-" { net = $$2 } \
	  wiring && net ~ /^clknet_/ && !moved && NF == 10 && $$1 == "NEW" && $$2 == "M5" && $$3 == "(" && $$8 == "*" { \
	    $$4 += 48; $$0 = "      " $$0; moved = net; print net > nets } \
	  wiring && net ~ /^clknet_/ && moved && net != moved && !dropped && $$1 == "NEW" && $$NF ~ /^VIA[0-9]+$$/ { \
	    dropped = net; print net > nets; next } \
	  { print }' $(CLOCK_BASE_DEF) > $(CLOCK_WIRING_DIR)/bad.def
	[ $$(wc -l < $(CLOCK_WIRING_DIR)/bad_nets.txt) -eq 2 ] || { echo "eco-clock-wiring-bad: no two clknet_ nets to change"; exit 1; }
	status=0; $(CLOCK_WIRING) --base $(CLOCK_BASE_DEF) --eco $(CLOCK_WIRING_DIR)/bad.def \
	  --report $(CLOCK_WIRING_DIR)/bad.txt > /dev/null || status=$$?; \
	cat $(CLOCK_WIRING_DIR)/bad.txt; \
	found=$$(awk '$$2 == "DIFF" { print $$3 }' $(CLOCK_WIRING_DIR)/bad.txt | sort); \
	if [ $$status -ne 1 ] || [ "$$found" != "$$(sort $(CLOCK_WIRING_DIR)/bad_nets.txt)" ] \
	  || ! grep -q '^clock_wiring: FAIL 2 clock nets differ' $(CLOCK_WIRING_DIR)/bad.txt; then \
	  echo "eco-clock-wiring-bad: the check did not fail on exactly the changed nets $$(tr '\n' ' ' < $(CLOCK_WIRING_DIR)/bad_nets.txt)(exit $$status)"; exit 1; fi; \
	echo "eco-clock-wiring-bad: the check failed on $$(tr '\n' ' ' < $(CLOCK_WIRING_DIR)/bad_nets.txt)as it must"

# ============================================================================
# Spare check
# ============================================================================

.PHONY: spare-check spare-check-copies spare-check-bad

SPARE_CHECK_DEF    ?= $(FLOW_WORK)/results/asap7/bfer/spares/6_final.def
SPARE_CHECK_BASE   ?= $(FLOW_WORK)/results/asap7/bfer/eco/6_final.def
SPARE_CHECK_PLAN   ?= $(FLOW_WORK)/results/asap7/bfer/spares/spare_plan.tsv
SPARE_CHECK_CHAINS ?= $(FLOW_WORK)/results/asap7/bfer/spares/scan_chains.tsv
SPARE_CHECK_REPORT ?= $(FLOW_WORK)/reports/asap7/bfer/spares/spare_check.txt
SPARE_CHECK_BAD    ?= $(FLOW_WORK)/reports/asap7/bfer/spares/check_bad
SPARE_CHECK_JOBS    = 4
SPARE_CHECK         = python3 scripts/spare_check.py --base $(SPARE_CHECK_BASE) \
	--mix flow/spare_mix.tsv --lef $(FLOW_HOME)/platforms/asap7/lef \
	--distance-um=$(SPARE_DISTANCE_UM) --control-distance-um=$(SPARE_CONTROL_DISTANCE_UM) \
	--control='$(SPARE_CONTROL_MODULES)' \
	--clusters=$(SPARE_PLAN_CLUSTERS) --spare-cells=$(SPARE_PLAN_SPARE_CELLS) \
	--tie-cells=$(SPARE_PLAN_TIE_CELLS) --fill-removed=$(SPARE_PLAN_FILL_REMOVED) \
	--fill-added=$(SPARE_PLAN_FILL_ADDED) --tie-nets=$(SPARE_PLAN_TIE_NETS) \
	--nets-changed=$(SPARE_PLAN_NETS_CHANGED)

# The layouts are no prerequisites, so that the check never starts the flow.
# A missing file fails in the script.
spare-check: scripts/spare_check.py
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) --plan $(SPARE_CHECK_PLAN) \
	  --chains $(SPARE_CHECK_CHAINS) --report $(SPARE_CHECK_REPORT)

# One bad copy a rule, made from the real layout, plan or chain table by a
# single edit, on which the check must fail on that rule and no other. The
# distance copy lacks whole clusters, so the names and counts rules fail
# with it.
SPARE_CHECK_CASES          = names ties outputs scan distance counts wiring
SPARE_CHECK_FAIL_names     = FAIL names .*; 1 cell not in the plan, 1 missing,
SPARE_CHECK_FAIL_ties      = FAIL ties +1 input on another net,
SPARE_CHECK_FAIL_outputs   = FAIL outputs +1 output of [0-9]+ on a net$$
SPARE_CHECK_FAIL_scan      = FAIL scan +1 spare in the chain table
SPARE_CHECK_FAIL_distance  = FAIL distance +[0-9]+ flip-flops? too far;
SPARE_CHECK_FAIL_counts    = FAIL counts +fill added [0-9]+ \(plan [0-9]+\)$$
SPARE_CHECK_FAIL_wiring    = FAIL wiring +1 existing net with other wiring \(plan 0\)
SPARE_CHECK_RULES_distance = names, distance, counts

spare-check-copies: scripts/spare_check.py
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) --plan $(SPARE_CHECK_PLAN) \
	  --chains $(SPARE_CHECK_CHAINS) --bad-copies $(SPARE_CHECK_BAD) --report $(SPARE_CHECK_BAD)/copies.txt

.PHONY: $(addprefix spare-check-bad-,$(SPARE_CHECK_CASES))
$(addprefix spare-check-bad-,$(SPARE_CHECK_CASES)): spare-check-bad-%: spare-check-copies
	status=0; $(SPARE_CHECK) --def $(SPARE_CHECK_BAD)/$*/spare.def --plan $(SPARE_CHECK_BAD)/$*/plan.tsv \
	  --chains $(SPARE_CHECK_BAD)/$*/scan_chains.tsv --report $(SPARE_CHECK_BAD)/$*/report.txt > /dev/null || status=$$?; \
	grep -E '^spare_check: (FAIL|ERROR)' $(SPARE_CHECK_BAD)/$*/report.txt || true; \
	if [ $$status -ne 1 ] || ! grep -qE '^spare_check: $(SPARE_CHECK_FAIL_$*)' $(SPARE_CHECK_BAD)/$*/report.txt \
	  || ! grep -qE '^spare_check: FAIL [0-9]+ of [0-9]+ rules \($(or $(SPARE_CHECK_RULES_$*),$*)\)' $(SPARE_CHECK_BAD)/$*/report.txt; then \
	  echo "spare-check-bad: the check did not fail on rule $* alone, with $$(cat $(SPARE_CHECK_BAD)/$*/edit.txt) (exit $$status)"; exit 1; fi; \
	echo "spare-check-bad: the check failed on rule $*, as it must, with $$(cat $(SPARE_CHECK_BAD)/$*/edit.txt)"

# The copies are checked side by side, SPARE_CHECK_JOBS processes at most
spare-check-bad:
	$(MAKE) --no-print-directory --output-sync=target -j $(SPARE_CHECK_JOBS) $(addprefix spare-check-bad-,$(SPARE_CHECK_CASES))
	echo "spare-check-bad: the check failed on each of the $(words $(SPARE_CHECK_CASES)) bad copies on its rule"

# ============================================================================
# Spare map
# ============================================================================

.PHONY: spare-map spare-map-bad

# The map stands beside the hand-off views. The views recipe clears
# build/flow/views, so the map must be written again after every views run.
SPARE_MAP_DEF ?= $(FLOW_WORK)/results/asap7/bfer/spares/6_final.def
SPARE_MAP     ?= $(FLOW_VIEWS)/spares/spare_map.tsv
SPARE_MAP_BAD ?= $(FLOW_WORK)/reports/asap7/bfer/spares/spare_map_bad
SPARE_MAP_RUN  = python3 scripts/spare_map.py --lef $(FLOW_HOME)/platforms/asap7/lef

# The layout is no prerequisite, so that the map never starts the flow.
# A missing DEF fails in the script.
spare-map: scripts/spare_map.py
	$(SPARE_MAP_RUN) --def $(SPARE_MAP_DEF) --out $(SPARE_MAP)

# A copy of the layout without the first cluster's tie cell, on which the
# map must fail and name that cluster.
spare-map-bad: scripts/spare_map.py
	mkdir -p $(SPARE_MAP_BAD)
	rm -f $(SPARE_MAP_BAD)/tie.txt
	awk -v found=$(SPARE_MAP_BAD)/tie.txt ' \
	  /^COMPONENTS [0-9]+ ;/ { $$2 -= 1 } \
	  /^NETS / { nets = 1 } \
	  !tie && !nets && $$1 == "-" && $$2 ~ /^spare_c[0-9]+_tie$$/ { tie = $$2; print tie > found; next } \
	  nets && tie && index($$0, "( " tie " ") { gsub("\\( " tie " [A-Za-z0-9_]+ \\) ?", "") } \
	  { print }' $(SPARE_MAP_DEF) > $(SPARE_MAP_BAD)/bad.def
	[ -s $(SPARE_MAP_BAD)/tie.txt ] || { echo "spare-map-bad: no spare tie cell in $(SPARE_MAP_DEF) to remove"; exit 1; }
	cluster=$$(sed 's/^spare_\(c[0-9]*\)_tie$$/\1/' $(SPARE_MAP_BAD)/tie.txt); \
	status=0; $(SPARE_MAP_RUN) --def $(SPARE_MAP_BAD)/bad.def --out $(SPARE_MAP_BAD)/spare_map.tsv > $(SPARE_MAP_BAD)/map.txt || status=$$?; \
	cat $(SPARE_MAP_BAD)/map.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^spare_map: FAIL cluster $$cluster has no tie cell$$" $(SPARE_MAP_BAD)/map.txt; then \
	  echo "spare-map-bad: the map did not fail on cluster $$cluster without its tie cell (exit $$status)"; exit 1; fi; \
	echo "spare-map-bad: the map failed on cluster $$cluster, as it must"

# ============================================================================
# Metal-only change: timing of the new paths
# ============================================================================

# Every path that the change makes or rewires, timed on the routed layout
# with its extracted parasitics: setup at SS_eol and hold at FF, each corner
# and mode in a session of its own.
METAL_PATH_LIBS_SS = $(FLOW_TRIM_LIBS)
METAL_PATH_LIBS_FF = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(KIT_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_FF.lib)) \
                     $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_2048x39,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
METAL_PATH_NETLIST ?= $(METAL_RESULTS)/6_final.v
METAL_PATH_SPEF    ?= $(METAL_RESULTS)/6_final_rcx.spef
METAL_PATH_OUT     ?= $(METAL_REPORTS)/paths
METAL_PATH_FUNC     = register_data       to      spare_c062_sdfh_0/D \
                      read_word_2         to      u_table_port.read_word[2]$$_DFF_P_/D \
                      record_punt         to      u_disposition.record[22]$$_DFF_P_/D \
                      outcome_punt        to      u_disposition.record_outcome[0]$$_DFF_P_/D \
                      branch              through spare_c007_aoi21_0/A1 \
                      punt_of_1v3         through spare_c007_inv_0/A \
                      reason_5            through spare_c007_aoi21_0/B \
                      read_back           through spare_c036_nand2_0/B \
                      read_word_2_of_1v4  through spare_c036_inv_0/A \
                      request_data_2      through spare_c055_buffer_0/A \
                      from_register       from    spare_c062_sdfh_0/CLK
METAL_PATH_SHIFT    = scan_into_register  to      spare_c062_sdfh_0/SI \
                      scan_from_register  to      u_table_port.bift_id[35]$$_DFFE_PP_/SI

# $(1) run name, $(2) libraries, $(3) constraints, $(4) delay, $(5) entries
define metal_path_run
ECO_PATH_LIBS="$(strip $(2))" ECO_PATH_NETLIST=$(METAL_PATH_NETLIST) ECO_PATH_SPEF=$(METAL_PATH_SPEF) \
	  ECO_PATH_SDC=$(3) ECO_PATH_DELAY=$(4) ECO_PATH_ENDS='$(strip $(5))' \
	  ECO_PATH_OUT=$(METAL_PATH_OUT)/$(1).rpt sta -no_splash -exit scripts/eco_paths.tcl \
	  > $(METAL_PATH_OUT)/$(1).log 2>&1 || { tail -n 5 $(METAL_PATH_OUT)/$(1).log; echo "metal-paths: $(1) did not run"; exit 1; }
endef

.PHONY: metal-paths
metal-paths: scripts/eco_paths.tcl
	mkdir -p $(METAL_PATH_OUT)
	( $(call metal_path_run,ss_func_setup,$(METAL_PATH_LIBS_SS),constraints/bfer_func.sdc,max,$(METAL_PATH_FUNC)) ) & \
	( $(call metal_path_run,ff_func_hold,$(METAL_PATH_LIBS_FF),constraints/bfer_func.sdc,min,$(METAL_PATH_FUNC)) ) & \
	( $(call metal_path_run,ff_shift_hold,$(METAL_PATH_LIBS_FF),constraints/bfer_shift.sdc,min,$(METAL_PATH_SHIFT) $(METAL_PATH_FUNC)) ) & \
	( $(call metal_path_run,ss_shift_setup,$(METAL_PATH_LIBS_SS),constraints/bfer_shift.sdc,max,$(METAL_PATH_SHIFT)) ) & \
	( export CORE_PERIOD_PS=714; $(call metal_path_run,ss_func_setup_714,$(METAL_PATH_LIBS_SS),constraints/bfer_func.sdc,max,$(METAL_PATH_FUNC)) ) & \
	status=0; for job in 1 2 3 4 5; do wait -n || status=1; done; [ $$status -eq 0 ]
	for run in ss_func_setup ss_func_setup_714 ff_func_hold ff_shift_hold ss_shift_setup; do \
	  echo "# $$run"; sed -n '/^entry /,$$p' $(METAL_PATH_OUT)/$$run.log; done | tee $(METAL_PATH_OUT)/summary.txt
	$(call METAL_PATH_AIM,$(METAL_PATH_AIM_PS))

# Every new or rewired path must keep the aim of setup at 666 ps and of hold
# at FF in both modes. The bad case asks for more than any path has.
METAL_PATH_AIM_PS = 10
METAL_PATH_AIM    = awk -v aim=$(1) ' \
	  /^\# / { run = $$2 } \
	  run != "ss_shift_setup" && NF >= 4 && $$3 ~ /^-?[0-9.]+$$/ { \
	    count++; if ($$3 < aim) { low++; print "metal-paths: " run " " $$1 " " $$3 " ps under the aim of " aim " ps" } } \
	  END { if (count == 0) { print "metal-paths: no path in the summary"; exit 2 } \
	    if (low) { print "metal-paths: FAIL " low " of " count " paths under " aim " ps"; exit 1 } \
	    print "metal-paths: PASS " count " paths at " aim " ps or more" }' $(METAL_PATH_OUT)/summary.txt

.PHONY: metal-paths-bad
metal-paths-bad:
	status=0; $(call METAL_PATH_AIM,100) > $(METAL_PATH_OUT)/aim_bad.txt || status=$$?; \
	tail -n 1 $(METAL_PATH_OUT)/aim_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^metal-paths: FAIL [0-9]* of [0-9]* paths under 100 ps' $(METAL_PATH_OUT)/aim_bad.txt; then \
	  echo "metal-paths-bad: the aim check did not fail at 100 ps (exit $$status)"; exit 1; fi; \
	echo "metal-paths-bad: the aim check failed at 100 ps, as it must"

# ============================================================================
# Metal-only change: branch hops
# ============================================================================

# Each hop of the branch from PROTO_DROP to the punt select, measured as
# routed wire from one buffer's output to the next buffer's input, must be
# 75 um or less. The bad case sets a limit that the longest hop exceeds.
METAL_HOP_LIMIT_UM = 75
METAL_HOP_NETS     = $(foreach hop,0 1 2 3 4 5,metal_net_proto_drop_branch_$(hop))
METAL_HOPS         = python3 scripts/net_lengths.py --def $(METAL_RESULTS)/6_final.def

.PHONY: metal-hops metal-hops-bad
metal-hops: scripts/net_lengths.py
	$(METAL_HOPS) --max-um $(METAL_HOP_LIMIT_UM) --report $(METAL_REPORTS)/hops.txt $(METAL_HOP_NETS)

metal-hops-bad: scripts/net_lengths.py
	mkdir -p $(METAL_REPORTS)/hops_bad
	status=0; $(METAL_HOPS) --max-um 50 --report $(METAL_REPORTS)/hops_bad/hops.txt $(METAL_HOP_NETS) > /dev/null || status=$$?; \
	grep 'FAIL' $(METAL_REPORTS)/hops_bad/hops.txt || true; \
	if [ $$status -ne 1 ] || ! grep -q '^net_lengths: FAIL metal_net_proto_drop_branch_[0-9] is .* over 50 um' $(METAL_REPORTS)/hops_bad/hops.txt; then \
	  echo "metal-hops-bad: the hop check did not fail on a 50 um limit (exit $$status)"; exit 1; fi; \
	echo "metal-hops-bad: the hop check failed on a 50 um limit, as it must"

# ============================================================================
# Metal-only base layers
# ============================================================================

# Release 1.5 against the rebuilt 1.4 layout: the cells, special nets, pins,
# cell definitions and every layer but the signal wiring stay as they were.
.PHONY: metal-base-layers metal-base-layers-bad

BASE_LAYERS_BASE_DEF ?= $(FLOW_WORK)/results/asap7/bfer/spares/6_final.def
BASE_LAYERS_BASE_GDS ?= $(FLOW_WORK)/results/asap7/bfer/spares/6_final.gds
BASE_LAYERS_DEF      ?= $(FLOW_WORK)/results/asap7/bfer/metal/6_final.def
BASE_LAYERS_GDS      ?= $(FLOW_WORK)/results/asap7/bfer/metal/6_final.gds
# Signal wiring of the plan
BASE_LAYERS_ALLOW    ?= M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
BASE_LAYERS_DIR      ?= build/base_layers
BASE_LAYERS_BAD      ?= $(BASE_LAYERS_DIR)/bad
BASE_LAYERS_BAD_CELL ?= FILLER_ASAP7_75t_L
BASE_LAYERS_JOBS      = 3
BASE_LAYERS           = $(PYTHON_EXE) scripts/base_layers.py --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
BASE_LAYERS_RUN       = $(BASE_LAYERS) $(addprefix --allow ,$(BASE_LAYERS_ALLOW)) \
	--base-def $(BASE_LAYERS_BASE_DEF) --base-gds $(BASE_LAYERS_BASE_GDS)

# The layouts are no prerequisites, so that the check never starts the flow.
# A missing file fails in the script.
metal-base-layers: scripts/base_layers.py
	$(BASE_LAYERS_RUN) --def $(BASE_LAYERS_DEF) --gds $(BASE_LAYERS_GDS) --report $(BASE_LAYERS_DIR)/report.txt

# ============================================================================
# Metal-only base layers, bad copies
# ============================================================================

# One copy a case, made from the metal-only layout by a single edit, on
# which the check must fail on that rule alone, or stop when the copy
# cannot be read. Each copy step writes the text that the report must hold.
BASE_LAYERS_CASES = components specialnets pins cells layers unparsed unreadable
BASE_LAYERS_COPY  = $(addprefix metal-base-layers-copy-,$(BASE_LAYERS_CASES))

.PHONY: $(BASE_LAYERS_COPY) $(addprefix metal-base-layers-bad-,$(BASE_LAYERS_CASES))

# Filler cell one site right
metal-base-layers-copy-components:
	mkdir -p $(BASE_LAYERS_BAD)/components
	rm -f $(BASE_LAYERS_BAD)/components/expect.txt
	awk -v expect=$(BASE_LAYERS_BAD)/components/expect.txt ' \
	  $$1 == "ROW" && !site { for (i = 1; i < NF; i++) if ($$i == "STEP" && $$(i + 1) > 0) site = $$(i + 1) } \
	  /^COMPONENTS / { cells = 1 } \
	  /^END COMPONENTS/ { cells = 0 } \
	  cells && site && !moved && $$1 == "-" && $$3 ~ /^FILLER/ { \
	    for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += site; moved = $$2; break } \
	    if (moved) { $$0 = "    " $$0; print "    " $$2 " " $$3 " moved from " > expect } } \
	  { print }' $(BASE_LAYERS_DEF) > $(BASE_LAYERS_BAD)/components/bad.def
	[ -s $(BASE_LAYERS_BAD)/components/expect.txt ] || { echo "metal-base-layers-bad: no filler cell to move in $(BASE_LAYERS_DEF)"; exit 1; }

# Strap 2 nm wider
metal-base-layers-copy-specialnets:
	mkdir -p $(BASE_LAYERS_BAD)/specialnets
	rm -f $(BASE_LAYERS_BAD)/specialnets/expect.txt
	awk -v expect=$(BASE_LAYERS_BAD)/specialnets/expect.txt ' \
	  /^SPECIALNETS / { special = 1 } \
	  /^END SPECIALNETS/ { special = 0 } \
	  special && $$1 == "-" { net = $$2 } \
	  special && !changed && NF == 14 && $$1 == "NEW" && $$5 == "SHAPE" && $$6 == "STRIPE" && $$7 == "(" && $$11 == "(" { \
	    $$3 += 2; $$0 = "      " $$0; changed = net; \
	    print "    " net ": 1 of its wires and vias only in base, 1 only in layout" > expect } \
	  { print }' $(BASE_LAYERS_DEF) > $(BASE_LAYERS_BAD)/specialnets/bad.def
	[ -s $(BASE_LAYERS_BAD)/specialnets/expect.txt ] || { echo "metal-base-layers-bad: no strap to widen in $(BASE_LAYERS_DEF)"; exit 1; }

# Signal pin one track over
metal-base-layers-copy-pins:
	mkdir -p $(BASE_LAYERS_BAD)/pins
	rm -f $(BASE_LAYERS_BAD)/pins/expect.txt
	awk -v expect=$(BASE_LAYERS_BAD)/pins/expect.txt ' \
	  $$1 == "TRACKS" && $$2 == "X" { for (i = 3; i < NF; i++) { \
	    if ($$i == "STEP") step = $$(i + 1); \
	    if ($$i == "LAYER" && !($$(i + 1) in pitch)) pitch[$$(i + 1)] = step } } \
	  /^PINS / { pins = 1 } \
	  /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" { pin = $$2; signal = / USE SIGNAL/; layer = "" } \
	  pins && $$1 == "+" && $$2 == "LAYER" { layer = $$3 } \
	  pins && !moved && signal && (layer in pitch) && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") && $$3 == "(" { \
	    $$4 += pitch[layer]; $$0 = "        " $$0; moved = pin; print "    " pin ": " > expect } \
	  { print }' $(BASE_LAYERS_DEF) > $(BASE_LAYERS_BAD)/pins/bad.def
	[ -s $(BASE_LAYERS_BAD)/pins/expect.txt ] || { echo "metal-base-layers-bad: no signal pin to move in $(BASE_LAYERS_DEF)"; exit 1; }

# Box inside a standard cell
metal-base-layers-copy-cells: scripts/base_layers.py
	$(BASE_LAYERS) --copy $(BASE_LAYERS_GDS) $(BASE_LAYERS_BAD)/cells/bad.gds --add-box M1 --cell $(BASE_LAYERS_BAD_CELL)
	echo "    $(BASE_LAYERS_BAD_CELL) differs on M1 drawing " > $(BASE_LAYERS_BAD)/cells/expect.txt

# Box on M8, top cell
metal-base-layers-copy-layers: scripts/base_layers.py
	$(BASE_LAYERS) --copy $(BASE_LAYERS_GDS) $(BASE_LAYERS_BAD)/layers/bad.gds --add-box M8
	echo "1 kept differ (M8 drawing " > $(BASE_LAYERS_BAD)/layers/expect.txt

# Placement without its bracket
metal-base-layers-copy-unparsed:
	mkdir -p $(BASE_LAYERS_BAD)/unparsed
	rm -f $(BASE_LAYERS_BAD)/unparsed/expect.txt
	awk -v expect=$(BASE_LAYERS_BAD)/unparsed/expect.txt -v copy=$(BASE_LAYERS_BAD)/unparsed/bad.def ' \
	  /^COMPONENTS / { cells = 1 } \
	  cells && !broken && $$1 == "-" && sub(/ \( /, " ") { broken = NR; print copy ":" NR ": unparsed COMPONENTS statement" > expect } \
	  { print }' $(BASE_LAYERS_DEF) > $(BASE_LAYERS_BAD)/unparsed/bad.def
	[ -s $(BASE_LAYERS_BAD)/unparsed/expect.txt ] || { echo "metal-base-layers-bad: no placed component in $(BASE_LAYERS_DEF)"; exit 1; }

# First half of the GDS
metal-base-layers-copy-unreadable:
	mkdir -p $(BASE_LAYERS_BAD)/unreadable
	[ -s $(BASE_LAYERS_GDS) ] || { echo "metal-base-layers-bad: $(BASE_LAYERS_GDS) not found"; exit 1; }
	head -c $$(( $$(stat -c %s $(BASE_LAYERS_GDS)) / 2 )) $(BASE_LAYERS_GDS) > $(BASE_LAYERS_BAD)/unreadable/bad.gds
	echo "ERROR $(BASE_LAYERS_BAD)/unreadable/bad.gds: " > $(BASE_LAYERS_BAD)/unreadable/expect.txt

# Input replaced, exit status, rule line and last line by case
BASE_LAYERS_INPUT_components  = --def $(BASE_LAYERS_BAD)/components/bad.def --gds $(BASE_LAYERS_GDS)
BASE_LAYERS_INPUT_specialnets = --def $(BASE_LAYERS_BAD)/specialnets/bad.def --gds $(BASE_LAYERS_GDS)
BASE_LAYERS_INPUT_pins        = --def $(BASE_LAYERS_BAD)/pins/bad.def --gds $(BASE_LAYERS_GDS)
BASE_LAYERS_INPUT_cells       = --def $(BASE_LAYERS_DEF) --gds $(BASE_LAYERS_BAD)/cells/bad.gds
BASE_LAYERS_INPUT_layers      = --def $(BASE_LAYERS_DEF) --gds $(BASE_LAYERS_BAD)/layers/bad.gds
BASE_LAYERS_INPUT_unparsed    = --def $(BASE_LAYERS_BAD)/unparsed/bad.def --gds $(BASE_LAYERS_GDS)
BASE_LAYERS_INPUT_unreadable  = --def $(BASE_LAYERS_DEF) --gds $(BASE_LAYERS_BAD)/unreadable/bad.gds
BASE_LAYERS_EXIT_unparsed     = 2
BASE_LAYERS_EXIT_unreadable   = 2
BASE_LAYERS_FAIL_components   = FAIL components +[0-9]+ compared \([0-9]+ fill and decap\), 1 moved, 0 resized, 0 reoriented, 0 missing, 0 added$$
BASE_LAYERS_FAIL_specialnets  = FAIL specialnets +[0-9]+ nets compared, [0-9]+ wires and vias, 1 differ, 0 missing, 0 added$$
BASE_LAYERS_FAIL_pins         = FAIL pins +[0-9]+ compared, 1 differ, 0 missing, 0 added$$
BASE_LAYERS_FAIL_cells        = FAIL cells +[0-9]+ compared, 1 differ, 0 only in base, 0 only in layout, 0 of them refused$$
BASE_LAYERS_FAIL_layers       = layer M8 drawing [0-9]+/[0-9]+ +kept +DIFF .* only base +0 only layout +1$$
BASE_LAYERS_FAIL_unparsed     = ERROR .*: unparsed COMPONENTS statement$$
BASE_LAYERS_FAIL_unreadable   = ERROR .*/bad\.gds: .+$$
BASE_LAYERS_LAST              = FAIL 1 of [0-9]+ rules \($*\),
BASE_LAYERS_LAST_unparsed     = ERROR
BASE_LAYERS_LAST_unreadable   = ERROR

$(addprefix metal-base-layers-bad-,$(BASE_LAYERS_CASES)): metal-base-layers-bad-%: metal-base-layers-copy-% scripts/base_layers.py
	report=$(BASE_LAYERS_BAD)/$*/report.txt; \
	status=0; $(BASE_LAYERS_RUN) $(BASE_LAYERS_INPUT_$*) --report $$report > /dev/null || status=$$?; \
	grep -E '^base_layers: (FAIL|ERROR)|^base_layers: layer .* kept +DIFF |^    ' $$report || true; \
	if [ $$status -ne $(or $(BASE_LAYERS_EXIT_$*),1) ] || ! grep -qE '^base_layers: $(BASE_LAYERS_FAIL_$*)' $$report \
	  || ! [ -s $(BASE_LAYERS_BAD)/$*/expect.txt ] \
	  || ! grep -qF -- "$$(cat $(BASE_LAYERS_BAD)/$*/expect.txt)" $$report \
	  || ! tail -n 1 $$report | grep -qE '^base_layers: $(or $(BASE_LAYERS_LAST_$*),$(BASE_LAYERS_LAST))'; then \
	  echo "metal-base-layers-bad: the check did not fail on case $* alone (exit $$status)"; exit 1; fi; \
	echo "metal-base-layers-bad: the check failed on case $*, as it must (exit $$status)"

# The copies are checked side by side, BASE_LAYERS_JOBS processes at most
metal-base-layers-bad:
	$(MAKE) --no-print-directory --output-sync=target -j $(BASE_LAYERS_JOBS) \
	  $(addprefix metal-base-layers-bad-,$(BASE_LAYERS_CASES))
	echo "metal-base-layers-bad: the check failed on each of the $(words $(BASE_LAYERS_CASES)) bad copies as it must"

# ============================================================================
# Metal-only change: deck draws
# ============================================================================

# Sign-off's own draw and seeded draws of the drc check on the metal-only
# layout, side by side at two threads each, and the used spares and new
# nets that their judged windows reach. The seeds are those of record R28,
# chosen from the clips of candidate draws (METAL_DECK_CANDIDATES, stopped
# once their clips are written) so that the windows reach every object.
METAL_DECK_CONFIG     = signoff/bfer_1g5_metal_eco.toml
METAL_DECK_SEEDS     ?= 1 3
METAL_DECK_RUNS       = build/signoff/metal_drc_own $(foreach seed,$(METAL_DECK_SEEDS),build/signoff/metal_drc_seed$(seed))
METAL_DECK_CELLS      = $(METAL_REPORTS)/deck_cells.txt
METAL_DECK_NETS       = $(METAL_REPORTS)/deck_nets.txt
METAL_DECK_COVER      = $(PYTHON_EXE) scripts/deck_eco_cover.py --def $(METAL_RESULTS)/6_final.def \
	--cells $(METAL_DECK_CELLS) --nets $(METAL_DECK_NETS)

.PHONY: metal-deck-objects metal-deck-draws metal-deck-cover metal-deck-choose
metal-deck-objects:
	mkdir -p $(METAL_REPORTS)
	awk '$$1 == "used" { $$1 = "added"; print }' $(METAL_RESULTS)/metal_cells.txt > $(METAL_DECK_CELLS)
	awk -F '\t' '$$1 == "new" { print $$2 }' $(METAL_RESULTS)/metal_nets.txt > $(METAL_DECK_NETS)
	[ -s $(METAL_DECK_CELLS) ] && [ -s $(METAL_DECK_NETS) ] || { echo "metal-deck-objects: no used spare or new net"; exit 1; }

metal-deck-draws:
	signoff run $(METAL_DECK_CONFIG) --only drc --out build/signoff/metal_drc_own -j 2 > build/signoff/metal_drc_own.log 2>&1 & \
	for seed in $(METAL_DECK_SEEDS); do \
	  signoff run $(METAL_DECK_CONFIG) --only drc --seed $$seed --out build/signoff/metal_drc_seed$$seed -j 2 \
	    > build/signoff/metal_drc_seed$$seed.log 2>&1 & \
	done; wait
	tail -n 4 $(addsuffix .log,$(METAL_DECK_RUNS))

metal-deck-cover: metal-deck-objects
	$(METAL_DECK_COVER) $(METAL_DECK_RUNS)

# ============================================================================
# Clock leaf of CTRL.PROTO_DROP
# ============================================================================

.PHONY: metal-leaf metal-leaf-bad

# Release 1.5 turns the spare flip-flop spare_c062_sdfh_0 into CTRL.PROTO_DROP
# and joins its clock pin to the leaf of TABLE_PORT's read_word[3]. The leaf
# must carry core_clk, pass no clock gate on its way from the port, since a
# gated leaf would load the bit only when that group of the table port is
# written, and clock no port register, since those stand at the skew bar.
METAL_LEAF_DIR       = build/leaf
METAL_LEAF_CLOCK     = core_clk
METAL_LEAF_NETLIST  ?= $(SPARE_RESULTS)/6_final.v
METAL_LEAF_RUN = LEAF_LIBS="$(strip $(FLOW_TRIM_LIBS))" \
	LEAF_NETLIST=$(METAL_LEAF_NETLIST) \
	LEAF_SDC=constraints/bfer_func.sdc \
	LEAF_CLOCK=$(METAL_LEAF_CLOCK) \
	sta -no_splash -exit -threads 1 scripts/leaf_check.tcl

# The layout is no prerequisite, so that the check never starts the flow.
# A missing netlist fails in the script.
metal-leaf: scripts/leaf_check.tcl scripts/script_inputs.tcl
	mkdir -p $(METAL_LEAF_DIR)
	LEAF_REGISTER='$(METAL_LEAF_REGISTER)' $(METAL_LEAF_RUN) > $(METAL_LEAF_DIR)/leaf.log 2>&1 \
	  || { grep '^leaf_check:' $(METAL_LEAF_DIR)/leaf.log || tail -n 5 $(METAL_LEAF_DIR)/leaf.log; exit 1; }
	grep '^leaf_check:' $(METAL_LEAF_DIR)/leaf.log > $(METAL_LEAF_DIR)/leaf.txt
	cat $(METAL_LEAF_DIR)/leaf.txt

# One register a rule of the check, on which it must fail on that rule:
# a table port register behind a clock gate, an AXI register, and
# CTRL.ENABLE, whose leaf clocks header input registers.
METAL_LEAF_CASES          = gated clock ports
METAL_LEAF_BAD_gated      = u_table_port.stat[0][0]$$_DFFE_PP_
METAL_LEAF_BAD_clock      = u_axi_slave.request_data[2]$$_DFFE_PP_
METAL_LEAF_BAD_ports      = u_table_port.enable$$_DFFE_PP_
METAL_LEAF_FAIL_gated     = FAIL .* is gated by .* \(ICG[A-Za-z0-9_]*\)$$
METAL_LEAF_FAIL_clock     = FAIL .* carries axi_clk from port axi_clk, not core_clk$$
METAL_LEAF_FAIL_ports     = FAIL .* clocks [1-9][0-9]* port registers$$

.PHONY: $(addprefix metal-leaf-bad-,$(METAL_LEAF_CASES))
$(addprefix metal-leaf-bad-,$(METAL_LEAF_CASES)): metal-leaf-bad-%: scripts/leaf_check.tcl scripts/script_inputs.tcl
	mkdir -p $(METAL_LEAF_DIR)
	status=0; LEAF_REGISTER='$(METAL_LEAF_BAD_$*)' $(METAL_LEAF_RUN) > $(METAL_LEAF_DIR)/leaf_bad_$*.txt 2>&1 || status=$$?; \
	grep '^leaf_check: FAIL' $(METAL_LEAF_DIR)/leaf_bad_$*.txt || true; \
	if [ $$status -ne 1 ] || ! grep -qE '^leaf_check: $(METAL_LEAF_FAIL_$*)' $(METAL_LEAF_DIR)/leaf_bad_$*.txt \
	  || [ $$(grep -c '^leaf_check: FAIL' $(METAL_LEAF_DIR)/leaf_bad_$*.txt) -ne 1 ]; then \
	  echo 'metal-leaf-bad: the check did not fail on rule $* alone for $(METAL_LEAF_BAD_$*)'" (exit $$status)"; exit 1; fi; \
	echo 'metal-leaf-bad: the check failed on rule $* for $(METAL_LEAF_BAD_$*), as it must'

metal-leaf-bad: $(addprefix metal-leaf-bad-,$(METAL_LEAF_CASES))
	echo "metal-leaf-bad: the check failed on each of the $(words $(METAL_LEAF_CASES)) bad registers on its rule"

# ============================================================================
# Sinks of CTRL.PROTO_DROP's leaf
# ============================================================================

.PHONY: metal-leaf-sinks metal-leaf-sinks-bad

# The leaf's other sinks may move by at most 1 ps of early or late clock
# arrival at SS_eol and at FF. Each table is timed in a session of one
# corner, with the hand-off's libraries of that corner. The layouts are no
# prerequisites, so that the check never starts the flow; the tables are
# timed again on every run, so that none is left from other layouts.
METAL_SINKS_LEAF          = clknet_leaf_129_core_clk
METAL_SINKS_LIMIT_PS      = 1
METAL_SINKS_CORNERS       = SS_eol FF
METAL_SINKS_LIBS_SS_eol   = $(HANDOFF_SLOW_LIBS)
METAL_SINKS_LIBS_FF       = $(HANDOFF_FAST_LIBS)
METAL_SINKS_BASE_NETLIST ?= $(SPARE_RESULTS)/6_final.v
METAL_SINKS_BASE_SPEF    ?= $(SPARE_RESULTS)/6_final_rcx.spef
METAL_SINKS_NEW_NETLIST  ?= $(METAL_RESULTS)/6_final.v
METAL_SINKS_NEW_SPEF     ?= $(METAL_RESULTS)/6_final_rcx.spef
METAL_SINKS_BAD_SPEF      = $(METAL_LEAF_DIR)/bad/6_final_rcx.spef
METAL_SINKS_COMPARE       = python3 scripts/leaf_sinks_compare.py --limit $(METAL_SINKS_LIMIT_PS)

# $(1) layout, $(2) corner, $(3) netlist, $(4) SPEF, $(5) other prerequisites
define metal_sinks_rule
$(METAL_LEAF_DIR)/sinks_$(1)_$(2).txt: FORCE scripts/leaf_sinks.tcl scripts/script_inputs.tcl $(5)
	mkdir -p $$(@D)
	SINKS_LIBS="$(strip $(METAL_SINKS_LIBS_$(2)))" \
	SINKS_NETLIST=$(3) \
	SINKS_SPEF=$(4) \
	SINKS_SDC=constraints/bfer_func.sdc \
	SINKS_LEAF=$(METAL_SINKS_LEAF) \
	SINKS_CORNER=$(2) \
	SINKS_OUT=$$@ \
	  sta -no_splash -exit -threads 1 scripts/leaf_sinks.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
	grep '^leaf_sinks:' $$(basename $$@).log
endef
$(foreach corner,$(METAL_SINKS_CORNERS),$(eval $(call metal_sinks_rule,base,$(corner),$(METAL_SINKS_BASE_NETLIST),$(METAL_SINKS_BASE_SPEF))))
$(foreach corner,$(METAL_SINKS_CORNERS),$(eval $(call metal_sinks_rule,new,$(corner),$(METAL_SINKS_NEW_NETLIST),$(METAL_SINKS_NEW_SPEF))))
$(foreach corner,$(METAL_SINKS_CORNERS),$(eval $(call metal_sinks_rule,bad,$(corner),$(METAL_SINKS_BASE_NETLIST),$(METAL_SINKS_BAD_SPEF),$(METAL_SINKS_BAD_SPEF))))

metal_sinks_tables = $(foreach corner,$(METAL_SINKS_CORNERS),$(METAL_LEAF_DIR)/sinks_$(1)_$(corner).txt)

# Both corners are compared before the target fails, so that each is seen
metal-leaf-sinks: $(call metal_sinks_tables,base) $(call metal_sinks_tables,new) scripts/leaf_sinks_compare.py
	status=0; for corner in $(METAL_SINKS_CORNERS); do \
	  $(METAL_SINKS_COMPARE) --base $(METAL_LEAF_DIR)/sinks_base_$$corner.txt --new $(METAL_LEAF_DIR)/sinks_new_$$corner.txt \
	    > $(METAL_LEAF_DIR)/compare_$$corner.txt || status=1; \
	  grep '^leaf_sinks_compare:' $(METAL_LEAF_DIR)/compare_$$corner.txt || true; \
	done; \
	exit $$status

# A copy of the base SPEF with 10 fF more at the leaf's driver, on which
# the compare must fail at both corners on every sink of the leaf.
METAL_SINKS_BAD_CAP_PF = 0.01

$(METAL_SINKS_BAD_SPEF): FORCE
	mkdir -p $(@D)
	index=$$(awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "$(METAL_SINKS_LEAF)" { print $$1; exit }' $(METAL_SINKS_BASE_SPEF)); \
	[ -n "$$index" ] || { echo "metal-leaf-sinks-bad: no $(METAL_SINKS_LEAF) in the name map of $(METAL_SINKS_BASE_SPEF)"; exit 1; }; \
	awk -v net="$$index" -v cap=$(METAL_SINKS_BAD_CAP_PF) ' \
	  $$1 == "*D_NET" { inside = ($$2 == net); if (inside) { $$3 += cap; nets++ } } \
	  inside && $$1 == "*I" && $$3 == "O" { driver = $$2 } \
	  { print } \
	  inside && $$1 == "*CAP" && driver != "" { print "0 " driver " " cap; added++; inside = 0 } \
	  END { exit !(nets == 1 && added == 1) }' $(METAL_SINKS_BASE_SPEF) > $@.new \
	  || { echo "metal-leaf-sinks-bad: no capacitance added to $(METAL_SINKS_LEAF) ($$index)"; exit 1; }
	mv $@.new $@

metal-leaf-sinks-bad: $(call metal_sinks_tables,base) $(call metal_sinks_tables,bad) scripts/leaf_sinks_compare.py
	for corner in $(METAL_SINKS_CORNERS); do \
	  report=$(METAL_LEAF_DIR)/bad/compare_$$corner.txt; \
	  sinks=$$(awk '$$1 == "sinks" { print $$2 }' $(METAL_LEAF_DIR)/sinks_base_$$corner.txt); \
	  status=0; $(METAL_SINKS_COMPARE) --base $(METAL_LEAF_DIR)/sinks_base_$$corner.txt --new $(METAL_LEAF_DIR)/sinks_bad_$$corner.txt \
	    > $$report || status=$$?; \
	  grep '^leaf_sinks_compare:' $$report || true; \
	  if [ $$status -ne 1 ] || [ $$(grep -c '^leaf_sinks_compare: FAIL' $$report) -ne 1 ] \
	    || ! grep -q "^leaf_sinks_compare: FAIL $$sinks of $$sinks sinks of $(METAL_SINKS_LEAF) moved by more than $(METAL_SINKS_LIMIT_PS) ps at $$corner$$" $$report; then \
	    echo "metal-leaf-sinks-bad: the compare did not fail on every sink of $(METAL_SINKS_LEAF) at $$corner (exit $$status)"; exit 1; fi; \
	  echo "metal-leaf-sinks-bad: the compare failed on all $$sinks sinks of $(METAL_SINKS_LEAF) at $$corner, as it must"; \
	done

# ============================================================================
# Spare check of the metal-only change
# ============================================================================

.PHONY: metal-spare-check metal-spare-check-copies metal-spare-check-bad

# Release 1.5 is checked against the 1.4 layout, with the spares that the
# metal plan uses. The spares, ties and fill of 1.4 stay, and the existing
# nets with other wiring are those that the plan touches.
METAL_SPARE_CHECK_DEF    ?= $(FLOW_WORK)/results/asap7/bfer/metal/6_final.def
METAL_SPARE_CHECK_BASE   ?= $(FLOW_WORK)/results/asap7/bfer/spares/6_final.def
METAL_SPARE_CHECK_PLAN   ?= $(FLOW_WORK)/results/asap7/bfer/spares/spare_plan.tsv
METAL_SPARE_CHECK_USED   ?= flow/metal_plan.tsv
METAL_SPARE_CHECK_CHAINS ?= $(FLOW_WORK)/results/asap7/bfer/metal/scan_chains.tsv
METAL_SPARE_CHECK_REPORT ?= $(FLOW_WORK)/reports/asap7/bfer/metal/spare_check.txt
METAL_SPARE_CHECK_BAD    ?= $(FLOW_WORK)/reports/asap7/bfer/metal/check_bad

# Counts of the plan for 1.5. The touched nets are the nets read from the
# plan's INSTANCE/PIN connections, the nets that its moved pins leave and
# the tie nets of the clusters whose spares it uses.
METAL_PLAN_CLUSTERS     = $(SPARE_PLAN_CLUSTERS)
METAL_PLAN_SPARE_CELLS  = $(SPARE_PLAN_SPARE_CELLS)
METAL_PLAN_TIE_CELLS    = $(SPARE_PLAN_TIE_CELLS)
METAL_PLAN_FILL_REMOVED = 0
METAL_PLAN_FILL_ADDED   = 0
METAL_PLAN_TIE_NETS     = $(SPARE_PLAN_TIE_NETS)
METAL_PLAN_NETS_CHANGED = 21

METAL_SPARE_CHECK = python3 scripts/spare_check.py --base $(METAL_SPARE_CHECK_BASE) \
	--mix flow/spare_mix.tsv --lef $(FLOW_HOME)/platforms/asap7/lef \
	--distance-um=$(SPARE_DISTANCE_UM) --control-distance-um=$(SPARE_CONTROL_DISTANCE_UM) \
	--control='$(SPARE_CONTROL_MODULES)' \
	--clusters=$(METAL_PLAN_CLUSTERS) --spare-cells=$(METAL_PLAN_SPARE_CELLS) \
	--tie-cells=$(METAL_PLAN_TIE_CELLS) --fill-removed=$(METAL_PLAN_FILL_REMOVED) \
	--fill-added=$(METAL_PLAN_FILL_ADDED) --tie-nets=$(METAL_PLAN_TIE_NETS) \
	--nets-changed=$(METAL_PLAN_NETS_CHANGED)

# The layouts are no prerequisites, so that the check never starts the flow.
# A missing file fails in the script.
metal-spare-check: scripts/spare_check.py
	$(METAL_SPARE_CHECK) --def $(METAL_SPARE_CHECK_DEF) --plan $(METAL_SPARE_CHECK_PLAN) \
	  --used $(METAL_SPARE_CHECK_USED) --chains $(METAL_SPARE_CHECK_CHAINS) --report $(METAL_SPARE_CHECK_REPORT)

# The seven bad copies of 1.4, made from the 1.5 layout, and one copy for
# each part of the used rule and of the scan and wiring rules with a plan.
# A case is named after its rule, or its rule and the part. The copies of
# the counts and wiring rules fail on other figures than in 1.4.
METAL_SPARE_CHECK_CASES = $(SPARE_CHECK_CASES) used-tied used-rewired used-unmoved used-unlisted \
	scan-unchained scan-reordered wiring-extra wiring-unrouted wiring-unwired
METAL_SPARE_CHECK_FAIL_names           = $(SPARE_CHECK_FAIL_names)
METAL_SPARE_CHECK_FAIL_ties            = $(SPARE_CHECK_FAIL_ties)
METAL_SPARE_CHECK_FAIL_outputs         = $(SPARE_CHECK_FAIL_outputs)
METAL_SPARE_CHECK_FAIL_scan            = $(SPARE_CHECK_FAIL_scan)
METAL_SPARE_CHECK_FAIL_distance        = $(SPARE_CHECK_FAIL_distance)
METAL_SPARE_CHECK_FAIL_counts          = FAIL counts +fill removed [0-9]+ \(plan [0-9]+\)$$
METAL_SPARE_CHECK_FAIL_wiring          = FAIL wiring +.*, 1 outside the [0-9]+ touched nets of the plan,
METAL_SPARE_CHECK_FAIL_used-tied       = FAIL used +1 pin of the used spares off the planned net \(1 on the tie net\)
METAL_SPARE_CHECK_FAIL_used-rewired    = FAIL used +1 pin of the used spares off the planned net \(0 on the tie net\)
METAL_SPARE_CHECK_FAIL_used-unmoved    = FAIL used +0 pins .*, 1 moved pin off the planned net,
METAL_SPARE_CHECK_FAIL_used-unlisted   = FAIL used +0 pins .*, 1 unlisted,
METAL_SPARE_CHECK_FAIL_scan-unchained  = FAIL scan +0 spares .*, 1 used flip-flop missing, 0 out of place$$
METAL_SPARE_CHECK_FAIL_scan-reordered  = FAIL scan +0 spares .*, 0 used flip-flops missing, 1 out of place$$
METAL_SPARE_CHECK_FAIL_wiring-extra    = FAIL wiring +.* new nets, 1 not in the plan,
METAL_SPARE_CHECK_FAIL_wiring-unrouted = FAIL wiring +.* touched nets of the plan, [1-9][0-9]* of these unchanged;
METAL_SPARE_CHECK_FAIL_wiring-unwired  = FAIL wiring +.*, [1-9][0-9]* unwired;
METAL_SPARE_CHECK_RULES_distance       = $(SPARE_CHECK_RULES_distance)
metal_spare_check_rules                = $(or $(METAL_SPARE_CHECK_RULES_$(1)),$(firstword $(subst -, ,$(1))))

metal-spare-check-copies: scripts/spare_check.py
	$(METAL_SPARE_CHECK) --def $(METAL_SPARE_CHECK_DEF) --plan $(METAL_SPARE_CHECK_PLAN) \
	  --used $(METAL_SPARE_CHECK_USED) --chains $(METAL_SPARE_CHECK_CHAINS) \
	  --bad-copies $(METAL_SPARE_CHECK_BAD) --report $(METAL_SPARE_CHECK_BAD)/copies.txt

.PHONY: $(addprefix metal-spare-check-bad-,$(METAL_SPARE_CHECK_CASES))
$(addprefix metal-spare-check-bad-,$(METAL_SPARE_CHECK_CASES)): metal-spare-check-bad-%: metal-spare-check-copies
	status=0; $(METAL_SPARE_CHECK) --def $(METAL_SPARE_CHECK_BAD)/$*/spare.def --plan $(METAL_SPARE_CHECK_BAD)/$*/plan.tsv \
	  --used $(METAL_SPARE_CHECK_BAD)/$*/used.tsv --chains $(METAL_SPARE_CHECK_BAD)/$*/scan_chains.tsv \
	  --report $(METAL_SPARE_CHECK_BAD)/$*/report.txt > /dev/null || status=$$?; \
	grep -E '^spare_check: (FAIL|ERROR)' $(METAL_SPARE_CHECK_BAD)/$*/report.txt || true; \
	if [ $$status -ne 1 ] || ! grep -qE '^spare_check: $(METAL_SPARE_CHECK_FAIL_$*)' $(METAL_SPARE_CHECK_BAD)/$*/report.txt \
	  || ! grep -qE '^spare_check: FAIL [0-9]+ of [0-9]+ rules \($(call metal_spare_check_rules,$*)\)' $(METAL_SPARE_CHECK_BAD)/$*/report.txt; then \
	  echo "metal-spare-check-bad: the check did not fail on rule $(call metal_spare_check_rules,$*) alone, with $$(cat $(METAL_SPARE_CHECK_BAD)/$*/edit.txt) (exit $$status)"; exit 1; fi; \
	echo "metal-spare-check-bad: the check failed on rule $(call metal_spare_check_rules,$*), as it must, with $$(cat $(METAL_SPARE_CHECK_BAD)/$*/edit.txt)"

# The copies are checked side by side under make -j
metal-spare-check-bad: $(addprefix metal-spare-check-bad-,$(METAL_SPARE_CHECK_CASES))
	echo "metal-spare-check-bad: the check failed on each of the $(words $(METAL_SPARE_CHECK_CASES)) bad copies on its rule"

# ============================================================================
# Spare map of the metal-only change
# ============================================================================

.PHONY: metal-spare-map metal-spare-map-bad metal-spare-map-bad-tie metal-spare-map-bad-open metal-spare-map-bad-unlisted

# The 1.5 map takes the place of the 1.4 map beside the hand-off views. Its
# last column gives each spare's use: free, or the net it drives.
METAL_SPARE_MAP_DEF  ?= $(FLOW_WORK)/results/asap7/bfer/metal/6_final.def
METAL_SPARE_MAP_USED ?= flow/metal_plan.tsv
METAL_SPARE_MAP_BAD  ?= $(FLOW_WORK)/reports/asap7/bfer/metal/spare_map_bad
METAL_SPARE_MAP_RUN   = $(SPARE_MAP_RUN) --used

metal-spare-map: scripts/spare_map.py
	$(METAL_SPARE_MAP_RUN) $(METAL_SPARE_MAP_USED) --def $(METAL_SPARE_MAP_DEF) --out $(SPARE_MAP)

# The 1.4 bad case on the 1.5 layout: the first tie cell removed
metal-spare-map-bad-tie: scripts/spare_map.py
	mkdir -p $(METAL_SPARE_MAP_BAD)/tie
	rm -f $(METAL_SPARE_MAP_BAD)/tie/cell.txt
	awk -v found=$(METAL_SPARE_MAP_BAD)/tie/cell.txt ' \
	  /^COMPONENTS [0-9]+ ;/ { $$2 -= 1 } \
	  /^NETS / { nets = 1 } \
	  !tie && !nets && $$1 == "-" && $$2 ~ /^spare_c[0-9]+_tie$$/ { tie = $$2; print tie > found; next } \
	  nets && tie && index($$0, "( " tie " ") { gsub("\\( " tie " [A-Za-z0-9_]+ \\) ?", "") } \
	  { print }' $(METAL_SPARE_MAP_DEF) > $(METAL_SPARE_MAP_BAD)/tie/bad.def
	[ -s $(METAL_SPARE_MAP_BAD)/tie/cell.txt ] || { echo "metal-spare-map-bad: no spare tie cell in $(METAL_SPARE_MAP_DEF) to remove"; exit 1; }
	cluster=$$(sed 's/^spare_\(c[0-9]*\)_tie$$/\1/' $(METAL_SPARE_MAP_BAD)/tie/cell.txt); \
	status=0; $(METAL_SPARE_MAP_RUN) $(METAL_SPARE_MAP_USED) --def $(METAL_SPARE_MAP_BAD)/tie/bad.def \
	  --out $(METAL_SPARE_MAP_BAD)/tie/spare_map.tsv > $(METAL_SPARE_MAP_BAD)/tie/map.txt || status=$$?; \
	cat $(METAL_SPARE_MAP_BAD)/tie/map.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^spare_map: FAIL cluster $$cluster has no tie cell$$" $(METAL_SPARE_MAP_BAD)/tie/map.txt; then \
	  echo "metal-spare-map-bad: the map did not fail on cluster $$cluster without its tie cell (exit $$status)"; exit 1; fi; \
	echo "metal-spare-map-bad: the map failed on cluster $$cluster, as it must"

# The first used spare of the plan taken off every net
metal-spare-map-bad-open: scripts/spare_map.py
	mkdir -p $(METAL_SPARE_MAP_BAD)/open
	awk -F '\t' '$$1 ~ /^spare_/ { print $$1; exit }' $(METAL_SPARE_MAP_USED) > $(METAL_SPARE_MAP_BAD)/open/cell.txt
	[ -s $(METAL_SPARE_MAP_BAD)/open/cell.txt ] || { echo "metal-spare-map-bad: no used spare in $(METAL_SPARE_MAP_USED)"; exit 1; }
	cell=$$(cat $(METAL_SPARE_MAP_BAD)/open/cell.txt); \
	awk -v cell=$$cell ' \
	  /^NETS / { nets = 1 } \
	  nets && index($$0, "( " cell " ") { gsub("\\( " cell " [A-Za-z0-9_]+ \\) ?", "") } \
	  { print }' $(METAL_SPARE_MAP_DEF) > $(METAL_SPARE_MAP_BAD)/open/bad.def; \
	status=0; $(METAL_SPARE_MAP_RUN) $(METAL_SPARE_MAP_USED) --def $(METAL_SPARE_MAP_BAD)/open/bad.def \
	  --out $(METAL_SPARE_MAP_BAD)/open/spare_map.tsv > $(METAL_SPARE_MAP_BAD)/open/map.txt || status=$$?; \
	cat $(METAL_SPARE_MAP_BAD)/open/map.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^spare_map: FAIL used spare $$cell drives no net$$" $(METAL_SPARE_MAP_BAD)/open/map.txt; then \
	  echo "metal-spare-map-bad: the map did not fail on $$cell without its nets (exit $$status)"; exit 1; fi; \
	echo "metal-spare-map-bad: the map failed on $$cell without its nets, as it must"

# The rows of the first used spare dropped from the plan
metal-spare-map-bad-unlisted: scripts/spare_map.py
	mkdir -p $(METAL_SPARE_MAP_BAD)/unlisted
	awk -F '\t' -v found=$(METAL_SPARE_MAP_BAD)/unlisted/cell.txt ' \
	  !cell && $$1 ~ /^spare_/ { cell = $$1; print cell > found } \
	  cell && $$1 == cell { next } \
	  { print }' $(METAL_SPARE_MAP_USED) > $(METAL_SPARE_MAP_BAD)/unlisted/used.tsv
	[ -s $(METAL_SPARE_MAP_BAD)/unlisted/cell.txt ] || { echo "metal-spare-map-bad: no used spare in $(METAL_SPARE_MAP_USED)"; exit 1; }
	cell=$$(cat $(METAL_SPARE_MAP_BAD)/unlisted/cell.txt); \
	status=0; $(METAL_SPARE_MAP_RUN) $(METAL_SPARE_MAP_BAD)/unlisted/used.tsv --def $(METAL_SPARE_MAP_DEF) \
	  --out $(METAL_SPARE_MAP_BAD)/unlisted/spare_map.tsv > $(METAL_SPARE_MAP_BAD)/unlisted/map.txt || status=$$?; \
	cat $(METAL_SPARE_MAP_BAD)/unlisted/map.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^spare_map: FAIL $$cell drives [^ ]* but is not in the list of used spares$$" $(METAL_SPARE_MAP_BAD)/unlisted/map.txt; then \
	  echo "metal-spare-map-bad: the map did not fail on $$cell left out of the plan (exit $$status)"; exit 1; fi; \
	echo "metal-spare-map-bad: the map failed on $$cell left out of the plan, as it must"

metal-spare-map-bad: metal-spare-map-bad-tie metal-spare-map-bad-open metal-spare-map-bad-unlisted
	echo "metal-spare-map-bad: the map failed on each of its 3 bad copies"

# ============================================================================
# Hold census of the metal-only layout
# ============================================================================

# The census of release 1.4, with the spares that the plan takes into use
# counted apart from the free ones. The census fails on a name in the list
# that is no spare of the layout.
METAL_HOLD_DEF      ?= $(FLOW_WORK)/results/asap7/bfer/metal/6_final.def
METAL_HOLD_NETLIST  ?= $(FLOW_WORK)/results/asap7/bfer/base/1_2_yosys.v
METAL_HOLD_REPORT   ?= $(FLOW_WORK)/reports/asap7/bfer/metal/hold_cells.rpt
METAL_HOLD_BAD      ?= $(FLOW_WORK)/reports/asap7/bfer/metal/hold_bad_used
METAL_FLOW_OPENROAD  = $(FLOW_OPENROAD) FLOW_VARIANT=metal

# A cell of the plan that is no spare, named in use by the bad case
METAL_HOLD_BAD_CELL ?= eco_outcome_punt

# $(1) log name, $(2) report, $(3) spares in use
define metal_hold_run
$(METAL_FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl \
	  RUN_LOG_NAME_STEM=$(1) \
	  HOLD_DEF=$(abspath $(METAL_HOLD_DEF)) \
	  HOLD_NETLIST=$(abspath $(METAL_HOLD_NETLIST)) \
	  HOLD_REPORT=$(abspath $(2)) \
	  HOLD_CELLS=$(abspath $(2:.rpt=.tsv)) \
	  HOLD_SPARES='$(HOLD_SPARES)' \
	  HOLD_SPARES_USED='$(3)'
endef

.PHONY: metal-hold-buffers metal-hold-buffers-bad-used

metal-hold-buffers:
	[ -n '$(METAL_SPARES_USED)' ] || { echo "metal-hold-buffers: $(METAL_PLAN) names no spare"; exit 1; }
	mkdir -p $(dir $(abspath $(METAL_HOLD_REPORT)))
	$(call metal_hold_run,hold_cells,$(METAL_HOLD_REPORT),$(METAL_SPARES_USED)) > $(METAL_HOLD_REPORT:.rpt=.log) 2>&1 \
	  || { tail -n 20 $(METAL_HOLD_REPORT:.rpt=.log); exit 1; }
	cat $(METAL_HOLD_REPORT)

metal-hold-buffers-bad-used:
	mkdir -p $(METAL_HOLD_BAD)
	status=0; $(call metal_hold_run,hold_cells_bad_used,$(METAL_HOLD_BAD)/hold_cells.rpt,$(METAL_SPARES_USED) $(METAL_HOLD_BAD_CELL)) \
	  > $(METAL_HOLD_BAD)/census.log 2>&1 || status=$$?; \
	grep 'hold_cells: FAIL' $(METAL_HOLD_BAD)/census.log || true; \
	if [ $$status -eq 0 ] || ! grep -qF 'hold_cells: FAIL $(METAL_HOLD_BAD_CELL) in HOLD_SPARES_USED is not a spare' $(METAL_HOLD_BAD)/census.log; then \
	  echo "metal-hold-buffers-bad-used: the census did not fail on $(METAL_HOLD_BAD_CELL) named in use (exit $$status)"; exit 1; fi; \
	echo "metal-hold-buffers-bad-used: the census failed on $(METAL_HOLD_BAD_CELL) named in use, as it must"

# ============================================================================
# Layout pictures
# ============================================================================

# The pictures read the layouts as they stand: a missing DEF stops them, and
# they never start the layout flow. The base pictures of 1.3 and 1.4 go to
# PICTURE_DIR, so that doc/bfer_layout.png stays the README's picture.
PICTURE_DIR = build/pictures
PICTURE_LEF = $(FLOW_HOME)/platforms/asap7/lef

# $(1) flow variant, $(2) DEF, $(3) picture
define layout_picture
test -s $(2) || { echo "pictures: no layout $(2)"; exit 1; }
mkdir -p $(PICTURE_DIR)
QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) FLOW_VARIANT=$(1) run \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=$(basename $(notdir $(3))) \
	  LOG_DIR=$(CURDIR)/$(PICTURE_DIR) \
	  FLOW_DEF=$(2) \
	  FLOW_PICTURE_WIDTH=1000 \
	  FLOW_PICTURE=$(abspath $(3)) > /dev/null \
	  || { tail -n 20 $(PICTURE_DIR)/$(basename $(notdir $(3))).log; exit 1; }
endef

.PHONY: spare-clusters-picture eco-cells-picture

# The spare clusters of release 1.4
spare-clusters-picture:
	$(call layout_picture,spares,$(SPARE_RESULTS)/6_final.def,$(PICTURE_DIR)/spare_layout.png)
	$(PYTHON_EXE) scripts/spare_marks.py $(PICTURE_DIR)/spare_layout.png $(SPARE_RESULTS)/6_final.def \
	  $(SPARE_RESULTS)/spare_cells.txt doc/bfer_spare_clusters.png

# The ECO's cells of release 1.3
eco-cells-picture:
	$(call layout_picture,eco,$(ECO_RESULTS)/6_final.def,$(PICTURE_DIR)/eco_layout.png)
	$(PYTHON_EXE) scripts/eco_marks.py $(PICTURE_DIR)/eco_layout.png $(ECO_RESULTS)/6_final.def \
	  $(ECO_RESULTS)/eco_cells.txt doc/bfer_eco_cells.png

# ==============================================================================
# Metal-only change of release 1.5
# ==============================================================================

METAL_PICTURE_DEF = $(FLOW_WORK)/results/asap7/bfer/metal/6_final.def

# $(1) flow variant, $(2) DEF, $(3) base picture, $(4) picture, $(5) options
define metal_picture
$(call layout_picture,$(1),$(2),$(3))
$(PYTHON_EXE) scripts/metal_marks.py --lef $(PICTURE_LEF) $(5) $(3) $(2) flow/metal_plan.tsv $(4)
endef

.PHONY: metal-picture metal-picture-bad metal-picture-stand-in

# Used spares, new nets and the existing nets joined to the spares
metal-picture:
	$(call metal_picture,metal,$(METAL_PICTURE_DEF),doc/bfer_layout.png,doc/bfer_metal_change.png,--existing)

# The 1.4 nets that the plan's connections name stand in for the new wiring
# on the 1.4 layout, to check the registration of the drawing.
METAL_STAND_IN_NETS = _04102_ net17276 _22120_ _31520_ _21796_ net17754 net19417 eco_net_outcome_proto _23961_

metal-picture-stand-in:
	$(call metal_picture,spares,$(SPARE_RESULTS)/6_final.def,$(PICTURE_DIR)/spare_layout.png,$(PICTURE_DIR)/metal_stand_in.png,$(addprefix --stand-in ,$(METAL_STAND_IN_NETS)))

# The 1.4 layout has the used spares but none of the new nets, so the marks
# must fail on it, naming those nets.
metal-picture-bad:
	$(call layout_picture,spares,$(SPARE_RESULTS)/6_final.def,$(PICTURE_DIR)/spare_layout.png)
	status=0; $(PYTHON_EXE) scripts/metal_marks.py --lef $(PICTURE_LEF) --existing $(PICTURE_DIR)/spare_layout.png \
	  $(SPARE_RESULTS)/6_final.def flow/metal_plan.tsv $(PICTURE_DIR)/metal_bad.png > $(PICTURE_DIR)/metal_bad.txt 2>&1 || status=$$?; \
	cat $(PICTURE_DIR)/metal_bad.txt; \
	if [ $$status -eq 0 ] || ! grep -q 'metal_marks: FAIL .* new nets are not in .*: metal_net_' $(PICTURE_DIR)/metal_bad.txt; then \
	  echo "metal-picture-bad: the marks did not fail on the missing new nets (exit $$status)"; exit 1; fi; \
	echo "metal-picture-bad: the marks failed on the missing new nets, as they must"

# ============================================================================
# Metal-only change: clock wiring, outline and figures
# ============================================================================

# Every clock net keeps its 1.4 wiring but the leaf of the new register
.PHONY: metal-clock-wiring metal-clock-wiring-bad metal-outline metal-outline-bad metal-figures metal-figures-bad
metal-clock-wiring: scripts/clock_wiring.py
	$(CLOCK_WIRING) --base $(SPARE_RESULTS)/6_final.def --eco $(METAL_RESULTS)/6_final.def \
	  --allow $(METAL_LEAF) --report build/metal/clock_wiring/report.txt

# The ECO check's bad case, on a copy of the 1.4 layout
metal-clock-wiring-bad:
	$(MAKE) eco-clock-wiring-bad CLOCK_BASE_DEF=$(SPARE_RESULTS)/6_final.def CLOCK_WIRING_DIR=build/metal/clock_wiring

# Outline and starting utilization of the 1.2 floorplan, and the SLVT share
# of the metal-only netlist
metal-outline: $(ECO_BASE_RESULTS)/2_floorplan.def
	$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/outline_check.tcl \
	  FLOOR_DEF=$(ECO_BASE_RESULTS)/2_floorplan.def \
	  FLOW_NETLIST=$(ECO_BASE_RESULTS)/1_2_yosys.v \
	  FINAL_NETLIST=$(METAL_RESULTS)/6_final.v

metal-outline-bad: $(ECO_BASE_RESULTS)/2_floorplan.def
	mkdir -p build/metal
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(METAL_RESULTS)/6_final.v > build/metal/outline_bad.v
	status=0; $(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/outline_check.tcl \
	  FLOOR_DEF=$(ECO_BASE_RESULTS)/2_floorplan.def \
	  FLOW_NETLIST=$(ECO_BASE_RESULTS)/1_2_yosys.v \
	  FINAL_NETLIST=build/metal/outline_bad.v > build/metal/outline_bad.txt 2>&1 || status=$$?; \
	grep '^outline_check:' build/metal/outline_bad.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^outline_check: FAIL SLVT share' build/metal/outline_bad.txt; then \
	  echo "metal-outline-bad: the outline check did not fail on an all-SLVT netlist (exit $$status)"; exit 1; fi; \
	echo "metal-outline-bad: the outline check failed on the SLVT share, as it must"

# Power at 714 ps within 1% of release 1.4's, and the worst setup and hold
# slack within 0.5 ps of 1.4's at both grades (record R26). The bad case
# takes 1.4's power 2% higher.
METAL_FIGURES_714   = power_mw=133.17:1% setup_slack_ns=54.0:0.5 hold_slack_ns=10.75:0.5
METAL_FIGURES_666   = setup_slack_ns=6.0:0.5 hold_slack_ns=10.75:0.5
METAL_FIGURE_SCALES = --scale setup_slack_ns=1000 --scale hold_slack_ns=1000
METAL_REPORT_714   ?= build/signoff/bfer_metal_eco/report.json
METAL_REPORT_666   ?= build/signoff/bfer_1g5_metal_eco/report.json
metal-figures: scripts/figure_band.py
	status=0; \
	python3 scripts/figure_band.py --report $(METAL_REPORT_714) $(METAL_FIGURE_SCALES) $(METAL_FIGURES_714) || status=1; \
	python3 scripts/figure_band.py --report $(METAL_REPORT_666) $(METAL_FIGURE_SCALES) $(METAL_FIGURES_666) || status=1; \
	exit $$status

metal-figures-bad: scripts/figure_band.py
	mkdir -p build/metal
	status=0; python3 scripts/figure_band.py --report $(METAL_REPORT_714) power_mw=135.83:1% > build/metal/figures_bad.txt || status=$$?; \
	cat build/metal/figures_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^figure_band: FAIL 1 of 1 figures outside their band' build/metal/figures_bad.txt; then \
	  echo "metal-figures-bad: the comparison did not fail on a reference 2% higher (exit $$status)"; exit 1; fi; \
	echo "metal-figures-bad: the comparison failed on a reference 2% higher, as it must"
