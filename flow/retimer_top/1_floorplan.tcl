# Top floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir .. common libraries.tcl]
source [file join $flow_dir .. common checks.tcl]
source [file join $flow_dir .. common scan.tcl]
source [file join $flow_dir top_procs.tcl]

# Read the blocks' views and the design
read_liberty $macro_lib
read_liberty $quad_lib
read_lef $macro_lef
read_lef $quad_lef
read_verilog $netlist
link_design retimer_top
read_checked_sdc $sdc_file
check_constraints [file join $reports 1_constraints.rpt]
set_dont_use $dont_use
source [file join $platform_dir setRC.tcl]

# Swap in the scan flops before the strips are sized
swap_scan_flops $scan_enable

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Clock and reset inputs are left out by buffer_ports; no port may meet a
# partition or macro pin directly, so they get a buffer each here.
set port_index 0
foreach bterm [[db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set name [$bterm getName]
      insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name port_buffer_$port_index -net_name port_net_$port_index
      puts "floorplan: buffer on port $name"
      incr port_index
      break
    }
  }
}

# Size the strips from their cells
set strips [read_strip_file $strips_file]

# Size below the limit, because taps, timing-driven placement and repair add
# cells to every strip
set sizing_utilization [dict get $strips sizing_utilization]
set channel [dict get $strips partition_channel_um]
set partition_halo [dict get $strips partition_halo_um]
set macro_halo [dict get $strips macro_halo_um]

set partitions [find_blocks [dict get [lindex [strip_columns $strips partitions] 0] master]]
set macros [find_blocks [dict get [lindex [strip_columns $strips macros] 0] master]]
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]

set column_height [expr {[llength $partitions] * $partition_height + ([llength $partitions] - 1) * $channel}]
set core_height [expr {ceil($column_height / $row_height) * $row_height}]

set owner [assign_strips $strips]
set areas [strip_areas $owner]

# Every row of a strip ends in two end caps, which count against the strip
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set endcap_area [expr {2 * [microns [$tap getWidth]] * [microns [$tap getHeight]] * $core_height / $row_height}]

set widths [dict create]
foreach column [strip_columns $strips strip] {
  set name [dict get $column name]
  set needed [expr {([dict get $areas $name] + $endcap_area) / ($sizing_utilization * $core_height)}]
  set width [expr {max($needed, [dict get $column min_width_um])}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  dict set widths $name $width
  puts [format "floorplan: strip %-10s %8.1f um2 of cells, %6.2f um needed, %6.2f um wide" \
    $name [dict get $areas $name] $needed $width]
}

# Lay the columns out from west to east, each edge rounded up to whole sites
proc lay_out_columns {strips widths core_margin site_width partition_width partition_halo macro_width macro_halo} {
  set x $core_margin
  set column_x [dict create]
  foreach column [dict get $strips columns] {
    set name [dict get $column name]
    switch [dict get $column kind] {
      strip {
        dict set column_x $name $x
        set x [expr {$x + [dict get $widths $name]}]
      }
      partitions {
        set x [expr {$x + $partition_halo}]
        dict set column_x $name $x
        set x [expr {$x + $partition_width + $partition_halo}]
      }
      macros {
        set x [expr {$x + $macro_halo}]
        dict set column_x $name $x
        set x [expr {$x + $macro_width + $macro_halo}]
      }
    }
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  }
  return [list $column_x $x]
}
set column_args [list $core_margin $site_width $partition_width $partition_halo $macro_width $macro_halo]
lassign [lay_out_columns $strips $widths {*}$column_args] column_x x

# The die is built at the outline of RTL freeze. The default strip takes
# what the other columns leave of the outline's width, so that a change in
# synthesized area moves no die edge. The own floorplan check then limits
# each strip's utilization after placement.
if {[dict exists $strips outline_width_um]} {
  set outline_width [dict get $strips outline_width_um]
  set default_strip {}
  foreach column [strip_columns $strips strip] {
    if {[dict exists $column default] && [dict get $column default]} {
      set default_strip [dict get $column name]
      set least [dict get $column min_width_um]
    }
  }
  if {$default_strip eq {}} {
    error "floorplan: an outline width needs a default strip to take the rest"
  }
  set sized [dict get $widths $default_strip]
  set width [expr {round(($sized + $outline_width - ($x + $core_margin)) / $site_width) * $site_width}]
  if {$width < $least} {
    error [format "floorplan: strip %s would be %.3f um wide inside the outline, under its least %.3f um" \
      $default_strip $width $least]
  }
  dict set widths $default_strip $width
  lassign [lay_out_columns $strips $widths {*}$column_args] column_x x
  if {abs($x + $core_margin - $outline_width) > 1e-6} {
    error [format "floorplan: die %.3f um wide, not the outline's %.3f um" [expr {$x + $core_margin}] $outline_width]
  }
  puts [format "floorplan: strip %s %.2f um wide inside the %.3f um outline, %.2f um sized" \
    $default_strip $width $outline_width $sized]
}
set core_width [expr {$x - $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Place the partitions in lane order, lane 0 south. Each block is left to
# snap onto the routing tracks, because pins off the tracks have no access
# point for the router.
# The next block is aimed one M4 pitch short of the channel, because the
# snap can move a block up by up to that, and a channel must stay within
# its width.
set snap_margin 0.048
set y $core_margin
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list [dict get $column_x partitions] $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {[microns [[$inst getBBox] yMax]] + $channel - $snap_margin}]
}

# Place the macros on a uniform pitch over the core height, pins to the west
set macro_pitch [expr {($core_height - $macro_height) / ([llength $macros] - 1)}]
set macro_pitch [expr {floor($macro_pitch / $row_height) * $row_height}]
set y $core_margin
foreach inst $macros {
  place_macro -macro_name [$inst getName] -location [list [dict get $column_x macros] $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y + $macro_pitch}]
}
puts [format "floorplan: macro pitch %.2f um" $macro_pitch]
check_blocks

# Make one region and group for each strip
set regions [dict create]
foreach column [strip_columns $strips strip] {
  set name [dict get $column name]
  set x0 [dict get $column_x $name]
  set x1 [expr {$x0 + [dict get $widths $name]}]
  set region [odb::dbRegion_create [db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $core_margin] [dbu $x1] [dbu [expr {$core_margin + $core_height}]]
  set group [odb::dbGroup_create $region $name]
  dict set regions $name $group
}
dict for {name strip} $owner {
  [dict get $regions $strip] addInst [[db_block] findInst $name]
}

# Cut rows around the blocks and add taps. The rows go from the channels
# too, so that they stay plain: repeaters placed there had crowded the
# channel mouths past what the router could reach.
set halo [expr {max($partition_halo, $macro_halo)}]
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y [expr {max($halo, $channel / 2.0)}]

# Place the pins by side
set lanes_per_partition [expr {[llength $macros] / [llength $partitions]}]
set lane_height [expr {$partition_height / $lanes_per_partition}]
for {set lane 0} {$lane < [llength $macros]} {incr lane} {
  set rx_pins {}
  set tx_pins {}
  foreach bterm [[db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^rx_(data|sync|valid|clk|rst_n)_${lane}(\\\[|\$)" $name]} {
      lappend rx_pins $name
    }
    if {[regexp "^tx_(data|sync|valid|ready)_${lane}(\\\[|\$)" $name]} {
      lappend tx_pins $name
    }
  }
  set partition [expr {$lane / $lanes_per_partition}]
  set rx_low [expr {$core_margin + $partition * ($partition_height + $channel) + ($lane % $lanes_per_partition) * $lane_height}]
  set tx_low [expr {$core_margin + $lane * $macro_pitch}]
  set_io_pin_constraint -region [format "left:%.2f-%.2f" $rx_low [expr {$rx_low + $lane_height}]] -pin_names $rx_pins
  set_io_pin_constraint -region [format "right:%.2f-%.2f" $tx_low [expr {$tx_low + $macro_pitch}]] -pin_names $tx_pins
}
set east_x [dict get $column_x east]
set write_read_x [dict get $column_x write_read]

# Split the pass-through bus over the partition channels. Both ends stand
# in bit order round each channel mouth, so that the bus leaves the channel
# straight into its second stage. The west window is wider, because the
# second stage and its output buffers need about 100 um2 of the narrow
# west strip at each mouth.
set pass_bits [llength [get_ports pt_in*]]
set channels [expr {[llength $partitions] - 1}]
set bits_per_channel [expr {($pass_bits + $channels - 1) / $channels}]
for {set index 0} {$index < $channels} {incr index} {
  set middle [expr {$core_margin + ($index + 1) * ($partition_height + $channel) - $channel / 2}]
  set window [format "%.2f-%.2f" [expr {$middle - $pass_window / 2}] [expr {$middle + $pass_window / 2}]]
  set west_span [format "%.2f-%.2f" [expr {$middle - $pass_window_west / 2}] [expr {$middle + $pass_window_west / 2}]]
  set in_pins {}
  set out_pins {}
  for {set bit [expr {$index * $bits_per_channel}]} {$bit < min($pass_bits, ($index + 1) * $bits_per_channel)} {incr bit} {
    lappend in_pins "pt_in\[$bit\]"
    lappend out_pins "pt_out\[$bit\]"
  }
  set_io_pin_constraint -region left:$west_span -pin_names $out_pins
  set_io_pin_constraint -region right:$window -pin_names $in_pins
}
set_io_pin_constraint -region [format "top:%.2f-%.2f" $east_x $die_width] -pin_names [get_ports cfg_*]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $write_read_x $east_x] \
  -pin_names [get_ports {core_clk core_rst_n scan_clk scan_mode scan_en}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $write_read_x $die_width] -pin_names [get_ports {scan_in* scan_out*}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Put each pin where the release has it, since the chip is routed to them
source [file join $flow_dir .. common released_pins.tcl]
place_released_pins [file join $flow_dir released_pins.csv]

# Save the floorplan
write_db [file join $results 1_floorplan.odb]
write_def [file join $results 1_floorplan.def]
puts "floorplan: done"
