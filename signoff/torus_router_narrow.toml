# ============================================================================
# torus_router_narrow.toml : sign-off configuration of the narrow revision
# ============================================================================
include = ["signoff/torus_router.limits.toml", "signoff/torus_router_shared.toml"]
design  = "design.json"
name    = "torus_router-$variant"

[vars]
variant = "narrow"

# ----------------------------------------------------------------------------
# Frozen netlist and pins
# ----------------------------------------------------------------------------
# The narrow revision takes the netlist of the routed base revision, sized
# and buffered alike, and keeps its pins in the same order on each edge.
[frozen]
start  = "build/base/6_final.def"
keep   = ["logic", "pin_order"]
reason = "the narrow revision is laid out from the same scan-inserted netlist as base, and its pins keep the base edges and order"

# ----------------------------------------------------------------------------
# Outline of this revision
# ----------------------------------------------------------------------------
# The east strip lifts utilization from 44% to 48%. Core and die of the
# scan-inserted netlist at 48% (specification, Section 9.1).
[[goal]]
figure = "core_area_um2"
max    = 28407

[[goal]]
figure = "die_area_um2"
max    = 31437
