set stage_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# The synthesis script is sourced as it stands, with -stages added to its synthesize. Stage files leave the
# netlist as it was, and eqcheck.sh compares the two netlists to be sure.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stage_dir
}

source [file join [file dirname [info script]] .. synth.tcl]
