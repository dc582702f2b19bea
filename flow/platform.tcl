# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, the first one gives flops and clock buffers
set vt_tags {L R SL}

# Corner names as the Liberty file names end
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set sram_masters {fakeram7_256x256 fakeram7_256x32}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

proc cell_libs {corner} {
  global lib_dir vt_tags corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_tags {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group ${vt}VT $tag]
    }
  }
  return $files
}

proc flop_lib {corner} {
  global lib_dir vt_tags corner_tag
  return $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_tags 0]VT_$corner_tag($corner)_nldm_220123.lib
}

# Cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin, and the ICGs are placed by synthesis only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}

# Scan twins of the plain flops
set scan_twin(DFFHQNx1) SDFHx1
set scan_twin(DFFHQNx2) SDFHx2
set scan_twin(DFFHQNx3) SDFHx3
set scan_twin(DFFLQNx1) SDFLx1
set scan_twin(DFFLQNx2) SDFLx2
set scan_twin(DFFLQNx3) SDFLx3

# Flops kept off the chains, asynchronous reset of the reset synchronizers
set unscanned_flops {DFFASRHQNx1}

# Fixed cells
set tap_cell TAPCELL_ASAP7_75t_L
set tie_lo_cell TIELOx1_ASAP7_75t_L
set tie_hi_cell TIEHIx1_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_R
set site asap7sc7p5t
