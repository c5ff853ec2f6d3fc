# ==============================================================================
# pdn.tcl : power grid of bfer
# ==============================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower mesh
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 1.313

# Top mesh. Each M8 strap lies on an M6 strap of its own net, since the two
# layers run the same way and M7 carries only the via stacks between them.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 10.8 -offset 0.657
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default cut pitches break the deck's via spacing above M6, which wants
# 45 nm between V6 cuts against the LEF's 34 nm. The stack is split into
# single-cut vias, one a column, because one M7 piece along the whole strap
# breaks M7's maximum width across its direction (640 nm), and the wide
# power cut leaves M7 pieces under its minimum vertical width (44 nm).
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.128 0.09} -split_cuts {M7 0.128} -fixed_vias {VIA67 VIA78}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Macro grid
# ==============================================================================

# The macros' supply pins are M4 bars across their width, which the M5 straps
# of the core grid cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX MY R180} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid sram -layers {M4 M5}
