# ==============================================================================
# pdn.tcl: power grid on Metal1, Metal5 and TopMetal1
# ==============================================================================

source flow/common.tcl
load_stage 3_scan.odb

set report $flow_dir/reports/4_pdn.rpt

# ==============================================================================
# Supply nets
# ==============================================================================

# The SRAMs' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# Strap sizes as the specification, section 7.4, derives them from the
# workload current measured on the routed design: the TopMetal1 straps, the
# block's supply pins fed only at the north and south edges, give most of
# the drop and carry a few percent of their current limit, and the Metal1
# rails between via stacks give almost none. The sizes are kept, for the
# chip grid's via landings and its own share of the 3% drop (section 7.4).
# Metal5 straps tie the grid across the SRAMs.
set rail_width      0.44
set metal5_width    1.20
set metal5_pitch    75.60
set topmetal1_width 4.00
set topmetal1_pitch 75.60

# Metal5 straps run between two rails, because a strap over a rail would
# cut that rail's via stack to TopMetal1. Metal5 cannot reach the rails
# directly, as both run along the rows.
set row_height     [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / 1000.0}]
set metal5_offset  [expr {5.5 * $row_height - $metal5_width / 2}]
set metal5_spacing [expr {9 * $row_height - $metal5_width}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing $metal5_spacing -offset $metal5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}] -offset [expr {$topmetal1_pitch / 4}] \
  -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ==============================================================================
# SRAM grid
# ==============================================================================

# The SRAMs' supply pins run upright on Metal4, some only 39 um long near the
# pin edge. Metal5 stripes at 8 rows cross every one of them.
set sram_pitch 30.24
define_pdn_grid -name sram -macro -cells [sram_masters] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $sram_pitch \
  -spacing [expr {$sram_pitch / 2 - $metal5_width}] -offset [expr {$sram_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# A stripe that only grazes the end of a short pin gets no via, which the
# neighbouring stripes make up for.
suppress_message PDN 110
pdngen

# ==============================================================================
# Checks and database
# ==============================================================================

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set fh [open $report w]
puts $fh "== Power grid\n"
puts $fh [format "%-28s %8.2f um" "Metal1 rails" $rail_width]
puts $fh [format "%-28s %8.2f um at %8.2f um" "Metal5 straps" $metal5_width $metal5_pitch]
puts $fh [format "%-28s %8.2f um at %8.2f um" "Metal5 over SRAMs" $metal5_width $sram_pitch]
puts $fh [format "%-28s %8.2f um at %8.2f um" "TopMetal1 straps" $topmetal1_width $topmetal1_pitch]
close $fh

write_stage 4_pdn
puts [exec cat $report]
