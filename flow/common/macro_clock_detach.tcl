# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far from the insertion delay of the
# flops that they talk to. Their clock pins come off the clock here and hang on the register tree once it is
# built (macro_clock_attach.tcl). The pins and the nets that they came from are kept in ::macro_clock_pins.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set clock_pins {}
  foreach lib_pin [get_lib_pins [$master getName]/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend clock_pins [get_name $lib_pin]
    }
  }
  foreach pin_name [lsort -unique $clock_pins] {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Detached [llength $::macro_clock_pins] macro clock pins"
