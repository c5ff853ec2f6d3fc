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

# M7 straps join M8 to every M6 strap where they cross, each over an M5 strap
# of its own net. Stacks along the M8 straps would block every M7 track in
# their rows. No M7 strap may be wider than 640 nm.
add_pdn_stripe -grid core -layer M7 -width 0.16  -spacing 2.54  -pitch 10.8 -offset 0.268

# Top mesh
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 10.8 -offset 0.657
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default cut pitches break the deck's via spacing above M6, which wants
# 45 nm between V6 cuts against the LEF's 34 nm, and between V7 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Macro grid
# ==============================================================================

# The macros' supply pins are M4 bars across their width, which the M5 straps
# of the core grid cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX MY R180} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid sram -layers {M4 M5}
