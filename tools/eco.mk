# ==============================================================================
# eco.mk : MISS_DROP ECO on the 1.2 database by laypnr
# ==============================================================================

# The 1.2 database is rebuilt by the frozen scripts in FLOW_VARIANT base and
# checked against the DEF of release 1.2 before the ECO reads it. The ECO's
# stages write into a flow variant of their own.
ECO_BASE_RESULTS = $(FLOW_WORK)/results/asap7/bfer/base
ECO_BASE_DIGEST  = de8d5411135822d75bda32f541b7e14b025ba1a6bc9d88805ff57f17466e4a93
ECO_RESULTS      = $(FLOW_WORK)/results/asap7/bfer/eco
ECO_REPORTS      = $(FLOW_WORK)/reports/asap7/bfer/eco
ECO_LOGS         = $(FLOW_WORK)/logs/asap7/bfer/eco
ECO_FLOW_MAKE    = $(FLOW_MAKE) FLOW_VARIANT=eco

include flow/eco_settings.mk

$(eval $(call digest_rule,eco_edit,flow/eco_edit.tcl flow/eco_settings.mk scripts/script_inputs.tcl flow/config.mk constraints/bfer.sdc constraints/bfer_func.sdc))
$(eval $(call digest_rule,eco_route,flow/eco_route.tcl scripts/script_inputs.tcl flow/config.mk))
$(eval $(call digest_rule,eco_final,scripts/eco_splice.py flow/eco_final.tcl scripts/script_inputs.tcl flow/config.mk))

.PHONY: eco-base eco-edit

# The base digest is that of record R22
$(ECO_RESULTS)/base.sha256: $(ECO_BASE_RESULTS)/6_final.def
	mkdir -p $(ECO_RESULTS)
	sha256sum $< | awk '{ print $$1 }' > $@.new
	if [ "$$(cat $@.new)" != "$(ECO_BASE_DIGEST)" ]; then \
	  echo "eco: the rebuilt 1.2 DEF has digest $$(cut -c1-8 $@.new), not $$(echo $(ECO_BASE_DIGEST) | cut -c1-8)"; \
	  rm $@.new; exit 1; fi
	mv $@.new $@
	echo "eco: the rebuilt 1.2 DEF has the digest of release 1.2"

eco-base: $(ECO_RESULTS)/base.sha256

# The leaf that clocks the new register must clock no port register, since
# the port registers stand at the skew bar at 666 ps. CTRL.ENABLE's leaf
# clocks header input registers and must fail.
ECO_LEAF_REGISTER     = u_table_port.read_word[0]$$_DFF_P_
ECO_LEAF_BAD_REGISTER = u_table_port.enable$$_DFFE_PP_
ECO_LEAF_RUN = LEAF_LIBS="$(strip $(FLOW_TRIM_LIBS))" \
	LEAF_NETLIST=$(ECO_BASE_RESULTS)/6_final.v \
	LEAF_SDC=constraints/bfer_func.sdc \
	sta -no_splash -exit scripts/eco_leaf.tcl

$(ECO_RESULTS)/leaf.txt: $(ECO_RESULTS)/base.sha256 scripts/eco_leaf.tcl
	LEAF_REGISTER='$(ECO_LEAF_REGISTER)' $(ECO_LEAF_RUN) > $@.new 2>&1 || { tail -n 5 $@.new; exit 1; }
	grep '^eco_leaf:' $@.new
	mv $@.new $@

.PHONY: eco-leaf eco-leaf-bad
eco-leaf: $(ECO_RESULTS)/leaf.txt

eco-leaf-bad: $(ECO_RESULTS)/base.sha256
	status=0; LEAF_REGISTER='$(ECO_LEAF_BAD_REGISTER)' $(ECO_LEAF_RUN) > $(ECO_RESULTS)/leaf_bad.txt 2>&1 || status=$$?; \
	grep '^eco_leaf:' $(ECO_RESULTS)/leaf_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -q 'port registers$$' $(ECO_RESULTS)/leaf_bad.txt \
	  || grep -q '0 of them port registers' $(ECO_RESULTS)/leaf_bad.txt; then \
	  echo "eco-leaf-bad: the check did not fail on CTRL.ENABLE's leaf (exit $$status)"; exit 1; fi; \
	echo "eco-leaf-bad: the check failed on CTRL.ENABLE's leaf, as it must"

# Netlist edit by query, placement in free sites, scan stitch, clock pin,
# repair of the new nets and fill in the rows used
$(ECO_RESULTS)/5_7_eco_edit.odb: $(ECO_RESULTS)/leaf.txt $(ECO_BASE_RESULTS)/6_final.odb $(call digest,eco_edit) $(FLOW_TRIM_LIBS)
	rm -f $@ $@.new
	mkdir -p $(ECO_REPORTS)
	$(ECO_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_edit.tcl \
	  RUN_LOG_NAME_STEM=5_7_eco_edit \
	  ECO_LIBS="$(strip $(FLOW_TRIM_LIBS))" \
	  ECO_DB_IN=$(ECO_BASE_RESULTS)/6_final.odb \
	  ECO_CHAINS_IN=$(ECO_BASE_RESULTS)/scan_chains.tsv \
	  ECO_SDC=constraints/bfer_func.sdc \
	  ECO_NETS_OUT=$(ECO_RESULTS)/eco_nets.txt \
	  ECO_CELLS_OUT=$(ECO_RESULTS)/eco_cells.txt \
	  ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.tsv \
	  ECO_DB_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(ECO_LOGS)/5_7_eco_edit.log; exit 1; }
	grep -h '^eco_edit:' $(ECO_LOGS)/5_7_eco_edit.log
	mv $@.new $@

eco-edit: $(ECO_RESULTS)/5_7_eco_edit.odb

# The changed nets, routed in a session where every other wire is held
$(ECO_RESULTS)/5_8_eco_route.def: $(ECO_RESULTS)/5_7_eco_edit.odb $(call digest,eco_route)
	rm -f $@ $@.new
	$(ECO_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_8_eco_route \
	  ECO_DB_IN=$< \
	  ECO_NETS=$(ECO_RESULTS)/eco_nets.txt \
	  ECO_CELLS=$(ECO_RESULTS)/eco_cells.txt \
	  ECO_NETS_OUT=$(ECO_RESULTS)/eco_routed_nets.txt \
	  ECO_DRC=$(ECO_REPORTS)/5_8_eco_route_drc.rpt \
	  ECO_DEF_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(ECO_LOGS)/5_8_eco_route.log; exit 1; }
	grep -h '^eco_route:' $(ECO_LOGS)/5_8_eco_route.log
	mv $@.new $@

.PHONY: eco-route eco-route-bad
eco-route: $(ECO_RESULTS)/5_8_eco_route.def

# The routing stage with the changed nets left unrouted, on which it must fail
eco-route-bad: $(ECO_RESULTS)/5_7_eco_edit.odb
	mkdir -p $(ECO_REPORTS)/route_bad
	status=0; $(ECO_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=eco_route_bad \
	  ECO_DB_IN=$< \
	  ECO_NETS=$(ECO_RESULTS)/eco_nets.txt \
	  ECO_CELLS=$(ECO_RESULTS)/eco_cells.txt \
	  ECO_NETS_OUT=$(ECO_REPORTS)/route_bad/nets.txt \
	  ECO_DRC=$(ECO_REPORTS)/route_bad/drc.rpt \
	  ECO_SKIP_ROUTE=1 \
	  ECO_DEF_OUT=$(ECO_REPORTS)/route_bad/route.def > $(ECO_REPORTS)/route_bad/route.log 2>&1 || status=$$?; \
	grep 'eco_route: FAIL' $(ECO_LOGS)/eco_route_bad.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'eco_route: FAIL net .* has no wire after routing' $(ECO_LOGS)/eco_route_bad.log; then \
	  echo "eco-route-bad: the routing stage did not fail on the unrouted nets (exit $$status)"; exit 1; fi; \
	echo "eco-route-bad: the routing stage failed, as it must"

# The layout picture, with the ECO's cells marked in a close-up
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  FLOW_DEF=$< \
	  FLOW_PICTURE_WIDTH=1000 \
	  FLOW_PICTURE=$(CURDIR)/doc/bfer_layout.png
	$(PYTHON_EXE) scripts/eco_marks.py doc/bfer_layout.png $< $(ECO_RESULTS)/eco_cells.txt doc/bfer_eco_cells.png

$(ECO_RESULTS)/%.def: $(ECO_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ /usr/local/bin/laypnr -exit -no_splash -no_init $(FLOW_HOME)/scripts/write_def.tcl

# The routed nets' wiring goes into the placed layout, whose other wires
# are those of 1.2, and the final stage of the stock flow starts from the
# database read from it.
$(ECO_RESULTS)/5_9_eco_final.odb: $(ECO_RESULTS)/5_7_eco_edit.def $(ECO_RESULTS)/5_8_eco_route.def $(call digest,eco_final)
	rm -f $@ $@.new
	python3 scripts/eco_splice.py $(ECO_RESULTS)/5_7_eco_edit.def $(ECO_RESULTS)/5_8_eco_route.def \
	  $(ECO_RESULTS)/eco_routed_nets.txt $(ECO_RESULTS)/5_9_eco_splice.def
	$(ECO_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl \
	  RUN_LOG_NAME_STEM=5_9_eco_final \
	  ECO_DEF_IN=$(ECO_RESULTS)/5_9_eco_splice.def \
	  ECO_DB_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(ECO_LOGS)/5_9_eco_final.log; exit 1; }
	grep -h '^eco_final:' $(ECO_LOGS)/5_9_eco_final.log
	mv $@.new $@

# Reports, final database, DEF, netlist and GDS by the stock final stage,
# which starts from 6_1_fill.odb with 1.2's constraints
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_9_eco_final.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_fill.*
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW_MAKE) do-6_report do-gds > $(ECO_LOGS)/6_eco_finish.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_eco_finish.log; exit 1; }
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.gds && test -s $(ECO_RESULTS)/6_final.v

.PHONY: eco-final
eco-final: $(ECO_RESULTS)/6_final.def

# Outline and starting utilization of the 1.2 floorplan, which the ECO
# keeps, and the SLVT share of the ECO's routed netlist
.PHONY: eco-outline
eco-outline: $(ECO_BASE_RESULTS)/2_floorplan.def $(ECO_RESULTS)/6_final.def
	$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/outline_check.tcl \
	  FLOOR_DEF=$(ECO_BASE_RESULTS)/2_floorplan.def \
	  FLOW_NETLIST=$(ECO_BASE_RESULTS)/1_2_yosys.v \
	  FINAL_NETLIST=$(ECO_RESULTS)/6_final.v

# The same check on a copy of the ECO netlist with every LVT cell named as
# its SLVT twin must fail on the SLVT share
.PHONY: eco-outline-bad
eco-outline-bad: $(ECO_BASE_RESULTS)/2_floorplan.def $(ECO_RESULTS)/6_final.def
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(ECO_RESULTS)/6_final.v > $(ECO_RESULTS)/outline_bad.v
	status=0; $(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/outline_check.tcl \
	  FLOOR_DEF=$(ECO_BASE_RESULTS)/2_floorplan.def \
	  FLOW_NETLIST=$(ECO_BASE_RESULTS)/1_2_yosys.v \
	  FINAL_NETLIST=$(ECO_RESULTS)/outline_bad.v > $(ECO_RESULTS)/outline_bad.txt 2>&1 || status=$$?; \
	grep '^outline_check:' $(ECO_RESULTS)/outline_bad.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^outline_check: FAIL SLVT share' $(ECO_RESULTS)/outline_bad.txt; then \
	  echo "eco-outline-bad: the outline check did not fail on an all-SLVT netlist (exit $$status)"; exit 1; fi; \
	echo "eco-outline-bad: the outline check failed on the SLVT share, as it must"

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
