# Top layout procedures

# The strip file holds only names without blanks, commas or colons, so a
# textual conversion to a Tcl dictionary is enough.
proc read_strip_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set text [string map {"\[" " \{" "\]" "\} " "\{" " \{" "\}" "\} " "," " " ":" " " "\"" ""} $text]
  return [lindex $text 0]
}

proc strip_columns {strips kind} {
  set found {}
  foreach column [dict get $strips columns] {
    if {[dict get $column kind] eq $kind} {
      lappend found $column
    }
  }
  return $found
}

proc db_block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[db_block] getDbUnitsPerMicron])}]
}

proc find_instances {patterns {want_block 0}} {
  set found {}
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] isBlock] != $want_block} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc find_blocks {master_name} {
  set found {}
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_lane_order $found]
}

# Sort by the first number in the name, so that u_deskew_lane_10 follows _9
proc compare_lane_order {a b} {
  regexp {(\d+)} [$a getName] -> first
  regexp {(\d+)} [$b getName] -> second
  return [expr {$first - $second}]
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# Give every standard cell a strip: named registers and cells by their unit,
# port buffers by their port, and unnamed logic by the registers or port
# buffers that it feeds. A strip without unit cones leaves the logic before
# its registers to the strip of their drivers.
proc port_buffers {patterns} {
  set found {}
  foreach bterm [[db_block] getBTerms] {
    set port [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set match 1
      }
    }
    if {!$match || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [string match "BUF*" [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc assign_strips {strips} {
  set owner [dict create]
  foreach column [strip_columns $strips strip] {
    set name [dict get $column name]
    set units [find_instances [dict get $column units]]
    set buffers [port_buffers [dict get $column port_buffers]]
    foreach inst [concat $units $buffers] {
      dict set owner [$inst getName] $name
    }
    set pending $buffers
    if {![dict exists $column unit_cones] || [dict get $column unit_cones]} {
      set pending [concat $units $buffers]
    }
    while {[llength $pending] > 0} {
      set next {}
      foreach inst $pending {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL"} continue
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[[$source getMaster] isBlock]} continue
            if {[dict exists $owner [$source getName]]} continue
            if {[is_register $source]} continue
            dict set owner [$source getName] $name
            lappend next $source
          }
        }
      }
      set pending $next
    }
  }

  set default_strip ""
  foreach column [strip_columns $strips strip] {
    if {[dict exists $column default]} {
      set default_strip [dict get $column name]
    }
  }
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $owner [$inst getName]]} continue
    dict set owner [$inst getName] $default_strip
  }
  return $owner
}

proc strip_areas {owner} {
  set areas [dict create]
  dict for {name strip} $owner {
    set inst [[db_block] findInst $name]
    if {![dict exists $areas $strip]} {
      dict set areas $strip 0.0
    }
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set areas $strip [expr {[dict get $areas $strip] + $area}]
  }
  return $areas
}

proc check_blocks {} {
  set core [[db_block] getCoreArea]
  set blocks {}
  foreach inst [[db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isFixed]} {
      error "block [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "block [$inst getName] lies outside the core"
    }
    foreach other $blocks {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "blocks [$inst getName] and [$other getName] overlap"
      }
    }
    lappend blocks $inst
  }
  puts "check: [llength $blocks] blocks fixed, inside the core and apart"
}

# Report the standard-cell area of every region over its own area
proc report_strip_utilization {path} {
  set channel [open $path w]
  puts $channel [format "%-12s %8s %8s %10s %10s %6s" strip x_um width_um cell_um2 area_um2 util]
  set boxes {}
  foreach region [[db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes] && [info exists ::strip_boxes]} {
    set boxes $::strip_boxes
  }
  foreach entry $boxes {
    lassign $entry name x_min y_min x_max y_max
    set cells 0.0
    foreach inst [[db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set location [$inst getLocation]
      if {[lindex $location 0] < $x_min || [lindex $location 0] >= $x_max} continue
      if {[lindex $location 1] < $y_min || [lindex $location 1] >= $y_max} continue
      set master [$inst getMaster]
      set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set area [expr {[microns [expr {$x_max - $x_min}]] * [microns [expr {$y_max - $y_min}]]}]
    set line [format "%-12s %8.2f %8.2f %10.1f %10.1f %5.1f%%" $name \
      [microns $x_min] [microns [expr {$x_max - $x_min}]] $cells $area [expr {100.0 * $cells / $area}]]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Match only the first count chain ports, because the ports above them
# already lead to the partitions (scan_in(?=\[(?:0|1|2)\]) for three)
proc own_chain_ports {prefix count} {
  set indices {}
  for {set index 0} {$index < $count} {incr index} {
    lappend indices $index
  }
  return "${prefix}(?=\\\[(?:[join $indices |])\\\])"
}

# The net behind the buffer on a port, which feeds the loads
proc net_behind_port {port} {
  set net [[[db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [[$output getNet] getName]
        }
      }
    }
  }
  error "port $port has no buffer"
}

# Stitch the top's own chains by location inside each scan group of strips
# and each clock, so that no chain crosses the partition column. The port
# helpers are the shared scan procedures.
proc stitch_strip_chains {strips ports_pattern out_prefix scan_clock chain_limit report_file} {
  set block [db_block]
  set scan_groups [dict create]
  foreach column [strip_columns $strips strip] {
    dict set scan_groups [dict get $column name] [dict get $column scan_group]
  }

  # group the scan flops by strip and functional clock
  set groups [dict create]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    set clocks {}
    foreach clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
      if {[get_name $clock] ne $scan_clock} {
        lappend clocks [get_name $clock]
      }
    }
    if {[llength $clocks] != 1 || [$inst getGroup] eq "NULL"} {
      error "scan stitch: [$inst getName] has no single clock or no strip"
    }
    lassign [$inst getLocation] x y
    set scan_group [dict get $scan_groups [[$inst getGroup] getName]]
    dict lappend groups "$scan_group/[lindex $clocks 0]" [list $inst $x $y]
  }

  # pair the chain ports by index, ordered along the edge
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${ports_pattern}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      set box [$bterm getBBox]
      lappend ports [list $index $bterm [$block findBTerm "${out_prefix}\[$index\]"] [$box xMin]]
    }
  }
  set ports [lsort -integer -index 3 $ports]

  # give each group the chains it needs, then spread the spare ports
  set chains [dict create]
  dict for {key flops} $groups {
    dict set chains $key [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
  }
  set used [tcl::mathop::+ {*}[dict values $chains]]
  if {$used > [llength $ports]} {
    error "scan stitch: $used chains needed, [llength $ports] port pairs"
  }
  for {} {$used < [llength $ports]} {incr used} {
    set longest ""
    set longest_length 0
    dict for {key flops} $groups {
      set length [expr {double([llength $flops]) / [dict get $chains $key]}]
      if {$length > $longest_length} {
        set longest $key
        set longest_length $length
      }
    }
    dict incr chains $longest
  }

  # cut each group into bands by height and run each band up one side and down the other
  set orders {}
  dict for {key flops} $groups {
    set flops [lsort -integer -index 2 $flops]
    set count [dict get $chains $key]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set sorted [lsort -integer -index 1 $band]
      set middle [expr {[llength $sorted] / 2}]
      set west [lsort -integer -index 2 [lrange $sorted 0 [expr {$middle - 1}]]]
      set east [lsort -integer -decreasing -index 2 [lrange $sorted $middle end]]
      set order [lmap flop [concat $west $east] {lindex $flop 0}]
      set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $band {lindex $flop 1}]] / [llength $band]}]
      lappend orders [list $key [end_scan_order $order] $mean_x [lindex $band 0 2]]
    }
  }

  # match chains to ports from west to east
  set orders [lsort -integer -index 3 $orders]
  set orders [lsort -integer -index 2 $orders]
  set report [open $report_file w]
  puts $report "chain group flops first last"
  foreach chain $orders port $ports {
    lassign $chain key order
    lassign $port index in_bterm out_bterm
    connect_scan_chain $block $order $in_bterm $out_bterm "scan_out_buffer_$index"
    puts $report "$index $key [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
  close $report
  puts "scan stitch: [llength $orders] chains over [dict size $groups] scan groups, $scan_flops flops"

  # drop the temporary tie once nothing reads it
  set tie_net [$block findNet scan_input_tie]
  if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getITerms]] > 1} {
      error "scan stitch: scan inputs still tied"
    }
    odb::dbInst_destroy [$block findInst scan_input_tie_cell]
    odb::dbNet_destroy $tie_net
  }
}

# Put cells that placement and repair have added into the strip of the cells
# that they drive or are driven by, so that none is left in a channel
proc adopt_new_cells {} {
  set adopted 0
  set orphans {}
  foreach inst [[db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set group "NULL"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getGroup] ne "NULL"} {
          set group [$neighbour getGroup]
          break
        }
      }
      if {$group ne "NULL"} break
    }
    if {$group ne "NULL"} {
      $group addInst $inst
      incr adopted
    } else {
      lappend orphans $inst
    }
  }

  # Put a cell that touches only blocks and ports, such as a tie cell on a
  # macro pin, into the strip nearest those pins. The channels have no
  # rows, so a cell outside every strip has nowhere to stand.
  set groups {}
  foreach group [[db_block] getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      set box [lindex [$region getBoundaries] 0]
      lappend groups [list $group [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    }
  }
  foreach inst $orphans {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [$other getAvgXY] found x y
        if {$found} {
          set sum [expr {$sum + $x}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} continue
    set x [expr {$sum / $count}]
    set best [lindex [lsort -real -index 1 [lmap entry $groups {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $x)}]}]] 0 0]
    $best addInst $inst
    incr adopted
  }
  puts "strips: $adopted new cells joined a strip"
}

# Nets that cross the partition column or run along it: the partitions'
# chain pins and the pass-through between its stages
proc crossing_nets {} {
  set nets {}
  foreach inst [find_blocks lane_quad] {
    foreach iterm [$inst getITerms] {
      if {[string match scan_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach inst [[db_block] getInsts] {
    if {[string match {u_pass_through.stage2_reg*} [$inst getName]]} {
      set iterm [$inst findITerm D]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

# Put each second-stage flop of the pass-through level with its output pin,
# in the middle of its strip, and hold it there through the next placement.
# Left to the placer, they gathered at the strip's ends, and their wires then
# ran the length of the strip.
proc place_pass_stage {strip_name} {
  set block [db_block]
  set region [$block findRegion $strip_name]
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [dbu $::row_height]
  set placed {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_pass_through\\?\.stage2_reg\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    set bterm [$block findBTerm "pt_out\[$bit\]"]
    if {$bterm eq "NULL"} {
      error "pass-through: no port pt_out\[$bit\] for [$inst getName]"
    }
    set pin [$bterm getBBox]
    set y [expr {(([$pin yMin] + [$pin yMax]) / 2 / $row) * $row}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }
  puts "pass-through: [llength $placed] second-stage flops placed by their pins"
  return $placed
}

# Insertion delay of a block's clock pin from its timing view: the mean of
# the rising and falling max_clock_tree_path at the given input slew
proc view_clock_insertion {lib_file pin slew} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock view: no pin $pin in $lib_file"
  }
  set block [string range $text $start [expr {$start + 20000}]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(\w+\) \{\s*values\("([^"]+)"\);} \
      $block line template rise fall]} {
    error "clock view: no max_clock_tree_path on $pin in $lib_file"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text line index]} {
    error "clock view: no template $template in $lib_file"
  }
  set slews [split $index ,]
  set total 0.0
  foreach values [list $rise $fall] {
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set low [lindex $slews [expr {$i - 1}]]
        set high [lindex $slews $i]
        set share [expr {double($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2.0}]
}
