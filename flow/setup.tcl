# Kit and library settings of the payload buffer, read by every stage

set design_top nanded_pbuf
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours, in the order synthesis and repair prefer them
set vt_tags {R L SL}

# Liberty by corner
set corner_codes {slow SS typical TT fast FF}
foreach {corner code} $corner_codes {
  set cell_libs($corner) {}
  foreach tag $vt_tags {
    lappend cell_libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${tag}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${code}_nldm_211120.lib.gz
  }
}

# Memories have one typical view, used at every corner
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46 fakeregfile_128x64}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set track_script $platform_dir/openRoad/make_tracks.tcl

# Cells kept out of synthesis
# The smallest and the 1.5x sizes crowd pins on the wire-bound crossbar; DFFHQx4 has no scan twin.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Cells kept out of layout repair, which keeps every register a scan flop
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQN* DFFL* DHL* DLL*}

# Rows, taps and fill
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set fill_masters [concat {*}[lmap tag $vt_tags { list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }]]

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
