# Top power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir .. common checks.tcl]
source [file join $flow_dir top_procs.tcl]

read_db [file join $results 1_floorplan.odb]
set strips [read_strip_file $strips_file]
set partitions [find_blocks [dict get [lindex [strip_columns $strips partitions] 0] master]]
set macros [find_blocks [dict get [lindex [strip_columns $strips macros] 0] master]]

# The platform leaves M8 and M9 without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place a VDD and VSS pair of M7 straps over the macro column; the core
# pitch then carries them over the partitions too
set core [[db_block] getCoreArea]
set macro_x [microns [lindex [[lindex $macros 0] getLocation] 0]]
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set m7_spacing 1.0
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_start [expr {$macro_x + ($macro_width - $m7_pair) / 2 - [microns [$core xMin]]}]
set m7_offset [expr {fmod($m7_start, $m7_pitch)}]

# Build the core grid: rails, M5 and M6 straps, M7 straps and the M8/M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing 0.4 -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.4 -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset 2.0

# Give both ends of every row its own M5 pair, whatever the strip widths.
# The 18 nm rails drop about 16 mV per um at a top-level clock buffer's
# current, and a strip end beside a halo could lie a whole strap pitch from
# the nearest via stack. The inset keeps the pair clear of the halo, inside
# which the straps are removed.
set m5_pair [expr {2 * $m5_width + 0.4}]
set row_ends [dict create]
foreach row [[db_block] getRows] {
  set box [$row getBBox]
  dict set row_ends [$box xMin] west
  dict set row_ends [$box xMax] east
}
dict for {end side} $row_ends {
  if {$side eq "west"} {
    set start [expr {[microns $end] + $rail_end_inset}]
  } else {
    set start [expr {[microns $end] - $rail_end_inset - $m5_pair}]
  }
  add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing 0.4 -pitch [expr {2 * $m5_pair}] \
    -offset [expr {$start - [microns [$core xMin]]}] -number_of_straps 1
}

# Space the upper cuts as the rules ask; the tool's default arrays are too dense
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partition straps on M6 from the M7 straps
set halo [dict get $strips partition_halo_um]
define_pdn_grid -macro -name partitions -cells [[[lindex $partitions 0] getMaster] getName] \
  -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Pick up the macro pins on M4 with M5 and M6 straps, joined to the M7 pair above
set halo [dict get $strips macro_halo_um]
define_pdn_grid -macro -name macros -cells [[[lindex $macros 0] getMaster] getName] \
  -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.4 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width $m6_width -spacing 0.4 -pitch 4.32 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# Stop on an open grid or a supply pin left unconnected
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Stop if a row end lies farther from a full-height strap of either net than
# half the strap pitch. An end pair that meets a pitch strap is dropped, and
# that strap then feeds the end.
set reach [dbu [expr {$m5_pitch / 2}]]
set core_height [expr {[$core yMax] - [$core yMin]}]
foreach net {VDD VSS} {
  set centers {}
  foreach swire [[[db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMax] - [$box yMin] < $core_height / 2} continue
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  foreach end [dict keys $row_ends] {
    set nearest [lindex [lsort -integer [lmap x $centers {expr {abs($x - $end)}}]] 0]
    if {$nearest eq "" || $nearest > $reach} {
      error "pdn: no $net strap within [microns $reach] um of the row end at x [microns $end] um"
    }
  }
}
puts "pdn: every row end has a VDD and a VSS strap within [microns $reach] um"

write_db [file join $results 2_pdn.odb]
puts "pdn: done"
