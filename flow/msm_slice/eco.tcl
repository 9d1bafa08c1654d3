source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib backend.tcl]
set start [clock milliseconds]
set dir $build_dir/eco
file mkdir $dir

# ECO ON THE ROUTED DATABASE
# The last clock-transition, hold and transition misses are mended on the
# routed database, timed on its extracted parasitics, in two sessions
# (ECO_STEP): "test" repairs hold in shift and then capture, whose SDCs
# differ only in the case analysis of scan_en; "func" reads the functional
# SDC in a session of its own (its false paths would hide the scan inputs
# from the test modes), splits the clock nets over 100 ps, repairs
# transitions and hold, legalises the new and resized cells with every other
# cell locked, and routes again the nets whose pins changed. The repair
# runs without global-route parasitics, which stopped it on this database
# (RSZ-0074); new nets are timed without wires until the extraction at the
# end.
set step [env_or ECO_STEP func]
set ::clock_tree_built 1
set spef $build_dir/route/$design.spef

proc annotate {} {
  read_spef -corner slow $::spef
  read_spef -corner fast $::spef
}

proc figures {label mode} {
  set report [open $::dir/eco.rpt a]
  puts $report [format "%s %s hold_wns_ff_ps %.1f hold_wns_ss_ps %.1f setup_wns_ss_ps %.1f slew_violations_ss %d" \
    $label $mode [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -max -corner slow] [sta::max_slew_violation_count]]
  close $report
}

# Names of cells that a session adds or resizes.
proc snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $placed
}

proc changed_since {placed {moved 0}} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $placed $name] location master
    if {$master ne [[$inst getMaster] getName] || ($moved && $location ne [$inst getLocation])} {
      lappend changed $inst
    }
  }
  return $changed
}

if {$step eq "test"} {
  load_corners route
  set_backend_rc
  set placed [snapshot]
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  file delete $dir/eco.rpt
  foreach mode {shift capture} {
    read_sdc constraints/$mode.sdc
    annotate
    figures before $mode
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -skip_buffer_removal
    figures repaired $mode
  }
  set file [open $dir/test_changed.txt w]
  foreach inst [changed_since $placed] {
    puts $file [$inst getName]
  }
  close $file
  save_stage eco_test
  step_done eco_test $start
  exit 0
}

# FUNCTIONAL MODE
load_corners eco_test
set_backend_rc
set block [ord::get_db_block]
read_sdc $func_sdc
annotate
figures before func
set placed [snapshot]
set test_changed {}
set file [open $dir/test_changed.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne ""} {
    lappend test_changed $name
  }
}
close $file

# CLOCK NETS
# A clock net whose far load sees more than 100 ps is split as in the tree
# stage: its loads in two halves across its longer side, each behind a
# BUFx12f at its centre; a net with one load gets a BUFx12f half way.
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc add_buffer {net iterms name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [signal_output $inst] connect $out
  [lindex [signal_inputs $inst] 0] connect $net
  lassign $location x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

set index 0
set long {}
foreach port {clk hclk} {
  foreach net [clock_tree_nets $port] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
      }
    }
    if {$worst > 100.0} {
      lappend long [list $net $driver $loads $worst]
    }
  }
}
foreach item $long {
  lassign $item net driver loads worst
  puts [format "ECO clock net %s: %.1f ps at its far load, %d loads" [$net getName] $worst [llength $loads]]
  if {[llength $loads] == 1} {
    lassign [centre [list $driver]] x0 y0
    lassign [centre $loads] x1 y1
    add_buffer $net $loads eco_clock_$index [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    incr index
    continue
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set points [lsort -integer -index 0 [lmap iterm $loads {list [lindex [centre [list $iterm]] $axis] $iterm}]]
  set half [expr {[llength $points] / 2}]
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set iterms [lmap point $group {lindex $point 1}]
    add_buffer $net $iterms eco_clock_$index [centre $iterms]
    incr index
  }
}
puts "ECO clock buffers: $index"
step_done clock_nets $start

# TRANSITIONS AND HOLD
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -skip_buffer_removal
set_dont_use $dont_use
figures repaired func
step_done repair $start

# LEGALISATION
# Only new and resized cells, here and in the test session, are free to
# move; every other cell is locked meanwhile.
set free {}
foreach inst [changed_since $placed] {
  dict set free [$inst getName] 1
}
foreach name $test_changed {
  dict set free $name 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
connect_supplies

# ROUTING
# Every net on a cell that is new, resized or moved, here or in the test
# session, loses its wires; global routing gives the guides, and detailed
# routing routes those nets around the others' wires.
set dirty {}
set cells [changed_since $placed 1]
foreach name $test_changed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend cells $inst
  }
}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $cells] cells new, resized or moved; [dict size $dirty] nets routed again"
set report [open $dir/eco.rpt a]
puts $report "cells_changed [llength $cells] nets_rerouted [dict size $dirty] clock_buffers $index"
close $report

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt
step_done global_route $start
# The detailed router can stop on a pin without an access point
# (DRT-1231) on a net that the ECO did not touch. That net loses its wires
# too, and the router starts again, at most eight times.
for {set attempt 1} {1} {incr attempt} {
  set log $dir/detailed_route_$attempt.log
  if {![catch {tee -file $log [list detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {$attempt >= 8 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "detailed route failed: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ ""} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "detailed route failed on $pin, which the database does not have"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: detailed route stopped on $pin, net [$net getName] routed again (attempt $attempt)"
  set report [open $dir/eco.rpt a]
  puts $report "access_retry [$net getName]"
  close $report
}
step_done detailed_route $start
save_stage eco

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$design.spef
set spef $dir/$design.spef
annotate
figures after func
report_backend eco
report_stage_timing eco
set markers 0
if {[file exists $dir/drc.rpt]} {
  set file [open $dir/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
set report [open $dir/figures.rpt a]
puts $report "drc_markers $markers"
close $report
stage_done eco $start
