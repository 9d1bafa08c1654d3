source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib backend.tcl]
set start [clock milliseconds]
set dir $build_dir/eco
file mkdir $dir

# ECO ON THE ROUTED DATABASE
# The last hold and transition misses are mended on the routed database,
# timed on its extracted parasitics: hold in the two test modes and then in
# the functional mode (the functional SDC is read last, since its false
# paths would hide the scan inputs), then transitions. Only the cells that
# the repair adds or resizes move; every other cell is locked meanwhile.
# The nets whose pins changed lose their wires and are routed again.
load_corners route
set_backend_rc
set ::clock_tree_built 1
set block [ord::get_db_block]
set spef $build_dir/route/$design.spef

proc annotate {} {
  read_spef -corner slow $::spef
  read_spef -corner fast $::spef
}

# Hold slack of each mode at both corners and the transition misses, as
# the figures before and after the round.
# The SDC sets port loads, which are timed right only once the parasitics
# are read again after it.
proc eco_figures {report label} {
  foreach mode {shift capture func} {
    read_sdc constraints/$mode.sdc
    annotate
    puts $report [format "%s %s hold_wns_ff_ps %.1f hold_wns_ss_ps %.1f setup_wns_ss_ps %.1f slew_violations %d" \
      $label $mode [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow] \
      [sta::worst_slack -max -corner slow] [sta::max_slew_violation_count]]
    flush $report
  }
}

set report [open $dir/eco.rpt w]
eco_figures $report before

# Where each cell stands, to find afterwards what moved.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
foreach mode {shift capture func} {
  read_sdc constraints/$mode.sdc
  if {$mode eq "shift"} {
    annotate
  }
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -skip_buffer_removal
  step_done hold_$mode $start
}
repair_design -slew_margin 5 -cap_margin 5
set_dont_use $dont_use
step_done transitions $start

# Only new and resized cells are free to move in legalisation.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend changed $inst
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

# Wires of every net on a cell that is new, resized or moved go, and those
# nets are routed again.
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [$inst getLocation]
      && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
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
puts "ECO: [llength $changed] cells new or resized, [dict size $dirty] nets to route again"
puts $report "cells_changed [llength $changed] nets_rerouted [dict size $dirty]"
global_route -end_incremental
step_done global_route $start

detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
step_done detailed_route $start
save_stage eco

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$design.spef
set spef $dir/$design.spef
annotate
eco_figures $report after
close $report

read_sdc $func_sdc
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
