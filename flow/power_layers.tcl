# ==============================================================================
# power_layers.tcl : resistance of the top supply layers
# ==============================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on the straps there. The values are those of sign-off's
# extraction.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
