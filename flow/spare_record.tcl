# Every spare cell carries the property "spare", written at insertion (flow/spares.tcl): a dict with
# group, kind, master, role (logic, tie_high, tie_low or flop), clock and crossing (flops only), and the
# group's anchor in um. Later stages find the spares from it, whatever their names or masters by then.
proc spare_record {inst} {
  set property [odb::dbStringProperty_find $inst spare]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbStringProperty_find $inst spare] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_flops {} {
  set found {}
  foreach inst [spare_insts] {
    if {[dict get [spare_record $inst] role] eq "flop"} {
      lappend found $inst
    }
  }
  return $found
}

# {clock {clock pin name ...}}: spare flops of the configuration unit's groups, which the tree's balance
# and trim and the skew script take as crossing registers
proc spare_crossing_pins {} {
  set pins {}
  foreach inst [spare_flops] {
    set record [spare_record $inst]
    if {[dict get $record crossing]} {
      dict lappend pins [dict get $record clock] "[$inst getName]/CLK"
    }
  }
  return $pins
}

# the names as STA gives them, for get_cells
proc spare_cell_names {{roles {logic tie_high tie_low flop}}} {
  set names {}
  foreach inst [spare_insts] {
    if {[dict get [spare_record $inst] role] in $roles} {
      lappend names [$inst getName]
    }
  }
  return $names
}

