# Mean clock arrival at a level's registers, for the integration notes
#
# One corner and one mode a session: reads the kit's Liberty of the corner,
# the partition's and the deskew macro's Liberty, the top's final netlist and
# SPEF, and the committed constraints, whose budget procedure measures the
# mean arrival of each clock at the registers after the clock port. Prints
# the mean of CLOCK and the arrival of the reference pin that the hand-off
# SDC of this mode and corner names, midway between early and late.
foreach name {CORNER MODE CLOCK PLATFORM_DIR BUILD_DIR HANDOFF_SDC} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "mean arrival: FAIL $name is not set"
    exit 1
  }
}
set corner $env(CORNER)
set build $env(BUILD_DIR)
source [file join [file dirname [info script]] read_routed_top.tcl]
read_routed_top $build $corner $env(PLATFORM_DIR) constraints/retimer_top_$env(MODE).sdc
set mean [mean_clock_arrival $env(CLOCK)]

# The reference pin of the clock's budgets in the hand-off SDC
set stream [open $env(HANDOFF_SDC)]
set text [read $stream]
close $stream
set pin {}
set key "-clock $env(CLOCK) -reference_pin \[get_pins "
foreach line [split $text \n] {
  set at [string first $key $line]
  if {$at >= 0} {
    set rest [string range $line [expr {$at + [string length $key]}] end]
    if {[string index $rest 0] eq "\{"} {
      set pin [string range $rest 1 [expr {[string first "\}" $rest] - 1}]]
    } else {
      set pin [string range $rest 0 [expr {[string first "\]" $rest] - 1}]]
    }
    break
  }
}
if {$pin eq {}} {
  puts "mean arrival: FAIL no reference pin of $env(CLOCK) in $env(HANDOFF_SDC)"
  exit 1
}
set vertex [lindex [[get_pins $pin] vertices] 0]
set times [::clock_arrival::at_vertex $vertex rise 1]
set name [get_name [get_clocks $env(CLOCK)]]
if {![dict exists $times $name]} {
  puts "mean arrival: FAIL no arrival of $name at $pin"
  exit 1
}
set arrival [sta::time_sta_ui [lindex [dict get $times $name] 1]]
set line [format "%s %s %s mean %.1f ps, reference pin %s at %.1f ps" $env(MODE) $corner $name $mean $pin $arrival]

# With EXPECTED_PS, the mean must stay within TOLERANCE_PS of it, as chip
# integration balances the clock against the published mean
if {[info exists env(EXPECTED_PS)] && $env(EXPECTED_PS) ne ""} {
  if {![info exists env(TOLERANCE_PS)] || ![string is double -strict $env(TOLERANCE_PS)]
      || ![string is double -strict $env(EXPECTED_PS)]} {
    puts "mean arrival: FAIL EXPECTED_PS needs a number and TOLERANCE_PS a number"
    exit 1
  }
  set off [expr {$mean - $env(EXPECTED_PS)}]
  append line [format ", %+.1f ps from the published %.1f ps (limit %.1f ps)" $off $env(EXPECTED_PS) $env(TOLERANCE_PS)]
  if {abs($off) > $env(TOLERANCE_PS)} {
    puts "mean arrival: FAIL $line"
    exit 1
  }
}
puts "mean arrival: PASS $line"
exit 0
