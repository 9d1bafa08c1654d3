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

# USAGE BY GCELL
# The global router's own capacity and usage of every gcell and layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set file [open $dir/gcells.csv w]
puts $file "layer,x_um,y_um,width_um,height_um,usage,capacity"
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  for {set x 0} {$x < [llength $xs] - 1} {incr x} {
    set gx [lindex $xs $x]
    set width [expr {[lindex $xs [expr {$x + 1}]] - $gx}]
    for {set y 0} {$y < [llength $ys] - 1} {incr y} {
      set gy [lindex $ys $y]
      set height [expr {[lindex $ys [expr {$y + 1}]] - $gy}]
      puts $file [format "%s,%.3f,%.3f,%.3f,%.3f,%g,%g" $layer_name [microns $gx] [microns $gy] \
        [microns $width] [microns $height] [$grid getUsage $layer $x $y] [$grid getCapacity $layer $x $y]]
    }
  }
}
close $file
stage_done congestion $start
