# ============================================================================
# platform.tcl
# ASAP7 views, corners and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir  $platform_dir/lib/NLDM
set flow_build   $::env(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# The first flavour gives the flops, tie cells and clock buffers.
set vt_list  {LVT RVT SLVT}
set vt_tags  {L R SL}
set primary_tag [lindex $vt_tags 0]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set corner_names {slow fast}
set corner_code(slow) SS
set corner_code(fast) FF

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
set dont_use_synthesis {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SDFH stays usable after the swap so that the resizer can size scan flops.
set dont_use_openroad  {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*}

set tie_high_cell   TIEHIx1_ASAP7_75t_$primary_tag
set tie_low_cell    TIELOx1_ASAP7_75t_$primary_tag
set buffer_cell     BUFx2_ASAP7_75t_$primary_tag
set tap_cell        TAPCELL_ASAP7_75t_$primary_tag
set site_name       asap7sc7p5t
set site_width      0.054
set row_height      0.270

# Memory pins are M4 stubs on one edge, reached from M5 tracks.
set memory_access_layer M5

# ----------------------------------------------------------------------------
# Liberty files
# ----------------------------------------------------------------------------

# The kit ships most Liberty gzipped. Each file is unzipped once into the
# build tree, through a temporary name so that parallel jobs never read half.
proc platform_unzip {path} {
  global flow_build
  if {[file extension $path] ne ".gz"} { return $path }
  set directory $flow_build/liberty
  file mkdir $directory
  set target $directory/[file rootname [file tail $path]]
  if {![file exists $target]} {
    set partial $target.[pid]
    exec gzip -dc $path > $partial
    file rename -force $partial $target
  }
  return $target
}

# Standard cells of one corner, every flavour
proc platform_cell_liberty {corner} {
  global liberty_dir vt_list corner_code
  set code $corner_code($corner)
  set files {}
  foreach vt $vt_list {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files [platform_unzip $liberty_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release.lib.gz]
    }
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

# Flops of the primary flavour, for dfflibmap
proc platform_flop_liberty {corner} {
  global liberty_dir vt_list corner_code
  return $liberty_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_$corner_code($corner)_nldm_220123.lib
}

# The fake memories have a typical view only, used at every corner.
proc platform_macro_liberty {master} {
  global liberty_dir
  return $liberty_dir/$master.lib
}

proc platform_macro_lef {master} {
  global platform_dir
  return $platform_dir/lef/$master.lef
}
