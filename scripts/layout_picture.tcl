# ============================================================================
# layout_picture.tcl
# Writes a PNG picture of a placed or routed database
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit with
# PICTURE_DB, PICTURE_PNG and PICTURE_WIDTH in the environment.

read_db $::env(PICTURE_DB)

# Cells and macros, and the signal and clock wiring of a routed database
# when PICTURE_ROUTING is 1
set routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
if {$routing} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
}

# Units by highlight group
set group 0
foreach pattern {u_window* u_waiters* u_splitter* g_bank* u_lane* u_ingress* u_egress* u_route*} {
  select -type Inst -name $pattern -highlight $group
  incr group
}

# The die, without room to spare
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
