# ============================================================================
# torus_router_eco1.toml : sign-off configuration of the base revision after
#                          ECO 1 (release 1.1)
# ============================================================================
include = ["signoff/torus_router.limits.toml", "signoff/torus_router_eco1_shared.toml",
           "signoff/torus_router_base_eco1_frozen.toml"]
design  = "eco/design.json"
name    = "torus_router-$variant"

# The timing audit of an ECO layout took close to its one-hour time-out
# beside a second sign-off run (R30), and ran past it with CI on the
# machine as well (R32)
patience = 2

[vars]
variant = "base-eco1"

# ----------------------------------------------------------------------------
# Nets rerouted by the ECO
# ----------------------------------------------------------------------------
# About 10% above the 4,380 nets of this revision's build, so that a change of
# the ECO that grows it shows here.
[[goal]]
figure = "nets_rerouted"
max    = 4800
