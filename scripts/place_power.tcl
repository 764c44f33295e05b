# ==============================================================================
# place_power.tcl: power estimate of a placed database
# ==============================================================================
# openroad -no_init -exit scripts/place_power.tcl, with POWER_DATABASE (a
# placed .odb), POWER_ACTIVITY (pin activity of the workload on that
# database's netlist) and PLATFORM_DIR (the flow's platform copy) set.

foreach name {POWER_DATABASE POWER_ACTIVITY PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  place_power: $name is not set or names no file"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DATABASE)
read_sdc constraints/func.sdc

# Wires from placement, with the clock nets on Metal4 and Metal5 as the flow
# estimates them
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_power -digits 4
