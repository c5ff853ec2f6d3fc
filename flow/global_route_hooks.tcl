# ==============================================================================
# global_route_hooks.tcl : clock layers and port nets before global routing
# ==============================================================================

source [file join [file dirname [info script]] .. tools clock_layers.tcl]
source [file join [file dirname [info script]] port_hold.tcl]
