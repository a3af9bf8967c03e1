set flat $::env(FLAT_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set root [file dirname [file dirname [file normalize [info script]]]]
set stem $flat/$mode.$corner

# LIBRARIES
# One corner a session. The SRAMs have a typical view only, which the SDC derates.
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
# The partitions come in as netlists, so that the top links their modules and not their abstracts.
read_verilog $flat/ilex_bank.v
read_verilog $flat/ilex_snoop.v
read_verilog $flat/ilex_dir.v
link_design -hier ilex_dir
set partitions [get_cells -filter "ref_name == ilex_bank || ref_name == ilex_snoop"]

# PARASITICS
read_spef $flat/ilex_dir.spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $flat/[get_property $partition ref_name].spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $root/constraints/ilex_dir.$mode.sdc
set_propagated_clock [all_clocks]

set report [open $stem.rpt w]
set figures [open $stem.figures w]
puts $figures "partitions [lmap partition $partitions { get_full_name $partition }]"

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# WORST PATHS
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
puts $report $text
puts $figures "worst setup all [worst_path -path_delay max]"
puts $figures "worst hold all [worst_path -path_delay min]"

# PATHS ACROSS EACH PARTITION EDGE
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach side {input output} {
    set pins [get_pins -filter "direction == $side" $name/*]
    puts $report "PARTITION $name, paths through its ${side}s"
    with_output_to_variable text {
      report_checks -path_delay max -through $pins -digits 1
      report_checks -path_delay min -through $pins -digits 1
    }
    puts $report $text
    puts $figures "boundary setup $name/$side [worst_path -path_delay max -through $pins]"
    puts $figures "boundary hold $name/$side [worst_path -path_delay min -through $pins]"
  }
}
close $report

# CLOCK ARRIVALS
# Early and late arrival of the rising edge at every register and macro clock pin, and the registers of the
# host ports, which must sit at the mean arrival.
if {$mode eq "func"} {
  set arrivals [open $stem.clocks w]
  foreach clock [all_clocks] {
    # A register file shows only one of its two clock pins as a register, so both are taken from the macro.
    set pins [all_registers -clock $clock -clock_pins]
    foreach cell [all_registers -clock $clock -cells] {
      if {[string match fake* [get_property $cell ref_name]]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "name =~ *clk"]
      }
    }
    foreach pin [lsort -unique $pins] {
      puts $arrivals "[get_name $clock] [get_full_name $pin] [get_property [$pin instance] ref_name]\
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
  }
  close $arrivals

  set host_in [get_ports -filter "direction == input" {hreq_* hrsp_*}]
  set host_out [get_ports -filter "direction == output" {hreq_* hrsp_*}]
  set host_paths [concat \
    [find_timing_paths -path_delay max -from $host_in -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay max -to $host_out -group_path_count 100000 -endpoint_path_count 16 \
      -unique_paths_to_endpoint]]
  foreach path $host_paths {
    foreach end {startpoint endpoint} {
      set pin [get_property $path $end]
      if {![get_property $pin is_port]} {
        puts $figures "host [get_full_name $pin]"
      }
    }
  }
}

# PARTITION PORTS
# Arrival of each input at the partition's own cells behind the pin, and the required time of each output at
# the partition's own driver, so the short wire inside the partition counts against the budget.
if {$mode eq "func"} {
  foreach partition $partitions {
    set name [get_full_name $partition]
    foreach pin [get_pins $name/*] {
      set port [get_property $pin name]
      set direction [get_property $pin direction]
      set times {}
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set inner [$connected next]
        if {[string first $name/ [get_full_name $inner]] != 0 || [get_property $inner is_hierarchical]} continue
        if {[get_property $inner direction] ne $direction} continue
        if {$direction eq "input"} {
          lappend times [get_property $inner arrival_max_rise] [get_property $inner arrival_max_fall]
        } else {
          lappend times [get_property $inner required_max_rise] [get_property $inner required_max_fall]
        }
      }
      $connected finish
      set times [lsearch -all -inline -regexp $times {^-?[0-9.]+(e[-+]?[0-9]+)?$}]
      if {![llength $times]} {
        puts $figures "port $name $port $direction none"
      } elseif {$direction eq "input"} {
        puts $figures "port $name $port input [tcl::mathfunc::max {*}$times]"
      } else {
        puts $figures "port $name $port output [tcl::mathfunc::min {*}$times]"
      }
    }
  }
}
puts $figures "end"
close $figures
