# ==============================================================================
# flow.mk : place and route by the stock flow on laypnr
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_NETLIST ?= $(CURDIR)/build/synth/bfer.v
FLOW_SDC     ?= $(CURDIR)/build/synth/bfer.sdc
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/bfer/$(FLOW_VARIANT)

# The netlist comes from gatesyn, so the flow's own synthesis outputs are
# marked as made (-o), or make would run every stage again on each call.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	SDC_FILE=$(FLOW_SDC) \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

# The check and the picture run in OpenROAD, which reads the layout as DEF.
FLOW_OPENROAD = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	SDC_FILE=$(FLOW_SDC) \
	OPENROAD_EXE=$(shell command -v openroad)

.PHONY: flow-netlist flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-check flow-picture
.PHONY: flow-picture-final flow-picture-doc flow-trunk flow-skew flow-outline flow-hold-buffers

# A new netlist or SDC drops the stages built from the old one.
flow-netlist:
	mkdir -p $(FLOW_RESULTS)
	if ! cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || ! cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; then \
	  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc; \
	fi

flow-floorplan: flow-netlist
	$(FLOW_MAKE) floorplan

flow-place: flow-netlist
	$(FLOW_MAKE) place

flow-cts: flow-netlist
	$(FLOW_MAKE) cts

flow-grt: flow-netlist
	$(FLOW_MAKE) grt

flow-route: flow-netlist
	$(FLOW_MAKE) route

# The final stage writes 6_final.def, which sign-off and OpenROAD read, and
# KLayout merges the GDS from it. The hold ECO stands between routing and
# the final stage: it writes the database that the stock flow would copy
# from the routed one, and the final stage starts from it.
flow-final: flow-netlist
	$(FLOW_MAKE) route
	$(MAKE) flow-eco
	$(FLOW_MAKE) finish

# Hold ECO on the routed layout, one sign-off mode a session at the fast
# corner alone, shift mode first (tools/hold_eco.tcl). Each session reads
# the parasitics that sign-off's extractor gives its input layout. The ECO
# runs again when the content of its scripts or constraints changes.
FLOW_ECO_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(KIT_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_FF.lib)) \
                $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_2048x39,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
FLOW_ECO_LOGS = $(FLOW_WORK)/logs/asap7/bfer/$(FLOW_VARIANT)

# Delay cells on paths that are late at SS_eol come off first, in a session
# of that corner alone (tools/hold_trim.tcl), which lists the nets of those
# paths for the ECO to leave alone.
FLOW_TRIM_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(KIT_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_SS_eol.lib)) \
                 $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_2048x39,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
FLOW_TRIM_NETS = $(FLOW_RESULTS)/late_nets.txt

$(FLOW_RESULTS)/5_4_eco_trim.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_rcx.spef $(call digest,eco) $(FLOW_TRIM_LIBS)
	rm -f $@ $@.new
	$(FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/tools/hold_trim.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_trim \
	  TRIM_LIBS="$(strip $(FLOW_TRIM_LIBS))" \
	  TRIM_DB_IN=$(FLOW_RESULTS)/5_route.odb \
	  TRIM_SPEF=$(FLOW_RESULTS)/5_route_rcx.spef \
	  TRIM_SDC=constraints/bfer_func.sdc \
	  TRIM_NETS=$(FLOW_TRIM_NETS) \
	  TRIM_DRC=$(FLOW_WORK)/reports/asap7/bfer/$(FLOW_VARIANT)/5_4_eco_trim_drc.rpt \
	  TRIM_DB_OUT=$@.new > /dev/null \
	  || { tail -n 20 $(FLOW_ECO_LOGS)/5_4_eco_trim.log; exit 1; }
	grep -h -A1 '^hold_trim:' $(FLOW_ECO_LOGS)/5_4_eco_trim.log
	mv $@.new $@

# $(1) input stage, $(2) output database, $(3) mode, $(4) log name
define flow_eco_rule
$(2): $(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1)_rcx.spef $(call digest,eco) $(FLOW_ECO_LIBS)
	rm -f $$@ $$@.new
	$(FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/tools/hold_eco.tcl \
	  RUN_LOG_NAME_STEM=$(4) \
	  ECO_LIBS="$(strip $(FLOW_ECO_LIBS))" \
	  ECO_DB_IN=$(FLOW_RESULTS)/$(1).odb \
	  ECO_SPEF=$(FLOW_RESULTS)/$(1)_rcx.spef \
	  ECO_SDC=constraints/bfer_$(3).sdc \
	  ECO_KEEP_NETS=$(FLOW_TRIM_NETS) \
	  ECO_DRC=$(FLOW_WORK)/reports/asap7/bfer/$(FLOW_VARIANT)/$(4)_drc.rpt \
	  ECO_DB_OUT=$$@.new > /dev/null \
	  || { tail -n 20 $(FLOW_ECO_LOGS)/$(4).log; exit 1; }
	grep -h -A1 '^hold_eco:' $(FLOW_ECO_LOGS)/$(4).log
	mv $$@.new $$@
endef
$(eval $(call flow_eco_rule,5_4_eco_trim,$(FLOW_RESULTS)/5_5_eco_shift.odb,shift,5_5_eco_shift))
$(eval $(call flow_eco_rule,5_5_eco_shift,$(FLOW_RESULTS)/6_1_fill.odb,func,5_6_eco_func))
.SECONDARY: $(foreach stage,5_route 5_4_eco_trim 5_5_eco_shift,$(FLOW_RESULTS)/$(stage).def $(FLOW_RESULTS)/$(stage)_rcx.spef)

.PHONY: flow-eco flow-eco-bad
flow-eco: $(FLOW_RESULTS)/6_1_fill.odb

# The shift-mode ECO with the changed nets left unrouted, on which the stage
# must fail.
FLOW_ECO_BAD = $(FLOW_WORK)/reports/asap7/bfer/$(FLOW_VARIANT)/eco_bad

flow-eco-bad: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_rcx.spef
	mkdir -p $(FLOW_ECO_BAD)
	status=0; $(FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/tools/hold_eco.tcl \
	  RUN_LOG_NAME_STEM=eco_bad \
	  ECO_LIBS="$(strip $(FLOW_ECO_LIBS))" \
	  ECO_DB_IN=$(FLOW_RESULTS)/5_route.odb \
	  ECO_SPEF=$(FLOW_RESULTS)/5_route_rcx.spef \
	  ECO_SDC=constraints/bfer_shift.sdc \
	  ECO_DRC=$(FLOW_ECO_BAD)/drc.rpt \
	  ECO_SKIP_ROUTE=1 \
	  ECO_DB_OUT=$(FLOW_ECO_BAD)/eco.odb > $(FLOW_ECO_BAD)/eco.log 2>&1 || status=$$?; \
	grep 'hold_eco: FAIL' $(FLOW_ECO_LOGS)/eco_bad.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'hold_eco: FAIL net .* has no wire after routing' $(FLOW_ECO_LOGS)/eco_bad.log; then \
	  echo "flow-eco-bad: the ECO did not fail on the unrouted nets (exit $$status)"; exit 1; fi; \
	echo "flow-eco-bad: the ECO failed, as it must"

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ /usr/local/bin/laypnr -exit -no_splash -no_init $(FLOW_HOME)/scripts/write_def.tcl

# Parasitics by the extractor that sign-off uses, for the hold ECO, the
# hand-off views and the final timing, since the router's own extraction
# reads about 7% more wire capacitance and up to 4 ps more hold slack on
# long nets.
$(FLOW_RESULTS)/%_rcx.spef: $(FLOW_RESULTS)/%.def
	$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/flow/extract_spef.tcl \
	  FLOW_DEF=$< \
	  FLOW_SPEF=$@.new > $(FLOW_RESULTS)/extract_spef_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_RESULTS)/extract_spef_$*.log; exit 1; }
	mv $@.new $@

.PHONY: flow-spef
flow-spef: $(FLOW_RESULTS)/6_final_rcx.spef

# Cells added for hold after synthesis, by cause. HOLD_DEF and HOLD_NETLIST
# take another layout and the netlist it was built from. Cells whose names
# match HOLD_SPARES (a glob) are spares, counted in a row of their own.
HOLD_DEF     ?= $(FLOW_RESULTS)/6_final.def
HOLD_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
HOLD_REPORT  ?= $(FLOW_WORK)/reports/asap7/bfer/$(FLOW_VARIANT)/hold_cells.rpt
HOLD_SPARES  ?= spare_*

flow-hold-buffers: $(HOLD_DEF) $(HOLD_NETLIST)
	mkdir -p $(dir $(abspath $(HOLD_REPORT)))
	$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl \
	  RUN_LOG_NAME_STEM=hold_cells \
	  HOLD_DEF=$(abspath $(HOLD_DEF)) \
	  HOLD_NETLIST=$(abspath $(HOLD_NETLIST)) \
	  HOLD_REPORT=$(abspath $(HOLD_REPORT)) \
	  HOLD_CELLS=$(abspath $(HOLD_REPORT:.rpt=.tsv)) \
	  HOLD_SPARES='$(HOLD_SPARES)' > /dev/null \
	  || { tail -n 20 $(FLOW_WORK)/logs/asap7/bfer/$(FLOW_VARIANT)/hold_cells.log; exit 1; }
	cat $(HOLD_REPORT)

# The routed netlist stands in for the synthesized one. Only fillers and taps
# are then added, and the census must fail.
HOLD_BAD = $(FLOW_WORK)/reports/asap7/bfer/$(FLOW_VARIANT)/hold_bad

.PHONY: flow-hold-buffers-bad
flow-hold-buffers-bad: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v
	mkdir -p $(HOLD_BAD)
	status=0; $(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl \
	  RUN_LOG_NAME_STEM=hold_cells_bad \
	  HOLD_DEF=$(FLOW_RESULTS)/6_final.def \
	  HOLD_NETLIST=$(FLOW_RESULTS)/6_final.v \
	  HOLD_REPORT=$(HOLD_BAD)/hold_cells.rpt \
	  HOLD_CELLS=$(HOLD_BAD)/hold_cells.tsv \
	  HOLD_SPARES='$(HOLD_SPARES)' > $(HOLD_BAD)/census.log 2>&1 || status=$$?; \
	grep 'hold_cells: FAIL' $(HOLD_BAD)/census.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'hold_cells: FAIL no cell added for hold was found' $(HOLD_BAD)/census.log; then \
	  echo "flow-hold-buffers-bad: the census did not fail on the routed netlist (exit $$status)"; exit 1; fi; \
	echo "flow-hold-buffers-bad: the census failed, as it must"

# The census of a spare layout once as it is and once with a spare pattern
# that matches nothing. The second must count as hold exactly the spare
# inverters, buffers and delay cells that the first listed apart.
# Instance names hold no space, so the second pattern can never match.
HOLD_BAD_SPARES = $(FLOW_WORK)/reports/asap7/bfer/$(FLOW_VARIANT)/hold_bad_spares

# $(1) run name, $(2) spare pattern
define hold_census_run
$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl \
	  RUN_LOG_NAME_STEM=hold_cells_$(1) \
	  HOLD_DEF=$(abspath $(HOLD_DEF)) \
	  HOLD_NETLIST=$(abspath $(HOLD_NETLIST)) \
	  HOLD_REPORT=$(HOLD_BAD_SPARES)/$(1).rpt \
	  HOLD_CELLS=$(HOLD_BAD_SPARES)/$(1).tsv \
	  HOLD_SPARES='$(2)' > $(HOLD_BAD_SPARES)/$(1).log 2>&1 \
	  || { tail -n 20 $(HOLD_BAD_SPARES)/$(1).log; echo "flow-hold-buffers-bad-spares: the census did not run ($(1))"; exit 1; }
endef

.PHONY: flow-hold-buffers-bad-spares
flow-hold-buffers-bad-spares: $(HOLD_DEF) $(HOLD_NETLIST)
	rm -rf $(HOLD_BAD_SPARES)
	mkdir -p $(HOLD_BAD_SPARES)
	$(call hold_census_run,spares,$(HOLD_SPARES))
	$(call hold_census_run,unmatched,no spare)
	spares=$$(awk '$$1 == "spare" && $$2 == "no" { print $$3 }' $(HOLD_BAD_SPARES)/spares.rpt); \
	single=$$(awk '$$1 == "spare" && $$2 == "master" { table = 1; next } \
	  table && NF == 0 { table = 0 } \
	  table && $$1 ~ /^(INV|BUF|HB)/ { sum += $$2 } END { print sum + 0 }' $(HOLD_BAD_SPARES)/spares.rpt); \
	before=$$(awk '$$1 == "total" && NF == 3 { print $$2 }' $(HOLD_BAD_SPARES)/spares.rpt); \
	after=$$(awk '$$1 == "total" && NF == 3 { print $$2 }' $(HOLD_BAD_SPARES)/unmatched.rpt); \
	left=$$(awk '$$1 == "spare" && $$2 == "no" { print $$3 }' $(HOLD_BAD_SPARES)/unmatched.rpt); \
	echo "spare cells $$spares, of them $$single inverters, buffers and delay cells"; \
	echo "hold cells $$before with the spare pattern, $$after without"; \
	if [ -z "$$spares" ] || [ -z "$$left" ] || [ -z "$$before" ] || [ -z "$$after" ]; then \
	  echo "flow-hold-buffers-bad-spares: a census report lacks its spare row or hold total"; exit 1; fi; \
	if [ "$$left" -ne 0 ]; then \
	  echo "flow-hold-buffers-bad-spares: the census kept $$left spare cells apart under a pattern that matches nothing"; exit 1; fi; \
	if [ "$$spares" -eq 0 ] || [ "$$single" -eq 0 ]; then \
	  echo "flow-hold-buffers-bad-spares: $(HOLD_DEF) holds no spare inverter, buffer or delay cell named $(HOLD_SPARES)"; exit 1; fi; \
	if [ $$((after - before)) -ne "$$single" ]; then \
	  echo "flow-hold-buffers-bad-spares: without the spare pattern the hold count rose by $$((after - before)), not $$single"; exit 1; fi; \
	echo "flow-hold-buffers-bad-spares: without the spare pattern the $$single spare cells count as hold, as they must"

flow-check: $(FLOW_RESULTS)/3_place.def
	$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
	  FLOW_DEF=$< \
	  FLOW_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	  FLOW_SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains_place.tsv

flow-picture: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  FLOW_DEF=$< \
	  FLOW_PICTURE=$(FLOW_WORK)/bfer_$(FLOW_VARIANT)_place.png

# Functional setup slack of a saved stage at SS_eol, for the pending check
$(FLOW_RESULTS)/place_timing.txt: $(FLOW_RESULTS)/3_place.odb $(KIT_STAMP)
	STAGE_DB=$< STAGE_CTS=0 STAGE_OUT=$@ /usr/local/bin/laypnr -exit tools/stage_timing.tcl > $(FLOW_RESULTS)/place_timing.log 2>&1 \
		|| { tail -n 20 $(FLOW_RESULTS)/place_timing.log; exit 1; }

.PHONY: flow-place-timing
flow-place-timing: $(FLOW_RESULTS)/place_timing.txt

flow-picture-final: $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  FLOW_DEF=$< \
	  FLOW_PICTURE=$(FLOW_WORK)/bfer_$(FLOW_VARIANT)_final.png

# The small picture of the routed block that the README shows
flow-picture-doc: $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  FLOW_DEF=$< \
	  FLOW_PICTURE_WIDTH=1000 \
	  FLOW_PICTURE=$(CURDIR)/doc/bfer_layout.png

# ==============================================================================
# Reports of the routed layout
# ==============================================================================

FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/bfer/$(FLOW_VARIANT)

flow-trunk: $(FLOW_RESULTS)/6_final.def
	$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/clock_trunk_report.tcl \
	  FLOW_DEF=$< \
	  TRUNK_REPORT=$(FLOW_REPORTS)/clock_trunk.rpt

flow-skew: $(FLOW_RESULTS)/6_final.def
	$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl \
	  FLOW_DEF=$< \
	  SKEW_SDC=constraints/bfer_func.sdc \
	  SKEW_REPORT=$(FLOW_REPORTS)/clock_skew.rpt

flow-outline: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/6_final.def
	$(FLOW_OPENROAD) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/outline_check.tcl \
	  FLOOR_DEF=$(FLOW_RESULTS)/2_floorplan.def \
	  FLOW_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	  FINAL_NETLIST=$(FLOW_RESULTS)/6_final.v

# ==============================================================================
# Hand-off views
# ==============================================================================

# Each corner's timing view is written in a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output. The
# views come from a copy of the final stage whose SDC has no driving cells:
# those name the slow library, and a view would count the driver into every
# arc. The copy takes the hand-off parasitics, so that the timing views and
# the shipped SPEF agree. The models reach the views only once their port
# arcs are shifted to flat timing (views.mk), both corners side by side.
FLOW_VIEWS       = $(FLOW_WORK)/views
FLOW_VIEW_STAGE  = $(FLOW_WORK)/results/asap7/bfer/views

# Constraints by mode come from tools/views.mk, parasitics from sign-off's
# extractor.
HANDOFF_DIR  = build/handoff
HANDOFF_SDC  = $(foreach grade,bfer_ bfer_1g5_,$(HANDOFF_DIR)/$(grade)func.sdc $(HANDOFF_DIR)/$(grade)shift.sdc)
HANDOFF_SPEF = $(FLOW_RESULTS)/6_final_rcx.spef

.PHONY: flow-views
flow-views: $(FLOW_RESULTS)/6_final.def $(HANDOFF_SDC) $(HANDOFF_SPEF)
	rm -rf $(FLOW_VIEW_STAGE) $(FLOW_VIEWS)
	mkdir -p $(FLOW_VIEW_STAGE) $(FLOW_VIEWS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v \
		$(FLOW_RESULTS)/6_final.gds $(FLOW_VIEW_STAGE)/
	cp $(HANDOFF_SPEF) $(FLOW_VIEW_STAGE)/6_final.spef
	grep -v '^set_driving_cell' $(FLOW_RESULTS)/6_final.sdc > $(FLOW_VIEW_STAGE)/6_final.sdc
	for corner in slow fast; do \
		$(FLOW_MAKE) FLOW_VARIANT=views do-generate_abstract CORNERS=$$corner \
			> $(FLOW_VIEWS)/abstract_$$corner.log 2>&1 \
			|| { tail -n 20 $(FLOW_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_VIEW_STAGE)/bfer.lef $(FLOW_VIEWS)/bfer.lef
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/bfer.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/bfer.v
	cp $(HANDOFF_SPEF) $(FLOW_VIEWS)/bfer.spef
	cp $(HANDOFF_SDC) $(FLOW_VIEWS)/
	$(MAKE) -j 2 handoff-models
	ls $(FLOW_VIEWS)
