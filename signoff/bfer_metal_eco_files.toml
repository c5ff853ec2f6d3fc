# ============================================================================
# bfer_metal_eco_files.toml : synthesis and layout of the metal-only change
# ============================================================================

# The layout is the 1.4 spare database rewired in metal; the synthesis is
# that of the 1.5 patched RTL, against which equiv compares it.
[files]
synth = "build/metal/synth/bfer.v"
def   = "build/flow/results/asap7/bfer/metal/6_final.def"
gds   = "build/flow/results/asap7/bfer/metal/6_final.gds"
