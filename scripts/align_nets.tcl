proc fail {message} {
  puts "FAIL align-nets: $message"
  exit 1
}

if {![info exists ::env(ALIGN_DATABASE)]} {
  fail "ALIGN_DATABASE names no database"
}
set database $::env(ALIGN_DATABASE)
set limit [expr {[info exists ::env(ALIGN_LIMIT)] ? $::env(ALIGN_LIMIT) : 1.5}]
if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit $limit is not a positive number"
}
set reported 20

if {![file isfile $database]} {
  fail "missing database $database"
}
if {[catch {read_db $database} message]} {
  fail "could not read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# NETWORK REGISTERS
# The network runs from the tile macros' read data through the read capture registers and the rotator,
# whose offset and pair select registers sit in each pixel slice, to the window registers.
set macros {}
set starts {}
set ends {}
set counts [dict create macros 0 capture 0 select 0 window 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] && [string match "history.tile_buffer.bank*" $name]} {
    lappend macros $inst
    dict incr counts macros
  } elseif {![$master isSequential]} {
    continue
  } elseif {[string match "history.tile_buffer.pair?_data*" $name]} {
    lappend starts $inst
    lappend ends $inst
    dict incr counts capture
  } elseif {[string match "history.align.slice*" $name]} {
    lappend starts $inst
    dict incr counts select
  } elseif {[string match "history.align.window_top*" $name] || [string match "history.align.window_bottom*" $name]} {
    lappend ends $inst
    dict incr counts window
  }
}
dict for {kind count} $counts {
  if {!$count} {
    fail "no $kind of the alignment network found in $database"
  }
}

# NETWORK NETS
# Nets reached forward from the macro read pins and the capture and select registers, through logic and
# buffers only, that also lie behind the capture or window registers' data pins.
proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    return ""
  }
  return $net
}

proc stops_at {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

set front {}
foreach inst [concat $macros $starts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [signal_net $iterm]] ne ""} {
      lappend front $net
    }
  }
}
set forward [dict create]
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $forward [$net getId]]} continue
  dict set forward [$net getId] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [stops_at [$iterm getInst]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [set next [signal_net $output]] ne ""} {
        lappend front $next
      }
    }
  }
}

set front {}
foreach inst $ends {
  if {[set net [signal_net [$inst findITerm D]]] ne ""} {
    lappend front $net
  }
}
set network {}
set seen [dict create]
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  if {[dict exists $forward [$net getId]]} {
    lappend network $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [stops_at [$iterm getInst]]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [set next [signal_net $input]] ne ""} {
        lappend front $next
      }
    }
  }
}
if {![llength $network]} {
  fail "no net joins the read capture and select registers to the window registers"
}

# NET LENGTHS
# Routed length is the sum of the wire segments of the net's dbWire, vias and patches left out. The half
# perimeter is that of the box around the centres of all the net's pins, driver included.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return $length
}

proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + abs([$box dx] - [$box dy])}]
  }
  return $length
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# CONNECTIONS
# The wire is read into a graph of wire ends, via landings and the points where a wire meets a pin shape
# on its own layer. A wire is split wherever another one ends on it, and a via counts no length. The path
# to each load is the shortest one through the graph from the driver's pin.
proc node {layer x y} {
  return "$layer $x $y"
}

proc wire_graph {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set links {}
  set nodes [dict create]
  set points [dict create]
  set layer ""
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } \
      $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set junction [$decoder getJunctionValue]
        if {![dict exists $points $junction]} {
          error "branch from unknown point $junction"
        }
        lassign [dict get $points $junction] start_layer x y
        set layer [[$decoder getLayer] getName]
        set previous [list $x $y]
        dict set nodes [node $layer $x $y] 1
        if {$start_layer ne $layer} {
          lappend links [list [node $start_layer $x $y] [node $layer $x $y]]
        }
      } \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        if {$layer eq ""} {
          error "point ($x, $y) before any path"
        }
        if {[llength $previous]} {
          lassign $previous x0 y0
          if {$x != $x0 && $y != $y0} {
            error "diagonal wire on $layer from ($x0, $y0) to ($x, $y)"
          }
          lappend segments [list $layer [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] \
            [expr {max($y0, $y)}]]
        }
        set previous [list $x $y]
        dict set nodes [node $layer $x $y] 1
        dict set points [$decoder getJunctionId] [list $layer $x $y]
      } \
      $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        if {![llength $previous]} {
          error "via before any point"
        }
        lassign $previous x y
        set landing [[$decoder getLayer] getName]
        lappend links [list [node $layer $x $y] [node $landing $x $y]]
        set layer $landing
        dict set nodes [node $layer $x $y] 1
        dict set points [$decoder getJunctionId] [list $layer $x $y]
      } \
      $::odb::dbWireDecoder_ITERM {
        if {![llength $previous]} {
          error "pin [$decoder getTerm] joined before any point"
        }
        lappend links [list "pin [$decoder getTerm]" [node $layer {*}$previous]]
      } \
      $::odb::dbWireDecoder_BTERM - $::odb::dbWireDecoder_RECT - $::odb::dbWireDecoder_RULE {
      } \
      default {
        error "unknown wire opcode $opcode"
      }
  }

  # Pin contacts
  # A pin joins every node inside one of its shapes and every wire that crosses a shape, at the point of
  # the wire nearest the shape's centre. Shapes are widened by half the layer's wire width, since
  # the router may end a wire's centre line on the pin's edge.
  set layer_nodes [dict create]
  foreach key [dict keys $nodes] {
    dict lappend layer_nodes [lindex $key 0] [lrange $key 1 2]
  }
  foreach iterm [$net getITerms] {
    set pin "pin [$iterm getId]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry tech_layer rect
      set layer [$tech_layer getName]
      if {[$tech_layer getRoutingLevel] == 0 || ![dict exists $layer_nodes $layer]} continue
      set margin [expr {[$tech_layer getWidth] / 2}]
      set x_low [expr {[$rect xMin] - $margin}]
      set y_low [expr {[$rect yMin] - $margin}]
      set x_high [expr {[$rect xMax] + $margin}]
      set y_high [expr {[$rect yMax] + $margin}]
      foreach point [dict get $layer_nodes $layer] {
        lassign $point x y
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          lappend links [list $pin [node $layer $x $y]]
        }
      }
      set x_centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set y_centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      foreach segment $segments {
        lassign $segment segment_layer x1 y1 x2 y2
        if {$segment_layer ne $layer} continue
        set x_from [expr {max($x1, $x_low)}]
        set x_to [expr {min($x2, $x_high)}]
        set y_from [expr {max($y1, $y_low)}]
        set y_to [expr {min($y2, $y_high)}]
        if {$x_from > $x_to || $y_from > $y_to} continue
        set x [expr {min(max($x_centre, $x_from), $x_to)}]
        set y [expr {min(max($y_centre, $y_from), $y_to)}]
        dict set nodes [node $layer $x $y] 1
        lappend links [list $pin [node $layer $x $y]]
      }
    }
  }

  # Wire splits
  set rows [dict create]
  set columns [dict create]
  foreach key [dict keys $nodes] {
    lassign $key layer x y
    dict lappend rows "$layer $y" $x
    dict lappend columns "$layer $x" $y
  }
  set graph [dict create]
  foreach link $links {
    lassign $link from to
    dict lappend graph $from $to 0
    dict lappend graph $to $from 0
  }
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {$y1 == $y2} {
      set stops [lsort -integer -unique [lmap x [dict get $rows "$layer $y1"] {
        expr {$x >= $x1 && $x <= $x2 ? $x : [continue]}
      }]]
      set keys [lmap x $stops {node $layer $x $y1}]
    } else {
      set stops [lsort -integer -unique [lmap y [dict get $columns "$layer $x1"] {
        expr {$y >= $y1 && $y <= $y2 ? $y : [continue]}
      }]]
      set keys [lmap y $stops {node $layer $x1 $y}]
    }
    for {set i 1} {$i < [llength $stops]} {incr i} {
      set length [expr {[lindex $stops $i] - [lindex $stops $i-1]}]
      dict lappend graph [lindex $keys $i-1] [lindex $keys $i] $length
      dict lappend graph [lindex $keys $i] [lindex $keys $i-1] $length
    }
  }
  return $graph
}

# Label-correcting search, which settles a routed tree in one pass over its nodes.
proc path_lengths {graph start} {
  set distance [dict create $start 0]
  set queue [list $start]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set from [lindex $queue $i]
    set base [dict get $distance $from]
    foreach {to length} [dict get $graph $from] {
      set total [expr {$base + $length}]
      if {![dict exists $distance $to] || $total < [dict get $distance $to]} {
        dict set distance $to $total
        lappend queue $to
      }
    }
  }
  return $distance
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A load closer to its driver than the floor is measured against the floor instead, because pin access
# alone can take a path of a micron or two past a very short distance.
set distance_floor 2.0

proc connections {net driver dbu} {
  set graph [wire_graph $net]
  set start "pin [$driver getId]"
  if {![dict exists $graph $start]} {
    error "driver [pin_name $driver] does not touch the wire"
  }
  set distance [path_lengths $graph $start]
  lassign [pin_centre $driver] x0 y0
  set result {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set pin "pin [$iterm getId]"
    if {![dict exists $distance $pin]} {
      error "load [pin_name $iterm] is not reached from driver [pin_name $driver] along the wire"
    }
    lassign [pin_centre $iterm] x y
    set path [expr {[dict get $distance $pin] / double($dbu)}]
    set manhattan [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    set ratio [expr {$path / max($manhattan, $::distance_floor)}]
    lappend result [list [pin_name $iterm] $path $manhattan $ratio]
  }
  return [lsort -real -decreasing -index 3 $result]
}

proc figure {value digits} {
  if {$value < 0} {
    return "-"
  }
  return [format "%.${digits}f" $value]
}

# MEASUREMENT
set rows {}
set routed 0
set guided 0
set unwalked {}
foreach net $network {
  set name [$net getName]
  set span [expr {[pin_span $net] / double($dbu)}]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set driver_name [join [lmap iterm $drivers {pin_name $iterm}] ","]
  set wire [$net getWire]
  set length -1
  set loads {}
  if {$wire ne "NULL"} {
    incr routed
    set length [expr {[wire_length $wire] / double($dbu)}]
    if {[llength $drivers] != 1} {
      lappend unwalked "$name has [llength $drivers] drivers"
    } elseif {[catch {connections $net [lindex $drivers 0] $dbu} loads]} {
      lappend unwalked "$name: $loads"
      set loads {}
    }
  }
  set guide [expr {[guide_length $net] / double($dbu)}]
  if {$guide > 0} {
    incr guided
  }
  lappend rows [list $name [expr {[llength [$net getITerms]] - 1}] $length $guide $span $driver_name $loads]
}

# REPORT
set total [llength $network]
puts "database $database"
puts "alignment network: $total nets from [dict get $counts macros] tile macros, [dict get $counts capture]\
  capture registers and [dict get $counts select] select registers to [dict get $counts window] window registers"
puts "routed nets $routed, nets with global-route guides $guided"
puts "path/dist, bounded at $limit: for each load, the routed path along the net's wires from the driver pin to the\
  load pin over the Manhattan distance between the pins' centres, or over $distance_floor um where the pins are\
  closer; the net's worst load is shown"
puts "length/hpwl, not bounded: the net's whole routed length over the half perimeter of the box around all its pins"
set key [expr {$routed ? 2 : 4}]
set rows [lsort -real -decreasing -index $key $rows]
set format "%-12s %6s %9s %8s %11s %8s %8s %9s  %s -> %s"
puts [format $format net fanout routed_um hpwl_um length/hpwl path_um dist_um path/dist driver "worst load"]
set worst 0.0
set worst_net ""
set over {}
set flagged {}
foreach row [lrange $rows 0 [expr {$reported - 1}]] {
  lassign $row name fanout length guide span driver loads
  set spread [expr {$length >= 0 && $span > 0 ? $length / $span : -1}]
  lassign {- -1 -1 -1} load path manhattan ratio
  if {[llength $loads]} {
    lassign [lindex $loads 0] load path manhattan ratio
  }
  if {$ratio > $worst} {
    set worst $ratio
    set worst_net $name
  }
  if {$ratio > $limit} {
    lappend over $name
    foreach connection $loads {
      if {[lindex $connection 3] > $limit} {
        lappend flagged [list $name $driver {*}$connection]
      }
    }
  }
  puts [format $format $name $fanout [figure $length 2] [format %.2f $span] [figure $spread 2] [figure $path 2] \
    [figure $manhattan 2] [figure $ratio 2] $driver $load]
}

if {[llength $flagged]} {
  puts "connections over $limit among the $reported longest nets:"
  foreach connection $flagged {
    lassign $connection name driver load path manhattan ratio
    puts [format "  %-12s %s -> %s path %.2f um, distance %.2f um, path/dist %.2f" $name $driver $load $path \
      $manhattan $ratio]
  }
}

# The bound holds for the longest nets. Shorter nets are counted only, because pin access alone can take a
# net of a few microns past it.
set elsewhere 0
set elsewhere_spread 0
foreach row [lrange $rows $reported end] {
  lassign $row name fanout length guide span driver loads
  if {[llength $loads] && [lindex $loads 0 3] > $limit} {
    incr elsewhere
  }
  if {$length >= 0 && $span > 0 && $length / $span > $limit} {
    incr elsewhere_spread
  }
}
puts "shorter network nets over $limit: $elsewhere of [expr {$total - min($total, $reported)}] by path/dist,\
  $elsewhere_spread by length/hpwl"

# Guides give an estimate before detailed routing and decide nothing.
if {$guided} {
  set estimate 0.0
  foreach row [lrange $rows 0 [expr {$reported - 1}]] {
    lassign $row name fanout length guide span
    if {$span > 0 && $guide / $span > $estimate} {
      set estimate [expr {$guide / $span}]
      set estimate_net $name
    }
  }
  puts [format "global-route guides over hpwl, %d longest: worst %.2f (%s)" $reported $estimate $estimate_net]
}

# LIST FOR THE ECO STAGE
# With ALIGN_LIST set, each connection over the bound among the reported nets is written to that file,
# one a line as its net, driver pin and load pin, and a last line "end" once the measurement is
# complete. The ECO stage reads it to route those nets again.
if {[info exists ::env(ALIGN_LIST)]} {
  set list [open $::env(ALIGN_LIST) w]
  foreach connection $flagged {
    lassign $connection name driver load
    puts $list "$name $driver $load"
  }
  puts $list "end"
  close $list
}

set problems {}
if {$routed < $total} {
  lappend problems "[expr {$total - $routed}] of $total network nets have no routing"
}
if {[llength $unwalked]} {
  foreach message [lrange $unwalked 0 9] {
    puts "unwalked: $message"
  }
  lappend problems "the wires of [llength $unwalked] network nets could not be walked from driver to every load"
}
if {[llength $over]} {
  lappend problems "[llength $over] of the $reported longest network nets have a load whose routed path exceeds\
    $limit times its distance from the driver (worst $worst_net, path/dist [format %.2f $worst])"
}
if {[llength $problems]} {
  fail [join $problems ", and "]
}
puts "PASS align-nets: in the $reported longest of $total alignment network nets, no load's routed path exceeds\
  $limit times its distance from the driver (worst path/dist [format %.2f $worst], $worst_net)"
