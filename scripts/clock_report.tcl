# Clock skew and insertion at every sink

set check "clock report"

# Drop the table of an earlier run, so that a failed run leaves none
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  file delete -force $::env(REPORT_FILE)
}
if {[catch {source [file join [file dirname [info script]] read_levels.tcl]} message]} {
  puts "$check: FAIL $message"
  exit 1
}
set table_file [setting $check REPORT_FILE none]
set_propagated_clock [all_clocks]
set basis [expr {$estimated ? "corner $corner, estimated parasitics" : "corner $corner"}]

# Limits in ps: skew, insertion
set limits {CORECLK {100 600} RXCLK* {80 350}}

# Gather the register and macro clock pins of each clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set registers [dict size $sinks]
set macro_pins {}
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
    dict set macro_pins [get_full_name $pin] 1
  }
}
puts "$check: $registers register clock pins, [expr {[dict size $sinks] - $registers}] more on [llength $macros] macros"

# Take each sink's latency midway between its early and late arrival
set latencies {}
set unclocked 0
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e9} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "$check: $name has clocks {[lmap clock $clocks {get_name $clock}]} and arrival $early:$late"
    }
    continue
  }
  dict lappend latencies [get_name [lindex $clocks 0]] [list [expr {($early + $late) / 2.0}] $late $name]
}
if {$unclocked} {
  stop_check $check "$unclocked sinks without exactly one clock arrival"
}

# Open the table of this corner. It takes its name only when every clock is in.
set table {}
if {$table_file ne "none"} {
  set table [open $table_file.part w]
  puts $table "corner,clock,sinks,macro_pins,skew_ps,insertion_ps,shortest_ps,macro_insertion_ps,skew_limit_ps,insertion_limit_ps,verdict"
}

# Judge each clock against its limits
set failed 0
set judged 0
set worst {}
foreach clock [lsort -dictionary [dict keys $latencies]] {
  set found [lsort -real -index 0 [dict get $latencies $clock]]
  set earliest [lindex $found 0]
  set latest [lindex $found end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set insertion [tcl::mathfunc::max {*}[lmap sink $found {lindex $sink 1}]]
  set line [format "%s: %d sinks, skew %.1f ps (%s to %s), insertion %.1f ps" $clock [llength $found] $skew \
    [lindex $earliest 2] [lindex $latest 2] $insertion]

  # show the macro clock pins apart
  set on_macros [lmap sink $found {expr {[dict exists $macro_pins [lindex $sink 2]] ? [lindex $sink 1] : [continue]}}]
  set macro_insertion {}
  if {[llength $on_macros]} {
    set macro_insertion [format %.1f [tcl::mathfunc::max {*}$on_macros]]
    puts [format "%s: %s at %d macro clock pins, insertion %.1f to %.1f ps" $check $clock [llength $on_macros] \
      [tcl::mathfunc::min {*}$on_macros] $macro_insertion]
  }
  set limit {}
  dict for {pattern values} $limits {
    if {[string match $pattern $clock]} {
      set limit $values
      set family [string trimright $pattern *]
    }
  }
  if {![llength $limit]} {
    puts "$check: $line, no limit"
    if {$table ne ""} {
      puts $table [format "%s,%s,%d,%d,%.1f,%.1f,%.1f,%s,,,no limit" $corner $clock [llength $found] \
        [llength $on_macros] $skew $insertion [lindex $earliest 0] $macro_insertion]
    }
    continue
  }
  incr judged

  # keep the worst skew and insertion of each limit
  lassign [expr {[dict exists $worst $family] ? [dict get $worst $family] : {0 0}}] worst_skew worst_insertion
  dict set worst $family [list [expr {max($worst_skew, $skew)}] [expr {max($worst_insertion, $insertion)}]]
  lassign $limit skew_limit insertion_limit
  set over [expr {$skew > $skew_limit || $insertion > $insertion_limit}]
  if {$over} {
    incr failed
    puts "$check: over $line, limits $skew_limit and $insertion_limit ps"
  } else {
    puts "$check: within $line, limits $skew_limit and $insertion_limit ps"
  }
  if {$table ne ""} {
    puts $table [format "%s,%s,%d,%d,%.1f,%.1f,%.1f,%s,%s,%s,%s" $corner $clock [llength $found] [llength $on_macros] \
      $skew $insertion [lindex $earliest 0] $macro_insertion $skew_limit $insertion_limit [expr {$over ? "FAIL" : "PASS"}]]
  }
}
if {$table ne ""} {
  close $table
  file rename -force $table_file.part $table_file
  puts "$check: table in $table_file"
}
if {!$judged} {
  stop_check $check "no clock with a limit in mode $mode"
}
set figures [join [lmap {family values} $worst {format "%s skew %.1f ps insertion %.1f ps" $family {*}$values}] ", "]
if {$failed} {
  puts "$check: FAIL $failed of $judged clocks over their skew or insertion limit, $basis: $figures"
  exit 1
}
puts "$check: PASS $judged clocks within their skew and insertion limits, $basis: $figures"
exit 0
