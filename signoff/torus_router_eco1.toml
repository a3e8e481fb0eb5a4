# ============================================================================
# torus_router_eco1.toml : sign-off configuration of the base revision after
#                          ECO 1 (release 1.1)
# ============================================================================
include = ["signoff/torus_router.limits.toml", "signoff/torus_router_eco1_shared.toml",
           "signoff/torus_router_base_eco1_frozen.toml"]
design  = "eco/design.json"
name    = "torus_router-$variant"

[vars]
variant = "base-eco1"

