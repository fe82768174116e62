# ============================================================================
# flat_timing.tcl
# Flat timing of both levels with parasitics
# ============================================================================

set started [clock seconds]

proc flat_fail {message} {
  puts stderr "flat_timing: $message"
  exit 1
}

proc flat_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
  set path $::env($name)
  if {![file readable $path]} {
    flat_fail "$name: no file $path"
  }
  return $path
}

# A limit given from the environment may only be tighter than the
# specification's, so that no run can pass on a relaxed figure.
proc flat_limit {name value tighter} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $value
  }
  set given $::env($name)
  if {![string is double -strict $given] || ($tighter eq "below" && $given > $value) ||
      ($tighter eq "above" && $given < $value)} {
    flat_fail "$name = $given would relax the limit of $value"
  }
  return $given
}

# Every line that a step prints is kept, and a warning in it stops the run.
proc flat_quiet {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts $text
  }
  if {$failed} {
    flat_fail "$label: $message"
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    flat_fail "$label: $warnings warning(s)"
  }
}

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set session $out_dir/${mode}_$corner
file delete -force $session.status

source flow/lib/platform.tcl
set corner_code(typical) TT
if {![info exists corner_code($corner)]} {
  flat_fail "no corner $corner"
}

# The Liberty of the kit is read gzipped where it lies, so nothing is
# unzipped into the flow's build tree.
proc platform_unzip {path} {
  return $path
}

# Memories and instance names of both levels
source flow/lock_partition/setup.tcl
set memory_masters $macro_masters
source flow/serchio_hn/setup.tcl
set memory_masters [lsort -unique [concat $memory_masters $macro_masters]]
set copies [dict keys $partition_orients]
set partition_module [lindex $blackbox_modules 0]

set partition_netlist [flat_input FLAT_PARTITION_NETLIST]
set partition_spef    [flat_input FLAT_PARTITION_SPEF]
set top_netlist       [flat_input FLAT_TOP_NETLIST]
set top_spef          [flat_input FLAT_TOP_SPEF]
set sdc               constraints/serchio_hn.$mode.sdc
if {![file readable $sdc]} {
  flat_fail "no constraints for mode $mode"
}
# A file of constraints read after the mode's, for the check's own failure
# cases (tests/cases); make flat-timing never sets it.
set extra_sdc ""
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  set extra_sdc [flat_input FLAT_EXTRA_SDC]
}
set slack_margin    [flat_limit FLAT_SLACK_MARGIN        0.0 above]
set insertion_limit [flat_limit CLOCK_INSERTION_LIMIT  595.0 below]
set skew_limit      [flat_limit CLOCK_SKEW_LIMIT       100.0 below]
set spread_limit    [flat_limit CLOCK_TAP_SPREAD_LIMIT  20.0 below]

suppress_msg 1212 1111

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach file [platform_cell_liberty $corner] {
  read_liberty $file
}
foreach master $memory_masters {
  read_liberty [platform_macro_liberty $master]
}

# The constraints give times in ps and loads in fF, as the kit's Liberty does.
if {[sta::unit_scale_abbreviation time] ne "p" || [sta::unit_scale_abbreviation capacitance] ne "f"} {
  flat_fail "the Liberty units are not ps and fF"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The partition is linked from its own netlist under every copy. No black
# box is allowed, so a missing module or cell stops the run.
flat_quiet "read_verilog" {
  read_verilog $partition_netlist
  read_verilog $top_netlist
}
flat_quiet "link_design $design_name" {
  if {![link_design -no_black_boxes $design_name]} {
    error "does not link"
  }
}

set found {}
foreach inst [get_cells -quiet -filter "ref_name == $partition_module" *] {
  lappend found [get_full_name $inst]
  if {![get_property $inst is_hierarchical]} {
    flat_fail "[get_full_name $inst] is a leaf cell, not the partition netlist"
  }
}
if {[lsort $found] ne [lsort $copies]} {
  flat_fail "partition copies [lsort $found], expected [lsort $copies]"
}
set leaf_count [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top goes first. Each copy's port nets are then joined to the top's
# networks, whereas reading the top afterwards would replace them.
flat_quiet "read_spef $top_spef" {
  read_spef $top_spef
}
foreach copy $copies {
  flat_quiet "read_spef -path $copy" {
    read_spef -path $copy $partition_spef
  }
}

# A driver without parasitics counts as missing unless its net has no load,
# as at the spare outputs of memories and the clock tree's dummy loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing [dict create]
set partial 0
set listing ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count kind]} {
    set listing [expr {$kind eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$listing eq "partial"} {
    incr partial
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      flat_fail "unannotated driver $name is neither a pin nor an input port"
    }
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  } else {
    set vertex [lindex [$pin vertices] end]
    set edges [$vertex out_edge_iterator]
    set loads 0
    while {[$edges has_next]} {
      $edges next
      incr loads
    }
    $edges finish
  }
  if {$loads == 0} continue
  set owner top
  foreach copy $copies {
    if {[string match $copy/* $name]} { set owner $copy }
  }
  dict lappend missing $owner $name
}
if {$partial || [dict size $missing]} {
  dict for {owner names} $missing {
    puts "flat_timing: $owner has [llength $names] loaded nets without parasitics, first [lrange $names 0 2]"
  }
  flat_fail "parasitics missing: [dict size $missing] level(s) with unannotated nets, $partial partly annotated"
}
regexp {Found (\d+) unannotated} $annotation -> unloaded
set annotated_line "every loaded net; $unloaded drivers without loads left out"

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

# The constraints set the same 5%. It is set again here so that the run
# does not rest on them.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memories have a typical view only. The top's constraints double the
# derate on its own route tables but do not know the partitions' memories,
# so every memory gets it here.
foreach master $memory_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

set sta_crpr_enabled 1
set sta_crpr_mode    same_pin
if {![sta::crpr_enabled]} {
  flat_fail "clock reconvergence pessimism removal is off"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built trees, which
# the constraints find when told that the tree exists. They are read after
# every other setting. With the derates set after them, the rst_n path (an
# input delay with a reference pin under a max delay that ignores clock
# latency) took the reference latency in two runs out of five, and not in
# the other three.
set ::clock_tree_built 1
flat_quiet "read_sdc $sdc" {
  read_sdc $sdc
}
if {$extra_sdc ne ""} {
  flat_quiet "read_sdc $extra_sdc" {
    read_sdc $extra_sdc
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    flat_fail "the constraints leave [get_full_name $clock] ideal"
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Paths that cross a partition edge, the ones that neither level's own
# timing sees in full
set boundary {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_full_name $pin] ne "$copy/$clock_port"} { lappend boundary $pin }
  }
}
proc worst_through {pins side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}
set boundary_setup [worst_through $boundary max]
set boundary_hold  [worst_through $boundary min]

sta::redirect_string_begin
check_setup -verbose -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks \
  -unconstrained_endpoints
set unchecked [string trim [sta::redirect_string_end]]

# In shift mode the walk registers' D pins of each partition copy are
# unconstrained: their only data is the waiter pool's read data, and the
# pool's clock gate is held off while test_mode is 1, so those pins carry
# no arrival; with scan_en at 1 the registers capture SI, which is timed
# (the implementation notes, section 9). When every unconstrained endpoint
# that the check lists is such a pin, and the list is the whole count, they
# are counted and reported, not a miss. Any other endpoint, or any other
# finding of the check, leaves the whole text a miss.
set known_unconstrained 0
if {$mode eq "shift" && [regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.\n(.*)$} \
      $unchecked -> declared listed]} {
  set walk 0
  set other 0
  foreach line [split $listed \n] {
    if {[regexp {^\s*u_partition[0-3]/u_waiters/g_walk\[\d+\]\.stored\[\d+\]\$_DFF_P_/D$} $line]} {
      incr walk
    } else {
      incr other
    }
  }
  if {$other == 0 && $walk == $declared} {
    set known_unconstrained $walk
    set unchecked ""
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $session.rpt w]
puts $report "Flat timing of $design_name, mode $mode, corner $corner ($corner_code($corner))"
puts $report ""
foreach {label value} [list \
  "top netlist"       $top_netlist \
  "top SPEF"          $top_spef \
  "partition netlist" $partition_netlist \
  "partition SPEF"    "$partition_spef, once per copy" \
  "copies"            $copies \
  "constraints"       [expr {$extra_sdc eq "" ? $sdc : "$sdc, then $extra_sdc"}] \
  "leaf instances"    $leaf_count \
  "parasitics"        $annotated_line \
  "derates"           "cells and nets 0.95 early, 1.05 late; memories 0.90 and 1.10" \
  "CRPR"              "on, $sta_crpr_mode"] {
  puts $report [format "%-18s %s" $label $value]
}
puts $report ""
puts $report "Constraint checks"
puts $report [expr {$unchecked eq "" ? "none" : $unchecked}]
if {$known_unconstrained} {
  puts $report "$known_unconstrained unconstrained walk-register D pins (shift mode, no arrival while test_mode is 1)"
}
close $report

proc section {path title} {
  set channel [open $path a]
  puts $channel "\n[string repeat = 78]\n$title\n[string repeat = 78]"
  close $channel
}

section $session.rpt "Setup, worst paths of each group"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $session.rpt
section $session.rpt "Hold, worst paths of each group"
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $session.rpt
section $session.rpt "Setup through the partition ports"
report_checks -path_delay max -through $boundary -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -digits 1 >> $session.rpt
section $session.rpt "Hold through the partition ports"
report_checks -path_delay min -through $boundary -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -digits 1 >> $session.rpt

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

set clock_status ""
if {$mode eq "func"} {
  source scripts/clock_report.tcl
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set misses {}
if {$setup_wns < $slack_margin} { lappend misses setup }
if {$hold_wns < $slack_margin}  { lappend misses hold }
if {$unchecked ne ""}           { lappend misses constraints }
set verdict [expr {[llength $misses] ? "miss" : "pass"}]

set status [open $session.status.new w]
foreach {label value} [list \
  mode              $mode \
  corner            $corner \
  setup_wns_ps      [format %.1f $setup_wns] \
  setup_tns_ps      [format %.1f $setup_tns] \
  hold_wns_ps       [format %.1f $hold_wns] \
  hold_tns_ps       [format %.1f $hold_tns] \
  boundary_setup_ps $boundary_setup \
  boundary_hold_ps  $boundary_hold \
  slack_margin_ps   [format %.1f $slack_margin] \
  constraint_checks [expr {$unchecked eq "" ? "clean" : "issues"}] \
  known_endpoints   $known_unconstrained \
  clock_report      [expr {$clock_status eq "" ? "none" : $clock_status}] \
  runtime_s         [expr {[clock seconds] - $started}] \
  status            $verdict] {
  puts $status [format "%-18s %s" $label $value]
}
close $status
file rename -force $session.status.new $session.status

puts [format "flat_timing: %s %s setup %.1f ps, hold %.1f ps, %s%s" $mode $corner $setup_wns $hold_wns \
  [string toupper $verdict] [expr {[llength $misses] ? " ([join $misses {, }])" : ""}]]
