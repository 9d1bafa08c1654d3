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

# The legalised database is kept, so that a stop in the reroute can be read.
rename reroute_cells reroute_shared

proc reroute_cells {names dir} {
  write_db $dir/legalised.odb
  return [reroute_shared $names $dir]
}

# ROUTE AFTER A STOP
# A stop on a pin without access (DRT-1231) strips that pin's net, and the
# global route is run again before the next attempt. In run 16 the second
# attempt, on the first one's guides, did not converge.
proc detailed_route_retry {dir} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set log $dir/detailed_route_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
      return
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {$attempt >= 8 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "detailed route failed: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL"} {
      error "detailed route failed on $pin, which the database does not have"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: detailed route stopped on $pin, net [$net getName] routed again after a new global route (attempt $attempt)"
    global_route -congestion_iterations 50 -congestion_report_file $dir/congestion.rpt
  }
}
