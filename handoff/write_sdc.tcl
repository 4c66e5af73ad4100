# Hand-off SDC of one corner

proc stop {message} {
  puts "handoff sdc: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop "$name is not set"
}

set top [setting TOP]
set mode [setting MODE]
set corner [setting CORNER]
set platform_dir [setting PLATFORM_DIR]
set netlist [setting TOP_NETLIST]
set spef [setting TOP_SPEF]
set sdc_file [setting SDC_FILE]
set output_file [setting OUTPUT_FILE]
set macro_libs [setting MACRO_LIBS none]
if {$macro_libs eq "none"} {
  set macro_libs {}
}
foreach file [concat [list $netlist $spef $sdc_file] $macro_libs] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
puts "handoff sdc: $top, mode $mode, corner $corner, from $sdc_file"

# Read the kit's cells at this corner alone, the oldest release where two ship
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $files]} {
      stop "no $group $vt Liberty at corner $corner"
    }
    lappend libraries [lindex $files 0]
  }
}
foreach library [concat $libraries $macro_libs] {
  read_liberty $library
}

# Read the final netlist and its parasitics
read_verilog $netlist
if {![link_design $top]} {
  stop "cannot link $top"
}
read_spef $spef
puts "handoff sdc: read [llength [concat $libraries $macro_libs]] Liberty files, $netlist and $spef"

# Objects by the query that the SDC found them with, and the constraint
# commands that the SDC runs, with the line that runs them
set sdc_path [file normalize $sdc_file]
set query_text [dict create]
set records {}
set budget_line 0
set budget_clocks 0
set nesting 0

# Name a word as SDC writes it, in braces unless it is a plain name or number
proc sdc_word {text} {
  if {[regexp {^[-+A-Za-z0-9_.:/*]+$} $text]} {
    return $text
  }
  if {[string first "\\" $text] < 0 && [info complete "{$text}"] && [string index $text end] ne "\\"} {
    return "{$text}"
  }
  stop "cannot write the word $text"
}

# Name a list of objects by a query of their full names
proc object_query {value} {
  set commands {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets LibertyCell get_lib_cells}
  set types {}
  set names {}
  foreach object $value {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $object -> type] || ![dict exists $commands $type]} {
      stop "cannot name the object $object"
    }
    lappend types $type
    switch $type {
      Clock {
        lappend names [get_name $object]
      }
      LibertyCell {
        lappend names "[get_name [$object liberty_library]]/[get_name $object]"
      }
      default {
        lappend names [get_full_name $object]
      }
    }
  }
  if {[llength [lsort -unique $types]] != 1} {
    stop "objects of several types in one list: $value"
  }
  set words [expr {[llength $names] == 1 ? [sdc_word [lindex $names 0]] : [sdc_word [join $names]]}]
  return "\[[dict get $commands [lindex $types 0]] $words\]"
}

# Name one argument: a query that the SDC ran, objects, or a word
proc sdc_argument {value} {
  if {[dict exists $::query_text $value]} {
    return [dict get $::query_text $value]
  }
  if {[regexp {_p_[A-Za-z]+} $value]} {
    return [object_query $value]
  }
  return [sdc_word $value]
}

# The file and line of the command that a trace fired on
proc caller {} {
  set frame [info frame -3]
  if {[dict get $frame type] ne "source"} {
    return [list {} 0]
  }
  return [list [file normalize [dict get $frame file]] [dict get $frame line]]
}

# Keep each query of the SDC by its result
proc query_done {command code result operation} {
  lassign [caller] file line
  if {$file ne $::sdc_path || $code != 0} {
    return
  }
  if {![llength $result]} {
    stop "line $line: $command matches nothing"
  }
  if {[regexp {_p_[A-Za-z]+} $command]} {
    return
  }
  set words [lmap word $command {sdc_word $word}]
  dict set ::query_text $result "\[[join $words]\]"
}

# Keep each constraint command of the SDC with its arguments resolved
proc constraint_entered {command operation} {
  incr ::nesting
  if {$::nesting > 1} {
    return
  }
  lassign [caller] file line
  if {$file eq $::sdc_path} {
    set words [list [lindex $command 0]]
    foreach argument [lrange $command 1 end] {
      lappend words [sdc_argument $argument]
    }
    lappend ::records [list $line [join $words]]
  } elseif {$file ne $::budget_path} {
    stop "[lindex $command 0] runs from [expr {$file eq "" ? "a procedure" : $file}], not from the SDC"
  }
}

proc constraint_left {command code result operation} {
  incr ::nesting -1
}

# Accept only the sign-off's budget procedure as a sourced file, because the
# constraints of any other would not be resolved
set budget_path {}
proc source_entered {command operation} {
  lassign [caller] file line
  if {$file ne $::sdc_path} {
    return
  }
  set ::budget_path [file normalize [lindex $command end]]
  set ::budget_line $line
  set ::budget_clocks [llength [all_clocks]]
}

proc source_left {command code result operation} {
  lassign [caller] file line
  if {$file ne $::sdc_path} {
    return
  }
  if {![llength [info procs ::at_mean_arrival]]} {
    stop "line $line sources [lindex $command end], which is not the sign-off's budget procedure"
  }
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks
  all_registers}
set constraints {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_clock_sense set_sense set_propagated_clock set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_max_time_borrow set_min_pulse_width
  set_data_check set_clock_gating_check set_disable_inferred_clock_gating set_ideal_network set_ideal_latency
  set_ideal_transition set_resistance set_operating_conditions set_wire_load_model set_wire_load_mode set_units
  set_assigned_delay set_assigned_transition set_assigned_check group_path}
foreach command $queries {
  trace add execution $command leave query_done
}
foreach command $constraints {
  if {[llength [info commands $command]]} {
    trace add execution $command enter constraint_entered
    trace add execution $command leave constraint_left
  }
}
trace add execution source enter source_entered
trace add execution source leave source_left

# Read the SDC as sign-off does once the clock trees are built, with this
# corner alone, so that the budget procedure picks the reference pin of this corner
set ::clock_tree_built 1
if {[catch {source $sdc_path} message]} {
  stop "$sdc_file: $message"
}
foreach command $queries {
  trace remove execution $command leave query_done
}
puts "handoff sdc: [llength $records] constraint commands in $sdc_file"
if {$budget_line && [llength [all_clocks]] != $budget_clocks} {
  stop "clocks created after line $budget_line, where the budget procedure propagates the clocks"
}

# Show the reference pin of each budget
foreach record $records {
  if {[regexp {^set_(?:input|output)_delay .*-reference_pin \[get_pins (\{[^\}]*\}|\S+)\]} [lindex $record 1] -> pin]} {
    dict set references $pin 1
  }
}
if {[info exists references]} {
  puts "handoff sdc: $corner reference pin [join [dict keys $references] {, }]"
}

# Write the commands in the order of the SDC's lines, each after the
# comments above it. A loop is written line by line, all its passes
# together, so that each comment stands once.
set lines [split [read [set stream [open $sdc_path]]] \n]
close $stream
set sources [concat [list {the kit}] [lmap library $macro_libs {regsub "_$corner\$" [file rootname [file tail $library]] ""}]]
if {[llength $sources] > 1} {
  set sources [list "[join [lrange $sources 0 end-1] {, }] and [lindex $sources end]"]
}
set output [open $output_file w]
puts $output "# Generated by handoff/write_sdc.tcl from $sdc_file, [file tail $netlist] and [file tail $spef],\
  with the Liberty of [lindex $sources 0] at corner $corner"
set pending {}
set title 1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set text [string trim [lindex $lines $index]]
  set number [expr {$index + 1}]

  # Keep the file's title, the comment block before the first blank line
  if {$title} {
    if {[string match #* $text]} {
      puts $output $text
      continue
    }
    set title 0
    puts $output "\n# Times in ps and loads in fF, the units of the kit's Liberty\nset_units -time ps -capacitance fF"
  }
  if {[string match #* $text]} {
    lappend pending $text
    continue
  }

  # Replace the budget procedure with the clock propagation that it sets
  if {$number == $budget_line} {
    set pending {}
    puts $output "\n# Propagate every clock through its built tree. Each budget below counts from the register clock pin nearest the mean clock arrival at the port registers of this level."
    puts $output "set_propagated_clock \[all_clocks\]"
    continue
  }
  set commands {}
  foreach record $records {
    if {[lindex $record 0] == $number} {
      lappend commands [lindex $record 1]
    }
  }
  if {![llength $commands]} {
    continue
  }
  if {[llength $pending]} {
    puts $output ""
    puts $output [join $pending \n]
    set pending {}
  }
  puts $output [join $commands \n]
}
close $output

# Refuse a session object left in the text
set stream [open $output_file]
set written [read $stream]
close $stream
if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $written object]} {
  stop "$output_file names the session object $object"
}
puts "handoff sdc: PASS $output_file, [llength $records] commands, resolved at $corner"
exit 0
