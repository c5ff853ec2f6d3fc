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
