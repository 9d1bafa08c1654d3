source [file join [file dirname [info script]] .. msm_slice setup.tcl]
source [file join [file dirname [info script]] .. lib backend.tcl]
set start [clock milliseconds]
set dir $build_dir/congestion
file mkdir $dir

# GLOBAL ROUTE
# The route stage's own global route, on the clock tree's database, so that
# the map can be read before a detailed route is started.
load_corners cts
set ::clock_tree_built 1
read_sdc $func_sdc
set_backend_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
global_route -congestion_iterations 50 -allow_congestion -verbose
step_done global_route $start

# GUIDES BY GCELL
# Each net's guide boxes are counted in every gcell they cover, by layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
proc cell_range {edges low high} {
  set first -1
  set last -1
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    if {[lindex $edges [expr {$index + 1}]] > $low && [lindex $edges $index] < $high} {
      if {$first < 0} {
        set first $index
      }
      set last $index
    }
  }
  return [list $first $last]
}
array set usage {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    lassign [cell_range $xs [$box xMin] [$box xMax]] x1 x2
    lassign [cell_range $ys [$box yMin] [$box yMax]] y1 y2
    for {set x $x1} {$x <= $x2} {incr x} {
      for {set y $y1} {$y <= $y2} {incr y} {
        incr usage($layer,$x,$y)
      }
    }
  }
}

# TRACKS BY GCELL
# Raw tracks in the layer's direction, none on M1 to M4 over a macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set file [open $dir/gcells.csv w]
puts $file "layer,x_um,y_um,width_um,height_um,guides,tracks"
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set low_layer [expr {$layer_name in {M2 M3 M4}}]
  for {set x 0} {$x < [llength $xs] - 1} {incr x} {
    set gx1 [lindex $xs $x]
    set gx2 [lindex $xs [expr {$x + 1}]]
    for {set y 0} {$y < [llength $ys] - 1} {incr y} {
      set gy1 [lindex $ys $y]
      set gy2 [lindex $ys [expr {$y + 1}]]
      set tracks [expr {($horizontal ? $gy2 - $gy1 : $gx2 - $gx1) / $pitch}]
      if {$low_layer} {
        foreach box $macros {
          if {[$box xMin] <= $gx1 && [$box xMax] >= $gx2 && [$box yMin] <= $gy1 && [$box yMax] >= $gy2} {
            set tracks 0
            break
          }
        }
      }
      set count [expr {[info exists usage($layer_name,$x,$y)] ? $usage($layer_name,$x,$y) : 0}]
      puts $file [format "%s,%.3f,%.3f,%.3f,%.3f,%d,%d" $layer_name [microns $gx1] [microns $gy1] \
        [microns [expr {$gx2 - $gx1}]] [microns [expr {$gy2 - $gy1}]] $count $tracks]
    }
  }
}
close $file
stage_done congestion $start
