# kit views for every stage: both corners of the three flavours, the memory, RC
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc kit_libs {corner} {
  global lib_dir
  set files {}
  foreach flavour {L R SL} {
    lappend files $lib_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeram_256x128.lib
  return $files
}

set kit_lefs [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]

proc read_corners {{extra_slow {}} {extra_fast {}}} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach file [concat [kit_libs SS] $extra_slow] {
    read_liberty -corner slow $file
  }
  foreach file [concat [kit_libs FF] $extra_fast] {
    read_liberty -corner fast $file
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # the clock wires are routed on M5 and above, not at the platform's mean
  set_wire_rc -clock -layer M5
  # a level whose routed extraction departs from the platform's figures gives its own fit
  if {[info exists ::layer_rc_file]} {
    source $::layer_rc_file
  }
}
