set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DATABASE)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}

# DATABASE AND NETLIST
read_db $database
write_verilog $out/$level.v

# PARTITION BUDGETS
# The partition's functional SDC, read before its tree is built, gives each port's delay against the clock
# latency budget. write_sdc spells it out port by port.
if {[info exists ::env(FLAT_BUDGET_SDC)] && $::env(FLAT_BUDGET_SDC) ne ""} {
  set ::clock_tree_built 0
  read_sdc $::env(FLAT_BUDGET_SDC)
  write_sdc $out/$level.budgets.sdc
}

# STAGE CONSTRAINTS
# The flow's own SDC of the stage tells the estimate which nets are clocks.
set stage_sdc [file rootname $database].sdc
if {[file exists $stage_sdc]} {
  read_sdc $stage_sdc
}

# PARASITICS
# A routed block brings the flow's own SPEF. Any earlier stage gets wires estimated from the placement, with
# the clock wires on M5 as in the flow.
set spef [file rootname $database].spef
if {[file exists $spef]} {
  file copy -force $spef $out/$level.spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source [file dirname [file normalize [info script]]]/../flow/common/wire_rc.tcl
  estimate_parasitics -placement -spef_file $out/$level.spef
  set parasitics "estimated from placement"
}

# CELLS
# One line for every instance: name, master, area in um2 and the master's type.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cells [open $out/$level.cells w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  puts $cells "[$inst getName] [$master getName] $area [$master getType]"
}
close $cells

set source [open $out/$level.source w]
puts $source "database $database"
puts $source "parasitics $parasitics"
close $source
