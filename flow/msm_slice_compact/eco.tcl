# ECO LEGALISATION
# New and resized cells are legalised a site clear of their neighbours.
# Abutted, one of them took the last access point of a scan pin beside it
# in run 16, and the detailed route stopped (DRT-1231).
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
