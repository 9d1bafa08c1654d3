source [file join [file dirname [info script]] layout.tcl]

# The start database goes into a database of its own, beside the one that
# read_layout fills.
proc read_start_layout {path} {
  if {![file exists $path]} {
    fail "no start database $path"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    set read {
      foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
        odb::read_lef $db $lef
      }
      odb::read_def [$db getTech] $path
    }
  } else {
    set read {odb::read_db $db $path}
  }
  if {[catch $read message]} {
    fail "cannot read start database $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

# Macros, and every standard cell with a clock input. The latter takes in
# the flip-flops, the latches and the ICG clock gates alike.
proc frozen_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {![$master isCore]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return sequential
    }
  }
  return ""
}

proc frozen_cells {block} {
  set kinds {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $kinds $master]} {
      dict set kinds $master [frozen_kind $master]
    }
    set kind [dict get $kinds $master]
    if {$kind ne ""} {
      lassign [$inst getLocation] x y
      dict set cells [$inst getName] [list $kind [$master getName] $x $y [$inst getOrient]]
    }
  }
  return $cells
}

proc count {cells kind} {
  set total 0
  foreach place [dict values $cells] {
    incr total [expr {[lindex $place 0] eq $kind}]
  }
  return $total
}

proc describe {place} {
  if {$place eq ""} {
    return missing
  }
  lassign $place kind master x y orient
  return [format "%s (%.3f %.3f) %s" $master [microns $x] [microns $y] $orient]
}

set start_path [argument CHECK_START_ODB]
set block [read_layout [argument CHECK_ODB]]
set start_block [read_start_layout $start_path]
if {[$start_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
  fail "the two databases differ in units per micron"
}

# COMPARE
set start_cells [frozen_cells $start_block]
set cells [frozen_cells $block]
set macros [count $start_cells macro]
set flops [count $start_cells sequential]
puts [format "start %s: %d macros, %d flops, latches and clock gates" $start_path $macros $flops]
puts [format "check %s: %d macros, %d flops, latches and clock gates" [argument CHECK_ODB] \
  [count $cells macro] [count $cells sequential]]
if {$macros == 0 || $flops == 0} {
  fail "the start database holds $macros macros and $flops flops, so there is nothing to compare"
}

set offenders {}
foreach name [lsort -unique [concat [dict keys $start_cells] [dict keys $cells]]] {
  set start_place [expr {[dict exists $start_cells $name] ? [dict get $start_cells $name] : ""}]
  set place [expr {[dict exists $cells $name] ? [dict get $cells $name] : ""}]
  if {$start_place ne $place} {
    lappend offenders "$name: [describe $start_place] at the start, [describe $place] now"
  }
}
foreach offender [lrange $offenders 0 4] {
  puts "  $offender"
}
if {[llength $offenders] > 0} {
  fail "[llength $offenders] macros or flops differ from the start database in master, place or orientation, or exist on one side only"
}
puts "PASS: $macros macros and $flops flops, latches and clock gates keep their master, place and orientation"
