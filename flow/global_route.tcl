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
# M6 is the only horizontal layer over the tile macros, whose obstructions reach M4, and about 440 nets
# cross each macro pair there: the global route of runs/signoff_5.rst used three to six of the five or so
# M6 tracks that a 0.57 um row offers at an adjustment of 0.25, and nets that found a row full near their
# pins took one up to 16 um away (the alignment network's _27982_, 89.0 um of guides for 55.1 um of pin
# half perimeter). M6 has no pins to reach and carries long runs, so it keeps a reserve of 0.10: a global
# route of that build's repaired netlist (no timing loaded) then left 140 of the network's 5,642 nets with
# guides over 10 um longer than their half perimeter, against 179 at 0.25, and 8 of its 100 longest nets
# over 1.3 times it, against 28.
set_global_routing_layer_adjustment M6 0.10

# ALIGNMENT SELECTS
# The offset and pair selects of each pixel slice fan out through buffers to 25 to 50 loads across the
# middle band. Minimum Steiner trees routed some loads at up to 2.3 times their distance from the driver
# (runs/own_checks_3.rst), so these nets get Prim-Dijkstra trees that favour short paths to each load.
proc select_nets {} {
  set block [ord::get_db_block]
  set front {}
  foreach inst [$block getInsts] {
    if {![string match "history.align.slice*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend front [$pin getNet]
      }
    }
  }
  set select_nets {}
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $select_nets [$net getName]]} continue
    dict set select_nets [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[[$pin getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      foreach output [[$pin getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  if {![dict size $select_nets]} {
    error "no alignment select nets found"
  }
  return [dict keys $select_nets]
}
proc set_select_alpha {} {
  set select_nets [select_nets]
  foreach name $select_nets {
    set_routing_alpha 0.8 -net $name
  }
  puts "alignment select nets with Prim-Dijkstra trees: [llength $select_nets]"
}

# SELECTS ACROSS A TILE PAIR
# Some select nets drive loads on both sides of a tile macro pair. In the closure trial of
# runs/hold_3.rst, net3178 drove 12 loads beside its driver, west of tile pair 0, and 38 east of it;
# the detailed route reached a load 3.05 um from the driver over 7.96 um of wire, along the trunk to the
# far side, and the ECO stage's reroute along the same guides left it so. The far side's loads therefore
# go on a buffer of their own, placed at the driver: the driver's net stays beside it, and the buffer's
# net has only far loads, each of them tens of um away. The repair rounds below size the buffers.
proc split_select_nets {} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  # The tile macros of a pair abut: each pair is one span in x.
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "history.tile_buffer.bank*" [$inst getName]]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  }
  if {[llength $spans] != 4} {
    error "expected 4 tile macros, found [llength $spans]"
  }
  set pairs {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $pairs] && abs($low - [lindex $pairs end 1]) < 0.5} {
      lset pairs end 1 $high
    } else {
      lappend pairs [list $low $high]
    }
  }
  if {[llength $pairs] != 2} {
    error "expected 2 tile pairs, found [llength $pairs]: $pairs"
  }
  set splits 0
  set moved 0
  foreach name [select_nets] {
    set net [$block findNet $name]
    set driver NULL
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {[$pin isInputSignal]} {
        lassign [$pin getAvgXY] ok x y
        lappend loads [list $pin [expr {$x / $dbu}]]
      }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$driver getAvgXY] ok x y
    set driver_x [expr {$x / $dbu}]
    set driver_y [expr {$y / $dbu}]
    foreach pair $pairs {
      lassign $pair low high
      set west [lmap load $loads {expr {[lindex $load 1] < $low ? [lindex $load 0] : [continue]}}]
      set east [lmap load $loads {expr {[lindex $load 1] > $high ? [lindex $load 0] : [continue]}}]
      if {![llength $west] || ![llength $east]} continue
      if {$driver_x < $low} {
        set far $east
      } elseif {$driver_x > $high} {
        set far $west
      } else {
        continue
      }
      set master [[$driver getInst] getMaster]
      set cell [lindex [get_lib_cells */[$master getName]] 0]
      set buffer BUFx4_ASAP7_75t_L
      if {[get_property $cell is_buffer]} {
        set buffer [$master getName]
      }
      set pins [lmap pin $far {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $driver_x $driver_y] \
        -buffer_name select_split_$splits -net_name select_split_$splits
      puts [format "select net %s: %d loads across the tile pair at %.1f to %.1f um on select_split_%d (%s)" \
        $name [llength $far] $low $high $splits $buffer]
      incr splits
      incr moved [llength $far]
      break
    }
  }
  puts "alignment select nets split at a tile pair: $splits, $moved loads moved"
}
detailed_placement
split_select_nets
detailed_placement
check_placement -verbose
set_select_alpha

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
# The margins cover the difference between these estimates and extraction (doc/spec.rst, Closure
# margins). Setup: ten input paths from treq_ready passed here at +0.08 ps and missed by 44.3 ps in
# runs/signoff_2.rst. Hold: of the 14,350 endpoints of signoff_8 under 40 ps here that no later stage
# repaired, extraction read 280 more than 12 ps and 52 more than 15 ps below these estimates at FF, most
# of them blend registers (runs/hold_2.rst). The margin stays at 15 ps, since at 12 ps five times as many
# endpoints of that sample would miss at extraction and fall to the ECO stage, whose reroute is the weak
# point of closure. Slew: extraction read up to 20% more.
# Hold repair takes the two smaller hold buffers here. Repair uses one master a run, the one with the
# most delay for its area, which would be HB4xp67. The misses left here are mostly under the margin's
# 15 ps, and one HB2xp67 (about 17 ps at FF in 0.073 um2) covers such a miss in less area than an HB4xp67
# (0.102 um2). With all four allowed on the tree stage's database of runs/hold_2.rst, this stage put in
# 1,421 HB4xp67 for hold.
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
  repair_hold 15 {HB1xp67 HB2xp67}
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  puts "after repair round $round"
  report_worst_slack -max
  report_worst_slack -min
}
check_placement -verbose

# GUIDES FOR DETAILED ROUTING
# Each repair round routes the nets it touched again on a grid that the other nets already fill. On the
# global-route database of runs/signoff_5.rst, net2893 of the alignment network had guides 1.04 times its
# pin half perimeter after the clock tree stage's route and 1.45 after the repair rounds, and _27982_
# 1.59; one full global route of that repaired netlist with the selects' trees (no timing loaded) gave
# 1.05 and 1.00, and a second full route in the same session gave the same guides. So the guides that
# detailed routing follows come from one full global route of the final netlist.
set_select_alpha
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/9_congestion_final.rpt
estimate_parasitics -global_routing
puts "after the final global route"
report_worst_slack -max
report_worst_slack -min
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
