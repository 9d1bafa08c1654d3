# SETTINGS
# The derivative runs A's stage scripts, B's ECO script and the own checks
# as they are, so that A's and B's stage inputs never change. Each setting
# below keeps this level's value: a write trace puts it back whenever a
# shared script sets the variable.
# The global placer counts the unused share of every partial blockage as
# fixed area inside the port strip's region, wherever the blockage lies. At
# A's 40% cap on the bank pin channels that is 4,869 um2, more than the
# 15 um strip holds, and the placement diverges. An 80% cap counts
# 1,623 um2 and leaves the strip's cells at about a third of what is left,
# as in A.
set settings {
  * {
    utilisation 0.549
    east_strip 15.0
    datapath_channel 30.0
    south_band 10.0
    retry_pin_channel 9.0
    pin_channel_density 0.8
  }
  eco/msm_slice_b.tcl {
    sdc_dir flow/msm_slice_compact/constraints
  }
}

proc keep_setting {value name1 name2 operation} {
  upvar 1 $name1 variable
  set variable $value
}

# PROCEDURES
# After the shared ECO library, the derivative's own versions of some of
# its procedures.
rename source shared_source

proc source {args} {
  set result [uplevel 1 [list shared_source {*}$args]]
  if {[file normalize [lindex $args end]] eq [file normalize flow/lib/eco.tcl]} {
    uplevel #0 [list shared_source flow/msm_slice_compact/eco.tcl]
  }
  return $result
}

set script $::env(FLOW_SCRIPT)
foreach {pattern values} $settings {
  if {![string match $pattern $script]} {
    continue
  }
  foreach {name value} $values {
    set ::$name $value
    trace add variable ::$name write [list keep_setting $value]
  }
}

source $script
