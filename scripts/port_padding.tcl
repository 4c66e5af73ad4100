# Hold padding on the paths of input ports

# Read one corner and one mode of a routed top, the partitions and macros by their views
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set ports $::env(PORTS)
set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] read_routed_top.tcl]
read_routed_top $build $corner $platform_dir $::env(SDC_DIR)/retimer_top_$mode.sdc
puts "port padding: $build, $mode at $corner"

# Follow each port through its buffers to the first register, counting the hold cells
proc padding {port} {
  set cells {}
  set net [get_nets -of_objects [get_ports $port]]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects [lindex $loads 0]]
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]} break
    lappend cells $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  set hold 0
  foreach cell $cells {
    if {[string match hold* [get_full_name $cell]] || [string match HB* [get_property $cell ref_name]]} {
      incr hold
    }
  }
  return $hold
}

# Slack of the worst path through a port, in ps
proc port_slack {port check} {
  set path [lindex [find_timing_paths -through [get_ports $port] -path_delay $check] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Sum the padding and the slacks over the ports
set counts {}
set holds {}
set setups {}
set unchecked 0
foreach port [get_ports $ports] {
  set name [get_full_name $port]
  lappend counts [padding $name]
  set hold [port_slack $name min]
  set setup [port_slack $name max]
  if {$setup eq ""} {
    puts "port padding: FAIL no timed setup path through $name"
    exit 1
  }
  # A hold false path, such as the scan flops' data pins in shift, leaves no hold path
  if {$hold eq ""} {
    incr unchecked
  } else {
    lappend holds $hold
  }
  lappend setups $setup
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set setups [lsort -real $setups]
if {[llength $holds] == 0} {
  set hold_text "no hold check"
} else {
  set holds [lsort -real $holds]
  set hold_text [format "hold slack %.1f/%.1f/%.1f ps" [lindex $holds 0] [median $holds] [lindex $holds end]]
}
puts [format "port padding: %s %s %s: %d ports, %d hold cells, %s, %d without a hold check, setup slack %.1f/%.1f ps (worst/median/best, worst/median)" \
  $mode $corner $ports [llength $counts] [tcl::mathop::+ {*}$counts] $hold_text $unchecked [lindex $setups 0] [median $setups]]
