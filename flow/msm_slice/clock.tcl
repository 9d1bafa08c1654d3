source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib backend.tcl]
set start [clock milliseconds]

load_corners scan
read_sdc $func_sdc
set_backend_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own and clock
# them far ahead of their registers. Their clock pins, and the clock pins of
# the retry clock gates, leave the tree here and hang on it again once it is
# built.
set branches {}
foreach inst [macros_of $bank_macro] {
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend branches [dict create name [string map {\\ ""} [$inst getName]] gate "" pins [list $pin] \
    macros [list $inst]]
}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      error "clock gate [$gate getName] drives [$iterm getName], not a macro"
    }
    lappend pins $iterm
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  [$gate findITerm CLK] disconnect
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  lappend branches [dict create name [string map {\\ ""} [$gate getName]] gate $gate pins $pins \
    macros [lsort -unique [lmap iterm $pins {$iterm getInst}]]]
}
puts "Macro branches: [llength $branches]"

# CLOCK TREE
# Sink clusters of at most 16 registers within 30 um keep the leaf nets
# short; the trunk is buffered every 40 um.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 40 -repair_clock_nets -apply_ndr none
step_done tree $start

# CLOCK ROOT
# The port's wire runs from the west edge to the root buffer of the tree,
# too far for the driver that the SDC assumes, so a buffer beside the port
# takes it over.
set port [$block findBTerm clk]
set port_net [$port getNet]
set loads [$port_net getITerms]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
[lindex [signal_inputs $root] 0] connect $port_net
[signal_output $root] connect $root_net
set box [[lindex [$port getBPins] 0] getBBox]
$root setLocation [[$block getCoreArea] xMin] [$box yMin]
$root setPlacementStatus PLACED

# NEW CLOCK BUFFERS
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc add_clock_buffer {master name iterms} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [signal_output $inst] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [centre $iterms] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# LONG CLOCK NETS
# Some nets of the tree's upper levels span over 100 um, where the wire
# alone gives more than 80 ps of transition at SS. The loads of each such
# net are split in two halves across its longer side, and each half gets a
# buffer at its centre. The halves then arrive about one buffer later,
# which hold repair allows for.
proc split_clock_net {net name} {
  set block [ord::get_db_block]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set points {}
  foreach iterm $loads {
    lappend points [list [lindex [centre [list $iterm]] $axis] $iterm]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set index 0
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set iterms [lmap point $group {lindex $point 1}]
    foreach iterm $iterms {
      $iterm disconnect
    }
    set buffer [add_clock_buffer BUFx12f_ASAP7_75t_L ${name}_$index $iterms]
    [lindex [signal_inputs $buffer] 0] connect $net
    incr index
  }
}

proc split_long_nets {first} {
  set split $first
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set long {}
    foreach port {clk hclk} {
      foreach net [clock_tree_nets $port] {
        set loads 0
        set worst 0.0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          incr loads
          set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
          set worst [expr {max($worst, $slew)}]
        }
        if {$worst > 80.0 && $loads >= 2 && [driver_of $net] ne ""} {
          lappend long $net
        }
      }
    }
    foreach net $long {
      split_clock_net $net clock_split_$split
      incr split
    }
  }
  return $split
}

set split [split_long_nets 0]
puts "Long clock nets split: $split"
step_done long_nets $start

# MACRO BRANCHES
# Each bank macro gets a buffer of its own. A retry clock gate, upsized
# from ICGx1 to ICGx4, drives one BUFx12f for each facing pair, since its
# gated net spans the whole row of retry macros and the macros' clock pins
# are heavy.
set index 0
set rooted {}
foreach branch $branches {
  set gate [dict get $branch gate]
  if {$gate eq ""} {
    set buffer [add_clock_buffer BUFx4_ASAP7_75t_L macro_clock_$index [dict get $branch pins]]
    dict set branch root [lindex [signal_inputs $buffer] 0]
  } else {
    set pairs {}
    foreach iterm [dict get $branch pins] {
      dict lappend pairs [expr {[dict get [macro_slot [$iterm getInst]] slice] / 2}] $iterm
    }
    dict for {pair iterms} $pairs {
      set buffer [add_clock_buffer BUFx12f_ASAP7_75t_L macro_clock_${index}_$pair $iterms]
      [lindex [signal_inputs $buffer] 0] connect [[$gate findITerm GCLK] getNet]
    }
    dict set branch root [$gate findITerm CLK]
  }
  lappend rooted $branch
  incr index
}
set branches $rooted

# Clock arrival of a rising edge at a pin, in ps.
proc arrival {iterm corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Registers behind or ahead of some nets, through combinational cells.
proc cone_registers {nets direction} {
  set found {}
  set seen {}
  for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {$direction eq "back"} {
        set driver [driver_of $net]
        set iterms [expr {$driver eq "" ? {} : [list $driver]}]
      } else {
        set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
          dict set found $inst 1
          continue
        }
        set more [expr {$direction eq "back" ? [signal_inputs $inst] : [list [signal_output $inst]]}]
        foreach other $more {
          if {$other ne "" && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

proc mean_arrival {insts corner} {
  set times {}
  foreach inst $insts {
    set time [arrival [$inst findITerm CLK] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Tap points of a branch: the clock nets above its feeding registers, from
# their leaf nets up to the root, so that the macro and its registers share
# as much of the tree as they can.
proc ancestor_taps {registers} {
  set found {}
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      if {[llength [signal_inputs $cell]] != 1} {
        break
      }
      if {![dict exists $found $net]} {
        set time [arrival $driver slow]
        if {$time ne ""} {
          lassign [$cell getLocation] x y
          dict set found $net [list $net $time $x $y]
        }
      }
      set net [[lindex [signal_inputs $cell] 0] getNet]
    }
  }
  return [dict values $found]
}

# The wire from a far tap costs delay and slew, 0.2 ps/um in the choice.
proc best_tap {taps wanted location} {
  lassign $location x y
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set cost [expr {abs($time - $wanted) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clock tap found"
  }
  return $best
}

estimate_parasitics -placement
set macro_lead 50.0                   ;# ps ahead of the feeding registers, SS
set targeted {}
foreach branch $branches {
  set nets {}
  foreach inst [dict get $branch macros] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set registers [cone_registers [lsort -unique $nets] back]
  dict set branch registers $registers
  dict set branch taps [ancestor_taps $registers]
  dict set branch target [expr {[mean_arrival $registers slow] - $macro_lead}]
  dict set branch delay [expr {[dict get $branch gate] eq "" ? 25.0 : 70.0}]
  lappend targeted $branch
}
set branches $targeted

# Each branch is fed by a chain of three BUFx12f from its tap: one beside
# the tap, which keeps the tap's own net short, and two at a third and two
# thirds of the way to the branch, so that no wire of the chain is longer
# than a third of the distance. Each round measures the branch's delay,
# chain included, for the next choice of tap.
set fed {}
set index 0
foreach branch $branches {
  set root [dict get $branch root]
  if {[$root getNet] ne "NULL"} {
    $root disconnect
  }
  set far [add_clock_buffer BUFx12f_ASAP7_75t_L macro_relay_${index}_b [list $root]]
  set near [add_clock_buffer BUFx12f_ASAP7_75t_L macro_relay_${index}_a [signal_inputs $far]]
  set feed [add_clock_buffer BUFx12f_ASAP7_75t_L macro_feed_$index [signal_inputs $near]]
  dict set branch feed $feed
  dict set branch relays [list $near $far]
  lappend fed $branch
  incr index
}
set branches $fed

for {set round 0} {$round < 4} {incr round} {
  set placed {}
  foreach branch $branches {
    set feed [dict get $branch feed]
    set input [lindex [signal_inputs $feed] 0]
    set wanted [expr {[dict get $branch target] - [dict get $branch delay]}]
    lassign [best_tap [dict get $branch taps] $wanted [centre [list [dict get $branch root]]]] tap time x y
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    $feed setLocation $x $y
    lassign [centre [list [dict get $branch root]]] root_x root_y
    foreach relay [dict get $branch relays] share {1 2} {
      $relay setLocation [expr {round($x + ($root_x - $x) * $share / 3.0)}] [expr {round($y + ($root_y - $y) * $share / 3.0)}]
    }
    dict set branch tap $tap
    lappend placed $branch
  }
  set branches $placed
  # Once the branches carry the clock, long nets of their own (the gated
  # nets) are split as the tree's were; once they have their taps, the
  # nets that they load (the root net among them) are looked at again. The
  # last round allows for both.
  if {$round == 1 || $round == 2} {
    set split [split_long_nets $split]
    puts "Long clock nets split in round $round, branches included: $split"
  }
  estimate_parasitics -placement
  set measured {}
  foreach branch $branches {
    set tap_time [arrival [driver_of [dict get $branch tap]] slow]
    if {$tap_time eq ""} {
      set tap_time 0.0
    }
    set pin_time [arrival [lindex [dict get $branch pins] 0] slow]
    dict set branch delay [expr {$pin_time - $tap_time}]
    lappend measured $branch
  }
  set branches $measured
}
step_done macro_branches $start

# PORT REGISTERS
# Sign-off holds every register on a port path within 50 ps of the mean
# register arrival of its clock at every corner. A port register of clk
# more than 30 ps from the mean at SS moves to a leaf net within 25 um of
# it whose registers arrive nearer the mean, at most four to a leaf net.
proc port_register_set {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [regexp {^(clk|hclk|rst_n|scan_|test_mode)} $name]} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
    foreach inst [cone_registers [list [$bterm getNet]] $direction] {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

estimate_parasitics -placement
set mean [lindex [dict get [register_arrivals] clk slow] 1]
set leaves {}
foreach net [clock_tree_nets clk] {
  set driver [driver_of $net]
  if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]
      || [string match macro_* [[$driver getInst] getName]]} {
    continue
  }
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set time [arrival $iterm slow]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {[llength $times] > 0} {
    lassign [[$driver getInst] getLocation] x y
    dict set leaves $net [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $x $y 0]
  }
}
set moved 0
foreach inst [port_register_set] {
  set pin [$inst findITerm CLK]
  if {[clock_source $pin] ne "clk"} {
    continue
  }
  set time [arrival $pin slow]
  if {$time eq "" || abs($time - $mean) <= 30.0} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_cost [expr {abs($time - $mean) - 5.0}]
  dict for {net leaf} $leaves {
    lassign $leaf leaf_time leaf_x leaf_y added
    set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]
    if {$distance > 25.0 || $added >= 4} {
      continue
    }
    set cost [expr {abs($leaf_time - $mean) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best ne ""} {
    $pin disconnect
    $pin connect $best
    dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
    incr moved
  }
}
puts [format "Port registers moved to other leaf nets: %d (mean %.1f ps at SS)" $moved $mean]
step_done port_registers $start

# TIMING REPAIR
# The port budgets follow the built tree, so the SDC is read again. Hold is
# repaired with scan_en free, so that the shift paths between scan flops
# get their buffers too, and with a margin of 15 ps for what routing adds.
# The test modes follow in their own session (hold.tcl). No repair removes
# a buffer, since the port buffers must stay.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_buffer_removal
step_done setup_repair $start

# The HB delay cells, which the placement list bars, give about twice the
# delay of a BUFx2 for their area, so hold repair may use them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -skip_buffer_removal

# The slower delay cells leave some transitions over the limit. They are
# repaired to 20% under it, for the wires that routing adds, and a second
# pass restores the hold that this costs.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -skip_buffer_removal
set_dont_use $dont_use
set_case_analysis 0 [get_ports scan_en]
step_done hold_repair $start

detailed_placement
check_placement -verbose
connect_supplies
step_done legalisation $start

# REPORTS
estimate_parasitics -placement
file mkdir $build_dir/cts
set report [open $build_dir/cts/macro_clocks.rpt w]
puts $report [format "%-44s %8s %8s %8s %8s %8s %8s %s" branch regs_ss pin_ss lead_ss regs_ff pin_ff lead_ff tap]
foreach branch $branches {
  set pin [lindex [dict get $branch pins] 0]
  set line [list [dict get $branch name]]
  foreach corner {slow fast} {
    set registers [mean_arrival [dict get $branch registers] $corner]
    set time [arrival $pin $corner]
    lappend line [format %.1f $registers] [format %.1f $time] [format %.1f [expr {$registers - $time}]]
  }
  lappend line [[dict get $branch tap] getName]
  puts $report [format "%-44s %8s %8s %8s %8s %8s %8s %s" {*}$line]
}
close $report

# Port registers against the mean register arrival of their clock.
set port_registers {}
foreach inst [port_register_set] {
  dict set port_registers $inst 1
}
set arrivals [register_arrivals]
set report [open $build_dir/cts/port_registers.rpt w]
foreach corner {slow fast} {
  foreach clock {clk hclk} {
    set mean [lindex [dict get $arrivals $clock $corner] 1]
    set worst 0.0
    set count 0
    foreach inst [dict keys $port_registers] {
      set pin [$inst findITerm CLK]
      if {[clock_source $pin] ne $clock} {
        continue
      }
      set pin [sta::find_pin [$pin getName]]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times $clock $corner]} {
        continue
      }
      set off [expr {[dict get $times $clock $corner] * 1e12 - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
      incr count
    }
    puts $report [format "%s %s port_registers %d mean_ps %.1f worst_offset_ps %.1f" $clock $corner $count $mean $worst]
  }
}
close $report

report_backend cts
report_stage_timing cts
save_stage tree
stage_done cts $start
