# Shift mode

# Read the shift constraints into a mode of their own and time it at every
# corner. The tree builder then balances the trees that SCANCLK drives
# together, and repair pads the chains and the paths between the trees.
# The scenes are made before the constraints are read, because the port
# budgets need the mode's own clock arrivals.
proc read_shift_mode {file} {
  set scenes {}
  foreach scene [get_scenes] {
    lappend scenes [get_name $scene]
  }
  set_mode shift
  foreach corner $::timing_corners {
    if {"shift_$corner" ni $scenes} {
      define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
    }
  }
  set_mode func

  # stop on any warning but the note that a mode has several scenes
  tee -variable messages -quiet [list read_sdc -mode shift $file]
  puts $messages
  set warnings {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $messages] {
    if {![string match *STA-1556* $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] warnings in $file\n[join $warnings \n]"
  }
  puts "constraints: $file read as mode shift with no warnings"
}
