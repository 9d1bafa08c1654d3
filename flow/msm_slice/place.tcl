source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

load_stage floorplan
read_sdc $func_sdc
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
puts [format "STEP global placement %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# PORT STRIP
# The strip has held the port registers through global placement. It is
# released now, because the legaliser keeps every other cell out of a
# region, the repeaters on the port nets included.
set region [[ord::get_db_block] findRegion port_strip]
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

# PORT BUFFERS
# Every input and output gets a buffer beside its pin: the repair does not
# mend the slew at an output port, and the integrator's driver should see
# one pin load at an input. The test ports are released from their case
# analysis first, since buffer_ports leaves constant inputs alone. The
# scan ports get theirs when the chains are stitched, and the clock roots
# from the tree.
unset_case_analysis [get_ports $case_ports]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $case_ports]

# DESIGN REPAIR
repair_released $case_ports
puts [format "STEP repair %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# DETAILED PLACEMENT
detailed_placement
repair_released $case_ports
detailed_placement
check_placement -verbose
puts [format "STEP detailed placement %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# SUPPLIES AND DESIGN CHECKS
# Buffers from the repair join the grid here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_design_rules

# REPORTS
estimate_parasitics -placement
report_stage_timing place
save_stage place

# Cells are too small to draw at this scale, so the picture shows their
# density over the macros and the M7 reserve.
set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "Nets/*" visible false
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 500 \
  [file normalize $build_dir/place/layout.png]

# EARLY DROP
# Cells draw their power at the default activity, and the macros the power
# that the grid was sized for.
foreach inst [macros_of $bank_macro] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_macro_mw / 1000.0}]
}
foreach inst [macros_of $retry_macro] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$retry_macro_mw / 1000.0}]
}
tee -file $build_dir/place/drop.rpt [list analyze_power_grid -net VDD -voltage_file $build_dir/place/vdd.csv]
tee -file $build_dir/place/drop.rpt -append {analyze_power_grid -net VSS}

stage_done place $start
