# =============================================================================
# scan_models.sh : netlist and cell models of the scan simulations
# =============================================================================

# Sourced by the scan shift and scan capture scripts, which define fail().

# Netlist without supply pins from database $1, written to $2, log $3
scan_netlist() {
  SCAN_DB=$1 SCAN_NETLIST=$2 \
    openroad -no_init -no_splash -exit -threads 2 scripts/scan_shift/write_netlist.tcl \
    > "$3" 2>&1 || fail "netlist not written, see $3"
}

# Kit models for Icarus, with the unit-delay copy of the cells written into
# folder $1. Sets simulation_models.
scan_models() {
  local out=$1
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  local srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  local memories="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
                  $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v
                  $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  local model
  for model in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $memories; do
    [ -f "$model" ] || fail "no model $model"
  done

  # Every register output gets one unit of delay. With zero-delay models, a
  # register behind a clock gate samples its neighbour's new Q in the same
  # time step and the chain loses bits.
  sed -E 's/^(\s*)(buf|not)(\s*)\((Q|Q_N),/\1\2 #1\3(\4,/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_unit_delay.v"
  grep -q "buf #1 (Q, " "$out/sg13g2_stdcell_unit_delay.v" || fail "no register output found in the cell models"
  simulation_models="$out/sg13g2_stdcell_unit_delay.v $cells/sg13g2_udp.v $memories"
}
