source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

read_kit
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CORE SIZE
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area_estimate ne ""} {
  puts "Cell area $cell_area um2 in the netlist, $cell_area_estimate um2 used"
  set cell_area $cell_area_estimate
}

set core_width [snap [expr {sqrt(($macro_area + $cell_area) / $utilisation / $aspect_ratio)}] $site_width]
set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area

# BANK MACROS
# Facing pairs share a pin channel and stand back to back with the next
# pair. Bank 0 lies above the datapath channel and bank 1 below it, so both
# turn their data pins toward the channel and their address pins away.
set bank_master [[ord::get_db] findMaster $bank_macro]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_y(1) [expr {$core_ly + $south_band}]
set bank_y(0) [expr {$bank_y(1) + $bank_height + $datapath_channel}]
set bank_x [pair_row $bank_slices $bank_width $bank_pin_channel $core_lx $core_lx]
foreach bank {0 1} {
  for {set slice 0} {$slice < $bank_slices} {incr slice} {
    set bank_orient($bank,$slice) [macro_orientation $bank_macro [expr {$slice % 2 == 0}] \
      [expr {$bank == 0}] {^(rd_out|wd_in)} {^addr_in}]
  }
}
foreach inst [macros_of $bank_macro] {
  set slot [macro_slot $inst]
  set bank [dict get $slot bank]
  set slice [dict get $slot slice]
  place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $slice] $bank_y($bank)] \
    -orientation $bank_orient($bank,$slice)
}

# M7 RESERVE
# The reserve pitch is taken near the width of a retry pair, so that a
# reserved stripe can stand over each retry pin channel and leave the
# straps above the retry macros free.
set retry_master [[ord::get_db] findMaster $retry_macro]
set retry_width [microns [$retry_master getWidth]]
set retry_height [microns [$retry_master getHeight]]
set layer [$tech findLayer $reserve_layer]
set stripes [expr {max(1, round($die_width / (2 * $retry_width + $retry_pin_channel)))}]
set reserve_pitch [expr {$die_width / $stripes}]
set reserve_width [expr {$reserve_pitch * $reserve_fraction}]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set center [expr {($stripe + 0.5) * $reserve_pitch}]
  odb::dbObstruction_create $block $layer [dbu [expr {$center - $reserve_width / 2}]] 0 \
    [dbu [expr {$center + $reserve_width / 2}]] [dbu $die_height]
}

# RETRY MACROS
# One row of facing pairs in the north-east, under the point pins and as
# far east as the port strip allows, each pin channel centred on a stripe.
set retry_slices [llength [macros_of $retry_macro]]
set retry_channel [expr {$reserve_pitch - 2 * $retry_width}]
if {$retry_channel < $retry_pin_channel} {
  error "retry pin channel of $retry_channel um under the M7 reserve is too narrow"
}
set last [expr {int(floor(($core_ux - $east_strip - $retry_channel / 2 - $retry_width) / $reserve_pitch - 0.5))}]
set first [expr {$last - $retry_slices / 2 + 1}]
set west [expr {($first + 0.5) * $reserve_pitch - $retry_channel / 2 - $retry_width}]
set retry_x [pair_row $retry_slices $retry_width $retry_channel $west $core_lx]
set retry_y [expr {$core_uy - $retry_top_gap - $retry_height}]
for {set slice 0} {$slice < $retry_slices} {incr slice} {
  set retry_orient($slice) [macro_orientation $retry_macro [expr {$slice % 2 == 0}] 1 \
    {^(rdata_out|wdata_in)} {^(raddr_in|waddr_in)}]
}
foreach inst [macros_of $retry_macro] {
  set slice [dict get [macro_slot $inst] slice]
  place_macro -macro_name [$inst getName] -location [list [lindex $retry_x $slice] $retry_y] \
    -orientation $retry_orient($slice)
}

# PINS
foreach group $pin_plan {
  set edge [dict get $group edge]
  set layers [dict get $group layers]
  lassign [dict get $group span] from to
  set terms [pin_group_terms $group]
  set count [llength $terms]
  set length [expr {$edge in {north south} ? $die_width : $die_height}]
  set index 0
  foreach bterm $terms {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$length * ($from + ($to - $from) * ($index + 0.5) / $count)}]
    set along [track_snap $layer $along]
    switch $edge {
      north {set location [list $along [expr {$die_height - 0.12}]]}
      south {set location [list $along 0.12]}
      east {set location [list [expr {$die_width - 0.12}] $along]}
      west {set location [list 0.12 $along]}
    }
    set thickness [microns [[$tech findLayer $layer] getWidth]]
    set size [expr {$edge in {north south} ? [list $thickness 0.24] : [list 0.24 $thickness]}]
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place in the pin plan: [lrange $unplaced 0 9]"
}

# PORT STRIP
# The adder-port registers, with the inverters that the QN-only scan flops
# need, are held in the east strip during global placement. The region
# stops short of the strip's west edge, because the legaliser runs after the
# region is released and can push a register a site or two to the west.
set region [odb::dbRegion_create $block port_strip]
set strip_west [snap_up [expr {$core_ux - $east_strip + $strip_margin}] $site_width $core_lx]
odb::dbBox_create $region [dbu $strip_west] [dbu $core_ly] [dbu $core_ux] [dbu $core_uy]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region port_strip]
set registers 0
foreach inst [port_cells $port_strip_ports] {
  $group addInst $inst
  incr registers [[$inst getMaster] isSequential]
}
puts "Port strip holds $registers registers"

# TAPS AND CHANNELS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin channels keep room for the routing into the macro edges and for the
# hold buffers that the macro inputs need later. The blockages are soft,
# because the legaliser takes a partial hard blockage for a full one.
foreach bank {0 1} {
  for {set slice 0} {$slice < $bank_slices} {incr slice 2} {
    set x1 [expr {[lindex $bank_x $slice] + $bank_width}]
    set x2 [lindex $bank_x [expr {$slice + 1}]]
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $bank_y($bank)] [dbu $x2] \
      [dbu [expr {$bank_y($bank) + $bank_height}]]]
    $blockage setMaxDensity [expr {100.0 * $pin_channel_density}]
    $blockage setSoft
  }
}

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# REPORTS
save_stage floorplan
set report [open $build_dir/floorplan/floorplan.rpt w]
puts $report [format "core_width_um %.3f" [expr {$core_ux - $core_lx}]]
puts $report [format "core_height_um %.3f" [expr {$core_uy - $core_ly}]]
puts $report [format "aspect_ratio %.3f" [expr {($core_uy - $core_ly) / ($core_ux - $core_lx)}]]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilisation_pct %.2f" [expr {100.0 * ($macro_area + $cell_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]
puts $report [format "m7_reserve %d stripes of %.3f um at %.3f um" $stripes $reserve_width $reserve_pitch]
puts $report [format "retry_pin_channel_um %.3f" $retry_channel]
puts $report [format "port_strip_registers %d" $registers]
foreach inst [concat [macros_of $bank_macro] [macros_of $retry_macro]] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.3f %.3f %s" [$inst getName] [dict values [macro_slot $inst]] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
close $report
stage_done floorplan $start
