# Stage checks

# Read the constraints and stop on any warning, so that a constraint whose
# object is missing never passes unseen
proc read_checked_sdc {file} {
  tee -variable ::sdc_messages -quiet [list read_sdc $file]
  puts $::sdc_messages
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $::sdc_messages]
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] warnings in $file\n[join $warnings \n]"
  }
  puts "constraints: $file read with no warnings"
}

# Stop on endpoints that no constraint reaches, unclocked registers and
# loops. An endpoint that the setup check lists but that a maximum delay
# bounds is timed, so it passes. Inputs without a delay are only listed,
# because the asynchronous resets are bounded by a maximum delay alone.
proc check_constraints {report_file} {
  tee -file $report_file -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set stream [open $report_file]
  set messages [read $stream]
  close $stream
  tee -file $report_file -append -quiet {check_setup -verbose -no_input_delay -no_output_delay}

  # keep the listed endpoints that no timed path reaches
  set untimed {}
  set listing 0
  foreach line [split $messages \n] {
    if {[regexp {^(?:WARNING|Warning)} $line]} {
      set listing [regexp {unconstrained endpoints} $line]
      if {!$listing} {
        lappend untimed $line
      }
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      lappend untimed "unconstrained endpoint $name"
    }
  }
  if {[llength $untimed] > 0} {
    error "constraints: [llength $untimed] gaps, see $report_file\n[join [lrange $untimed 0 19] \n]"
  }
  puts "constraints: every endpoint timed and every register clocked"
}

# Stop if a cell has a supply pin off VDD or VSS
proc check_supplies {} {
  set block [ord::get_db_block]
  set bad 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$bad < 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
        incr bad
      }
    }
  }
  if {$bad > 0} {
    error "supply: $bad supply pins unconnected"
  }
  puts "supply: every supply pin on VDD or VSS"
}

# Stop on an unplaced, overlapping or off-site cell
proc check_legal {} {
  set block [ord::get_db_block]
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    error "placement: $unplaced cells unplaced"
  }
  check_placement -verbose
  puts "placement: legal"
}
