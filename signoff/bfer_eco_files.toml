# ============================================================================
# bfer_eco_files.toml : synthesis and layout of the MISS_DROP ECO
# ============================================================================

# The layout is the 1.2 database with the ECO applied; the synthesis is that
# of the patched RTL, against which equiv compares it.
[files]
synth = "build/eco/synth/bfer.v"
def   = "build/flow/results/asap7/bfer/eco/6_final.def"
gds   = "build/flow/results/asap7/bfer/eco/6_final.gds"
