# ============================================================================
# floorplan.tcl
# Lock-bank partition outline, memories, pins, taps and grid
# ============================================================================

source flow/lib/openroad.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

flow_read_lefs
flow_read_liberty
read_verilog $out_dir/1_synth.v
link_design $design_name

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The outline is sized from the scan netlist, so the swap comes first.
set swapped [scan_swap_flops $scan_enable $scan_exclude]
puts "floorplan: $swapped flops swapped to SDFH"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The area to place is the scan netlist with its growth in repair, the hold
# buffers expected at the memory inputs, the taps and the memories. The
# partition is taller than wide by the skew of the die's cross, then set on
# the row and track grid. The core keeps one row clear at the north and
# south edges, where the boundary rails would have no room for their vias.
set cell_area  [flow_cell_area]
set macro_area [flow_macro_area]
set hold_inputs [memory_logic_inputs]
lassign [master_size $hold_buffer_cell] hold_width hold_height
set hold_area [expr {$hold_inputs * $hold_buffers_per_input * $hold_width * $hold_height}]
set repair_area [expr {$repair_allowance * $cell_area}]
set placed_area [expr {$cell_area + $repair_area + $hold_area + $macro_area}]
lassign [master_size $tap_cell] tap_width tap_height
set height_excess [expr {($top_arm_width - $top_channel_height) / 2.0}]

set width 80.0
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {ceil(($width + $height_excess) / $row_height)}]
  set tap_area [expr {$rows * (2 + ceil($width / 50.0)) * $tap_width * $tap_height}]
  set core_area [expr {($placed_area + $tap_area) / $target_utilization}]
  set width [expr {(sqrt($height_excess ** 2 + 4.0 * $core_area) - $height_excess) / 2.0}]
}
set height [snap [expr {$width + $height_excess}] $height_step]
set core_bottom $row_height
set core_top    [expr {$height - $row_height}]
set width  [snap [expr {$core_area / ($core_top - $core_bottom)}] $width_step]

set outline_report [open $out_dir/2_floorplan_outline.rpt w]
foreach {label value} [list \
  scan_flops          $swapped \
  cell_area_um2       [format %.1f $cell_area] \
  repair_area_um2     [format %.1f $repair_area] \
  memory_inputs       $hold_inputs \
  hold_area_um2       [format %.1f $hold_area] \
  tap_area_um2        [format %.1f $tap_area] \
  macro_area_um2      [format %.1f $macro_area] \
  core_area_um2       [format %.1f $core_area] \
  width_um            [format %.3f $width] \
  height_um           [format %.3f $height] \
  planned_utilization [format %.4f [expr {($placed_area + $tap_area) / ($width * ($core_top - $core_bottom))}]]] {
  puts $outline_report [format "%-20s %s" $label $value]
}
close $outline_report
puts "floorplan: outline $width x $height um"

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_bottom $width $core_top] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

flow_set_rc
flow_read_sdc $design_sdc
flow_check_constraints $out_dir/2_floorplan_checks.rpt 0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# One row along the north edge, west to east: bank pairs facing across a
# pin channel (MY then R0), back to back, then the pool turned MY so that
# its pins face east towards the ports. Each memory moves east by less than
# an M5 pitch until its pin edge lies on an M5 track, which leaves a gap
# of under 0.05 um between backs, and south by less than an M4 pitch until
# its pins lie on M4 tracks.
set banks [instances_of fakeregfile_128x64]
set pools [instances_of fakeram7_256x32]
if {[llength $banks] != 4 || [llength $pools] != 1} {
  error "floorplan: expected 4 lock banks and 1 pool, found [llength $banks] and [llength $pools]"
}
lassign [master_size fakeregfile_128x64] bank_width bank_height
lassign [master_size fakeram7_256x32] pool_width pool_height

set bank_y [macro_y_on_track fakeregfile_128x64 [expr {$core_top - $bank_height}] down]
set pool_y [macro_y_on_track fakeram7_256x32 [expr {$core_top - $pool_height}] down]
set x 0.0
set channels {}
foreach {west east} $banks {
  set x [macro_x_on_track fakeregfile_128x64 $x MY $memory_access_layer]
  place_macro -macro_name $west -location [list $x $bank_y] -orientation MY -exact
  set channel_west [expr {$x + $bank_width}]
  set x [macro_x_on_track fakeregfile_128x64 [expr {$channel_west + $bank_channel}] R0 $memory_access_layer]
  place_macro -macro_name $east -location [list $x $bank_y] -orientation R0 -exact
  lappend channels [list $channel_west $x]
  set x [expr {$x + $bank_width}]
}
set pool [lindex $pools 0]
set x [macro_x_on_track fakeram7_256x32 $x MY $memory_access_layer]
place_macro -macro_name $pool -location [list $x $pool_y] -orientation MY -exact
set pool_east [expr {$x + $pool_width}]

foreach name [concat $banks $pools] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
flow_check_macros

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# The placer keeps logic out of each pin channel and a strip below its
# mouth, and out of a strip on the pool's pin side. Hold buffers and repair
# buffers may still be legalized there later.
set mouth_depth 4.0
set pool_strip  3.0
foreach channel $channels {
  lassign $channel west east
  create_blockage -soft -region [list $west [expr {$core_top - $bank_height - $mouth_depth}] $east $core_top]
}
create_blockage -soft -region [list $pool_east [expr {$core_top - $pool_height}] \
  [expr {$pool_east + $pool_strip}] $core_top]

# ----------------------------------------------------------------------------
# Bank fence
# ----------------------------------------------------------------------------

# The global placer sees no wall in a memory: it put bank 3's pipeline east
# of the pool, whose memory nets then ran round the memory row and missed
# setup by 629 ps (run R10). The bank pipelines are fenced in a band under
# the channel mouths, as wide as the four banks and sized to their cell
# area at the fence's density. The fence guides global placement only.
# An empty pattern leaves the fence out.
if {$bank_fence_pattern ne ""} {
  set fence_east   [expr {[lindex $channels end 1] + $bank_width}]
  set fence_top    [expr {$core_top - $bank_height - $mouth_depth}]
  set fence_height [expr {[pattern_cell_area $bank_fence_pattern] / $bank_fence_density / $fence_east}]
  set fence_bottom [expr {$fence_top - $fence_height}]
  set fenced [fence_instances bank_pipelines $bank_fence_pattern \
    [list 0 $fence_bottom $fence_east $fence_top]]
  puts [format "floorplan: %d bank pipeline cells fenced in x 0 to %.1f, y %.1f to %.1f um" \
    $fenced $fence_east $fence_bottom $fence_top]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port but the clock sits on the east edge, counted from the
# south-east corner on M4 tracks. The mirrored copies keep them on track
# because the outline is a whole number of M4 pitches.
set track_pitch  0.048
set track_offset 0.012
set pitch [expr {$pin_tracks * $track_pitch}]
set position [expr {[snap [expr {$pin_start - $track_offset}] $track_pitch] + $track_offset}]
foreach group $port_groups {
  set names {}
  foreach base $group { lappend names {*}[ports_named $base] }
  set position [place_port_row $names east $pin_layer $position $pitch 1]
  set position [expr {$position + ($group_tracks - $pin_tracks) * $track_pitch}]
}
set pin_end [expr {$position - ($group_tracks - $pin_tracks) * $track_pitch}]
if {$pin_end > $pin_span} {
  error "floorplan: ports reach [format %.1f $pin_end] um from the corner, the span is $pin_span um"
}
set clock_y [expr {[snap [expr {$height / 2.0 - $track_offset}] $track_pitch] + $track_offset}]
place_port_row [list $clock_port] east $pin_layer $clock_y $pitch 1
check_ports_placed

# The placer keeps logic out of a strip along the port span, where the
# ports' nets fan in on M2 and M4. Global routing overflowed by one to
# three tracks a cell 4 um inside the port edge (run R10).
create_blockage -soft -region [list [expr {$width - $port_strip}] 0 $width [expr {$pin_end + 1.0}]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/$block/pdn.tcl

flow_check_supplies
flow_report_stage 2_floorplan 0
write_db $out_dir/2_floorplan.odb
