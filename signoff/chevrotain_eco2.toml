# ==============================================================================
# chevrotain_eco2.toml : sign-off configuration of change 2
# ==============================================================================

include = ["signoff/chevrotain.limits.toml", "signoff/chevrotain.common.toml"]
design  = "$build/eco2/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# Change 2 holds change 1 too. Its patched sources, which make writes in
# $build/eco2/source, are laid out by the base's flow from synthesis on
# (specification, section 6).
[vars]
build = "build"

[files]
synth = "$build/eco2/synth/chevrotain.v"
odb   = "$build/eco2/final/final.odb"
gds   = "$build/eco2/final/chevrotain.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------

# A new layout keeps the base's ports, pin shapes, pin order and outline.
[frozen]
start = "$build/final/final.odb"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The goals of release 1.1 stand.
[[goal]]
figure = "clock_power_mw"
max    = 12.5

[[goal]]
figure = "power_mw"
max    = 40.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.04

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are those of change 2: make views builds them in
# $build/eco2/views, and make views-commit copies them into views/.
[[rebuilt]]
committed = "views/chevrotain.lef"
built     = "$build/eco2/views/chevrotain.lef"

[[rebuilt]]
committed = "views/chevrotain_*.lib"
built     = "$build/eco2/views/chevrotain_*.lib"

[[rebuilt]]
committed = "views/chevrotain.*.sdc"
built     = "$build/eco2/views/chevrotain.*.sdc"

[[rebuilt]]
committed = "views/chevrotain.scan.json"
built     = "$build/eco2/views/chevrotain.scan.json"
