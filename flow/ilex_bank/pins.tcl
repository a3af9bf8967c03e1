source [file dirname [file normalize [info script]]]/macros.tcl

# PINS
# Every bank pin faces the strip on the south edge. The pins are placed after a first global placement, on
# the layers of IO_PLACER_H and IO_PLACER_V.
set_io_pin_constraint -direction input -region bottom:*
set_io_pin_constraint -direction output -region bottom:*
