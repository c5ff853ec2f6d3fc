# ==============================================================================
# spares.mk : spare clusters on the 1.3 database by laypnr
# ==============================================================================

# The 1.3 database is rebuilt by its own stages and checked against the DEF
# of release 1.3 before the spares are added in a flow variant of their own.
SPARE_ECO_DIGEST = 693dd556cc8fe926e4a4abd725227cac6fe3fcc001229989aaf53a0891d3f3bc
SPARE_RESULTS    = $(FLOW_WORK)/results/asap7/bfer/spares
SPARE_REPORTS    = $(FLOW_WORK)/reports/asap7/bfer/spares
SPARE_LOGS       = $(FLOW_WORK)/logs/asap7/bfer/spares
SPARE_FLOW_MAKE  = $(FLOW_MAKE) FLOW_VARIANT=spares

include flow/spare_settings.mk

$(eval $(call digest_rule,spare_plan,scripts/spare_plan.py scripts/clock_wiring.py flow/spare_mix.tsv flow/spare_settings.mk))
$(eval $(call digest_rule,spare_edit,flow/spare_edit.tcl scripts/script_inputs.tcl flow/config.mk))
$(eval $(call digest_rule,spare_route,flow/spare_route.tcl scripts/script_inputs.tcl flow/config.mk))
$(eval $(call digest_rule,spare_final,scripts/eco_splice.py flow/spare_final.tcl scripts/script_inputs.tcl flow/config.mk))

.PHONY: spare-eco spare-plan spare-edit spare-route spare-route-bad spare-route-clock-bad spare-final

# The 1.3 digest is that of record R24
$(SPARE_RESULTS)/eco.sha256: $(ECO_RESULTS)/6_final.def
	mkdir -p $(SPARE_RESULTS)
	sha256sum $< | awk '{ print $$1 }' > $@.new
	if [ "$$(cat $@.new)" != "$(SPARE_ECO_DIGEST)" ]; then \
	  echo "spares: the rebuilt 1.3 DEF has digest $$(cut -c1-8 $@.new), not $$(echo $(SPARE_ECO_DIGEST) | cut -c1-8)"; \
	  rm $@.new; exit 1; fi
	mv $@.new $@
	echo "spares: the rebuilt 1.3 DEF has the digest of release 1.3"

spare-eco: $(SPARE_RESULTS)/eco.sha256

# Sites of the clusters, chosen from the 1.3 DEF
$(SPARE_RESULTS)/spare_plan.tsv: $(SPARE_RESULTS)/eco.sha256 $(call digest,spare_plan)
	python3 scripts/spare_plan.py \
	  --def $(ECO_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef \
	  --mix flow/spare_mix.tsv \
	  --area-um2 $(SPARE_CELL_AREA_UM2) \
	  --share $(SPARE_SHARE_PERCENT) \
	  --distance-um $(SPARE_DISTANCE_UM) \
	  --control-distance-um $(SPARE_CONTROL_DISTANCE_UM) \
	  --control '$(SPARE_CONTROL_MODULES)' \
	  --spacing-um $(SPARE_SPACING_UM) \
	  --branch $(SPARE_BRANCH) \
	  --clock-nets $(SPARE_RESULTS)/clock_nets.txt \
	  --report $(SPARE_RESULTS)/spare_plan.txt \
	  --out $@.new
	mv $@.new $@

spare-plan: $(SPARE_RESULTS)/spare_plan.tsv

# Spares in free sites with every 1.3 cell in place, their ties, and fill
# in the rows that they use
$(SPARE_RESULTS)/5_7_spare_edit.odb: $(SPARE_RESULTS)/spare_plan.tsv $(ECO_RESULTS)/6_final.odb $(call digest,spare_edit)
	rm -f $@ $@.new
	mkdir -p $(SPARE_REPORTS)
	$(SPARE_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/spare_edit.tcl \
	  RUN_LOG_NAME_STEM=5_7_spare_edit \
	  SPARE_DB_IN=$(ECO_RESULTS)/6_final.odb \
	  SPARE_PLAN=$(SPARE_RESULTS)/spare_plan.tsv \
	  SPARE_NETS_OUT=$(SPARE_RESULTS)/tie_nets.txt \
	  SPARE_CELLS_OUT=$(SPARE_RESULTS)/spare_cells.txt \
	  SPARE_DB_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(SPARE_LOGS)/5_7_spare_edit.log; exit 1; }
	grep -h '^spare_edit: [0-9]' $(SPARE_LOGS)/5_7_spare_edit.log
	cp $(ECO_RESULTS)/scan_chains.tsv $(SPARE_RESULTS)/scan_chains.tsv
	mv $@.new $@

spare-edit: $(SPARE_RESULTS)/5_7_spare_edit.odb

# The edit stage without the supply rules must fail on the new cells'
# supply pins
.PHONY: spare-edit-supply-bad
spare-edit-supply-bad: $(SPARE_RESULTS)/spare_plan.tsv $(ECO_RESULTS)/6_final.odb
	mkdir -p $(SPARE_REPORTS)/edit_supply_bad
	status=0; $(SPARE_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/spare_edit.tcl \
	  RUN_LOG_NAME_STEM=spare_edit_supply_bad \
	  SPARE_DB_IN=$(ECO_RESULTS)/6_final.odb \
	  SPARE_PLAN=$(SPARE_RESULTS)/spare_plan.tsv \
	  SPARE_NETS_OUT=$(SPARE_REPORTS)/edit_supply_bad/tie_nets.txt \
	  SPARE_CELLS_OUT=$(SPARE_REPORTS)/edit_supply_bad/spare_cells.txt \
	  SPARE_SKIP_SUPPLY_RULES=1 \
	  SPARE_DB_OUT=$(SPARE_REPORTS)/edit_supply_bad/edit.odb > $(SPARE_REPORTS)/edit_supply_bad/edit.log 2>&1 || status=$$?; \
	grep 'spare_edit: FAIL' $(SPARE_LOGS)/spare_edit_supply_bad.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'spare_edit: FAIL spare_.*/VDD is on no supply net' $(SPARE_LOGS)/spare_edit_supply_bad.log; then \
	  echo "spare-edit-supply-bad: the edit stage did not fail on the unjoined supply pins (exit $$status)"; exit 1; fi; \
	echo "spare-edit-supply-bad: the edit stage failed on the unjoined supply pins, as it must"

# Tie nets routed in a session where every other wire is held
SPARE_ROUTE_RUN = $(SPARE_FLOW_MAKE) run \
	RUN_SCRIPT=$(CURDIR)/flow/spare_route.tcl \
	SPARE_DB_IN=$(SPARE_RESULTS)/5_7_spare_edit.odb \
	SPARE_NETS=$(SPARE_RESULTS)/tie_nets.txt \
	SPARE_CLOCK_NETS=$(SPARE_RESULTS)/clock_nets.txt

$(SPARE_RESULTS)/5_8_spare_route.def: $(SPARE_RESULTS)/5_7_spare_edit.odb $(call digest,spare_route)
	rm -f $@ $@.new
	$(SPARE_ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=5_8_spare_route \
	  SPARE_CELLS=$(SPARE_RESULTS)/spare_cells.txt \
	  SPARE_NETS_OUT=$(SPARE_RESULTS)/routed_nets.txt \
	  SPARE_CROSSING_OUT=$(SPARE_RESULTS)/crossing_nets.txt \
	  SPARE_DRC=$(SPARE_REPORTS)/5_8_spare_route_drc.rpt \
	  SPARE_DEF_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(SPARE_LOGS)/5_8_spare_route.log; exit 1; }
	grep -h '^spare_route:' $(SPARE_LOGS)/5_8_spare_route.log | cut -c1-200
	mv $@.new $@

spare-route: $(SPARE_RESULTS)/5_8_spare_route.def

# The routing stage with the tie nets left unrouted must fail
spare-route-bad: $(SPARE_RESULTS)/5_7_spare_edit.odb
	mkdir -p $(SPARE_REPORTS)/route_bad
	status=0; $(SPARE_ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=spare_route_bad \
	  SPARE_CELLS=$(SPARE_RESULTS)/spare_cells.txt \
	  SPARE_NETS_OUT=$(SPARE_REPORTS)/route_bad/nets.txt \
	  SPARE_CROSSING_OUT=$(SPARE_REPORTS)/route_bad/crossing.txt \
	  SPARE_DRC=$(SPARE_REPORTS)/route_bad/drc.rpt \
	  SPARE_SKIP_ROUTE=1 \
	  SPARE_DEF_OUT=$(SPARE_REPORTS)/route_bad/route.def > $(SPARE_REPORTS)/route_bad/route.log 2>&1 || status=$$?; \
	grep 'spare_route: FAIL' $(SPARE_LOGS)/spare_route_bad.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'spare_route: FAIL net .* has no wire after routing' $(SPARE_LOGS)/spare_route_bad.log; then \
	  echo "spare-route-bad: the routing stage did not fail on the unrouted tie nets (exit $$status)"; exit 1; fi; \
	echo "spare-route-bad: the routing stage failed, as it must"

# The routing stage told that a clock sink stands among the spares must
# stop on the clock net over it rather than route that net again
SPARE_CLOCK_BAD_CELL = u_table_port.enable$$_DFFE_PP_
spare-route-clock-bad: $(SPARE_RESULTS)/5_7_spare_edit.odb
	mkdir -p $(SPARE_REPORTS)/route_clock_bad
	{ cat $(SPARE_RESULTS)/spare_cells.txt; echo 'added $(SPARE_CLOCK_BAD_CELL) SDFHx1_ASAP7_75t_L 0 0'; } \
	  > $(SPARE_REPORTS)/route_clock_bad/cells.txt
	status=0; $(SPARE_ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=spare_route_clock_bad \
	  SPARE_CELLS=$(SPARE_REPORTS)/route_clock_bad/cells.txt \
	  SPARE_NETS_OUT=$(SPARE_REPORTS)/route_clock_bad/nets.txt \
	  SPARE_CROSSING_OUT=$(SPARE_REPORTS)/route_clock_bad/crossing.txt \
	  SPARE_DRC=$(SPARE_REPORTS)/route_clock_bad/drc.rpt \
	  SPARE_SKIP_ROUTE=1 \
	  SPARE_DEF_OUT=$(SPARE_REPORTS)/route_clock_bad/route.def > $(SPARE_REPORTS)/route_clock_bad/route.log 2>&1 || status=$$?; \
	grep 'spare_route: FAIL' $(SPARE_LOGS)/spare_route_clock_bad.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'spare_route: FAIL clock net .* crosses spare $(SPARE_CLOCK_BAD_CELL)' $(SPARE_LOGS)/spare_route_clock_bad.log; then \
	  echo "spare-route-clock-bad: the routing stage did not stop on the clock net (exit $$status)"; exit 1; fi; \
	echo "spare-route-clock-bad: the routing stage stopped on the clock net, as it must"

$(SPARE_RESULTS)/%.def: $(SPARE_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ /usr/local/bin/laypnr -exit -no_splash -no_init $(FLOW_HOME)/scripts/write_def.tcl

# The tie nets' wiring goes into the placed layout, whose other wires are
# those of 1.3, and the final stage of the stock flow starts from the
# database read from it.
$(SPARE_RESULTS)/5_9_spare_final.odb: $(SPARE_RESULTS)/5_7_spare_edit.def $(SPARE_RESULTS)/5_8_spare_route.def $(call digest,spare_final)
	rm -f $@ $@.new
	python3 scripts/eco_splice.py $(SPARE_RESULTS)/5_7_spare_edit.def $(SPARE_RESULTS)/5_8_spare_route.def \
	  $(SPARE_RESULTS)/routed_nets.txt $(SPARE_RESULTS)/5_9_spare_splice.def
	$(SPARE_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/spare_final.tcl \
	  RUN_LOG_NAME_STEM=5_9_spare_final \
	  SPARE_DEF_IN=$(SPARE_RESULTS)/5_9_spare_splice.def \
	  SPARE_DB_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(SPARE_LOGS)/5_9_spare_final.log; exit 1; }
	grep -h '^spare_final:' $(SPARE_LOGS)/5_9_spare_final.log
	mv $@.new $@

# Reports, final database, DEF, netlist and GDS by the stock final stage,
# which starts from 6_1_fill.odb with 1.3's constraints
$(SPARE_RESULTS)/6_final.def: $(SPARE_RESULTS)/5_9_spare_final.odb
	rm -f $(SPARE_RESULTS)/6_final.* $(SPARE_RESULTS)/6_1_fill.*
	cp $< $(SPARE_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_final.sdc
	$(SPARE_FLOW_MAKE) do-6_report do-gds > $(SPARE_LOGS)/6_spare_finish.log 2>&1 \
	  || { tail -n 20 $(SPARE_LOGS)/6_spare_finish.log; exit 1; }
	test -s $(SPARE_RESULTS)/6_final.def && test -s $(SPARE_RESULTS)/6_final.gds && test -s $(SPARE_RESULTS)/6_final.v

spare-final: $(SPARE_RESULTS)/6_final.def

# The layout picture, with the spare clusters marked
.PHONY: spare-picture
spare-picture: $(SPARE_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) FLOW_VARIANT=spares run \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  FLOW_DEF=$< \
	  FLOW_PICTURE_WIDTH=1000 \
	  FLOW_PICTURE=$(CURDIR)/doc/bfer_layout.png
	$(PYTHON_EXE) scripts/spare_marks.py doc/bfer_layout.png $< $(SPARE_RESULTS)/spare_cells.txt doc/bfer_spare_clusters.png

# Outline and starting utilization of the 1.2 floorplan, which the spares
# keep, and the SLVT share of the spare netlist
.PHONY: spare-outline spare-outline-bad
spare-outline: $(ECO_BASE_RESULTS)/2_floorplan.def $(SPARE_RESULTS)/6_final.def
	$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/outline_check.tcl \
	  FLOOR_DEF=$(ECO_BASE_RESULTS)/2_floorplan.def \
	  FLOW_NETLIST=$(ECO_BASE_RESULTS)/1_2_yosys.v \
	  FINAL_NETLIST=$(SPARE_RESULTS)/6_final.v

# The same check on a copy of the spare netlist with every LVT cell named
# as its SLVT twin must fail on the SLVT share
spare-outline-bad: $(ECO_BASE_RESULTS)/2_floorplan.def $(SPARE_RESULTS)/6_final.def
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(SPARE_RESULTS)/6_final.v > $(SPARE_RESULTS)/outline_bad.v
	status=0; $(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/outline_check.tcl \
	  FLOOR_DEF=$(ECO_BASE_RESULTS)/2_floorplan.def \
	  FLOW_NETLIST=$(ECO_BASE_RESULTS)/1_2_yosys.v \
	  FINAL_NETLIST=$(SPARE_RESULTS)/outline_bad.v > $(SPARE_RESULTS)/outline_bad.txt 2>&1 || status=$$?; \
	grep '^outline_check:' $(SPARE_RESULTS)/outline_bad.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^outline_check: FAIL SLVT share' $(SPARE_RESULTS)/outline_bad.txt; then \
	  echo "spare-outline-bad: the outline check did not fail on an all-SLVT netlist (exit $$status)"; exit 1; fi; \
	echo "spare-outline-bad: the outline check failed on the SLVT share, as it must"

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
