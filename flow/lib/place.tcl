# ============================================================================
# place.tcl
# Global placement and scan chains of either level
# ============================================================================

source flow/lib/openroad.tcl
source flow/lib/scan.tcl

flow_read_lefs
flow_read_liberty
read_db $out_dir/2_floorplan.odb
flow_set_rc
flow_read_sdc $design_sdc

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density 0.60

global_placement -timing_driven -routability_driven -density $place_density
puts "place: [flow_remove_fences] fence(s) removed after global placement"
puts "place: [flow_place_memory_clock_gates] memory clock gate(s) beside their pins"
write_db $out_dir/3_global_place_unstitched.odb

# Timing-driven placement adds buffers of its own.
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set stitched [scan_stitch_chains $scan_in_ports $scan_out_ports $scan_exclude $scan_band \
  $out_dir/scan_chains.rpt]
puts "place: $stitched flops in $scan_chains chains"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow_check_constraints $out_dir/3_global_place_checks.rpt
flow_check_macros
flow_check_supplies 0

flow_report_stage 3_global_place
write_db $out_dir/3_global_place.odb
