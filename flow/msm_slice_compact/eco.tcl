# ECO LEGALISATION
# New and resized cells are legalised a site clear of their neighbours, so
# that none takes the access point of a pin beside it.
rename legalise_only legalise_abutted

proc legalise_only {names} {
  set block [ord::get_db_block]
  set padded {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  set moved [legalise_abutted $names]
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  return $moved
}

# REROUTE
# Every signal and clock net loses its wires, and the whole block is routed
# globally and in detail again, as in the route stage. In runs 16 to 19 a
# reroute of only the touched nets stopped on a pin without access point
# (DRT-1231) on a net that the ECO had not touched, and a retry in the same
# session began with the first attempt's violations: the router keeps its
# state between calls. Outside the flow, the partial reroute of the 1,632
# nets converged far more slowly than the route stage's full route did.
# The legalised database is kept first, so that a stop can be read.
rename reroute_cells reroute_shared

proc reroute_cells {names dir} {
  set block [ord::get_db_block]
  write_db $dir/legalised.odb
  set stripped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  puts "ECO: $stripped nets stripped for a full reroute ([llength $names] cells changed)"
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.2
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt
  set log $dir/detailed_route.log
  if {[catch {tee -file $log [list detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
    error "detailed route failed: $message"
  }
  return $stripped
}
