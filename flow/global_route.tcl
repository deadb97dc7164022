set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SRU_BUILD)
source flow/checks.tcl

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

read_db $build/8_cts.odb
set ::clock_tree_built 1
read_constraints constraints/sru_func.sdc
check_constraints
check_macros
check_supplies
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# GLOBAL ROUTE
# Signals stay on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the grid.
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/9_congestion.rpt
estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR ON ROUTED WIRES
# Only the nets that repair and legalization touch are routed again. That rerouting moves hold slack at
# FF by up to 20 ps, so a second round repairs what the first one left.
# Setup is repaired with 25 ps of margin: ten input paths from treq_ready passed here at +0.08 ps and
# missed by 44.3 ps on extracted wires in the first sign-off run (runs/signoff_2.rst).
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 8 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  puts "after repair round $round"
  report_worst_slack -max
  report_worst_slack -min
}
# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period (44.45 ps) of the clock's mean
# arrival at each corner. In the first sign-off run the 36 tile request registers shared one leaf
# 63.8 ps behind the mean at SS (runs/signoff_2.rst). A port register more than 36 ps late at SS here
# moves its clock pin to the input of its leaf buffer, about one buffer earlier; one more than 36 ps
# early takes a BUFx4 on its clock pin. Hold is then repaired once more on the moved clocks.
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
report_worst_slack -max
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
  if {$offset > 36.0} {
    set net [[$inst findITerm CLK] getNet]
    set upper [level_up_net $net]
    if {$upper ne "NULL"} {
      lappend moves $inst $net $upper $offset
    }
  } elseif {$offset < -36.0} {
    lappend delays $inst $offset
  }
}
puts [format "port registers: mean clock arrival %.1f ps at SS, %d to move up, %d to delay" $mean \
  [expr {[llength $moves] / 4}] [expr {[llength $delays] / 2}]]
global_route -start_incremental
set index 0
foreach {inst offset} $delays {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
    -buffer_name port_clock_delay_$index -net_name port_clock_delay_$index
  incr index
  puts [format "%s: %.1f ps from the mean clock arrival at SS, delayed by a buffer" [$inst getName] $offset]
}
foreach {inst net upper offset} $moves {
  disconnect_pin [get_nets [$net getName]] [get_pins [$inst getName]/CLK]
  connect_pin [get_nets [$upper getName]] [get_pins [$inst getName]/CLK]
  puts [format "%s: %.1f ps from the mean clock arrival at SS, moved to %s" [$inst getName] $offset [$upper getName]]
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_ports.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_ports_hold.rpt
estimate_parasitics -global_routing
puts "after the port registers"
report_worst_slack -max
report_worst_slack -min

check_placement -verbose
global_connect
check_constraints
check_supplies

# REPORTS AT SS AND FF
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 5
  report_checks -corner $corner -path_delay min -format end -group_path_count 5
}
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/9_global_route_paths.txt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/9_global_route_hold.txt
report_design_area

# The picture needs the layout viewer, which hides the power grid only when run as its own script.
set ::picture $reports/9_global_route.png
gui::show "source flow/picture.tcl" false

write_db $build/9_global_route.odb
