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

# ROUTED DATABASE
# The router keeps its guides in the database. Extraction reorders every wire and drops the router's
# patches, after which the router loses pins on nets that were never touched (1.9 million markers in
# the first attempt, runs/eco_1.rst), so this session reads the detailed route stage's SPEF instead.
set block [ord::get_db_block]
set ordered 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net isWireOrdered]} {
    incr ordered
  }
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$ordered || $unguided} {
  error "10_detail_route.odb: $ordered nets with reordered wires, $unguided routed nets without guides"
}
read_spef -corner slow $build/10_detail_route.spef
read_spef -corner fast $build/10_detail_route.spef

# The SDC picks the register nearest the mean clock arrival as the port budgets' reference when it is
# read, so the extracted wires must be loaded first. Read before them, in signoff_17, it took a register
# 12.8 ps earlier than sign-off's at SS, and the ECO saw the input paths that much looser.
set ::clock_tree_built 1
read_constraints constraints/sru_func.sdc
check_constraints
check_macros
check_supplies
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $build/reports
file mkdir $reports
puts "routed, before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR ON EXTRACTED WIRES
# Extraction here matches sign-off's, so the margins only cover the nets that the ECO routes anew. On
# signoff_8 the detailed route stage's extraction and sign-off's differed by at most 0.8 ps of hold on
# endpoints that the ECO left alone (runs/hold_2.rst), and the 4 ps of hold margin covers the rerouted nets.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[$inst getOrient]@[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# CLOCK PIN SLEW
# Sign-off bounds the slew at every register clock pin to 60 ps at TT. A register that the tree builder
# hangs on a trunk net near its driver shares that net's slew: in the closure run of the replicated
# selects, line_buffer.window_confidence[11] sat on a level-one net that drives 14 leaf buffers over
# 117 um and read 63.2 ps at TT and 79.3 ps at SS (runs/signoff_5.rst). Each register clock pin over
# 70 ps at SS, about 56 ps at TT by that pin's ratio of 1.255, gets a BUFx4 of its own beside the
# register, ahead of the timing repair. A buffer before a single load is legalized at once, which needs
# the detailed placer's state, so the placer first runs with every cell locked.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slow_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[get_property $pin slew_max] > 70.0} {
    lappend slow_clock_pins $pin
  }
}
if {[llength $slow_clock_pins]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set index 0
foreach pin $slow_clock_pins {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_pin_$index -net_name clock_pin_$index
  puts [format "ECO: clock pin %s at %.1f ps at SS takes a buffer of its own" $name $slew]
  incr index
}
puts "ECO: [llength $slow_clock_pins] register clock pins over 70 ps at SS"

# Setup is repaired to the hold work's own target of +20 ps at SS, with 1 ps over it for the nets that
# the ECO routes again and 2 ps for the reference register, and hold repair may not take a path below
# that. With both corners loaded the SDC takes the register nearest the mean at both, which in
# signoff_17 lay 2.3 ps before sign-off's SS reference, so input paths read that much looser here.
# With a 5 ps setup margin and no setup margin in hold repair, signoff_9's worst setup path at SS read
# +20.19 ps before the ECO and +19.97 ps after it, the same as sign-off's (runs/signoff_9.rst).
# Setup repair only sizes cells and swaps their threshold voltage. A new net has no parasitics in this
# session and is timed by wire load, so in eco_7 two gates cloned on the paths from hist_tready read
# +24.2 ps here and -5.2 ps once routed and extracted (runs/eco_7.rst).
repair_design -slew_margin 5
repair_timing -setup -setup_margin 23 -repair_tns 100 -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -verbose
# The two smaller hold buffers, as in the global route stage.
repair_hold 4 {HB1xp67 HB2xp67} 23

# LEGALIZE NEW AND RESIZED CELLS
# Every other cell is locked, so only new and resized cells move. A new cell that abuts a routed cell can
# leave that cell's pin without an access point, which stops the router with DRT-1231 when it reroutes
# the pin's net (runs/eco_2.rst), so new cells keep two sites clear on each side.
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend new_cells $inst
    continue
  }
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach inst $new_cells {
  set_placement_padding -instances [get_cells [$inst getName]] -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# UNROUTE CHANGED NETS
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $added cells added, $resized resized, $changed nets to route again"

# ALIGNMENT NETWORK
# The detailed route of the whole block joins the near loads of a many-load net one after another: in
# signoff_6 the select net net3178 reached a load 3.05 um from its driver over 8.25 um of wire, 2.71
# times its distance against the bound of 1.5. Routed again alone on the finished block, along the same
# guides, it reached every load within 1.31 times its distance (runs/eco_4.rst). So the project's
# alignment-network report is run on the detailed route's database, and each of its 20 longest nets
# with a load over the bound loses its wires here and routes again with the ECO's nets.
set align_list $reports/10_eco_align_nets.txt
file delete $align_list
set align_status [catch {exec env ALIGN_DATABASE=$build/10_detail_route.odb ALIGN_LIMIT=1.5 ALIGN_LIST=$align_list \
  openroad -exit -no_init -threads 4 scripts/align_nets.tcl >& $reports/10_eco_align_nets.log} message]
if {![file exists $align_list]} {
  error "the alignment-network report wrote no list (status $align_status: $message), see\
    $reports/10_eco_align_nets.log"
}
set source [open $align_list]
set lines [split [string trim [read $source]] "\n"]
close $source
if {[lindex $lines end] ne "end"} {
  error "$align_list does not end with its closing line"
}
# Each line names a connection over the bound: its net, driver pin and load pin. Names are split at
# spaces and not read as Tcl lists, since they hold backslashes.
set names {}
set connections {}
foreach line [lrange $lines 0 end-1] {
  set fields [lsearch -all -inline -not -exact [split $line " "] ""]
  if {[llength $fields] != 3} {
    error "$align_list: unreadable line '$line'"
  }
  lassign $fields name driver load
  if {$name ni $names} {
    lappend names $name
  }
  dict lappend connections $name [list $driver $load]
}
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ECO: alignment net $name is gone after the repair"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [llength $names] alignment-network nets over 1.5, $rerouted of them to route again"
global_route -end_incremental

# A connection across the tile macros follows its guides again: net3090 of signoff_6 crossed tile
# macros 0 and 1 on an M6 row 9 um below its driver and reached a load 49.1 um away over 91.7 um of
# wire, routed alone or not (runs/eco_4.rst). The global router counted the M6 rows over the macros as
# full, while on the finished database of eco_4 169 of the 328 M6 tracks clear of the straps between
# y 14 and 38, 4 to 10 in every micrometre of height, ran free over the net's whole span from x 91 to
# 137. So a listed net with a connection over the bound across a tile macro keeps only its M1 guides at
# the pins, and gets guides on M2 to M6 over the box of its pins, in whole global-route cells: the
# detailed router takes the shortest free tracks within that box. A listed net whose connections over
# the bound stay beside the macros keeps its guides: given such a box, the select net net3178 joined its
# near loads one after another again (2.73), while along its own guides it met the bound (1.31,
# eco_4). Both trials are in runs/eco_5.rst.
set tile_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "history.tile_buffer.bank*" [$inst getName]]} {
    set macro_box [$inst getBBox]
    lappend tile_spans [list [$macro_box xMin] [$macro_box xMax]]
  }
}
if {[llength $tile_spans] != 4} {
  error "ECO: [llength $tile_spans] tile macros found, not 4"
}
proc pin_x {block pin} {
  set cut [string last "/" $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq "NULL"} {
    error "ECO: alignment pin $pin is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO: alignment pin $pin is not in the database"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "ECO: alignment pin $pin has no shapes"
  }
  return $x
}
set gcell_grid [$block getGCellGrid]
set gcell_xs [$gcell_grid getGridX]
set gcell_ys [$gcell_grid getGridY]
set die [$block getDieArea]
proc gcell_floor {edges value} {
  set result [lindex $edges 0]
  foreach edge $edges {
    if {$edge > $value} break
    set result $edge
  }
  return $result
}
proc gcell_ceiling {edges value limit} {
  foreach edge $edges {
    if {$edge >= $value} {
      return $edge
    }
  }
  return $limit
}
set tech [ord::get_db_tech]
set guided 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set across 0
  foreach connection [dict get $connections $name] {
    lassign $connection driver load
    set x0 [pin_x $block $driver]
    set x1 [pin_x $block $load]
    foreach span $tile_spans {
      lassign $span left right
      if {$left < max($x0, $x1) && $right > min($x0, $x1)} {
        set across 1
      }
    }
  }
  if {!$across} {
    puts "ECO: alignment net $name keeps its guides (no connection over the bound across a tile macro)"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "ECO: alignment net $name has a pin without shapes"
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2 || [llength [$net getBTerms]]} {
    error "ECO: alignment net $name has [llength $xs] cell pins and [llength [$net getBTerms]] ports"
  }
  set box [odb::new_Rect \
    [gcell_floor $gcell_xs [tcl::mathfunc::min {*}$xs]] \
    [gcell_floor $gcell_ys [tcl::mathfunc::min {*}$ys]] \
    [gcell_ceiling $gcell_xs [expr {[tcl::mathfunc::max {*}$xs] + 1}] [$die xMax]] \
    [gcell_ceiling $gcell_ys [expr {[tcl::mathfunc::max {*}$ys] + 1}] [$die yMax]]]
  set kept 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M1"} {
      incr kept
      continue
    }
    odb::dbGuide_destroy $guide
  }
  if {!$kept} {
    error "ECO: alignment net $name has no M1 guides at its pins"
  }
  foreach {layer up} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M6} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $up] $box 0
  }
  puts [format "ECO: alignment net %s crosses a tile macro, guided over its pin box (%.2f %.2f) - (%.2f %.2f) on M2 to M6" \
    $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr guided
}
puts "ECO: $guided alignment-network nets with guides over their pin boxes"
global_connect
check_supplies

# CLOCK NON-DEFAULT RULES
# The tree builder gives the clock root nets a rule of double spacing (77 nets in signoff_4). Reading
# the routed database back, the router checks that spacing on the pin-access vias and wires that its
# first route left beside the rails and other nets, and found about 200 M1 and M2 spacing markers, 202
# of 210 on those clock nets (runs/eco_3.rst), which sign-off's DRC does not find and no iteration
# removed; they kept the router ripping up boxes across the die until it stopped with DRT-1231. The
# rule comes off for the ECO's route: the clock wires keep the spacing that they were routed with, and
# only a clock net that the ECO reroutes takes the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO: non-default rule taken off $ndr_nets nets"

# DETAILED ROUTE
# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO never
# touched, in an iteration whose route boxes cut that pin (runs/eco_2.rst). It names the pin only in
# its log line, so the route's log is kept as it runs and read back: every net on the named pin's cell
# loses its wires and the route runs again, up to two times. Should it stop once more, every signal
# wire goes and the whole block routes again along the global route's guides, which the database
# keeps for every net. Markers are written after each iteration, so that their places can be read.
proc eco_route {attempt} {
  global reports
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/10_eco_drc_$attempt.rpt -drc_report_iter_step 1 -verbose 1} message]
  set log [utl::teeStringEnd]
  return [list $failed $message $log]
}

proc eco_unroute_named {log} {
  set block [ord::get_db_block]
  set named [regexp -all -inline {Pin (\S+) does not have access point} $log]
  set ripped 0
  set pins {}
  foreach {line pin} $named {
    lappend pins $pin
    set cut [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$cut < 1 || $inst eq "NULL"} {
      error "the router named pin $pin, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  if {![llength $pins]} {
    error "the router stopped without naming a pin"
  }
  puts "ECO: pins without access [lsort -unique $pins]: wires of $ripped nets on their cells removed"
}

proc eco_keep_routed_database {reason} {
  global build
  # The routed database then goes on unchanged, so that the misses show at sign-off.
  puts "ECO NOT APPLIED: $reason"
  # The copy keeps the source's time stamp, cut to whole seconds, so it is stamped anew: otherwise a
  # later make sees 10_eco.odb older than 10_detail_route.odb and runs this stage again.
  file copy -force $build/10_detail_route.odb $build/10_eco.odb
  file mtime $build/10_eco.odb [clock seconds]
  exit 0
}

set attempt 1
while 1 {
  lassign [eco_route $attempt] failed message log
  if {!$failed} break
  puts "ECO: detailed route $attempt stopped: $message"
  if {$attempt == 4} {
    eco_keep_routed_database "the route along the guides stopped too: $message"
  }
  if {$attempt < 3 && [catch {eco_unroute_named $log} reason]} {
    eco_keep_routed_database $reason
  }
  if {$attempt == 3} {
    set ripped 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
    puts "ECO: wires of all $ripped routed nets removed, routing along the guides"
  }
  incr attempt
}
puts "ECO: detailed route $attempt finished"
check_route_markers $log "ECO"
check_antennas -report_file $reports/10_eco_antennas.txt
write_db $build/10_eco.odb

# EXTRACTED AFTER THE ECO
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
read_spef -corner slow $build/10_eco.spef
read_spef -corner fast $build/10_eco.spef
puts "routed, after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 5
  report_checks -corner $corner -path_delay min -format end -group_path_count 5
}
report_design_area
