# ==============================================================================
# chevrotain_eco1.toml : sign-off configuration of change 1
# ==============================================================================

include = ["signoff/chevrotain.limits.toml", "signoff/chevrotain.common.toml"]
design  = "$build/eco1/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# Change 1 is placed and routed into a copy of the base's final database
# (specification, section 6). Its sources are the patched copy that make
# writes in $build/eco1/source.
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/chevrotain.v"
odb   = "$build/eco1/final/final.odb"
gds   = "$build/eco1/final/chevrotain.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------

[frozen]
start  = "$build/final/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "gates whose every load moved to the new cones, swept as dead logic"

# ------------------------------------------------------------------------------
# Goals of release 1.2
# ------------------------------------------------------------------------------

# The goals of release 1.1 stand. The bounds on the patch follow the
# estimate of specification, section 6.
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

[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 1000

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views of release 1.2 are those of change 1: make views builds them in
# $build/eco1/views, and make views-commit copies them into views/.
[[rebuilt]]
committed = "views/chevrotain.lef"
built     = "$build/eco1/views/chevrotain.lef"

[[rebuilt]]
committed = "views/chevrotain_*.lib"
built     = "$build/eco1/views/chevrotain_*.lib"

[[rebuilt]]
committed = "views/chevrotain.*.sdc"
built     = "$build/eco1/views/chevrotain.*.sdc"

[[rebuilt]]
committed = "views/chevrotain.scan.json"
built     = "$build/eco1/views/chevrotain.scan.json"
