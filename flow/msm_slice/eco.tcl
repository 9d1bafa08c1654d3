source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib backend.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]
set start [clock milliseconds]
set dir $build_dir/eco
file mkdir $dir

# ECO ON THE ROUTED DATABASE
# The last clock-transition, hold and transition misses are mended on the
# routed and extracted database, in rounds of three sessions (ECO_STEP):
# "test" repairs hold in shift and then capture, whose SDCs differ only in
# the case analysis of scan_en; "func" reads the functional SDC in a session
# of its own (its false paths would hide the scan inputs from the test
# modes), splits the clock nets over 100 ps, repairs transitions and hold,
# legalises and routes again, and extracts; "check" counts what the test
# modes still miss on that extraction. The make file starts another round
# while a miss remains, and stops after the third.
# Hold is repaired with 12 ps of margin and transitions to 109.5 ps, which
# leaves room for the B stepping's 10 ps of hold uncertainty and 110 ps.
set step [env_or ECO_STEP func]
set round [env_or ECO_ROUND 1]
set ::clock_tree_built 1
set hold_margin 12
set slew_margin 27
if {$round == 1} {
  set source_stage route
  set spef $build_dir/route/$design.spef
} else {
  set source_stage eco
  set spef $dir/$design.spef
}
set report $dir/eco.rpt
if {$step eq "test" && $round == 1} {
  file delete $report
}

# TEST MODES
if {$step eq "test"} {
  load_corners $source_stage
  set_backend_rc
  set placed [snapshot]
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  set annotated 0
  foreach mode {shift capture} {
    read_sdc constraints/$mode.sdc
    if {!$annotated} {
      annotate_mixed $spef
      set annotated 1
    }
    eco_figures $report "round $round before $mode"
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -skip_buffer_removal
    eco_figures $report "round $round repaired $mode"
  }
  write_names $dir/test_changed.txt [changed_since $placed]
  save_stage eco_test
  step_done eco_test $start
  exit 0
}

if {$step eq "check"} {
  load_corners eco
  set_backend_rc
  set total 0
  set annotated 0
  foreach mode {shift capture} {
    read_sdc constraints/$mode.sdc
    if {!$annotated} {
      annotate_mixed $dir/$design.spef
      set annotated 1
    }
    eco_figures $report "round $round routed $mode"
    incr total [misses]
  }
  set file [open $dir/round_$round.rpt a]
  puts $file "test_misses $total"
  close $file
  step_done eco_check $start
  exit 0
}

# FUNCTIONAL MODE
load_corners eco_test
set_backend_rc
set block [ord::get_db_block]
read_sdc $func_sdc
read_spef -corner slow $spef
read_spef -corner fast $spef
eco_figures $report "round $round before func"
set placed [snapshot]
set test_changed [read_names $dir/test_changed.txt]

# CLOCK NETS
# A clock net whose far load sees more than 100 ps is split as in the tree
# stage: its loads in two halves across its longer side, each behind a
# BUFx12f at its centre. A net with one load, or whose driver stands
# farther from the centre of its loads than the loads spread, gets one
# BUFx12f half way instead, because buffers beside the loads would leave
# the long wire from the driver in place.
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

proc load_spread {iterms} {
  set xs [lmap iterm $iterms {lindex [centre [list $iterm]] 0}]
  set ys [lmap iterm $iterms {lindex [centre [list $iterm]] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Clock pins over the specification's 110 ps count as misses, so that a
# round whose routing leaves one is followed by another.
proc clock_misses {} {
  set count 0
  foreach port {clk hclk} {
    foreach net [clock_tree_nets $port] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [sta::find_pin [$iterm getName]] slew_max] > 110.0} {
          incr count
        }
      }
    }
  }
  return $count
}

set index 0
while {[$block findInst eco_clock_$index] ne "NULL"} {
  incr index
}
set first $index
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
  lassign [centre [list $driver]] x0 y0
  lassign [centre $loads] x1 y1
  set spread [load_spread $loads]
  if {[llength $loads] == 1 || abs($x1 - $x0) + abs($y1 - $y0) > $spread} {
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
set clock_buffers [expr {$index - $first}]
puts "ECO clock buffers: $clock_buffers"
step_done clock_nets $start

# The estimate is set up only now: edits of the database under the mixed
# parasitics stop the repair (EST-0104).
annotate_mixed $spef

# TRANSITIONS AND HOLD
# The repair runs twice: the second pass sizes the new cells again where
# legalisation put them, since the nets of moved cells are estimated anew.
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -skip_buffer_removal
set free [concat [lmap inst [changed_since $placed] {$inst getName}] $test_changed]
set moved [legalise_only $free]
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -skip_buffer_removal
set_dont_use $dont_use
eco_figures $report "round $round repaired func"
set free [concat [lmap inst [changed_since $placed] {$inst getName}] $test_changed]
set moved_again [legalise_only $free]
set moved [expr {max($moved, $moved_again)}]
connect_supplies
step_done repair $start

# ROUTING
set cells [concat [lmap inst [changed_since $placed 1] {$inst getName}] $test_changed]
set nets [reroute_cells $cells $dir]
set file [open $report a]
puts $file [format "round %d cells_changed %d nets_rerouted %d clock_buffers %d largest_move_um %.2f" \
  $round [llength $cells] $nets $clock_buffers $moved]
close $file
step_done detailed_route $start
save_stage eco

# EXTRACTED TIMING
extract_to $dir/$design.spef
read_spef -corner slow $dir/$design.spef
read_spef -corner fast $dir/$design.spef
eco_figures $report "round $round routed func"
set file [open $dir/round_$round.rpt w]
puts $file "func_misses [expr {[misses] + [clock_misses]}]"
close $file
report_backend eco
report_stage_timing eco
set file [open $dir/figures.rpt a]
puts $file "drc_markers [drc_markers $dir]"
puts $file "eco_rounds $round"
close $file
stage_done eco $start
