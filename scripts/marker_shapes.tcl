# Router markers against the written metal: for each marker of a detailed route's marker report, whether
# each net that it names has a shape in the routed database on the marker's layer at the marker's box.
# A wire counts as its centre line and a via as its point, both within 0.04 um of the box (half a wire
# width and a spacing); a power net counts by its special wires and vias, and a cell by its outline.
# It is a probe for a record and judges nothing: it fails only when it cannot read its inputs.
#   MARKER_DATABASE=build/flow/10_eco.odb MARKER_REPORT=build/flow/reports/10_eco_drc_2.rpt \
#     openroad -exit -no_init -threads 1 scripts/marker_shapes.tcl
proc fail {message} {
  puts "FAIL marker-shapes: $message"
  exit 1
}
foreach name {MARKER_DATABASE MARKER_REPORT} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name names no file"
  }
}
if {[catch {read_db $::env(MARKER_DATABASE)} message]} {
  fail "could not read $::env(MARKER_DATABASE): $message"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(0.04 * $dbu)}]

# MARKERS
set source [open $::env(MARKER_REPORT)]
set lines [split [read $source] "\n"]
close $source
set markers {}
set type ""
set sources {}
foreach line $lines {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
    set sources [lsearch -all -inline -not -exact [split [string trim $text] " "] ""]
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> \
      x0 y0 x1 y1 layer]} {
    if {$type eq "" || ![llength $sources]} {
      fail "marker box before its type and sources: '$line'"
    }
    lappend markers [list $type $sources $x0 $y0 $x1 $y1 $layer]
    set type ""
  } elseif {[string trim $line] ne ""} {
    fail "unread line in the marker report: '$line'"
  }
}

# SHAPES OF A NET
# Wire segments as {layer x0 y0 x1 y1} and vias as {via bottom top x y}.
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous {}
  set points [dict create]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT || \
        $opcode == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      lassign [dict get $points [$decoder getJunctionValue]] junction_layer x y
      set previous [list $x $y]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        lassign $previous x0 y0
        lappend shapes [list $layer [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
      }
      set previous [list $x $y]
      dict set points [$decoder getJunctionId] [list $layer $x $y]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set bottom $layer
      set layer [[$decoder getLayer] getName]
      lappend shapes [list via $bottom $layer {*}$previous]
      dict set points [$decoder getJunctionId] [list $layer {*}$previous]
    }
  }
  return $shapes
}
proc touches {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  return [expr {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0}]
}
# A cut layer Vn lies between Mn and Mn+1.
proc metal_layers {layer} {
  if {[regexp {^V([0-9])$} $layer -> n]} {
    return [list M$n M[expr {$n + 1}]]
  }
  return [list $layer]
}
proc has_shape {name layer box} {
  global block reach
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]
  set metals [metal_layers $layer]
  set cut [string match V* $layer]
  if {[string match inst:* $name]} {
    set inst [$block findInst [string range $name 5 end]]
    if {$inst eq "NULL"} {
      return absent
    }
    set outline [$inst getBBox]
    return [expr {[touches [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] $x0 $y0 $x1 $y1] ? "yes" : "no"}]
  }
  if {![string match net:* $name]} {
    fail "marker source $name is neither a net nor a cell"
  }
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    return absent
  }
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$cut ? $layers ne $metals : [lsearch -exact $layers $layer] < 0} continue
        } elseif {$cut || [[$sbox getTechLayer] getName] ne $layer} {
          continue
        }
        if {[touches [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $x0 $y0 $x1 $y1]} {
          return yes
        }
      }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind bottom top x y
      if {$cut ? [list $bottom $top] ne $metals : $layer ni [list $bottom $top]} continue
      if {[touches $x $y $x $y $x0 $y0 $x1 $y1]} {
        return yes
      }
    } else {
      lassign $shape shape_layer sx0 sy0 sx1 sy1
      if {$cut || $shape_layer ne $layer} continue
      if {[touches $sx0 $sy0 $sx1 $sy1 $x0 $y0 $x1 $y1]} {
        return yes
      }
    }
  }
  return no
}

# REPORT
set found 0
set missing 0
foreach marker $markers {
  lassign $marker type sources x0 y0 x1 y1 layer
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set verdicts {}
  set all 1
  foreach name $sources {
    set verdict [has_shape $name $layer $box]
    lappend verdicts "$name $verdict"
    if {$verdict ne "yes"} {
      set all 0
    }
  }
  if {$all} {
    incr found
  } else {
    incr missing
  }
  puts [format "%-8s %-24s %s (%s, %s) - (%s, %s): %s" [expr {$all ? "metal" : "no metal"}] $type $layer \
    $x0 $y0 $x1 $y1 [join $verdicts ", "]]
}
puts "markers: [llength $markers], $found with a shape of every source at the box, $missing without"
