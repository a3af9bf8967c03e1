read_db $::env(SCANSIM_DB)
set block [ord::get_db_block]

# Fill, decap and tap cells have no function and are left out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCANSIM_VERILOG)

# PIN DIRECTIONS
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set pins [open $::env(SCANSIM_PINS) w]
dict for {name master} $used {
  foreach mterm [$master getMTerms] {
    puts $pins "$name [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  }
}
close $pins
