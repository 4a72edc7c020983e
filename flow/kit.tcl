# ASAP7 KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Vt flavours by tag; the first maps the flops and clock buffers
set vt_tags {L R SL}

set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty of the standard cells at one corner (SS, TT or FF) for the given Vt tags,
# in the releases that the platform names
proc cell_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    set flavour ${vt}VT
    lappend files $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

# MACROS
# The kit ships typical Liberty only for these, so every figure that rests on them is an estimate.
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}

proc macro_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}

proc macro_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}

# CELLS KEPT OUT OF MAPPING AND REPAIR
# DFFHQx4 has no scan twin, scan flops come in at the scan stage, and the
# clock gates, tap cells and the kit's small-drive bars stay as the platform has them.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*_ASAP7*
  SDF*_ASAP7* ICG*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
  TAPCELL_ASAP7*
}

# FIXED CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Plain flop to scan flop of the same drive; both have QN only
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
