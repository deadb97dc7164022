set build $::env(SRU_BUILD)
set database [expr {[info exists ::env(SRU_CHECK_DB)] ? $::env(SRU_CHECK_DB) : "$build/7_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
verdict outline [expr {abs($ratio - 4.0) < 0.02}] [format "die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict margins [expr {[tcl::mathfunc::min {*}$margins] >= 2.0 && [tcl::mathfunc::max {*}$margins] < 2.3}] "core inset $margins um"

# UTILIZATION
# Cells, taps and macros over the core, held to 47% within 2 points.
set area 0.0
set slvt 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - 47.0) <= 2.0}] [format "%.1f%%" $utilization]
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict slvt_share [expr {$share <= 32.0}] [format "%.1f%% of %d cells" $share $cells]

# MACROS
# Tile macros: upright across the core, within two rows of its height, in two pairs that stand back to
# back (at most one site apart) with their pins facing out, pair 0 (banks 0 and 1) west of pair 1, and a
# band of at least 40 um of rows in front of every macro's pins. Line macros: upright in the band east
# of the cluster with their pins facing west.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    set shape [$pin getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distances [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
      [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
    dict incr sides [lindex [lsort -stride 2 -index 0 -integer $distances] 1]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}
set tiles {}
set lines {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tiles $inst
  } else {
    lappend lines $inst
  }
}
verdict macro_count [expr {[llength $tiles] == 4 && [llength $lines] == 4}] "[llength $tiles] tile and [llength $lines] line macros"
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
foreach inst $tiles {
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set spans [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] && [$core dy] - $height < 540}]
  verdict tile_upright [expr {$spans && $height > $width}] "[$inst getName] [$inst getOrient], [um $width] x [um $height] um in a core [um [$core dy]] um high"
}
if {[llength $tiles] == 4} {
  foreach {west east} $tiles pair {0 1} {
    verdict tile_orientation [expr {[pin_side $west] eq "west" && [pin_side $east] eq "east"}] \
      "pair $pair: [$west getName] pins [pin_side $west], [$east getName] pins [pin_side $east]"
    set banks {}
    foreach inst [list $west $east] {
      regexp {bank\D*(\d+)} [$inst getName] -> bank
      lappend banks $bank
    }
    verdict tile_pair [expr {$banks eq [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]}] \
      "pair $pair: banks [join $banks { and }]"
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    verdict back_to_back [expr {$gap >= 0.0 && $gap <= 0.054}] [format "%.3f um between the macros of pair %d" $gap $pair]
  }
  set boxes {}
  foreach inst $tiles {
    lappend boxes [$inst getBBox]
  }
  set bands [list [um [expr {[[lindex $boxes 0] xMin] - [$core xMin]}]] \
    [um [expr {[[lindex $boxes 2] xMin] - [[lindex $boxes 1] xMax]}]] \
    [um [expr {[$core xMax] - [[lindex $boxes 3] xMax]}]]]
  verdict pin_bands [expr {[tcl::mathfunc::min {*}$bands] >= 40.0}] [format "west, middle and east bands %.1f, %.1f and %.1f um" {*}$bands]
}
set cluster_right 0
foreach inst $tiles {
  set cluster_right [expr {max($cluster_right, [[$inst getBBox] xMax])}]
}
foreach inst $lines {
  set east [expr {[[$inst getBBox] xMin] > $cluster_right}]
  verdict line_macro [expr {$east && [pin_side $inst] eq "west"}] "[$inst getName] [$inst getOrient], pins [pin_side $inst], [expr {$east ? "east of" : "not east of"}] the cluster"
}

# PIN TRACKS
# Every macro's pins are horizontal M4 shapes centred 0.012 um above a multiple of 0.048 um in the macro,
# so they lie on the M4 tracks only where the macro stands on a multiple of 0.048 um.
set pitch [expr {round(0.048 * $dbu)}]
foreach inst $macros {
  set y [lindex [$inst getOrigin] 1]
  verdict macro_tracks [expr {$y % $pitch == 0}] [format "%s at y = %.3f um" [$inst getName] [um $y]]
}

# KEEP-OUTS
# No cell within 2 um of a macro.
set halo [expr {2 * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within 2 um of [$macro getName]"
      }
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# PIN SIDES
set sides {
  north {fill_* treq_* hist_*}
  south {disp_* scan_*}
  west {clk rst_n reg_clk reg_rst_n cur_* mv_* reg_*}
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} continue
  set name [$bterm getName]
  set wanted ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted ne ""} break
  }
  set box [$bterm getBBox]
  set actual [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  incr checked
  if {$wanted eq "" || $actual ne $wanted} {
    incr misplaced
    puts "  $name on the $actual edge, wanted [expr {$wanted eq "" ? "none" : $wanted}]"
  }
}
verdict pin_sides [expr {$misplaced == 0 && $checked > 0}] "$misplaced of $checked pins off their edge"
set supply_pins 0
set supply_off 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne "M9"} {
          incr supply_off
        }
      }
    }
  }
}
verdict supply_pins [expr {$supply_pins > 0 && $supply_off == 0}] "$supply_pins supply pin shapes, $supply_off off M9"

# ROUTING LAYERS
# Signals on M2 to M7, the grid alone above.
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer {M8 M9 Pad} {
    if {[$wire getLength [[ord::get_db_tech] findLayer $layer]] > 0} {
      incr high
    }
  }
}
verdict signal_layers [expr {$high == 0}] "$high signal nets above M7"
foreach stage {global_place place} {
  set text [read [open flow/$stage.tcl]]
  verdict routing_layers [regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $text] "flow/$stage.tcl sets M2-M7"
}

# FLOW SETTINGS
set config [read [open flow/config.mk]]
verdict synthesis_corner [regexp -line {^export CORNER = WC$} $config] "CORNER in flow/config.mk"
verdict vt_order [regexp -line {^export ASAP7_USE_VT = LVT( SLVT)?$} $config] "LVT first, SLVT allowed"
verdict adder_map [regexp -line {^export ADDER_MAP_FILE :=\s*$} $config] "no adder map"
set makefile [read [open Makefile]]
verdict dont_use [regexp -line {^DONT_USE := .*DFFHQx4\*} $makefile] "DFFHQx4 barred on make's command line"

# SCAN
# Every flop but the four reset synchronizer stages is a scan flop with SE on scan_en, in 16 chains from
# scan_in to scan_out that differ by at most 10 flops. Chains pass through buffers and one lockup latch.
proc through_buffers {nets} {
  set reached $nets
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $reached} {
          lappend reached [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $reached
}
set enable_nets [through_buffers [list [[$block findBTerm scan_en] getNet]]]
set plain {}
set scan {}
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]] ||
      [string match "DLL*" [$master getName]]} continue
  if {[string match "SDF*" [$master getName]]} {
    lappend scan [$inst getName]
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      incr loose
    }
  } else {
    lappend plain [$inst getName]
  }
}
verdict plain_flops [expr {[llength $plain] == 4}] "[llength $plain] flops without scan: $plain"
verdict scan_enable [expr {$loose == 0 && [llength $scan] > 0}] "$loose of [llength $scan] scan flops with SE off scan_en"
set lengths {}
set chained {}
for {set chain 0} {$chain < 16} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
    lappend lengths 0
    continue
  }
  set net [$in getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set nets [through_buffers [list $net]]
    if {[lsearch -exact $nets [$out getNet]] >= 0 && $length > 0} {
      set ended 1
      break
    }
    set next ""
    foreach candidate $nets {
      foreach pin [$candidate getITerms] {
        set name [[$pin getMTerm] getName]
        set inst [$pin getInst]
        if {$name eq "SI" || ($name eq "D" && [string match "DLL*" [[$inst getMaster] getName]])} {
          set next $inst
        }
      }
    }
    if {$next eq ""} break
    if {[string match "SDF*" [[$next getMaster] getName]]} {
      incr length
      lappend chained [$next getName]
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
  }
  lappend lengths [expr {$ended ? $length : 0}]
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict chains [expr {[tcl::mathfunc::min {*}$lengths] > 0 && $spread <= 10}] "lengths $lengths"
verdict chained_flops [expr {[llength [lsort -unique $chained]] == [llength $scan] && [llength $chained] == [llength $scan]}] \
  "[llength $chained] of [llength $scan] scan flops on chains"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
