# ============================================================================
# torus_router_narrow_eco1.toml : sign-off configuration of the narrow
#                                 revision after ECO 1 (release 1.1)
# ============================================================================
include = ["signoff/torus_router.limits.toml", "signoff/torus_router_eco1_shared.toml",
           "signoff/torus_router_narrow_eco1_frozen.toml"]
design  = "eco/design.json"
name    = "torus_router-$variant"

# The timing audit of an ECO layout took close to its one-hour time-out
# beside a second sign-off run (R30), and ran past it with CI on the
# machine as well (R32)
patience = 2

[vars]
variant = "narrow-eco1"

# ----------------------------------------------------------------------------
# Outline of this revision
# ----------------------------------------------------------------------------
# The same goals as release 1.0 of the narrow revision.
[[goal]]
figure = "core_area_um2"
max    = 28200

[[goal]]
figure = "die_area_um2"
max    = 31217

# ----------------------------------------------------------------------------
# Nets rerouted by the ECO
# ----------------------------------------------------------------------------
# About 10% above the 5,600 nets of this revision's build, so that a change of
# the ECO that grows it shows here.
[[goal]]
figure = "nets_rerouted"
max    = 6200
