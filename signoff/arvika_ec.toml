# ============================================================================
# arvika_ec.toml : sign-off configuration of the top
# ============================================================================
include = "signoff/arvika_ec.limits.toml"
design  = "design.json"
