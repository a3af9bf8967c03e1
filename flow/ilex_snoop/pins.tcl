source [file dirname [file normalize [info script]]]/macros.tcl

# PINS
# The host snoop ports leave on the east edge, beside their port flops. Every channel to the top faces the
# strip on the south edge, where about a thousand pins share the width, so they take M3 and M5 one track
# apart (IO_PLACER_V and PLACE_PINS_ARGS). The pins are placed after a first global placement.
set host_ports [get_ports snp_*]
set channel_ports {}
foreach port [get_ports *] {
  if {$port ni $host_ports} {
    lappend channel_ports [get_name $port]
  }
}
set_io_pin_constraint -pin_names [lmap port $host_ports {get_name $port}] -region right:*
set_io_pin_constraint -pin_names $channel_ports -region bottom:*
