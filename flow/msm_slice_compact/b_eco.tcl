# B STEPPING ON THE DERIVATIVE
# Runs B's ECO script, eco/msm_slice_b.tcl, as released, with this level's
# constraints and two procedures of its own, both from run 22's reading:
# - repair_design may not take a hold cell (HB*xp67) as a repeater. These
#   delay cells have the weakest drive of the kit, and in rounds 2 and 3 of
#   run 22 a net driven by one read 118.5 and 119.4 ps on extraction after
#   the repair had estimated it under the limit. Hold repair still uses them.
# - A net that the reroute takes far round, or one over the limit whose
#   wire goes far round, is routed again alone. In run 22
#   the drive ladder upsized two buffers that drive across bank 1 over M6;
#   the reroute of their nets, in a single route with the other nets of the
#   round, went round the macros on M2 to M4 (112 and 152 um for 46 and
#   47 um between their pins), and the nets read 150.5 and 143.1 ps. Routed
#   again alone on the same database, with every other wire in place, they
#   took 49 and 53 um, almost all on M6.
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
    rename repair_design repair_design_with_hold_cells

    proc repair_design {args} {
      set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
      set_dont_use $hold_cells
      set status [catch {uplevel 1 [list repair_design_with_hold_cells {*}$args]} result options]
      unset_dont_use $hold_cells
      return -options $options $result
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

    # The nets on the named cells and those recorded at earlier stops, as
    # the reroute took them.
    proc rerouted_nets {names} {
      set block [ord::get_db_block]
      set nets {}
      foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
      }
      set extra [expr {[info exists ::env(REROUTE_EXTRA)] ? $::env(REROUTE_EXTRA) : ""}]
      foreach name [read_names $extra] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          dict set nets $name $net
        }
      }
      return [dict values $nets]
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
      return $nets
    }

    rename reroute_cells reroute_together

    # A stop of the second route on a pin without access point is recorded
    # as the first route records it, and the next session strips the nets at
    # that pin in its first route.
    proc reroute_cells {names dir} {
      set candidates [slow_nets $dir]
      set count [reroute_together $names $dir]
      foreach net [rerouted_nets $names] {
        dict set candidates [$net getName] $net
      }
      set detours [detoured_nets [dict values $candidates]]
      set file [open $dir/detours.rpt a]
      puts $file "detoured_nets [llength $detours]"
      close $file
      if {$detours eq {}} {
        return $count
      }
      puts "ECO: [llength $detours] nets taken far round are routed again alone"
      strip_wires $detours
      global_route -congestion_iterations 50 -congestion_report_file $dir/congestion_alone.rpt
      set log $dir/detailed_route_alone.log
      if {![catch {tee -file $log [list detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
        set still [detoured_nets $detours]
        set file [open $dir/detours.rpt a]
        puts $file "detoured_nets_after_alone [llength $still]"
        close $file
        return $count
      }
      set file [open $log]
      set text [read $file]
      close $file
      set marker [expr {[info exists ::env(REROUTE_MARKER)] ? $::env(REROUTE_MARKER) : ""}]
      set extra [expr {[info exists ::env(REROUTE_EXTRA)] ? $::env(REROUTE_EXTRA) : ""}]
      if {$marker eq "" || $extra eq "" || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
        error "detailed route of the nets taken far round failed: $message"
      }
      set block [ord::get_db_block]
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
      error "detailed route of the nets taken far round stopped on $pin; [llength $nets] nets at it recorded for the next session"
    }
  }
}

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
