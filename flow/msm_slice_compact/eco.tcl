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
# The nets of the new, resized and moved cells lose their wires and are
# routed again, as in the shared procedure. The legalised database is kept
# first, so that a stop can be read. A stop on a pin without access
# (DRT-1231) strips again every net of the attempt, and the routed nets
# whose pins span the stopped pin's cell, and routes them all globally and
# in detail once more. In runs 16 and 18 the next attempt, with only the
# pin's own net stripped, did not converge.
rename reroute_cells reroute_shared

proc strip_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Routed nets whose pins span the cell, as a measure of where their wires
# run. It takes in long nets that pass by, which only adds to what is
# routed again.
proc nets_near {inst} {
  set box [$inst getBBox]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set x0 ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getBBox]
      if {$x0 eq ""} {
        lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$pin xMin])}]
        set y0 [expr {min($y0, [$pin yMin])}]
        set x1 [expr {max($x1, [$pin xMax])}]
        set y1 [expr {max($y1, [$pin yMax])}]
      }
    }
    if {$x0 ne "" && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend found $net
    }
  }
  return $found
}

proc reroute_cells {names dir} {
  set block [ord::get_db_block]
  write_db $dir/legalised.odb
  set dirty {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.2
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  for {set attempt 1} {1} {incr attempt} {
    strip_wires [dict values $dirty]
    global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt
    set log $dir/detailed_route_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
      return [dict size $dirty]
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "detailed route failed: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL"} {
      error "detailed route failed on $pin, which the database does not have"
    }
    set added [nets_near [$iterm getInst]]
    foreach net [concat [list [$iterm getNet]] $added] {
      dict set dirty [$net getName] $net
    }
    puts "ECO: detailed route stopped on $pin; [dict size $dirty] nets, [llength $added] of them over its cell, routed again (attempt $attempt)"
  }
}
