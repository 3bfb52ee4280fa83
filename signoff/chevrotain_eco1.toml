# ==============================================================================
# chevrotain_eco1.toml : sign-off configuration of change 1
# ==============================================================================

include = ["signoff/chevrotain.limits.toml", "signoff/chevrotain.common.toml"]
design  = "$build/eco1/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# Change 1 alone is placed and routed into a copy of the base's final
# database (specification, section 6.1), by the make rules of release 1.3.
# Its sources are the patched copy that they write in $build/eco1/source.
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/chevrotain.v"
odb   = "$build/eco1/final/final.odb"
gds   = "$build/eco1/final/chevrotain.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------

# The cells listed under except are the gates and repair buffers of the old
# cones that lost their last load when the changed inputs moved to the new
# cones, and were removed (patch/removed.txt of the patch stage).
[frozen]
start  = "$build/final/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "gates and buffers of the old cones, left without a load by the change and removed as dead logic"
except = [
  "_224016_", "_224026_", "_224040_", "_224042_", "_224072_", "_224074_", "_224075_", "_224147_",
  "_224160_", "_224166_", "_224172_", "_224175_", "_224177_", "_224180_", "_224182_", "_224191_",
  "_224195_", "_224197_", "_224199_", "_224201_", "_224205_", "_224209_", "_224211_", "_224213_",
  "_224215_", "_224217_", "_224241_", "_224246_", "_224252_", "_224266_", "_224279_", "_224281_",
  "_224296_", "_224310_", "_224312_", "_224316_", "_224318_", "_224329_", "_224331_", "_224335_",
  "_224338_", "_224339_", "_224342_", "_224343_", "_224345_", "_224347_", "_224353_", "_224364_",
  "_224376_", "_224378_", "_224383_", "_224394_", "_224406_", "_224408_", "_224412_", "_224413_",
  "_224416_", "_224420_", "_224422_", "_224424_", "_224428_", "_224431_", "_224433_", "_224434_",
  "_224436_", "_224438_", "_224440_", "_224450_", "_224452_", "_224463_", "_224466_", "_275099_",
  "_277257_", "_277260_", "_277526_", "_277544_", "_277596_", "_280043_", "_280128_", "_280140_",
  "_280173_", "place24486", "place24487", "place24488", "place24489", "place24490", "place24491",
  "place24492", "place24493", "place24520", "place24521", "place24544", "place24573", "place25234",
  "place25235", "place25260", "place25268", "place25277", "place25278", "place25279", "place25806",
  "place25807", "place25808", "place25810", "place25811", "place25812", "place25813", "place30538",
  "rebuffer37662", "rebuffer37663", "wire33779", "wire33780", "wire33781", "wire33782",
  "wire33783", "wire33793", "wire33796", "wire33809", "wire33984", "wire33985", "wire33986",
  "wire33987", "wire33990", "wire33992", "wire34177", "wire34179", "wire36127", "wire37445",
  "wire38134", "wire38135", "wire38136", "wire38137", "wire38138", "wire38139", "wire38202"
]

# ------------------------------------------------------------------------------
# Goals of release 1.2
# ------------------------------------------------------------------------------

# The goals of release 1.1 stand. The bounds on the patch are those of
# specification, section 6.2.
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
max    = 150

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
