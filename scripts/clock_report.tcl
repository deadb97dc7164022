set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CLOCK_DATABASE)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
set bound 30.0

# ONE CORNER
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach master {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  if {![grt::have_routes]} {
    error "$database holds no global routes"
  }
  estimate_parasitics -global_routing
} elseif {$parasitics eq "route"} {
  # The clock tree stage ends with hold repair and legalization after its last clock route, so its
  # database holds no global routes. The report routes that database globally with the stage's own
  # layers, adjustment and iterations, and writes nothing back.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 100
  if {![grt::have_routes]} {
    error "$database: the report's global route left no routes"
  }
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc constraints/sru_func.sdc
report_worst_slack -max
report_worst_slack -min

# BRANCH OF EACH REGISTER
# The clock gate that a register hangs behind, found by walking up through the tree's buffers and inverters.
set block [ord::get_db_block]
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return [string map {\\ {}} [[$driver getInst] getName]]
    }
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return free
}

# LATENCIES
# Each register's latency is taken midway between its early and late arrival, as for the port budgets.
set latency {}
set branch {}
set slew {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    error "[get_full_name $pin] has no clock arrival"
  }
  if {![regexp {\s(\S+) \^ \(clock prop\)} [$late tag] -> clock]} {
    error "[get_full_name $pin] has no propagated clock: [$late tag]"
  }
  set time [expr {1e12 * ([$late arrival] + [$early arrival]) / 2}]
  set name [get_full_name [$pin instance]]
  dict set latency $clock $name $time
  dict lappend slew $clock [get_property $pin slew_max]
  dict set branch $clock $name [branch_of [$inst findITerm [$pin port_name]]]
}

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# PORT REGISTERS
# Registers that an input port reaches, or that reach an output port, grouped by interface prefix.
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[get_clocks -quiet $name] ne "" || $name in {rst_n reg_rst_n scan_en}} continue
  foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
    dict lappend port_registers [get_full_name $cell] [lindex [split $name _] 0]
  }
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
    dict lappend port_registers [get_full_name $cell] [lindex [split $name _] 0]
  }
}

dict for {clock times} $latency {
  lassign [stats [dict values $times]] count low mean high
  puts [format "\nclock %s at %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, clock pin slew up to %.1f ps" \
    $clock $corner $count $low $high $mean [expr {$high - $low}] [tcl::mathfunc::max {*}[dict get $slew $clock]]]

  puts [format "%-56s %9s %8s %8s %8s" branch registers min mean max]
  set groups {}
  dict for {name time} $times {
    dict lappend groups [dict get $branch $clock $name] $time
  }
  foreach name [lsort [dict keys $groups]] {
    lassign [stats [dict get $groups $name]] n gmin gmean gmax
    puts [format "%-56s %9d %8.1f %8.1f %8.1f" $name $n $gmin $gmean $gmax]
  }

  set interfaces {}
  set worst {}
  dict for {name prefixes} $port_registers {
    if {![dict exists $times $name]} continue
    set offset [expr {[dict get $times $name] - $mean}]
    foreach prefix [lsort -unique $prefixes] {
      dict lappend interfaces $prefix $offset
    }
    lappend worst [list [format %.1f $offset] $name [dict get $branch $clock $name]]
  }
  if {![llength $worst]} continue
  puts [format "\n%-12s %9s %14s %14s" interface registers "least offset" "most offset"]
  dict for {prefix offsets} $interfaces {
    lassign [stats $offsets] n omin omean omax
    puts [format "%-12s %9d %14.1f %14.1f" $prefix $n $omin $omax]
  }
  set worst [lsort -real -decreasing -command {apply {{a b} {expr {abs([lindex $a 0]) > abs([lindex $b 0]) ? 1 : -1}}}} $worst]
  set beyond [llength [lmap entry $worst {if {abs([lindex $entry 0]) <= $bound} continue; set entry}]]
  puts [format "port registers of %s: %d, worst offset from the mean %s ps (%s behind %s), %d beyond %.0f ps" \
    $clock [llength $worst] {*}[lindex $worst 0] $beyond $bound]
  foreach entry [lrange $worst 0 9] {
    puts [format "  %8s  %s (%s)" {*}$entry]
  }
}
