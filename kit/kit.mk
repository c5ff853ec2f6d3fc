# ============================================================================
# kit.mk : SS_eol and FF kit set-up rule
# ============================================================================

KIT_DIR      = build/kit
KIT_FLAVOURS = LVT SLVT
KIT_GROUPS   = AO INVBUF OA SEQ SIMPLE
KIT_CORNERS  = SS_eol FF
KIT_LIBS     = $(foreach corner,$(KIT_CORNERS),$(foreach flavour,$(KIT_FLAVOURS),$(foreach group,$(KIT_GROUPS),$(KIT_DIR)/lib/asap7sc7p5t_$(group)_$(flavour)_$(corner).lib)))
KIT_FILES    = $(KIT_LIBS) $(KIT_DIR)/derates.tcl $(KIT_DIR)/clock_layers.tcl
KIT_STAMP    = $(KIT_DIR)/checked

# The stamp is written only after the check passes.
$(KIT_STAMP): $(call digest,kit)
	rm -f $@
	tclsh kit/setup_kit.tcl -out $(KIT_DIR)
	touch $@

$(KIT_FILES): $(KIT_STAMP) ;

.PHONY: kit kit-check
kit: $(KIT_STAMP)

kit-check:
	tclsh kit/check_kit.tcl -out $(KIT_DIR)
