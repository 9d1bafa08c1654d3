source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib backend.tcl]
set start [clock milliseconds]

# HOLD IN THE TEST MODES
# The functional SDC makes the scan inputs false paths, and the test modes
# give every input a least delay of 0 from the mean clock arrival, so the
# paths from scan_in to the first flop of each chain, and some input paths,
# are timed for hold only here. Each test mode is read in this session of
# its own, after the functional repair of clock.tcl; the two differ only in
# the case analysis of scan_en, which the second read replaces.
load_corners tree
set_backend_rc
set ::clock_tree_built 1
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
file mkdir $build_dir/cts
set report [open $build_dir/cts/test_hold.rpt w]
foreach mode {shift capture} {
  read_sdc constraints/$mode.sdc
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  estimate_parasitics -placement
  set before [sta::worst_slack -min -corner fast]
  repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -skip_buffer_removal
  estimate_parasitics -placement
  puts $report [format "%s hold_wns_ff_ps before %.1f after %.1f hold_wns_ss_ps %.1f" $mode \
    $before [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  step_done hold_$mode $start
}
repair_design -slew_margin 20 -cap_margin 10
set_dont_use $dont_use
close $report

detailed_placement
check_placement -verbose
connect_supplies
step_done legalisation $start

save_stage cts
step_done test_hold_stage $start
