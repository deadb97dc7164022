# Clock pin driver study of the hand-off views: worst setup and hold slack of the routed block against
# the hand-off SDC of one corner, with the SDC's BUFx4_ASAP7_75t_L and two other cells driving the
# clock pins, and the start and end of each worst path. The hand-off SDC fixes the port delays for the
# BUFx4 driver (doc/integration.rst, Clocks); this shows what another driver changes.
# Run in OpenSTA, one session a corner: VIEWS=folder CORNER=SS|TT|FF sta -no_init -exit driver_study.tcl
# Each result line starts with DRIVER. A missing view or Liberty file stops the run with an error.
foreach name {VIEWS CORNER FLOW_HOME} {
  if {![info exists ::env($name)]} { error "driver_study: $name is not set" }
}
set views $::env(VIEWS)
set corner $::env(CORNER)
set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $folder/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $found] != 1} { error "driver_study: [llength $found] Liberty files for $kind $vt $corner" }
    lappend libs [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { lappend libs $folder/$macro.lib }
foreach file [concat $libs [list $views/sru.v $views/sru.spef $views/sru_func_$corner.sdc]] {
  if {![file exists $file]} { error "driver_study: missing $file" }
}
foreach lib $libs { read_liberty $lib }
read_verilog $views/sru.v
link_design sru
read_spef $views/sru.spef
read_sdc $views/sru_func_$corner.sdc

proc worst {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  return [format "%.3f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach cell {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
  set_driving_cell -lib_cell $cell -pin Y [get_ports {clk reg_clk}]
  puts "DRIVER $corner $cell setup [worst max]"
  puts "DRIVER $corner $cell hold [worst min]"
}
