source [file join [file dirname [info script]] .. flow msm_slice setup.tcl]
source [file join [file dirname [info script]] .. flow lib backend.tcl]
source [file join [file dirname [info script]] .. flow lib eco.tcl]
set start [clock milliseconds]

# B STEPPING
# A timing ECO on the routed A database. Every net is held to 110 ps and
# hold to 10 ps of uncertainty, by B's own SDCs. The clock tree, macros,
# pins and flops stay as they are: their cells are dont_touch, and only new
# and resized cells may move. The stepping runs in rounds of sessions
# (ECO_STEP): "start" removes the fill from the A database and extracts it;
# "test" repairs hold in shift and capture; "func" repairs transitions and
# hold in the functional mode, legalises, routes again and extracts;
# "check" counts what the test modes still miss.
set step [env_or ECO_STEP func]
set round [env_or ECO_ROUND 1]
set a_dir [env_or A_BUILD build/$design]
set build_dir [env_or B_BUILD build/${design}_b]
set dir $build_dir/eco
file mkdir $dir
set sdc_dir [file join [file dirname [info script]] constraints]
set ::clock_tree_built 1
set sdc_max_transition_ps 110
set sdc_hold_uncertainty_ps 10
set hold_margin 2
set slew_margin 5
set report $dir/eco.rpt
if {$round == 1} {
  set source_stage start
  set spef $build_dir/start/$design.spef
} else {
  set source_stage eco
  set spef $dir/$design.spef
}

# The clock tree's cells and nets are dont_touch. Flops keep their size
# because no sequential cell may be chosen; a dont_touch flop or macro
# would also refuse a hold buffer on its output (RSZ-3009).
set frozen_masters {DFF* SDF* DHL* DLL* ICG*}

proc freeze_cells {} {
  foreach port {clk hclk} {
    foreach net [clock_tree_nets $port] {
      set driver [driver_of $net]
      if {$driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
        set_dont_touch [sta::find_instance [[$driver getInst] getName]]
      }
      set_dont_touch [sta::find_net [$net getName]]
    }
  }
}

# Drivers that the repair leaves over the limit get stronger. The repair
# plans its buffers on its own wire estimate, which misses the coupling of
# the extracted nets, and so leaves some nets of 40 to 50 um over 110 ps.
# Each pass moves a buffer or inverter two sizes up its ladder.
set drive_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

proc slew_violators {path} {
  report_check_types -max_slew -violators > $path
  set file [open $path]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc upsize_drivers {path} {
  set db [ord::get_db]
  set count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set swapped 0
    foreach name [slew_violators $path] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
      }
      foreach ladder $::drive_ladders {
        set index [lsearch -exact $ladder $size]
        if {$index < 0 || $index == [llength $ladder] - 1} {
          continue
        }
        set target [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
        set master [$db findMaster $target$flavour]
        if {$master ne "NULL"} {
          $inst swapMaster $master
          incr swapped
        }
      }
    }
    incr count $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $count
}

# A driver that no ladder holds (a logic gate, a flop, a hold cell) and
# whose net is still over the limit gets a BUFx4f beside it, which then
# drives the net. In run 34's first try an AO21x2 left its 27 um
# net at 116 ps on extraction in every round, since the repair passed the
# net on its estimate and the ladder does not hold the gate.
set driver_buffer BUFx4f_ASAP7_75t_L

proc on_ladder {master} {
  if {![regexp {^([A-Z]+x[0-9a-z]+)_ASAP7_75t_\w+$} $master -> size]} {
    return 0
  }
  foreach ladder $::drive_ladders {
    if {[lsearch -exact $ladder $size] >= 0} {
      return 1
    }
  }
  return 0
}

proc buffer_drivers {path} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst b_driver_$index] ne "NULL"} {
    incr index
  }
  set first $index
  set done {}
  foreach name [slew_violators $path] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $done [[$driver getInst] getName]]
        || [on_ladder [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set done [[$driver getInst] getName] 1
    # The driver moves to a new net of its own, and the buffer drives the
    # old one, whose extracted wire then still stands for the long route.
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::driver_buffer] b_driver_$index]
    set stub [odb::dbNet_create $block b_driver_${index}_net]
    $stub setSigType SIGNAL
    $driver disconnect
    $driver connect $stub
    [lindex [signal_inputs $inst] 0] connect $stub
    [signal_output $inst] connect $net
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "ECO: $name over the limit, driver [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) buffered by b_driver_$index"
    incr index
  }
  return [expr {$index - $first}]
}

# START
if {$step eq "start"} {
  read_kit
  read_db $a_dir/final/$design.odb
  set_backend_rc
  remove_fillers
  file delete $report
  save_stage start
  extract_to $build_dir/start/$design.spef
  step_done start $start
  exit 0
}

# TEST MODES
if {$step eq "test"} {
  load_corners $source_stage
  set_backend_rc
  set placed [snapshot]
  set_dont_use [concat $dont_use $frozen_masters]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  set annotated 0
  foreach mode {shift capture} {
    read_sdc $sdc_dir/$mode.sdc
    if {!$annotated} {
      annotate_mixed $spef
      freeze_cells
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
    read_sdc $sdc_dir/$mode.sdc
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
read_sdc $sdc_dir/func.sdc
annotate_mixed $spef
freeze_cells
eco_figures $report "round $round before func"
set placed [snapshot]
set test_changed [read_names $dir/test_changed.txt]

# TRANSITIONS AND HOLD
# The repair runs twice: the second pass sizes the new cells again where
# legalisation put them, since the nets of moved cells are estimated anew.
# Hold cells (HB*xp67) serve the hold repair only: they have the weakest
# drive of the kit, and in run 34's first try one that repair_design took
# as a repeater left its 29 um net at 125.6 ps on extraction.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_dont_use [concat $dont_use $frozen_masters]
repair_design -slew_margin $slew_margin -cap_margin 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -skip_buffer_removal
set moved [legalise_only [concat [lmap inst [changed_since $placed] {$inst getName}] $test_changed]]
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin -cap_margin 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -skip_buffer_removal
repair_timing -setup -skip_buffer_removal
set upsized [upsize_drivers $dir/violators.rpt]
set buffered [buffer_drivers $dir/violators.rpt]
set_dont_use [concat $dont_use $frozen_masters]
eco_figures $report "round $round repaired func"
set moved_again [legalise_only [concat [lmap inst [changed_since $placed] {$inst getName}] $test_changed]]
set moved [expr {max($moved, $moved_again)}]
connect_supplies
step_done repair $start

# ROUTING
set cells [concat [lmap inst [changed_since $placed 1] {$inst getName}] $test_changed]
set nets [reroute_cells $cells $dir]
set file [open $report a]
puts $file [format "round %d cells_changed %d upsized %d driver_buffers %d nets_rerouted %d largest_move_um %.2f" \
  $round [llength $cells] $upsized $buffered $nets $moved]
close $file
step_done detailed_route $start
save_stage eco

# EXTRACTED TIMING
extract_to $dir/$design.spef
read_spef -corner slow $dir/$design.spef
read_spef -corner fast $dir/$design.spef
eco_figures $report "round $round routed func"
set file [open $dir/round_$round.rpt w]
puts $file "func_misses [misses]"
close $file
report_backend eco
report_stage_timing eco
set file [open $dir/figures.rpt a]
puts $file "drc_markers [drc_markers $dir]"
puts $file "eco_rounds $round"
close $file
stage_done eco $start
