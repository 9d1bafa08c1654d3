# B STEPPING ON THE DERIVATIVE
# Runs B's ECO script, eco/msm_slice_b.tcl, as released, with this level's
# constraints and procedures of its own, from the reading of runs 22 and 23:
# - A net at a pin over the target whose wire goes far round is routed
#   again alone after the round's reroute. In run 22 the drive ladder
#   upsized two buffers that drive across bank 1; the reroute of their
#   nets, in a single route with the other nets of the round, went round
#   the macros on M2 to M4 (114 and 153 um for 47 and 48 um between their
#   pins), and the nets read 150.5 and 143.1 ps. Routed again alone on the
#   same database, with every other wire in place, they took 49 and 53 um,
#   almost all on M6.
# - A stop of a detailed route on pins without access point records the
#   nets at every such pin in the log, and never a clock net.
# - Nets at routing markers left by the reroute are routed again once more,
#   and a marker left after that stops the session.
# This file is an input of this level's B stage only; the derivative's
# own ECO stage and every stage of A and B are unchanged by it.
set b_sdc_dir flow/msm_slice_compact/constraints
set sdc_dir $b_sdc_dir
trace add variable sdc_dir write [list keep_setting $b_sdc_dir]

# A net is taken as far round when its wire is more than twice the half
# perimeter of its pins and at least this much longer (um).
set detour_excess_um 30.0

proc b_procedures {} {
  uplevel #0 {
    # A round counts setup misses too, so that the stage ends only with none
    # of any kind. B's script counts transition and hold misses alone; on
    # this level, run 40's third round left none of those, and setup at -3.2
    # ps at SS in func on one endpoint (adder_req_bucket[210]_reg, behind
    # buffers of the round's reroute), which only sign-off would have found.
    proc misses {} {
      return [expr {[sta::max_slew_violation_count] + [sta::endpoint_violation_count min]
        + [sta::endpoint_violation_count max]}]
    }


    # Half perimeter of the pins' cells and ports, in um.
    proc pin_span {net} {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[llength $xs] < 2} {
        return 0.0
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    }

    # Length of a routed wire's segments, in um (dbWire::getLength has no
    # value in Tcl).
    proc wire_length {wire} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      $paths begin $wire
      set total 0
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          set box [$shape cget -shape]
          if {![$box isVia]} {
            set total [expr {$total + max([$box getDX], [$box getDY])}]
          }
        }
      }
      return [microns $total]
    }

    proc detoured_nets {nets} {
      set found {}
      foreach net $nets {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
          continue
        }
        set span [pin_span $net]
        set length [wire_length $wire]
        if {$length > 2 * $span && $length - $span >= $::detour_excess_um} {
          lappend found $net
          puts [format "ECO: %s routed %.1f um for %.1f um between its pins" [$net getName] $length $span]
        }
      }
      return $found
    }

    # The nets at pins over the limit in the timing as it stands, most of
    # them with their extracted wires.
    proc slow_nets {dir} {
      report_check_types -max_slew -violators > $dir/violators_reroute.rpt
      set file [open $dir/violators_reroute.rpt]
      set nets {}
      foreach line [split [read $file] "\n"] {
        if {![string match "*(VIOLATED)*" $line]} {
          continue
        }
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      close $file
      return [dict values $nets]
    }

    # Clock nets are never recorded at a stop. In run 23 the nets recorded
    # at its three stops took in clock trunks whose pins span the stopped
    # cells (clknet_6_15_0_clk among them); routed again, that trunk ran on
    # M4 and M5 where the route stage had put it on M6 and M7, and its
    # sink clock_split_16_1/A read 127.2 ps, which B may not repair.
    rename nets_near nets_near_all

    proc nets_near {inst halo} {
      set nets {}
      foreach net [nets_near_all $inst $halo] {
        if {[$net getSigType] ne "CLOCK"} {
          lappend nets $net
        }
      }
      return $nets
    }

    proc stopped_pins {log} {
      set file [open $log]
      set text [read $file]
      close $file
      set pins {}
      foreach {match pin} [regexp -all -inline -- {Pin (\S+) does not have access point} $text] {
        if {$pin ni $pins} {
          lappend pins $pin
        }
      }
      return $pins
    }

    # The nets named by the router's markers.
    proc marker_nets {dir} {
      set nets {}
      if {![file exists $dir/drc.rpt]} {
        return $nets
      }
      set file [open $dir/drc.rpt]
      set text [read $file]
      close $file
      set block [ord::get_db_block]
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
      return [dict values $nets]
    }

    # Strips the nets and routes them again with every other wire in place.
    # A stop on a pin without access point is recorded as the first route
    # records it, and the next session strips the nets at that pin in its
    # first route.
    proc route_alone {nets dir tag} {
      strip_wires $nets
      global_route -congestion_iterations 50 -congestion_report_file $dir/congestion_$tag.rpt
      set log $dir/detailed_route_$tag.log
      if {![catch {tee -file $log [list detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
        return
      }
      set marker [expr {[info exists ::env(REROUTE_MARKER)] ? $::env(REROUTE_MARKER) : ""}]
      set extra [expr {[info exists ::env(REROUTE_EXTRA)] ? $::env(REROUTE_EXTRA) : ""}]
      set pins [stopped_pins $log]
      if {$marker eq "" || $extra eq "" || $pins eq {}} {
        error "detailed route ($tag) failed: $message"
      }
      record_stops $pins $extra $marker
      error "detailed route ($tag) stopped on [llength $pins] pins without access point; the nets at them are recorded for the next session"
    }

    # Appends the nets at each stopped pin to the list of the next session.
    proc record_stops {pins extra marker} {
      set block [ord::get_db_block]
      set count 0
      set file [open $extra a]
      foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
          set iterm [$block findITerm [string map {\\ ""} $pin]]
        }
        if {$iterm eq "NULL"} {
          close $file
          error "detailed route stopped on $pin, which the database does not have"
        }
        foreach net [concat [list [$iterm getNet]] [nets_near [$iterm getInst] [expr {3 * [$block getDbUnitsPerMicron]}]]] {
          puts $file [$net getName]
          incr count
        }
      }
      close $file
      if {$marker ne ""} {
        set file [open $marker w]
        puts $file "[lindex $pins 0] $count"
        close $file
      }
    }

    rename reroute_cells reroute_together

    # After the reroute of the round: a stop records the nets at every pin
    # that the router's log names, not only at the first. Then the nets at
    # pins over the target before the reroute whose wires go far round are
    # routed again alone. Run 23 took every far-round net that the round had
    # routed, 55: 33 of them stayed far round, and the route left 2 markers.
    # Nets named by markers are routed again once more; a marker left after
    # that stops the session.
    proc reroute_cells {names dir} {
      set slow [slow_nets $dir]
      if {[catch {reroute_together $names $dir} count options]} {
        set marker [expr {[info exists ::env(REROUTE_MARKER)] ? $::env(REROUTE_MARKER) : ""}]
        set extra [expr {[info exists ::env(REROUTE_EXTRA)] ? $::env(REROUTE_EXTRA) : ""}]
        if {$marker ne "" && [file exists $marker] && [file size $marker] > 0} {
          set file [open $marker]
          set first [lindex [split [string trim [read $file]]] 0]
          close $file
          set others {}
          foreach pin [stopped_pins $dir/detailed_route.log] {
            if {$pin ne $first} {
              lappend others $pin
            }
          }
          if {$others ne {}} {
            record_stops $others $extra ""
            puts "ECO: the nets at [llength $others] further stopped pins are recorded too"
          }
        }
        return -options $options $count
      }
      set detours [detoured_nets $slow]
      set file [open $dir/detours.rpt a]
      puts $file "detoured_nets [llength $detours]"
      close $file
      if {$detours ne {}} {
        puts "ECO: [llength $detours] nets over the target taken far round are routed again alone"
        route_alone $detours $dir alone
        set file [open $dir/detours.rpt a]
        puts $file "detoured_nets_after_alone [llength [detoured_nets $detours]]"
        close $file
      }
      set marked [marker_nets $dir]
      if {$marked ne {}} {
        puts "ECO: [llength $marked] nets at routing markers are routed again alone"
        route_alone $marked $dir markers
        set left [drc_markers $dir]
        if {$left > 0} {
          error "detailed route left $left markers after routing the nets at them again"
        }
      }
      return $count
    }
  }
}

# A load whose pin is still over the target after the drive ladder gets a
# repeater (BUFx12f) halfway between its driver and itself, which then
# drives that load alone. In run 36's first try the ladder had taken
# wire33327 to BUFx24, its top, and the 86 um wire to place16784, across
# bank 0 from the first pin channel to the third, read 131 ps on
# extraction in rounds 3 and 4: the repair found the net within the target
# on its own estimate and added no repeater. The halfway point of that
# wire lies in the second pin channel.
# A halfway point over a macro, or within its halo, gets no repeater. In
# run 37, which had no such bar, those repeaters were legalised beside
# their drivers: on wire27258 to wire27257, 44 um across bank 0,
# b_repeater_13 stood 4 um from the driver and its net routed 98 um for
# 40 um between its pins; with b_repeater_3 and b_repeater_10 alike
# further along, setup at SS fell to -53.3 ps on that path after round 2.
set repeater_halo_um 3.0
set repeater_master BUFx12f_ASAP7_75t_L

proc top_of_ladder {master} {
  if {![regexp {^([A-Z]+x[0-9a-z]+)_ASAP7_75t_\w+$} $master -> size]} {
    return 0
  }
  foreach ladder $::drive_ladders {
    if {[lindex $ladder end] eq $size} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_far_loads {path} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst b_repeater_$index] ne "NULL"} {
    incr index
  }
  set first $index
  set halo [expr {round($::repeater_halo_um * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
      set box [$macro getBBox]
      lappend macros [$macro getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach name [slew_violators $path] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$load isOutputSignal]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![top_of_ladder [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [centre [$driver getInst]] x0 y0
    lassign [centre [$load getInst]] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set blocked ""
    foreach {macro box} $macros {
      lassign $box xl yl xh yh
      if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
        set blocked $macro
        break
      }
    }
    if {$blocked ne ""} {
      puts "ECO: $name over the limit behind [[$driver getInst] getName]; its halfway point lies at $blocked, no repeater"
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::repeater_master] b_repeater_$index]
    set branch [odb::dbNet_create $block b_repeater_${index}_net]
    $branch setSigType SIGNAL
    $load disconnect
    $load connect $branch
    [lindex [signal_inputs $inst] 0] connect $net
    [signal_output $inst] connect $branch
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "ECO: $name over the limit behind [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), repeated by b_repeater_$index"
    incr index
  }
  return [expr {$index - $first}]
}

# A repair can stop with RSZ-0074 when it builds a net's tree from the
# global route and that route does not reach every pin of the net. The
# session reads the extraction over the placement estimate, but by the
# second repair_design of the func step the repair no longer takes its
# trees from the placement estimate. A fifth round run on run 36's fourth
# database for a probe stopped so on net14830 (place14830, a BUFx2 driving
# 14 loads, whose global route reached 1); with each such net set
# dont_touch the repair stopped on ten more nets in turn, and with the
# source of the estimate set to placement again it passed. So on that stop
# the source is set to placement and the repair runs again, at most three
# times in a session. A repair that does not stop is left as it is.
set repair_guard_limit 3
set repair_guarded 0

proc guarded_repair {command args} {
  global dir
  while 1 {
    set log $dir/repair_guard.log
    if {![catch {tee -file $log [list b_$command {*}$args]} message options]} {
      return
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {RSZ-0074\] .*? net '([^']+)'} "$text\n$message" -> name]
        || $::repair_guarded >= $::repair_guard_limit} {
      return -options $options $message
    }
    incr ::repair_guarded
    est::set_parasitics_src placement
    puts "ECO: $command stopped on $name (RSZ-0074); it runs again on the placement estimate"
  }
}

foreach command {repair_design repair_timing} {
  rename $command b_$command
  proc $command {args} "guarded_repair $command {*}\$args"
}

# B's script counts the drivers that it buffered into the variable
# buffered, after the drive ladder; the repeaters go in right after that.
proc add_repeaters {name1 name2 operation} {
  global dir round report
  set count [repeat_far_loads $dir/violators_repeat.rpt]
  set file [open $report a]
  puts $file "round $round repeaters $count"
  close $file
}
trace add variable buffered write add_repeaters

# The procedures above replace the shared ones once B's script has read the
# ECO library and this level's versions of it (run.tcl).
rename source b_source

proc source {args} {
  set result [uplevel 1 [list b_source {*}$args]]
  if {[file normalize [lindex $args end]] eq [file normalize flow/lib/eco.tcl]} {
    b_procedures
  }
  return $result
}

source eco/msm_slice_b.tcl
