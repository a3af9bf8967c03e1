# HOST PORT CLOCKS
# The host port registers stand in the east corner, the farthest from the clock pin, and the tree clocked them
# about 90 ps after the mean arrival that the hreq_ and hrsp_ budgets count from, so 213 hrsp_ outputs missed
# setup. A clock driver of these registers that comes more than 10 ps late moves up past the buffer in front
# of it, for up to three rounds. Clock gates are never passed.
set block [ord::get_db_block]
set host_patterns {u_host_port.u_port.* u_host_port.check_* u_drs_path.u_rsp_port.*}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement

  # MEAN ARRIVAL OF THE TOP'S REGISTERS ON CLK
  set total 0.0
  set count 0
  set host_drivers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr count
    foreach pattern $host_patterns {
      if {[string match $pattern [$inst getName]]} {
        set driver [clock_driver [$inst findITerm CLK]]
        if {$driver ne ""} {
          dict lappend host_drivers [$driver getName] $arrival
        }
        break
      }
    }
  }
  set mean [expr {$total / $count}]

  # MOVE LATE DRIVERS UP
  set moved 0
  dict for {name arrivals} $host_drivers {
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    if {$late <= 10.0} continue
    set driver [$block findInst $name]
    set input [clock_input $driver]
    set parent [clock_driver $input]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    set upstream [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    incr moved
    puts [format "Round %d: %s, %d host registers %.1f ps after the mean, moved up past %s" $round $name \
      [llength $arrivals] $late [$parent getName]]
  }
  puts [format "Round %d: mean arrival %.1f ps over %d registers, %d drivers moved" $round $mean $count $moved]
  if {$moved == 0} break
}
estimate_parasitics -placement
