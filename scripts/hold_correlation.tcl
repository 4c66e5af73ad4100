# Hold slack of the routed repair's own timer session

# Set up the session as the routed repair does, on its saved result
source [file join [file dirname [info script]] .. flow retimer_top settings.tcl]
source [file join $flow_dir .. common corners.tcl]
source [file join $flow_dir .. common checks.tcl]
source [file join $flow_dir .. common modes.tcl]
source [file join $flow_dir corner_views.tcl]
set database [setting ECO_DB [file join $results 5_eco.odb]]
set out_file [setting CORRELATION_FILE [file join $reports hold_correlation.tsv]]
puts "hold correlation: $database, partition views [file dirname $quad_lib]"
read_db $database

# Read both modes once without the tree's arrivals, then on the built tree
set_mode func
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
tee -variable link_messages -quiet {report_worst_slack -max}
set ::clock_tree_built 1
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use

# Name the register that the port budgets of each mode count from, as read
set references {}
foreach mode {func shift} clock {CORECLK SCANCLK} {
  set_mode $mode
  set reference [at_mean_arrival $clock]
  set_mode func
  if {[lsearch -exact $reference -reference_pin] < 0} {
    puts "hold correlation: FAIL no reference register for $clock in $mode"
    exit 1
  }
  set pin [get_full_name [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]]
  lappend references "$mode $clock $pin"
  puts "hold correlation: $mode budgets count from $pin"
}

# Time the routes on extracted wires, or on a given SPEF of the same layout.
# The timer sees an extraction only through a SPEF, so write it and read it back.
set given_spef [setting PARASITICS_FILE ""]
if {$given_spef ne ""} {
  read_spef $given_spef
  puts "hold correlation: parasitics from $given_spef"
} else {
  set spef_file [setting SPEF_FILE [file join $reports hold_correlation.spef]]
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef_file
  read_spef $spef_file
}

# Keep the worst hold path of every endpoint in each scene
set scenes {}
set slacks {}
foreach mode {func shift} {
  foreach scene [get_scenes -modes $mode] {
    set name [get_name $scene]
    set label [expr {[string match ${mode}_* $name] ? $name : "${mode}_$name"}]
    lappend scenes $label
    set ends [find_timing_paths -path_delay min -scenes $name -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $slacks $pin $label] || $slack < [dict get $slacks $pin $label]} {
        dict set slacks $pin $label $slack
      }
    }
    puts "hold correlation: $label [llength $ends] hold paths"
  }
}
if {[dict size $slacks] == 0} {
  puts "hold correlation: FAIL no hold endpoint found"
  exit 1
}

# Check the per-scene minimum against the session's own worst hold slack
tee -variable worst_text -quiet {report_worst_slack -min -digits 3}
if {![regexp {(-?[0-9]+\.[0-9]+)} $worst_text -> session_worst]} {
  puts "hold correlation: FAIL cannot read the session's worst hold slack from '$worst_text'"
  exit 1
}
set found_worst 1e30
dict for {pin by_scene} $slacks {
  set found_worst [tcl::mathfunc::min $found_worst {*}[dict values $by_scene]]
}
if {abs($found_worst - $session_worst) > 0.05} {
  puts [format "hold correlation: FAIL worst of the endpoints %.2f ps, session worst %.2f ps" $found_worst $session_worst]
  exit 1
}

# Print the worst hold path of the ends asked for
set report_ends [setting REPORT_ENDS ""]
if {$report_ends ne ""} {
  set paths_file [file rootname $out_file]_paths.rpt
  file delete -force $paths_file
  foreach pin $report_ends {
    report_checks -to [get_pins $pin] -path_delay min -format full_clock_expanded -fields {cap slew} -digits 1 \
      >> $paths_file
  }
  puts "hold correlation: worst paths of [llength $report_ends] ends in $paths_file"
}

# Write one line an endpoint, slacks in ps
set stream [open $out_file w]
foreach line $references {
  puts $stream "# reference $line"
}
puts $stream [join [concat endpoint worst_ps worst_scene [lmap label $scenes {string cat $label _ps}]] \t]
foreach pin [lsort [dict keys $slacks]] {
  set by_scene [dict get $slacks $pin]
  set worst 1e30
  set worst_scene {}
  set row {}
  foreach label $scenes {
    if {[dict exists $by_scene $label]} {
      set value [dict get $by_scene $label]
      lappend row [format %.3f $value]
      if {$value < $worst} {
        set worst $value
        set worst_scene $label
      }
    } else {
      lappend row {}
    }
  }
  puts $stream [join [concat [list $pin [format %.3f $worst] $worst_scene] $row] \t]
}
close $stream
puts [format "hold correlation: %d endpoints, worst %.2f ps, in %s" [dict size $slacks] $found_worst $out_file]
