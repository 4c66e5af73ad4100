# Clock arrival along the scan clock path of the routed top

foreach name {CORNER MODE PLATFORM_DIR BUILD_DIR QUAD_VIEW_DIR SIGNOFF_DIR REPORT_FILE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "scan clock arrival: FAIL $name is not set"
    exit 1
  }
}
set corner $env(CORNER)
set mode $env(MODE)
set build $env(BUILD_DIR)
set clock [dict get {func CORECLK shift SCANCLK} $mode]
file delete -force $env(REPORT_FILE)

# Read the routed top at one corner, with the partition's views of the given folder
set platform_dir $env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT RVT} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty [file join $env(QUAD_VIEW_DIR) lane_quad_$corner.lib]
read_liberty [file join $build macros fakeregfile_32x46.lib]
read_db [file join $build retimer_top 6_final.odb]
set spef_file [expr {[info exists env(SPEF_FILE)] && $env(SPEF_FILE) ne "" ? $env(SPEF_FILE) :
  [file join $build retimer_top final retimer_top.spef]}]
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/retimer_top_$mode.sdc
puts "scan clock arrival: $mode at $corner, partition views $env(QUAD_VIEW_DIR), parasitics $spef_file"

# Take the reference register of the port budgets from sign-off's own record of this mode and corner
set facts [file join $env(SIGNOFF_DIR) $mode $corner sta.tsv]
if {[catch {open $facts} stream]} {
  puts "scan clock arrival: FAIL cannot read $facts"
  exit 1
}
set reference {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference" && [lindex $fields 1] eq $clock} {
    set reference [lindex $fields 2]
    set signoff_arrival [expr {1000.0 * [lindex $fields 3]}]
  }
}
close $stream
if {$reference eq {}} {
  puts "scan clock arrival: FAIL no reference row of $clock in $facts"
  exit 1
}

# Count the repeaters between the scan clock port and a pin
proc repeaters_from_port {pin port} {
  set count 0
  while {1} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] && [get_full_name [get_ports -of_objects $net]] eq $port} {
      return $count
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "[get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
      error "[get_full_name $cell] ([get_property $cell ref_name]) between $port and the mux is no repeater"
    }
    incr count
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Write each point's early and late rising arrival of the mode's clock
set points {}
set rx_muxes [lmap cell [get_cells u_rx_clock_mux_*.u_mux] {string range [get_full_name $cell] 0 end-6}]
set muxes [concat u_core_clock_mux [lsort -dictionary $rx_muxes]]
if {[llength $muxes] != 17} {
  puts "scan clock arrival: FAIL [llength $muxes] clock muxes found, 17 expected"
  exit 1
}
foreach mux $muxes {
  if {$mode eq "shift"} {
    lappend points "mux input" $mux.u_mux/B1
  }
  lappend points "mux output" $mux.u_mux/Y
}
foreach pin [lsort -dictionary [lmap pin [get_pins {u_quad_*/core_clk u_quad_*/rx_clk_*}] {get_full_name $pin}]] {
  lappend points "partition clock pin" $pin
}
lappend points "reference register" $reference

set stream [open $env(REPORT_FILE).part w]
puts $stream "parasitics,mode,corner,clock,point,pin,early_ps,late_ps,mid_ps,repeaters_from_scan_clk,signoff_ps"
set missing 0
foreach {kind name} $points {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    puts "scan clock arrival: no arrival of $clock at $name"
    incr missing
    continue
  }
  set clocks [join [lsort [lmap item [get_property $pin clocks] {get_name $item}]] " "]
  set repeaters [expr {$kind eq "mux input" ? [repeaters_from_port $pin scan_clk] : ""}]
  set signoff [expr {$kind eq "reference register" ? [format %.1f $signoff_arrival] : ""}]
  puts $stream [format "%s,%s,%s,%s,%s,%s,%.1f,%.1f,%.1f,%s,%s" $spef_file $mode $corner $clocks $kind $name $early $late \
    [expr {($early + $late) / 2.0}] $repeaters $signoff]
  puts [format "scan clock arrival: %-20s %-36s %-8s %7.1f %7.1f ps %s" $kind $name $clocks $early $late \
    [expr {$repeaters eq "" ? "" : "$repeaters repeaters"}]]
}
close $stream
if {$missing} {
  puts "scan clock arrival: FAIL $missing points without an arrival of $clock"
  exit 1
}

# Add the mean arrival at the registers, which the budgets aim at
set mean [mean_clock_arrival $clock]
set stream [open $env(REPORT_FILE).part a]
puts $stream [format "%s,%s,%s,%s,register mean,,,,%.1f,," $spef_file $mode $corner $clock $mean]
close $stream
file rename -force $env(REPORT_FILE).part $env(REPORT_FILE)
set pin [get_pins $reference]
set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
puts [format "scan clock arrival: PASS %s %s, reference %s %.1f ps (sign-off %.1f ps), register mean %.1f ps" \
  $mode $corner $reference $middle $signoff_arrival $mean]
exit 0
