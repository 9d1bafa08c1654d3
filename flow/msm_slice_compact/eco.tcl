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
# routed again, as in the shared procedure; every other net keeps its wires,
# and so its extracted delay. The legalised database is kept first, so that
# a stop can be read.
# The detailed router also rips up and reroutes nets that the ECO did not
# touch where new wires meet them, and it can then stop on one of their pins
# without an access point (DRT-1231, runs 16 to 19). A retry in the same
# session starts from the router's state at the stop and did not converge
# (run 19), and a reroute of every net gives a new route with as many slow
# nets as the route stage's (run 20). So on such a stop the session records
# the nets at the stopped pin and ends; eco_openroad.sh then runs the step again
# in a new session, which strips those nets too before its first detailed
# route. Stripping the nets at the stopped pin in this way passed the point
# of run 19's stop.
rename reroute_cells reroute_shared

proc strip_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Routed signal and clock nets with a pin on a cell that overlaps the box
# of the stopped pin's cell grown by the halo, and those whose pins span
# that box, as a measure of the wires that run over it.
proc nets_near {inst halo} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set lx ""
    set near 0
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getBBox]
      if {[$pin xMin] < $x1 && [$pin xMax] > $x0 && [$pin yMin] < $y1 && [$pin yMax] > $y0} {
        set near 1
        break
      }
      if {$lx eq ""} {
        lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] lx ly ux uy
      } else {
        set lx [expr {min($lx, [$pin xMin])}]
        set ly [expr {min($ly, [$pin yMin])}]
        set ux [expr {max($ux, [$pin xMax])}]
        set uy [expr {max($uy, [$pin yMax])}]
      }
    }
    if {$near || ($lx ne "" && $lx < $x1 && $ux > $x0 && $ly < $y1 && $uy > $y0)} {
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
  set touched [dict size $dirty]
  # Nets recorded at the stops of earlier sessions of this step.
  set extra [expr {[info exists ::env(REROUTE_EXTRA)] ? $::env(REROUTE_EXTRA) : ""}]
  foreach name [read_names $extra] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name, recorded at an earlier stop, is not in the database"
    }
    dict set dirty $name $net
  }
  puts "ECO: $touched touched nets and [expr {[dict size $dirty] - $touched}] nets recorded at earlier stops routed again"
  strip_wires [dict values $dirty]
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.2
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt
  set log $dir/detailed_route.log
  if {![catch {tee -file $log [list detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
    return [dict size $dirty]
  }
  set file [open $log]
  set text [read $file]
  close $file
  set marker [expr {[info exists ::env(REROUTE_MARKER)] ? $::env(REROUTE_MARKER) : ""}]
  if {$marker eq "" || $extra eq "" || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "detailed route failed: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ ""} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "detailed route stopped on $pin, which the database does not have"
  }
  set nets [concat [list [$iterm getNet]] [nets_near [$iterm getInst] [expr {3 * [$block getDbUnitsPerMicron]}]]]
  set file [open $extra a]
  foreach net $nets {
    puts $file [$net getName]
  }
  close $file
  set file [open $marker w]
  puts $file "$pin [llength $nets]"
  close $file
  error "detailed route stopped on $pin; [llength $nets] nets at it recorded for the next session"
}
