source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib backend.tcl]
set start [clock milliseconds]
set dir $build_dir/final
file mkdir $dir

load_stage eco
set block [ord::get_db_block]

# FILL
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
connect_supplies

# Cell area over row area, which should read 100% once every gap is filled.
set site_area 0
set used_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_area [expr {$site_area + wide([$box dx]) * [$box dy]}]
}
set filled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] in $fillers} {
    incr filled
  }
  set used_area [expr {$used_area + wide([$master getWidth]) * [$master getHeight]}]
}
puts [format "Fill: %d cells, %.2f%% of the row area holds a cell" $filled [expr {100.0 * $used_area / $site_area}]]
step_done fill $start

# NET NAMES
# A Verilog netlist cannot hold a net and an instance of one name, which
# buffers added by script can leave behind.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Net names: $renamed renamed apart from instances"

# PORT BUFFERS
# Sign-off wants a buffer at each port that switches; a repair that took
# one away stops the flow here rather than there.
set ::clock_tree_built 1
set bare [unbuffered_ports]
if {[llength $bare] > 0} {
  error "[llength $bare] ports meet logic without a buffer, such as [lrange $bare 0 4]"
}

# FINAL VIEWS
write_db $dir/$design.odb
write_def $dir/$design.def
write_verilog -remove_cells [concat $fillers $tap_cell] $dir/$design.v

# KLAYOUT TECHNOLOGY
# A run-time copy of the platform's technology names every LEF by its full
# path, so the DEF can be streamed from this folder.
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
if {[regsub {<lef-files>[^<]*</lef-files>} $technology $lefs technology] != 1} {
  error "no LEF entry in the KLayout technology"
}
set file [open $dir/$design.lyt w]
puts -nonewline $file $technology
close $file

stage_done final $start
