# ============================================================================
# abstract.tcl
# LEF abstract and timing view of a routed level
# ============================================================================

source flow/lib/openroad.tcl

set corner_code(typical) TT
set corner $::env(CORNER)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
flow_read_lefs
flow_read_liberty $corner
read_db $out_dir/$source.odb
flow_set_rc

# The view is written without port drivers, because write_timing_model
# counts a driver's delay into every arc from that port, and without the
# derates, which the top applies to the whole path.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach command {set_driving_cell set_timing_derate} {
  rename $command flow_$command
  proc $command {args} {}
}
flow_read_sdc $design_sdc
foreach command {set_driving_cell set_timing_derate} {
  rename $command {}
  rename flow_$command $command
}

if {$source eq "6_final"} {
  read_spef $out_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $out_dir/${design_name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
}
