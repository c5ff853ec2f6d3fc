# ============================================================================
# bfer_spares_files.toml : synthesis and layout of the spare database
# ============================================================================

# The layout is the 1.3 database with the spare clusters added; the design
# and its synthesis are those of release 1.3, against which equiv compares.
[files]
synth = "build/eco/synth/bfer.v"
def   = "build/flow/results/asap7/bfer/spares/6_final.def"
gds   = "build/flow/results/asap7/bfer/spares/6_final.gds"
