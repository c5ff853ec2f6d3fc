# ============================================================================
# bfer_layout.toml : corners, macros and inserted logic of every layout
# ============================================================================

# The two clocks come from one generator and rise together on every second
# core_clk edge, so every crossing is a timed synchronous path.
related_clocks = [["core_clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The end-of-life corner is the kit's SS Liberty with every cell delay
# scaled by 1.06, written by kit/setup_kit.tcl.
[[corner]]
name = "SS_eol"
lib  = ["build/kit/lib/*SS_eol*.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# ----------------------------------------------------------------------------
# Logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched by placement after synthesis"
