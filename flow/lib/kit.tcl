set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_corners {SS TT FF}
array set kit_tag {LVT L SLVT SL RVT R}

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_buffer {BUFx2_ASAP7_75t_L A Y}
set kit_tap TAPCELL_ASAP7_75t_L

proc kit_lef {flavour} {
  return $::kit_dir/lef/asap7sc7p5t_28_$::kit_tag($flavour)_1x_220121a.lef
}

proc kit_libs {corner flavour} {
  set dir $::kit_dir/lib/NLDM
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  lappend files $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  return $files
}

proc kit_gds {flavour} {
  return $::kit_dir/gds/asap7sc7p5t_28_$::kit_tag($flavour)_220121a.gds
}

# The kit's fakeram7 macros come with a LEF alone.
set kit_gds_allow_empty {fakeram7_.*}
