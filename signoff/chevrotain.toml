# ==============================================================================
# chevrotain.toml : sign-off configuration of the chevrotain block
# ==============================================================================

include = ["signoff/chevrotain.limits.toml", "signoff/chevrotain.common.toml"]
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The build folder is build/ for make signoff; a trial beside it is judged
# with -D build=build/NAME.
[vars]
build = "build"

[files]
synth = "$build/synth/chevrotain.v"
odb   = "$build/final/final.odb"
gds   = "$build/final/chevrotain.gds"

# ------------------------------------------------------------------------------
# Goals of release 1.1
# ------------------------------------------------------------------------------

# Release 1.0 read 15.69 mW of clock power, 42.44 mW in all, setup slack
# +0.029 ns and hold slack +0.039 ns.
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
