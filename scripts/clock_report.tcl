# Clock skew and insertion at every sink

set check "clock report"
if {[catch {source [file join [file dirname [info script]] read_levels.tcl]} message]} {
  puts "$check: FAIL $message"
  exit 1
}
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
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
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
  set limit {}
  dict for {pattern values} $limits {
    if {[string match $pattern $clock]} {
      set limit $values
      set family [string trimright $pattern *]
    }
  }
  if {![llength $limit]} {
    puts "$check: $line, no limit"
    continue
  }
  incr judged

  # keep the worst skew and insertion of each limit
  lassign [expr {[dict exists $worst $family] ? [dict get $worst $family] : {0 0}}] worst_skew worst_insertion
  dict set worst $family [list [expr {max($worst_skew, $skew)}] [expr {max($worst_insertion, $insertion)}]]
  lassign $limit skew_limit insertion_limit
  if {$skew > $skew_limit || $insertion > $insertion_limit} {
    incr failed
    puts "$check: over $line, limits $skew_limit and $insertion_limit ps"
  } else {
    puts "$check: within $line, limits $skew_limit and $insertion_limit ps"
  }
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
