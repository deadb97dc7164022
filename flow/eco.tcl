set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SRU_BUILD)
source flow/checks.tcl
fconfigure stdout -buffering line

# LIBERTY AT SS AND FF
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${pvt}_nldm_2*.lib*]] {
      read_liberty -corner $corner $file
    }
  }
  foreach master {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

read_db $build/10_detail_route.odb
set ::clock_tree_built 1
read_constraints constraints/sru_func.sdc
check_constraints
check_macros
check_supplies
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $build/reports

# ECO ON THE ROUTED DATABASE
# The last misses after detailed routing are mended here: port registers whose clock arrives more than
# 40 ps from the mean at SS (the sign-off bound is 5% of the period, 44.5 ps) move up or down a level
# of the tree, and hold is repaired at FF on routed
# parasitics. Only the touched nets lose their wires and are routed again; every other cell is locked
# while the new cells are legalized.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# One set of extraction rules serves both corners. Each corner reads the SPEF of its own, since with
# several corners one extraction left fast-corner hold off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_eco_before.spef
}
puts "routed, before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# The pins of every net, with their places, to find the nets that the ECO touches.
proc net_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]@[[$pin getInst] getLocation]"
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}
set before [net_snapshot]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst [[$inst getMaster] getName]
  }
}

# PORT REGISTERS
proc level_up_net {net} {
  if {[llength [$net getBTerms]]} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return NULL
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        return [$input getNet]
      }
    }
  }
  return NULL
}
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[get_clocks -quiet $name] ne "" || $name in {rst_n reg_rst_n scan_en}} continue
  foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach cell [get_fanin -to [get_full_name $port] -flat -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
}
set arrivals {}
set db_insts {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$db_inst getMaster] isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  dict set arrivals [get_full_name [$pin instance]] [expr {1e12 * [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
  dict set db_insts [get_full_name [$pin instance]] $db_inst
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set moves {}
set delays {}
dict for {name time} $arrivals {
  if {![dict exists $port_registers $name]} continue
  set offset [expr {$time - $mean}]
  set inst [dict get $db_insts $name]
  if {$offset > 40.0} {
    set net [[$inst findITerm CLK] getNet]
    set upper [level_up_net $net]
    if {$upper ne "NULL"} {
      lappend moves $inst $net $upper $offset
    }
  } elseif {$offset < -40.0} {
    lappend delays $inst $offset
  }
}
global_route -start_incremental
set index 0
foreach {inst offset} $delays {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
    -buffer_name eco_clock_delay_$index -net_name eco_clock_delay_$index
  incr index
  puts [format "%s: %.1f ps from the mean clock arrival at SS, delayed by a buffer" [$inst getName] $offset]
}
foreach {inst net upper offset} $moves {
  disconnect_pin [get_nets [$net getName]] [get_pins [$inst getName]/CLK]
  connect_pin [get_nets [$upper getName]] [get_pins [$inst getName]/CLK]
  puts [format "%s: %.1f ps from the mean clock arrival at SS, moved to %s" [$inst getName] $offset [$upper getName]]
}

# HOLD AND SETUP
repair_timing -hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 0 -verbose
# A resized cell may overlap its locked neighbours, so it is legalized with the new cells.
set resized 0
foreach {inst master} $locked {
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "ECO: $resized cells resized"
detailed_placement
foreach {inst master} $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE TOUCHED NETS
set after [net_snapshot]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt
detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
global_connect
check_supplies
write_db $build/10_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_eco_after.spef
}
puts "routed, after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 5
  report_checks -corner $corner -path_delay min -format end -group_path_count 5
}
