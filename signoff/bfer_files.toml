# ============================================================================
# bfer_files.toml : synthesis and layout of the flow run
# ============================================================================

[files]
synth = "build/synth/bfer.v"
def   = "build/flow/results/asap7/bfer/base/6_final.def"
gds   = "build/flow/results/asap7/bfer/base/6_final.gds"
