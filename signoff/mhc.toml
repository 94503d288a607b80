# ============================================================================
# mhc.toml  Sign-off configuration of the collector
# ============================================================================

include = ["signoff/mhc.limits.toml", "signoff/mhc_common.toml"]
design  = "design.json"

[files]
synth = "build/mhc/1_synth.v"
odb   = "build/mhc/6_final.odb"
gds   = "build/mhc/6_final.gds"

