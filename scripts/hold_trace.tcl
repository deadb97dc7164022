set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TRACE_CORNER)
set mode $::env(TRACE_MODE)
set database $::env(TRACE_DATABASE)
set parasitics $::env(TRACE_PARASITICS)
set output $::env(TRACE_OUTPUT)
source flow/checks.tcl
fconfigure stdout -buffering line

# ONE CORNER, ONE MODE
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
set ::clock_tree_built 1
read_constraints constraints/sru_$mode.sdc

# PARASITICS
# An SPEF file, or the estimate of the stage that wrote the database.
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M6 0.10
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  error "no parasitics: $parasitics"
}
report_worst_slack -min

# WALK TO THE CAPTURE PIN
# From a hold cell's output the walk follows the load with the least hold slack, through every cell
# that is not a register or a macro, so it ends where the worst hold path through the cell ends.
set block [ord::get_db_block]
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc min_slack {iterm} {
  set slack [get_property [sta_pin $iterm] slack_min]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}
proc capture_pin {iterm} {
  for {set steps 0} {$steps < 200} {incr steps} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set best NULL
    set best_slack 1e31
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set slack [min_slack $load]
      if {$slack < $best_slack} {
        set best $load
        set best_slack $slack
      }
    }
    if {$best eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return [lindex [$net getBTerms] 0]
      }
      return NULL
    }
    if {[is_register [$best getInst]]} {
      return $best
    }
    set next NULL
    set next_slack 1e31
    foreach out [[$best getInst] getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set slack [min_slack $out]
      if {$slack < $next_slack} {
        set next $out
        set next_slack $slack
      }
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set iterm $next
  }
  return NULL
}

proc is_buffer_master {name} {
  return [regexp {^(BUF|HB|INV)} $name]
}
proc clock_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# TRACE
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {[info exists ::env(TRACE_LIMIT)]} {
  set hold_cells [lrange $hold_cells 0 [expr {$::env(TRACE_LIMIT) - 1}]]
}
puts "hold cells: [llength $hold_cells]"
if {![llength $hold_cells]} {
  error "no hold cells in $database"
}
set ends {}
set out [open $output w]
puts $out [join {cell master area_um2 endpoint end_pin class logic_cells slack_ps startpoint launch_ps capture_ps
  skew_ps hold_ps same_leaf launch_leaf capture_leaf on_path x_um y_um} "\t"]
set dbu [$block getDbUnitsPerMicron]
set unresolved 0
foreach inst $hold_cells {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set output_pin NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_pin $iterm
    }
  }
  lassign [$inst getLocation] x y
  set location [format "%.2f\t%.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set capture [capture_pin $output_pin]
  if {$capture eq "NULL"} {
    puts $out [join [list [$inst getName] [$master getName] $area - - unresolved - - - - - - - - - - - $location] "\t"]
    incr unresolved
    continue
  }
  if {[string match *dbBTerm* $capture]} {
    set end_name [$capture getName]
    set end_pin port
    set end_sta [sta::find_port $end_name]
    set capture_inst NULL
  } else {
    set end_name "[[$capture getInst] getName]/[[$capture getMTerm] getName]"
    set end_pin [[$capture getMTerm] getName]
    set end_sta [sta::find_pin $end_name]
    set capture_inst [$capture getInst]
  }
  if {![dict exists $ends $end_name]} {
    set path_end [lindex [find_timing_paths -to $end_sta -path_delay min -group_path_count 1] 0]
    # In shift mode a clock gate with its test enable held passes no edge in OpenSTA, so the registers
    # behind it have no hold check there.
    if {$path_end eq "" || [$path_end target_clk_path] eq "" || [[$path_end path] start_path] eq ""} {
      dict set ends $end_name {}
    } else {
      # The path's pins run back from the capture pin through the launch register into the clock
      # tree, so they are cut at the launch pin.
      set path [$path_end path]
      set start_path [$path start_path]
      set start_pin [$start_path pin]
      set cells {}
      foreach pin [$path pins] {
        if {![$pin is_top_level_port]} {
          lappend cells [sta::sta_to_db_inst [$pin instance]]
        }
        if {$pin eq $start_pin} break
      }
      set start [get_full_name $start_pin]
      set start_inst [expr {[$start_pin is_top_level_port] ? "NULL" : [sta::sta_to_db_inst [$start_pin instance]]}]
      set launch [$start_path arrival]
      set capture_arrival [[$path_end target_clk_path] arrival]
      dict set ends $end_name [list $start $start_inst [$path_end slack] $launch $capture_arrival \
        [$path_end margin] [lsort -unique $cells]]
    }
  }
  set record [dict get $ends $end_name]
  if {![llength $record]} {
    puts $out [join [list [$inst getName] [$master getName] $area $end_name $end_pin untimed - - - - - - - - - - - $location] "\t"]
    continue
  }
  lassign $record start start_inst slack launch capture_arrival hold cells

  # Cells between the launch and the capture register
  set logic 0
  foreach cell $cells {
    if {$cell eq $start_inst || $cell eq $capture_inst} continue
    if {![is_buffer_master [[$cell getMaster] getName]]} {
      incr logic
    }
  }
  if {$start_inst eq "NULL"} {
    set class input_port
  } elseif {$capture_inst eq "NULL"} {
    set class output_port
  } elseif {[[$capture_inst getMaster] isBlock]} {
    set class macro_input
  } elseif {[[$start_inst getMaster] isBlock]} {
    set class macro_output
  } elseif {$logic} {
    set class logic
  } elseif {$end_pin eq "SI"} {
    set class scan_step
  } else {
    set class register_to_register
  }
  set launch_leaf [expr {$start_inst eq "NULL" ? "" : [clock_net_of $start_inst]}]
  set capture_leaf [expr {$capture_inst eq "NULL" ? "" : [clock_net_of $capture_inst]}]
  set same [expr {$launch_leaf ne "" && $launch_leaf eq $capture_leaf}]
  set on_path [expr {[lsearch -exact $cells $inst] >= 0}]
  puts $out [join [list [$inst getName] [$master getName] $area $end_name $end_pin $class $logic \
    [format %.2f [expr {$slack * 1e12}]] $start [format %.2f [expr {$launch * 1e12}]] \
    [format %.2f [expr {$capture_arrival * 1e12}]] [format %.2f [expr {($capture_arrival - $launch) * 1e12}]] \
    [format %.2f [expr {$hold * 1e12}]] $same $launch_leaf $capture_leaf $on_path $location] "\t"]
}
close $out

# ENDPOINT SLACK
# Every register and macro input with a hold check, for comparing one database's estimate with another's
# extraction endpoint by endpoint.
if {[info exists ::env(TRACE_ENDPOINTS)]} {
  set out [open $::env(TRACE_ENDPOINTS) w]
  puts $out "endpoint\tslack_ps"
  set count 0
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
      set slack [min_slack $iterm]
      if {$slack > 1e20} continue
      puts $out [format "%s/%s\t%.2f" [$inst getName] [[$iterm getMTerm] getName] $slack]
      incr count
    }
  }
  close $out
  puts "endpoint hold slack written for $count pins"
}
puts "traced [llength $hold_cells] hold cells to [dict size $ends] capture pins, $unresolved unresolved"
