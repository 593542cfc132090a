# ============================================================================
# kit.tcl
# Kit views and cell lists shared by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corners
set corner_names {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corner_names $::env(VIEW_CORNER)
}
set corner_suffix(slow) {slow_1p08V_125C}
set corner_suffix(fast) {fast_1p32V_m40C}
set io_suffix(slow)     {slow_1p08V_3p0V_125C}
set io_suffix(fast)     {fast_1p32V_3p6V_m40C}
set sram_suffix(slow)   {slow_1p08V_125C}
set sram_suffix(fast)   {fast_1p32V_m55C}

# Macros
set macro_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Macro views come from the kit. The installed flow's copies of the 256x64 and
# 512x64 Liberty give A_DOUT a max_capacitance in farads where the file's unit
# is the picofarad, which no driver could meet.
proc macro_view {master extension {corner ""}} {
  set name $master
  if {$corner ne ""} {
    append name _$::sram_suffix($corner)
  }
  return $::sram_dir/$extension/$name.$extension
}

# Views
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef   $platform_dir/lef/sg13g2_stdcell.lef
set io_lefs       [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
foreach corner $corner_names {
  set stdcell_lib($corner) $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
  set io_lib($corner)      $platform_dir/lib/sg13g2_io_$io_suffix($corner).lib
}

# Cell roles
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_dfrbpq_1
  sg13g2_dfrbpq_2
  sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1
  sg13g2_sdfrbpq_2
  sg13g2_sdfbbp_1
  sg13g2_IOPad*
}
set scan_flop       sg13g2_sdfrbp_1
set flop            sg13g2_dfrbp_1
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set site_name       CoreSite
