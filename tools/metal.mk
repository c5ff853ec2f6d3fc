# ==============================================================================
# metal.mk : metal-only change on the 1.4 database by laypnr
# ==============================================================================

# The 1.4 database is rebuilt by its own stages and checked against the DEF
# of release 1.4 before the change rewires its spares in a flow variant of
# its own. No stage here adds, removes, moves or resizes a cell.
METAL_SPARE_DIGEST = 0879fbe45e2589229d52754d650c8f04d8c5d9467f5e1ccb303343faae4abdfa
METAL_PLAN         = flow/metal_plan.tsv
METAL_RESULTS      = $(FLOW_WORK)/results/asap7/bfer/metal
METAL_REPORTS      = $(FLOW_WORK)/reports/asap7/bfer/metal
METAL_LOGS         = $(FLOW_WORK)/logs/asap7/bfer/metal
METAL_FLOW_MAKE    = $(FLOW_MAKE) FLOW_VARIANT=metal

include flow/metal_settings.mk

$(eval $(call digest_rule,metal_edit,flow/metal_edit.tcl $(METAL_PLAN) flow/metal_settings.mk scripts/script_inputs.tcl flow/config.mk constraints/bfer.sdc constraints/bfer_func.sdc))
$(eval $(call digest_rule,metal_route,flow/metal_route.tcl scripts/script_inputs.tcl flow/config.mk))
$(eval $(call digest_rule,metal_final,scripts/eco_splice.py flow/metal_final.tcl scripts/script_inputs.tcl flow/config.mk))
$(eval $(call digest_rule,metal_check,scripts/net_wiring.py))

.PHONY: metal-spares metal-edit metal-route metal-route-bad metal-final metal-wiring metal-wiring-bad

# The 1.4 digest is that of record R26
$(METAL_RESULTS)/spares.sha256: $(SPARE_RESULTS)/6_final.def
	mkdir -p $(METAL_RESULTS)
	sha256sum $< | awk '{ print $$1 }' > $@.new
	if [ "$$(cat $@.new)" != "$(METAL_SPARE_DIGEST)" ]; then \
	  echo "metal: the rebuilt 1.4 DEF has digest $$(cut -c1-8 $@.new), not $$(echo $(METAL_SPARE_DIGEST) | cut -c1-8)"; \
	  rm $@.new; exit 1; fi
	mv $@.new $@
	echo "metal: the rebuilt 1.4 DEF has the digest of release 1.4"

metal-spares: $(METAL_RESULTS)/spares.sha256

# Spares and existing pins rewired by the plan, by query on the 1.4
# database, with every cell in place
$(METAL_RESULTS)/5_7_metal_edit.odb: $(METAL_RESULTS)/spares.sha256 $(SPARE_RESULTS)/6_final.odb $(call digest,metal_edit) $(FLOW_TRIM_LIBS)
	rm -f $@ $@.new
	mkdir -p $(METAL_REPORTS)
	$(METAL_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/metal_edit.tcl \
	  RUN_LOG_NAME_STEM=5_7_metal_edit \
	  METAL_LIBS="$(strip $(FLOW_TRIM_LIBS))" \
	  METAL_DB_IN=$(SPARE_RESULTS)/6_final.odb \
	  METAL_PLAN=$(METAL_PLAN) \
	  METAL_CHAINS_IN=$(SPARE_RESULTS)/scan_chains.tsv \
	  METAL_SDC=constraints/bfer_func.sdc \
	  METAL_NETS_OUT=$(METAL_RESULTS)/metal_nets.txt \
	  METAL_CELLS_OUT=$(METAL_RESULTS)/metal_cells.txt \
	  METAL_CHAINS_OUT=$(METAL_RESULTS)/scan_chains.tsv \
	  METAL_DB_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(METAL_LOGS)/5_7_metal_edit.log; exit 1; }
	grep -h '^metal_edit:' $(METAL_LOGS)/5_7_metal_edit.log
	mv $@.new $@

metal-edit: $(METAL_RESULTS)/5_7_metal_edit.odb

# The changed nets, routed in a session where every other wire is held
METAL_ROUTE_RUN = $(METAL_FLOW_MAKE) run \
	RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl \
	METAL_DB_IN=$(METAL_RESULTS)/5_7_metal_edit.odb \
	METAL_NETS=$(METAL_RESULTS)/metal_nets.txt

$(METAL_RESULTS)/5_8_metal_route.def: $(METAL_RESULTS)/5_7_metal_edit.odb $(call digest,metal_route)
	rm -f $@ $@.new
	$(METAL_ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=5_8_metal_route \
	  METAL_NETS_OUT=$(METAL_RESULTS)/routed_nets.txt \
	  METAL_DRC=$(METAL_REPORTS)/5_8_metal_route_drc.rpt \
	  METAL_DEF_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(METAL_LOGS)/5_8_metal_route.log; exit 1; }
	grep -h '^metal_route:' $(METAL_LOGS)/5_8_metal_route.log
	mv $@.new $@

metal-route: $(METAL_RESULTS)/5_8_metal_route.def

# The routing stage with the changed nets left unrouted must fail
metal-route-bad: $(METAL_RESULTS)/5_7_metal_edit.odb
	mkdir -p $(METAL_REPORTS)/route_bad
	status=0; $(METAL_ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=metal_route_bad \
	  METAL_NETS_OUT=$(METAL_REPORTS)/route_bad/nets.txt \
	  METAL_DRC=$(METAL_REPORTS)/route_bad/drc.rpt \
	  METAL_SKIP_ROUTE=1 \
	  METAL_DEF_OUT=$(METAL_REPORTS)/route_bad/route.def > $(METAL_REPORTS)/route_bad/route.log 2>&1 || status=$$?; \
	grep 'metal_route: FAIL' $(METAL_LOGS)/metal_route_bad.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'metal_route: FAIL net .* has no wire after routing' $(METAL_LOGS)/metal_route_bad.log; then \
	  echo "metal-route-bad: the routing stage did not fail on the unrouted nets (exit $$status)"; exit 1; fi; \
	echo "metal-route-bad: the routing stage failed, as it must"

$(METAL_RESULTS)/%.def: $(METAL_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ /usr/local/bin/laypnr -exit -no_splash -no_init $(FLOW_HOME)/scripts/write_def.tcl

# The changed nets' wiring goes into the edited layout, whose other wires
# are those of 1.4, and the final stage of the stock flow starts from the
# database read from it.
$(METAL_RESULTS)/5_9_metal_final.odb: $(METAL_RESULTS)/5_7_metal_edit.def $(METAL_RESULTS)/5_8_metal_route.def $(call digest,metal_final)
	rm -f $@ $@.new
	python3 scripts/eco_splice.py $(METAL_RESULTS)/5_7_metal_edit.def $(METAL_RESULTS)/5_8_metal_route.def \
	  $(METAL_RESULTS)/routed_nets.txt $(METAL_RESULTS)/5_9_metal_splice.def
	$(METAL_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/metal_final.tcl \
	  RUN_LOG_NAME_STEM=5_9_metal_final \
	  METAL_DEF_IN=$(METAL_RESULTS)/5_9_metal_splice.def \
	  METAL_DB_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(METAL_LOGS)/5_9_metal_final.log; exit 1; }
	grep -h '^metal_final:' $(METAL_LOGS)/5_9_metal_final.log
	mv $@.new $@

# Reports, final database, DEF, netlist and GDS by the stock final stage,
# which starts from 6_1_fill.odb with 1.4's constraints. The result stands
# only if every cell and every untouched net is as in 1.4.
METAL_WIRING = python3 scripts/net_wiring.py --base $(SPARE_RESULTS)/6_final.def --changed $(METAL_RESULTS)/metal_nets.txt

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/5_9_metal_final.odb $(call digest,metal_check)
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_RESULTS)/6_1_fill.*
	cp $< $(METAL_RESULTS)/6_1_fill.odb
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW_MAKE) do-6_report do-gds > $(METAL_LOGS)/6_metal_finish.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/6_metal_finish.log; exit 1; }
	test -s $(METAL_RESULTS)/6_final.def && test -s $(METAL_RESULTS)/6_final.gds && test -s $(METAL_RESULTS)/6_final.v
	$(METAL_WIRING) --new $@ --report $(METAL_REPORTS)/net_wiring.txt || { rm -f $@; exit 1; }

metal-final: $(METAL_RESULTS)/6_final.def

metal-wiring: scripts/net_wiring.py
	$(METAL_WIRING) --new $(METAL_RESULTS)/6_final.def --report $(METAL_REPORTS)/net_wiring.txt

# A copy of the metal-only layout with one via of an untouched net moved by
# one track, on which the comparison must fail on that net alone
metal-wiring-bad: scripts/net_wiring.py
	mkdir -p $(METAL_REPORTS)/wiring_bad
	awk -v changed=$(METAL_RESULTS)/metal_nets.txt -v found=$(METAL_REPORTS)/wiring_bad/net.txt ' \
	  BEGIN { while ((getline line < changed) > 0) { split(line, word, "\t"); listed[word[2]] = 1 } } \
	  /^NETS / { wiring = 1 } \
	  wiring && $$1 == "-" { net = $$2 } \
	  wiring && !moved && !(net in listed) && net !~ /^clknet_/ && $$1 == "NEW" && $$2 == "M3" && $$3 == "(" && $$8 == "*" { \
	    $$4 += 36; $$0 = "      " $$0; moved = net; print net > found } \
	  { print }' $(METAL_RESULTS)/6_final.def > $(METAL_REPORTS)/wiring_bad/bad.def
	[ -s $(METAL_REPORTS)/wiring_bad/net.txt ] || { echo "metal-wiring-bad: no untouched M3 segment to move"; exit 1; }
	status=0; $(METAL_WIRING) --new $(METAL_REPORTS)/wiring_bad/bad.def --report $(METAL_REPORTS)/wiring_bad/report.txt > /dev/null || status=$$?; \
	cat $(METAL_REPORTS)/wiring_bad/report.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^net_wiring:   net $$(cat $(METAL_REPORTS)/wiring_bad/net.txt)$$" $(METAL_REPORTS)/wiring_bad/report.txt \
	  || ! grep -q '^net_wiring: FAIL 1 rules (untouched)' $(METAL_REPORTS)/wiring_bad/report.txt; then \
	  echo "metal-wiring-bad: the comparison did not fail on the moved segment of $$(cat $(METAL_REPORTS)/wiring_bad/net.txt) (exit $$status)"; exit 1; fi; \
	echo "metal-wiring-bad: the comparison failed on $$(cat $(METAL_REPORTS)/wiring_bad/net.txt), as it must"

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
