# Hand-off SDC against the project's own constraints

# ROLE=reference reads constraints/ with the sign-off's budget procedure and writes its
# figures, and ROLE=handoff reads the hand-off SDC alone and compares. The
# hand-off session defines no procedure and sources no file before its SDC
# is read, so that the SDC can lean on nothing but the timer.
set check "handoff sdc"
foreach name {ROLE TOP MODE CORNER PLATFORM_DIR TOP_NETLIST TOP_SPEF SDC_FILE FIGURES_FILE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "$check: FAIL $name is not set"
    exit 1
  }
}
set role $env(ROLE)
set top $env(TOP)
set mode $env(MODE)
set corner $env(CORNER)
set sdc_file $env(SDC_FILE)
set figures_file $env(FIGURES_FILE)
set macro_libs [expr {[info exists env(MACRO_LIBS)] ? $env(MACRO_LIBS) : ""}]
if {$role ni {reference handoff}} {
  puts "$check: FAIL ROLE is $role, not reference or handoff"
  exit 1
}
foreach file [concat [list $env(TOP_NETLIST) $env(TOP_SPEF) $sdc_file] $macro_libs] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "$check: FAIL cannot read $file"
    exit 1
  }
}
puts "$check: $top, mode $mode, corner $corner, $role, $sdc_file"

# Refuse a hand-off SDC that sources a file, defines a procedure or calls
# the budget procedure
if {$role eq "handoff"} {
  set stream [open $sdc_file]
  set number 0
  while {[gets $stream text] >= 0} {
    incr number
    if {[regexp {^\s*#} $text]} {
      continue
    }
    if {[regexp {(?:^|[\s\[;])(source|proc|package|namespace|at_mean_arrival|mean_clock_arrival)(?:\s|\]|$)} $text -> word]} {
      puts "$check: FAIL $sdc_file line $number calls $word"
      exit 1
    }
  }
  close $stream
}

# Read the kit's cells at this corner, the oldest release where two ship
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $files]} {
      puts "$check: FAIL no $group $vt Liberty at corner $corner"
      exit 1
    }
    lappend libraries [lindex $files 0]
  }
}
foreach library [concat $libraries $macro_libs] {
  read_liberty $library
}

# Read the netlist and its parasitics
read_verilog $env(TOP_NETLIST)
if {![link_design $top]} {
  puts "$check: FAIL cannot link $top"
  exit 1
}
read_spef $env(TOP_SPEF)
puts "$check: read [llength [concat $libraries $macro_libs]] Liberty files, $env(TOP_NETLIST) and $env(TOP_SPEF)"

# Read the constraints. The project's own sessions tell the budget procedure that the
# trees are built and propagate every clock afterwards.
set procedures [lsort [info procs]]
if {$role eq "reference"} {
  set ::clock_tree_built 1
}
set failed [catch {with_output_to_variable messages [list read_sdc $sdc_file]} result]
if {$messages ne ""} {
  puts -nonewline $messages
}
if {$role eq "reference"} {
  set_propagated_clock [all_clocks]
}
if {$failed || $result ne "" || [regexp {(?:^|\n)(Warning|Error)} $messages]} {
  puts "$check: FAIL $sdc_file did not read cleanly: [string trim [lindex [split [string trim "$result\n$messages"] \n] 0]]"
  exit 1
}
if {$role eq "handoff" && [lsort [info procs]] ne $procedures} {
  puts "$check: FAIL $sdc_file defines procedures"
  exit 1
}
puts "$check: $sdc_file read with no warning"

# Write the constraints as the timer holds them, for a comparison that
# covers more than the port paths
set written_file "$figures_file.$role.sdc"
write_sdc -digits 6 $written_file

# Slack of every port in ps, the worst of the paths through it. The timer
# also gives one to a port that starts no path (a constant, or an input
# that reaches no register), so these are compared but never reported.
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set slacks [list port [get_full_name $port]] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

proc constrained {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Worst port path of one side and its port. An output's slack is that of
# its own paths. The inputs are taken from the lowest slack up, each by its
# worst path, until no input can start a worse one. A search from all
# inputs at once, from a constant input or from a clock's source port does
# not end within an hour at the top, so those are left out: a clock port
# carries no budget, and its slack is still compared port by port above.
proc worst_port_path {side} {
  set property [expr {$side eq "setup" ? "slack_max" : "slack_min"}]
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set found none
  set found_port {}
  foreach port [all_outputs] {
    set value [get_property $port $property]
    if {[constrained $value] && ($found eq "none" || $value < $found)} {
      set found $value
      set found_port [get_full_name $port]
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[dict exists $clock_ports [get_full_name $port]]} {
      continue
    }
    set value [get_property $port $property]
    set logic [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    if {[constrained $value] && $logic eq "X"} {
      lappend inputs [list $value $port]
    }
  }
  foreach entry [lsort -real -index 0 $inputs] {
    lassign $entry bound port
    if {$found ne "none" && $bound >= $found} {
      break
    }
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $path slack]
      if {[constrained $value] && ($found eq "none" || $value < $found)} {
        set found $value
        set found_port [get_full_name $port]
      }
    }
  }
  return [list $found $found_port]
}

set slacks [port_slacks]
lassign [worst_port_path setup] setup setup_port
lassign [worst_port_path hold] hold hold_port
if {$setup eq "none" || $hold eq "none"} {
  puts "$check: FAIL no constrained port path"
  exit 1
}
set setup_all [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_all [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [format "port setup %.1f ps (%s), port hold %.1f ps (%s), every path setup %.1f ps, hold %.1f ps" \
  $setup $setup_port $hold $hold_port $setup_all $hold_all]
puts "$check: $role $mode $corner $summary"

# Keep the reference figures, one port a line
if {$role eq "reference"} {
  set stream [open $figures_file w]
  puts $stream [list every all $setup_all $hold_all]
  puts $stream [list worst ports $setup $hold]
  dict for {key values} $slacks {
    puts $stream [list {*}$key {*}$values]
  }
  close $stream
  puts "$check: PASS reference $mode $corner $summary, figures in $figures_file"
  exit 0
}

# Compare every port and the worst of every path with the reference
if {![file readable $figures_file]} {
  puts "$check: FAIL no reference figures in $figures_file"
  exit 1
}
set reference {}
set stream [open $figures_file]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 4} {
    puts "$check: FAIL unreadable line in $figures_file: $line"
    exit 1
  }
  dict set reference [lrange $line 0 1] [lrange $line 2 3]
}
close $stream
if {![dict exists $reference {every all}] || ![dict exists $reference {worst ports}]} {
  puts "$check: FAIL $figures_file has no worst path line"
  exit 1
}
lassign [dict get $reference {worst ports}] reference_setup reference_hold
dict set slacks {every all} [list $setup_all $hold_all]
dict set slacks {worst ports} [list $setup $hold]

proc differs {value other} {
  if {[constrained $value] != [constrained $other]} {
    return 1
  }
  expr {[constrained $value] && abs($value - $other) > 0.1}
}

set mismatches {}

# Compare the constraints as held, without write_sdc's comments
set held {}
foreach file [list "$figures_file.reference.sdc" $written_file] {
  if {![file readable $file]} {
    puts "$check: FAIL cannot read $file"
    exit 1
  }
  set stream [open $file]
  lappend held [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*(#|$)}]
  close $stream
}
lassign $held reference_lines handoff_lines
for {set index 0} {$index < max([llength $reference_lines], [llength $handoff_lines])} {incr index} {
  if {[lindex $reference_lines $index] ne [lindex $handoff_lines $index]} {
    lappend mismatches "constraints as held differ, reference: [lindex $reference_lines $index]"
    lappend mismatches "constraints as held differ, hand-off: [lindex $handoff_lines $index]"
    break
  }
}
foreach key [lsort -unique [concat [dict keys $slacks] [dict keys $reference]]] {
  if {![dict exists $slacks $key] || ![dict exists $reference $key]} {
    lappend mismatches "$key in one session only"
    continue
  }
  foreach side {setup hold} own [dict get $slacks $key] other [dict get $reference $key] {
    if {[differs $own $other]} {
      lappend mismatches "$key $side $own ps against $other ps"
    }
  }
}
set figures [format "setup %.1f ps (reference %.1f), hold %.1f ps (reference %.1f)" $setup $reference_setup $hold $reference_hold]
if {[llength $mismatches]} {
  foreach mismatch [lrange $mismatches 0 19] {
    puts "$check: differs: $mismatch"
  }
  puts "$check: FAIL $top $mode $corner $figures, [llength $mismatches] differences"
  exit 1
}
puts "$check: PASS $top $mode $corner $figures, [expr {[dict size $slacks] - 2}] ports within 0.1 ps, constraints held alike"
exit 0
