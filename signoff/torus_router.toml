# ============================================================================
# torus_router.toml : sign-off configuration of the base revision
# ============================================================================
include = ["signoff/torus_router.limits.toml", "signoff/torus_router_shared.toml"]
design  = "design.json"
name    = "torus_router-$variant"

[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Frozen netlist
# ----------------------------------------------------------------------------
# The layout only sizes, buffers and places the one scan-inserted netlist.
[frozen]
start  = "build/synth/torus_router_scan.v"
keep   = ["logic"]
reason = "both revisions are laid out from the one frozen, scan-inserted netlist, which the layout may size and buffer only"
