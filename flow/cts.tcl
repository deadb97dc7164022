set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SRU_BUILD)
source flow/checks.tcl
fconfigure stdout -buffering line

# LIBERTY AT SS AND FF
# Setup is repaired at SS and hold at both corners, so both are loaded in one session.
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

read_db $build/7_place.odb
read_constraints constraints/sru_func.sdc
check_constraints
check_macros
source $platform/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
# CELLS NOT USED
# The platform bars NAND2x1p5 and NOR2x1p5 (*x1p*) and the 61 cells of fractional drive (*xp*), among them
# the kit's four hold buffers. Scan flops and clock gates come only from the scan and clock gate stages,
# and DFFHQx4 has no scan twin. Hold repair alone gets the LVT hold buffers back (repair_hold): each gives
# a delay for less area than a chain of BUFx2, and in signoff_8 all 8,796 hold cells were BUFx2 for want
# of them. Their SLVT copies stay barred, since a faster, leakier hold buffer only costs more of them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN ENABLE
# Case analysis holds scan_en constant in both modes, so placement repair left it as one net of over
# 9,000 pins, which global routing can't take. Its buffer tree is built here with the case lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them apart from the registers that
# feed them, so the tile macros leave the clock net here and join the register tree once it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL" || ![$pin isInputSignal]} continue
    if {[[$pin getNet] getName] ne "clk"} continue
    lappend sram_pins $pin
    $pin disconnect
  }
}
puts "SRAM clock pins taken off clk: [llength $sram_pins]"

# CLOCK TREE
# Each clock gate's output net gets its own tree, and the gates' subtrees are balanced against the
# free registers. Port registers hang on free branches only. Leaf clusters are held to 16 registers
# within 25 um, since clusters of the default 50 um gave clock pins over 60 ps of slew at TT.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 25 \
  -repair_clock_nets

# TREE WALK
# The nets and register clock pins below a clock net, through buffers and inverters but not through gates.
proc tree_below {root} {
  set leaves {}
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      set cell [lindex [get_lib_cells */[$master getName]] 0]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
        lappend sinks $pin
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return [list $leaves $sinks]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# SRAMS ON THE REGISTER TREE
# Each tile macro gets its own buffer, fed from the free register tree three levels above the leaf
# buffer nearest to its clock pin. The macro is then clocked about two buffers ahead of the registers,
# which covers most of its 50 ps hold time on the 140 inputs that the channel registers drive, where
# hold buffers would crowd the channel. Its inputs and outputs have several hundred picoseconds of
# setup slack to give.
set clock_root [[$block findBTerm clk] getNet]
lassign [tree_below $clock_root] leaves sinks
set index 0
foreach pin $sram_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach net $leaves {
    lassign [[[driver_of $net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set leaf $net
    }
  }
  set net $leaf
  for {set level 0} {$level < 3 && ![llength [$net getBTerms]]} {incr level} {
    set net [input_net [[driver_of $net] getInst]]
  }
  $pin connect $net
  set name [[$pin getInst] getName]
  set macro [[$pin getInst] getBBox]
  set side [expr {$y < ([$macro yMin] + [$macro yMax]) / 2 ? -2.0 : 2.0}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
    -load_pins [get_pins $name/[[$pin getMTerm] getName]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + $side}]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  puts "$name/[[$pin getMTerm] getName] on its own buffer from [$net getName]"
  incr index
}

# REGISTER FILE CLOCK GATES
# Each line macro port clock passes a gate of its own, which drives the macro's 25 fF clock pin alone.
# An ICGx1 gives that pin a slew of over 400 ps at SS, so these gates are swapped for ICGx4, and a
# BUFx12 beside the pin keeps its slew under 60 ps at TT.
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  foreach pin [$gated getITerms] {
    if {![$pin isInputSignal] || ![[[$pin getInst] getMaster] isBlock]} continue
    replace_cell [get_cells [$inst getName]] ICGx4_ASAP7_75t_L
    set box [$pin getBBox]
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name] \
      -location [list [expr {[$box xMin] / 1000.0 - 3.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name line_clock_$index -net_name line_clock_$index
    puts "[$inst getName] drives $name, now ICGx4 with a buffer at the pin"
    incr index
  }
}

# LONG LEAF NETS
# The tree builder clusters the registers of a gated subtree without regard to the macros, so some leaf
# buffers drive registers on both sides of a tile pair: on the first tree of the back-to-back floorplan,
# FIFO entry and blend leaves spanned up to 110 um and gave 238 clock pins over 60 ps of slew at TT.
# A leaf net whose registers span more than 24 um (half perimeter; at 28 um a FIFO leaf still gave
# 66 ps at TT) is split at the widest gap along its longer side, again until every part is within 24 um. Each part away from the driver gets a copy
# of the leaf buffer at its centroid, fed from the leaf buffer's own input, so that it sits at the same
# level of the tree. The copies are inserted first and moved to that input after, since insert_buffer
# stops with EST-0104 once a pin has been moved since the last estimate.
proc span_of {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc split_pins {pins limit} {
  lassign [span_of $pins] dx dy
  if {[llength $pins] < 2 || $dx + $dy <= $limit} {
    return [list $pins]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $pins]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex [[[lindex $sorted $i] getInst] getLocation] $axis] - \
      [lindex [[[lindex $sorted [expr {$i - 1}]] getInst] getLocation] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_pins [lrange $sorted $cut end] $limit]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_nets [lindex [tree_below $clock_root] 0]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets {*}[lindex [tree_below [[$inst findITerm GCLK] getNet]] 0]
  }
}
# A leaf buffer that the tree builder left on the far side of a macro (on the first tree, FIFO entry
# leaves drove registers 45 um away across tile pair 1, at 110 ps of slew at TT) moves to the centroid
# of its registers when it stands more than 10 um outside their box; legalization follows with the
# repair below.
# The registers of a leaf net, or none where the net also feeds buffers, gates or macros: a register
# that the tree builder hung high in the tree must not pull a whole branch after it. The tree builder's
# dummy loads (buffers whose output drives nothing) don't count, and move with the leaf buffer.
proc is_dummy_load {inst} {
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}
proc leaf_registers {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    if {[is_dummy_load [$pin getInst]]} continue
    set master [[$pin getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return {}
    }
    lappend pins $pin
  }
  return $pins
}
proc relocate_leaf_drivers {nets} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} continue
    set pins [leaf_registers $net]
    if {![llength $pins]} continue
    set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
    lassign [[$driver getInst] getLocation] x y
    set outside [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]) + \
      max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
    if {$outside > 10 * $dbu} {
      set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      [$driver getInst] setLocation $cx $cy
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [is_dummy_load [$pin getInst]]} {
          [$pin getInst] setLocation $cx $cy
        }
      }
      incr moved
    }
  }
  return $moved
}
puts "leaf buffers moved to their registers: [relocate_leaf_drivers $leaf_nets]"
set copies {}
set index 0
foreach net $leaf_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
  if {![get_property $cell is_buffer]} continue
  set pins [leaf_registers $net]
  if {[llength $pins] < 2} continue
  set parts [split_pins $pins [expr {24 * $dbu}]]
  if {[llength $parts] < 2} continue
  lassign [[$driver getInst] getLocation] x0 y0
  set nearest 0
  set best inf
  set part_index 0
  foreach part $parts {
    lassign [span_of $part] dx dy cx cy
    set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
    if {$distance < $best} {
      set best $distance
      set nearest $part_index
    }
    incr part_index
  }
  set part_index 0
  foreach part $parts {
    if {$part_index != $nearest} {
      lassign [span_of $part] dx dy cx cy
      set loads [lmap pin $part {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
      insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $loads \
        -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
        -buffer_name leaf_copy_$index -net_name leaf_copy_$index
      # insert_buffer may add a number to the name given, so the copy is found from its first load.
      lappend copies [[driver_of [[lindex $part 0] getNet]] getInst] [input_net [$driver getInst]]
      incr index
    }
    incr part_index
  }
}
# A register that the tree builder hung on a net of buffers, far from its driver, gets a BUFx4 of its
# own beside it (compare_valid was 93 um from its driver, at 93 ps of slew at TT).
set far 0
foreach net $leaf_nets {
  if {[llength [leaf_registers $net]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x0 y0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    lassign [[$pin getInst] getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) <= 20 * $dbu} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name far_clock_$far -net_name far_clock_$far
    incr far
  }
}
puts "registers far from their driver on a net of buffers: $far, each with a buffer of its own"
foreach {copy upper} $copies {
  set name [$copy getName]
  set pin [$copy findITerm A]
  disconnect_pin [get_nets [[$pin getNet] getName]] [get_pins $name/A]
  connect_pin [get_nets [$upper getName]] [get_pins $name/A]
}
puts "long leaf nets: [expr {[llength $copies] / 2}] leaf buffer copies"
puts "leaf buffers moved to their registers after the split: [relocate_leaf_drivers $leaf_nets]"

# GATED BRANCHES
# The tree builder balances each gate's subtree against the free registers only coarsely. A gate whose
# registers arrive early at SS takes BUFx4 buffers on its clock input, each of which delays its whole
# subtree by about 38 ps. One whose registers arrive late moves its clock input up the tree, about 35 ps
# earlier for each level. A gate is changed only where a step brings it closer, so by more than half a
# step (19 or 17.5 ps): a buffer on a gate 16 ps early left it 22 ps late. The steps are counted from
# the measured offset and made in one pass, since the estimator stops with EST-0104 when a second pass
# measures again after such edits.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set vertex [lindex [[get_pins $name] vertices] 0]
    set total [expr {$total + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
  }
  return [expr {1e12 * $total / [llength $iterms]}]
}
# A level up is a buffer's or an inverter's input: another gate's first input is its enable.
proc level_up {net} {
  if {[llength [$net getBTerms]]} {
    return NULL
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    return NULL
  }
  return [input_net [$driver getInst]]
}
set free [mean_arrival $sinks]
puts [format "free registers: %d, mean arrival %.1f ps" [llength $sinks] $free]
set index 0
set changes {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [lindex [tree_below [[$inst findITerm GCLK] getNet]] 1]
  if {![llength $gated]} continue
  set arrival [mean_arrival $gated]
  set name [$inst getName]
  set delays [expr {round(($free - $arrival) / 38.0)}]
  set levels [expr {round(($arrival - $free) / 35.0)}]
  if {$delays > 0} {
    lappend changes $name delay $delays $arrival [llength $gated]
  } elseif {$levels > 0} {
    lappend changes $name up $levels $arrival [llength $gated]
  }
}
# The buffers go in first and the moves after them: insert_buffer stops with EST-0104 once a pin has
# been moved since the last estimate, and the next estimate settles the moves.
set delays_first {}
set moves_after {}
foreach {name direction steps arrival count} $changes {
  if {$direction eq "delay"} {
    lappend delays_first $name $direction $steps $arrival $count
  } else {
    lappend moves_after $name $direction $steps $arrival $count
  }
}
foreach {name direction steps arrival count} [concat $delays_first $moves_after] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {$direction eq "delay"} {
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [get_pins $name/CLK] -buffer_name gate_delay_$index -net_name gate_delay_$index
      incr index
    }
    puts [format "%s: %d registers, mean arrival %.1f ps, delayed by %d buffers" $name $count $arrival $steps]
  } else {
    set net [$clock_pin getNet]
    set levels 0
    while {$levels < $steps} {
      set upper [level_up $net]
      if {$upper eq "NULL"} break
      set net $upper
      incr levels
    }
    if {$levels} {
      disconnect_pin [get_nets [[$clock_pin getNet] getName]] [get_pins $name/CLK]
      connect_pin [get_nets [$net getName]] [get_pins $name/CLK]
    }
    puts [format "%s: %d registers, mean arrival %.1f ps, moved up %d of %d levels to %s" $name $count \
      $arrival $levels $steps [$net getName]]
  }
}
estimate_parasitics -placement
report_clock_skew
puts [format "gated subtrees after balancing: free mean arrival %.1f ps" [mean_arrival $sinks]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [lindex [tree_below [[$inst findITerm GCLK] getNet]] 1]
  if {![llength $gated]} continue
  puts [format "  %s: %d registers, mean arrival %.1f ps" [$inst getName] [llength $gated] [mean_arrival $gated]]
}

# PORT REGISTERS
# Port budgets count from the mean clock arrival, so every port register must lie within 44.45 ps of
# it. Placement estimates miss the detours that clock nets take across the crowded tops of the tile
# pairs: one such net put twelve tile request registers 18 ps late by estimate and 66 ps late once
# routed (runs/signoff_3.rst), while global-route parasitics gave 70. The clock nets are therefore
# routed globally after the timing repair below and the arrivals read from those routes. The routes
# are thrown away by the global route stage.
proc port_registers {} {
  set registers {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[get_clocks -quiet $name] ne "" || $name in {rst_n reg_rst_n scan_en}} continue
    foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
      dict set registers [get_full_name $cell] $cell
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set pins {}
  foreach cell [dict values $registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lappend pins $clock_pin
  }
  return $pins
}
proc pin_arrival {iterm} {
  set vertex [lindex [[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] 0]
  return [expr {1e12 * [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
}
proc clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    set total [expr {$total + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
    incr count
  }
  return [expr {1e12 * $total / $count}]
}
proc report_port_registers {label} {
  set mean [clock_mean]
  set worst 0.0
  set over 0
  set near {}
  foreach pin [port_registers] {
    if {[lsearch -exact $::register_clock_pins $pin] >= 0} continue
    set offset [expr {[pin_arrival $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > 44.45} {
      incr over
    }
    if {abs($offset) > 40.0} {
      lappend near [format "  %.1f ps %s on %s" $offset [[$pin getInst] getName] [[$pin getNet] getName]]
    }
  }
  puts [format "port registers %s: clk mean arrival %.1f ps at SS, worst offset %.1f ps, %d over 44.45 ps" \
    $label $mean $worst $over]
  if {[llength $near]} {
    puts "port registers over 40 ps from the mean:\n[join $near \n]"
  }
}
# SCAN CHAINS ALONG THE TREE
# The chains were stitched by location before the tree existed, so a shift step often crosses from one
# leaf buffer, or one gated subtree, to another, and a QN to SI step between leaves of different branches
# takes hold buffers at FF: in signoff_8, 2,071 of the 8,796 hold buffers sat on such steps and only 66
# on steps within one leaf (runs/hold_2.rst). The core flops are therefore stitched again here, in the
# order of a depth-first walk of the built tree: all flops of a leaf in a row, nearest first, then the
# nearest sibling leaf, so that most steps stay on one leaf and the rest cross between siblings. The
# walk passes clock gates, so each gated subtree stays together. The order is cut into 16 chains of the
# lengths that placement gave; chain 0 keeps its register-clock flops and lockup latch ahead of the core
# flops, and a chain that would end on a synchronizer's first stage ends on its last flop that is none. Every
# pin moves through the timer's disconnect_pin and connect_pin, and the buffers that only served the
# old steps are deleted.
proc is_buffer_inst {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}
proc is_repeater_inst {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}
# The next flop of a chain and the buffers passed on the way to its SI.
proc next_flop {net} {
  set buffers {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    if {[[$pin getMTerm] getName] eq "SI"} {
      return [list [$pin getInst] {}]
    }
    if {[is_buffer_inst [$pin getInst]]} {
      lappend buffers [$pin getInst]
    }
  }
  foreach buffer $buffers {
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lassign [next_flop [$pin getNet]] next passed
        if {$next ne "NULL"} {
          return [list $next [concat [list $buffer] $passed]]
        }
      }
    }
  }
  return [list NULL {}]
}
proc chain_from {net} {
  set flops {}
  set buffers {}
  while {1} {
    lassign [next_flop $net] next passed
    if {$next eq "NULL"} break
    lappend flops $next
    lappend buffers {*}$passed
    set net [[$next findITerm QN] getNet]
  }
  return [list $flops $buffers]
}
proc leaf_hops {flops} {
  set hops 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr hops
    }
  }
  return $hops
}
set register_set {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set register_set [sta::sta_to_db_inst $cell] 1
}

set register_scan_flops 0
foreach inst [dict keys $register_set] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr register_scan_flops
  }
}

# Synchronizer first stages: flops fed from the other clock
set first_stages {}
foreach inst [dict keys $register_set] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  foreach cell [get_fanout -flat -from [get_pins [$inst getName]/QN] -endpoints_only -only_cells] {
    set fanout [sta::sta_to_db_inst $cell]
    if {$fanout ne "NULL"} {
      dict set first_stages $fanout 1
    }
  }
}

# Old chains
set heads {}
set tails {}
set old_buffers {}
set old_lengths {}
set hops_before 0
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 0} {
    set head [[[$block findInst scan_lockup] findITerm Q] getNet]
  } else {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_buffer [[lindex [$head getITerms] 0] getInst]
    if {[llength [$head getITerms]] != 1 || ![string match input* [$port_buffer getName]]} {
      error "scan_in\[$chain\] does not drive one input buffer"
    }
    set head [[$port_buffer findITerm Y] getNet]
  }
  set tail [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms]
  if {[llength $tail] != 1 || ![string match output* [[[lindex $tail 0] getInst] getName]]} {
    error "scan_out\[$chain\] is not driven by one output buffer"
  }
  set tail [[[lindex $tail 0] getInst] findITerm A]
  lassign [chain_from $head] flops passed
  if {[llength $flops] < 500} {
    error "scan chain $chain: only [llength $flops] flops traced from its start"
  }
  # Buffers between the last flop and the output buffer
  set net [$tail getNet]
  while {[[[driver_of $net] getInst] findITerm QN] eq "NULL"} {
    set buffer [[driver_of $net] getInst]
    if {![is_buffer_inst $buffer]} {
      error "scan_out\[$chain\] is reached through [[$buffer getMaster] getName]"
    }
    lappend passed $buffer
    set net [input_net $buffer]
  }
  if {[[driver_of $net] getInst] ne [lindex $flops end]} {
    error "scan_out\[$chain\] is not reached from the last flop of its chain"
  }
  lappend heads $head
  lappend tails $tail
  lappend old_buffers {*}$passed
  lappend old_lengths [expr {[llength $flops] + ($chain == 0 ? $register_scan_flops : 0)}]
  incr hops_before [leaf_hops $flops]
}

# Depth-first walk of the tree
set walk_order {}
set walk_x 0
set walk_y 0
lassign [[$block findInst scan_lockup] getLocation] walk_x walk_y
proc nearest {insts} {
  global walk_x walk_y
  set best ""
  set best_distance inf
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $walk_x) + abs($y - $walk_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
proc walk_tree {net} {
  global walk_order walk_x walk_y register_set
  set flops {}
  set children {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      if {![dict exists $register_set $inst]} {
        lappend flops $inst
      }
    } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend children $inst
    } elseif {[is_repeater_inst $inst]} {
      lappend children $inst
    }
  }
  while {[llength $flops]} {
    set inst [nearest $flops]
    set flops [lsearch -all -inline -not -exact $flops $inst]
    lappend walk_order $inst
    lassign [$inst getLocation] walk_x walk_y
  }
  while {[llength $children]} {
    set inst [nearest $children]
    set children [lsearch -all -inline -not -exact $children $inst]
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        walk_tree [$pin getNet]
      }
    }
  }
}
walk_tree $clock_root
set core_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $register_set $inst]} {
    incr core_count
  }
}
if {[llength $walk_order] != $core_count || [llength [lsort -unique $walk_order]] != $core_count} {
  error "the tree walk reached [llength $walk_order] core scan flops of $core_count"
}

# New chains
set start 0
set new_lengths {}
set hops_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  set length [lindex $old_lengths $chain]
  if {$chain == 0} {
    set length [expr {$length - $register_scan_flops}]
  }
  if {$chain == 15} {
    set length [expr {[llength $walk_order] - $start}]
  }
  set order [lrange $walk_order $start [expr {$start + $length - 1}]]
  incr start $length
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![dict exists $first_stages [lindex $order $last]]} break
  }
  set order [concat [lreplace $order $last $last] [lindex $order $last]]
  set net [lindex $heads $chain]
  foreach inst $order {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $net} {
      disconnect_pin [get_nets [[$pin getNet] getName]] [get_pins [$inst getName]/SI]
      connect_pin [get_nets [$net getName]] [get_pins [$inst getName]/SI]
    }
    set net [[$inst findITerm QN] getNet]
  }
  set tail [lindex $tails $chain]
  set tail_name "[[$tail getInst] getName]/A"
  if {[$tail getNet] ne $net} {
    disconnect_pin [get_nets [[$tail getNet] getName]] [get_pins $tail_name]
    connect_pin [get_nets [$net getName]] [get_pins $tail_name]
  }
  lappend new_lengths [expr {[llength $order] + ($chain == 0 ? $register_scan_flops : 0)}]
  incr hops_after [leaf_hops $order]
}

# Buffers left without a load
# They are visited in the order of their names. Sorting the objects themselves sorts their handles'
# text, which holds the memory address byte by byte from the lowest, so the order of deletion changed
# with the address layout from run to run, and with it the database slots that the repairs below fill
# with new cells, which the detailed router follows (runs/repeat_1.rst).
set removed 0
set deleted {}
set buffer_names [lsort -unique [lmap buffer $old_buffers {$buffer getName}]]
set again 1
while {$again} {
  set again 0
  foreach name $buffer_names {
    if {[dict exists $deleted $name]} continue
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      error "old scan buffer $name is not in the database"
    }
    set output [$buffer findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    dict set deleted $name 1
    delete_instance [get_cells $name]
    if {$net ne "NULL"} {
      delete_net [get_nets [$net getName]]
    }
    incr removed
    set again 1
  }
}

# Checks on the new chains
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [chain_from [lindex $heads $chain]] flops passed
  set expected [expr {[lindex $new_lengths $chain] - ($chain == 0 ? $register_scan_flops : 0)}]
  if {[llength $flops] != $expected} {
    error "scan chain $chain traces [llength $flops] core flops after stitching, [lindex $new_lengths $chain] expected"
  }
  if {[llength $passed]} {
    error "scan chain $chain still passes [llength $passed] buffers"
  }
  if {[dict exists $first_stages [lindex $flops end]]} {
    error "scan chain $chain ends on a synchronizer's first stage"
  }
  if {[driver_of [[lindex $tails $chain] getNet]] ne [[lindex $flops end] findITerm QN]} {
    error "scan_out\[$chain\] is not driven from the last flop of its chain"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$new_lengths] - [tcl::mathfunc::min {*}$new_lengths]}]
if {$spread > 10} {
  error "scan chains differ by $spread flops: $new_lengths"
}
puts "scan chains along the tree: lengths $new_lengths"
puts "scan shift steps between clock leaves: $hops_before before, $hops_after after; $removed buffers of the old steps deleted"

# PORT BUDGETS FROM THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints constraints/sru_func.sdc
check_constraints
estimate_parasitics -placement
puts "after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns

# SETUP REPAIR
# Hold waits until the port register passes below have finished editing the tree. In signoff_8 hold was
# repaired here and again inside each pass, and a leaf of fill port registers that a pass then moved up
# the tree kept hold buffers for a lateness it no longer had: 1,207 buffers on 255 fill_tdata endpoints
# with 30 to 50 ps of hold slack left at extraction (runs/hold_2.rst).
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
detailed_placement

# PORT REGISTER BALANCE
# Made on the legal, repaired placement, since legalizing and repairing after it moved port registers
# by up to 20 ps in the first trial of this step.
set register_clock_pins [lindex [tree_below [[$block findBTerm reg_clk] getNet]] 1]

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max
report_port_registers "on global routes, before the changes"

# Late port registers move with their whole leaf: the leaf buffer's input goes up the tree to the level
# whose arrival brings the leaf's port registers nearest the mean, where no more than 48 registers hang
# below it (moving 40 display registers onto the
# net above their leaf loaded it so far that they stayed 50 ps late). Early port registers take BUFx4
# buffers on their clock pins, one for each 38 ps, the leaf's early port registers sharing them.
proc balance_port_registers {round threshold} {
  global block register_clock_pins index
  set first $index
  set mean [clock_mean]
  set late {}
  set early {}
  set offsets_by_leaf {}
  foreach pin [port_registers] {
    if {[lsearch -exact $register_clock_pins $pin] >= 0} continue
    set offset [expr {[pin_arrival $pin] - $mean}]
    set leaf [$pin getNet]
    dict lappend offsets_by_leaf [$leaf getName] $offset
    if {$offset > $threshold} {
      dict lappend late [$leaf getName] $offset
    } elseif {$offset < -$threshold} {
      dict lappend early [$leaf getName] [list $pin $offset]
    }
  }
  # Late leaves that share their parent net move together: the parent's buffer goes up a level, which
  # adds one input to the net above instead of one for each leaf. In the closure trial of runs/hold_3.rst
  # the second pass moved four display leaves of one parent each onto clknet_3_7_0, whose added load made
  # the parent's remaining leaves late (49.7 ps at extraction). A parent moves only where every port
  # register below it stays within the threshold after the move.
  set parents {}
  dict for {name offsets} $late {
    set driver [driver_of [$block findNet $name]]
    if {$driver eq "NULL"} continue
    set parent [input_net [$driver getInst]]
    if {$parent eq "NULL"} continue
    dict lappend parents [$parent getName] $name
  }
  set grouped {}
  set leaf_moves {}
  dict for {parent_name names} $parents {
    if {[llength $names] < 2} continue
    set parent [$block findNet $parent_name]
    if {[llength [$parent getBTerms]]} continue
    set driver [driver_of $parent]
    if {$driver eq "NULL"} continue
    set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} continue
    set input [[$driver getInst] findITerm A]
    set above [$input getNet]
    if {[llength [$above getBTerms]]} continue
    set upper [driver_of $above]
    if {$upper eq "NULL"} continue
    set cell [lindex [get_lib_cells */[[[$upper getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} continue
    set upper_input [[$upper getInst] findITerm A]
    set saving [expr {[pin_arrival $input] - [pin_arrival $upper_input]}]
    set worst_after 0.0
    set count 0
    foreach leaf_pin [$parent getITerms] {
      if {![$leaf_pin isInputSignal]} continue
      set output [[$leaf_pin getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set leaf_name [[$output getNet] getName]
      if {![dict exists $offsets_by_leaf $leaf_name]} continue
      foreach offset [dict get $offsets_by_leaf $leaf_name] {
        set after [expr {$offset - $saving}]
        incr count
        if {abs($after) > abs($worst_after)} {
          set worst_after $after
        }
      }
    }
    if {abs($worst_after) >= $threshold} {
      puts [format "%d late leaves on %s: moving its buffer up would leave a port register at %.1f ps, moved one by one" \
        [llength $names] $parent_name $worst_after]
      continue
    }
    lappend leaf_moves [$driver getInst] [$upper_input getNet] $parent_name $count \
      [expr {$worst_after + $saving}] $worst_after
    lappend grouped {*}$names
  }
  dict for {name offsets} $late {
    if {$name in $grouped} continue
    set leaf [$block findNet $name]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} continue
    set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer] || [llength [lindex [tree_below $leaf] 1]] > 48} {
      puts "[llength $offsets] port registers on $name, $offset ps late behind [[$driver getInst] getName], left"
      continue
    }
    set input [[$driver getInst] findITerm A]
    set start [pin_arrival $input]
    set best [$input getNet]
    set best_offset $offset
    set net [$input getNet]
    while {![llength [$net getBTerms]]} {
      set upper [driver_of $net]
      if {$upper eq "NULL"} break
      set cell [lindex [get_lib_cells */[[[$upper getInst] getMaster] getName]] 0]
      if {![get_property $cell is_buffer]} break
      set upper_input [[$upper getInst] findITerm A]
      set shifted [expr {$offset - ($start - [pin_arrival $upper_input])}]
      set net [$upper_input getNet]
      if {abs($shifted) < abs($best_offset)} {
        set best $net
        set best_offset $shifted
      }
    }
    if {$best ne [$input getNet]} {
      lappend leaf_moves [$driver getInst] $best $name [llength $offsets] $offset $best_offset
    }
  }
  # insert_buffer before a single load legalizes the new buffer, which needs the detailed placer's state
  # of this session (it stopped with SIGFPE in pointOffMacro without it), set by the legalization above.
  dict for {name entries} $early {
    set offsets [lmap entry $entries {lindex $entry 1}]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set steps [expr {round(-$offset / 38.0)}]
    set loads [lmap entry $entries {get_pins "[[[lindex $entry 0] getInst] getName]/CLK"}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
        -buffer_name port_delay_${round}_$index -net_name port_delay_${round}_$index
      incr index
    }
    puts [format "%d port registers on %s, %.1f ps early, delayed by %d buffers" [llength $entries] $name $offset $steps]
  }
  foreach {inst net name count before after} $leaf_moves {
    set pin "[$inst getName]/A"
    disconnect_pin [get_nets [[[$inst findITerm A] getNet] getName]] [get_pins $pin]
    connect_pin [get_nets [$net getName]] [get_pins $pin]
    puts [format "%d port registers on %s, %.1f ps late, its buffer moved to %s for %.1f ps" \
      $count $name $before [$net getName] $after]
  }
  puts "port register leaves, pass $round: [expr {[llength $leaf_moves] / 6}] moved up, [expr {$index - $first}] delay buffers"
}
# A pass edits the tree, repairs, legalizes and routes the clock nets globally again. The second pass
# starts from the first one's measured arrivals: a leaf moved up can land later than its estimate (a
# register's own buffer far from the net above it), and the placement of the first trial at the
# replicated selects left 7 port registers over 44.45 ps after one pass (runs/cts_5.rst). The second
# pass acts only on registers over 36 ps from the mean, which leaves 8 ps for the difference between
# global routes and extraction: acting on every register over 25 ps, it moved 27 leaves up onto a few
# nets, whose added load made registers already there 41 ps late.
proc repair_and_route_clocks {} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  check_macros
  global_connect
  check_constraints
  check_supplies
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  report_worst_slack -max
}
set index 0
balance_port_registers 1 25.0
repair_and_route_clocks
report_port_registers "after the first pass, on global routes"

# PORT REGISTERS AT THE TREE
balance_port_registers 2 36.0
repair_and_route_clocks
report_port_registers "at the tree, on global routes"

# HOLD REPAIR
# Hold is repaired to zero slack on the placement estimate, with no margin: the global route stage repairs
# again on its own routes, and a buffer added here for an estimate that routing then improves stays for
# good. Legalizing the buffers moves cells, so a second pass repairs on the legal placement. Repair uses
# one master a run, the one with the most delay for its area, which is HB4xp67 (about 31 ps at FF in
# 0.102 um2, against 13 ps in 0.073 um2 for a BUFx2); misses here reach 80 ps.
set hold_buffers {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
estimate_parasitics -placement
repair_hold 0 $hold_buffers
detailed_placement
estimate_parasitics -placement
repair_hold 0 $hold_buffers
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS AT SS AND FF
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 5
  report_checks -corner $corner -path_delay min -format end -group_path_count 5
}
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/8_cts_paths.txt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/8_cts_hold.txt
report_clock_skew
report_design_area

write_db $build/8_cts.odb
