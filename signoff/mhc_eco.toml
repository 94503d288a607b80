# ============================================================================
# mhc_eco.toml  Sign-off configuration of the clamp stepping
# ============================================================================

include = ["signoff/mhc.limits.toml", "signoff/mhc_common.toml"]
design  = "eco/design.json"

[files]
synth = "build/mhc_eco/1_synth.v"
odb   = "build/mhc_eco/6_final.odb"
gds   = "build/mhc_eco/6_final.gds"

# ----------------------------------------------------------------------------
# What the ECO may not change
# ----------------------------------------------------------------------------

# The clamp adds no flop (eco/README.rst), so no clock pin is excepted.
[frozen]
start  = "build/mhc/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the clamp is a functional ECO on the signed-off base: macros, clock tree, power grid, ports and outline stay as they are"

# ----------------------------------------------------------------------------
# The ECO's own targets
# ----------------------------------------------------------------------------

# Cells added plus moved are held to 400 together by scripts/eco_count.py;
# sign-off's figures bound each of them alone.
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 400
