# Release 1.3 hold recovery: the scan clock to the clock muxes, the top's chain
# order by clock leaf, and the hold margin of each class of end
#
# Release 1.3 builds the path from scan_clk to the seventeen clock muxes for
# low insertion. Left to the tree builder, that path was padded to a
# balance: in release 1.2 it ran through 18 to 23 buffers, and SCANCLK
# reached the top's registers about 780 ps after scan_clk at SS, against
# about 290 ps for CORECLK. Every shift port budget counts from that
# arrival, and the derates of both ends act on the whole path, so a port
# path lost about 90 ps of hold in shift that no wire explains.

# Follow a net forward through buffers and inverters to the clock muxes'
# scan inputs. Returns the cells on the way and the mux pins.
proc scan_clock_path {net_name mux_pin} {
  set block [db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "scan clock: no net $net_name"
  }
  set cells {}
  set mux_pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *clock_mux* [$inst getName]] && [[$iterm getMTerm] getName] eq $mux_pin} {
        lappend mux_pins $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        error "scan clock: [$inst getName] ($master) on the scan clock path is no buffer and no clock mux"
      }
    }
  }
  return [list $cells $mux_pins]
}

# Make a clock buffer at a point, driving a new net. The net's name differs
# from the buffer's, since a SPEF reader takes NAME:N for a pin of an
# instance NAME before a node of a net NAME.
proc scan_clock_buffer {name master x y input_net} {
  set block [db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Centre of a list of pins, in microns
proc pins_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [microns [expr {$sum_x / [llength $iterms]}]] [microns [expr {$sum_y / [llength $iterms]}]]]
}

# Replace the scan clock path by a short tree: one buffer at the pin drives
# the core clock mux, and a trunk with a repeater every span microns takes
# the scan clock to the west strip, where a two-level tree feeds the
# receive clock muxes of each partition. Returns the trunk's first net, on
# which a chosen delay can be put.
proc build_scan_clock {port_name master span} {
  set block [db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  lassign [scan_clock_path [$port_net getName] B1] cells mux_pins
  if {[llength $mux_pins] != 17} {
    error "scan clock: [llength $mux_pins] clock mux inputs behind $port_name, expected 17"
  }

  # take the old path away
  foreach iterm $mux_pins {
    $iterm disconnect
  }
  set removed 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  # inputs of destroyed cells leave their nets; drop nets that nothing uses now
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ne "POWER" \
        && [$net getSigType] ne "GROUND"} {
      odb::dbNet_destroy $net
    }
  }

  # the muxes by partition
  set core_mux {}
  set groups [dict create]
  foreach iterm $mux_pins {
    set name [[$iterm getInst] getName]
    if {[regexp {u_rx_clock_mux_(\d+)} $name -> lane]} {
      dict lappend groups [expr {$lane / 4}] $iterm
    } else {
      lappend core_mux $iterm
    }
  }
  if {[llength $core_mux] != 1 || [dict size $groups] != 4} {
    error "scan clock: expected one core clock mux and four groups of receive clock muxes"
  }

  # root at the pin, driving the core clock mux and the trunk
  set box [[$block findBTerm $port_name] getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root_y [expr {$pin_y - 3.0}]
  set root [scan_clock_buffer scan_clock_root $master $pin_x $root_y $port_net]
  [lindex $core_mux 0] connect $root

  # the trunk's far end, at the west strip beside the middle of the muxes
  set all_rx [concat {*}[dict values $groups]]
  lassign [pins_centre $all_rx] west_x west_y
  set cells 1
  set trunk_start [scan_clock_buffer scan_clock_trunk_0 $master [expr {$pin_x - 2.0}] $root_y $root]
  incr cells
  set net $trunk_start
  set x [expr {$pin_x - 2.0}]
  set y $root_y
  set step 1
  while {abs($x - $west_x) + abs($y - $west_y) > $span} {
    # west along the north edge first, then down the west strip
    set left $span
    if {$x - $west_x > 0} {
      set move [expr {min($left, $x - $west_x)}]
      set x [expr {$x - $move}]
      set left [expr {$left - $move}]
    }
    if {$left > 0} {
      set y [expr {$y - min($left, $y - $west_y)}]
    }
    set net [scan_clock_buffer scan_clock_trunk_$step $master $x $y $net]
    incr step
    incr cells
  }
  set west [scan_clock_buffer scan_clock_west $master $west_x $west_y $net]
  incr cells

  # two halves, then a buffer for each partition's four muxes
  foreach half {0 1} {
    set half_pins [concat [dict get $groups [expr {2 * $half}]] [dict get $groups [expr {2 * $half + 1}]]]
    lassign [pins_centre $half_pins] half_x half_y
    set half_net [scan_clock_buffer scan_clock_half_$half $master $half_x $half_y $west]
    incr cells
    foreach group [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set group_pins [dict get $groups $group]
      lassign [pins_centre $group_pins] group_x group_y
      set group_net [scan_clock_buffer scan_clock_quad_$group $master $group_x $group_y $half_net]
      incr cells
      foreach iterm $group_pins {
        $iterm connect $group_net
      }
    }
  }
  puts "scan clock: $removed cells taken off the path from $port_name to the clock muxes, $cells buffers put in, trunk of $step"
  return [$block findNet scan_clock_trunk_0_net]
}

# Hold the receive clocks of each partition level with its core clock in
# shift, as the partition's own shift constraints assume (one clock at all of
# its clock pins), by the partitions' flops: the view's insertion delay at
# each pin counts. Where the receive flops come more than step ps too early,
# a buffer goes at the head of the trunk, which every receive mux shares and
# no top register sees; where they come too late, one goes ahead of the core
# clock mux's scan input.
proc balance_scan_branch {trunk_net core_mux_pin master quad_lib slew max_buffers {step 10.0}} {
  set core_insertion [view_clock_insertion $quad_lib core_clk $slew]
  set rx_insertion [view_clock_insertion $quad_lib rx_clk_0 $slew]
  set block [db_block]
  set core_pin [$block findITerm $core_mux_pin]
  if {$core_pin eq "NULL"} {
    error "scan clock: no pin $core_mux_pin"
  }
  set trunk_added 0
  set core_added 0
  while {1} {
    estimate_parasitics -placement
    set offsets {}
    foreach quad [find_blocks lane_quad] {
      set name [$quad getName]
      set core [expr {[clock_pin_arrival $name/core_clk] + $core_insertion}]
      set lanes {}
      foreach lane {0 1 2 3} {
        lappend lanes [expr {[clock_pin_arrival $name/rx_clk_$lane] + $rx_insertion}]
      }
      set rx [expr {[tcl::mathop::+ {*}$lanes] / 4.0}]
      lappend offsets [expr {$core - $rx}]
      puts [format "scan clock: %s core flops at %.1f ps, receive flops at %.1f ps (%s)" $name $core $rx \
        [join [lmap value $lanes {format %.1f $value}] " "]]
    }
    set offset [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
    if {abs($offset) < $step || $trunk_added + $core_added >= $max_buffers} {
      break
    }
    if {$offset > 0} {
      # the receive flops lead: one more buffer at the head of the trunk
      set head ""
      foreach iterm [$trunk_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set head [$iterm getInst]
        }
      }
      set pin [$head findITerm A]
      set name scan_clock_trunk_delay_$trunk_added
      incr trunk_added
    } else {
      # the receive flops lag: one more buffer ahead of the core clock mux
      set pin $core_pin
      set name scan_clock_core_delay_$core_added
      incr core_added
    }
    lassign [$pin getAvgXY] found x y
    set net [scan_clock_buffer $name $master [microns $x] [microns $y] [$pin getNet]]
    $pin disconnect
    $pin connect $net
  }
  puts [format "scan clock: receive flops %.1f ps before the core flops in shift at SS, %d buffers on the trunk, %d ahead of the core clock mux" \
    $offset $trunk_added $core_added]
}

# A clock's rising arrival at a pin in one scene, midway between early and
# late, in ps, read from the timer's arrival report
proc clock_pin_arrival {pin_name {clock SCANCLK} {scene shift_SS}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin_name]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "scan clock: no rising $clock arrival at $pin_name in $scene:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

# SCANCLK at the clock muxes and the partitions' clock pins, at each corner
proc report_scan_clock {report_file} {
  set stream [open $report_file w]
  puts $stream "pin shift_SS_ps shift_FF_ps"
  set pins {}
  foreach inst [concat [find_instances {u_core_clock_mux.u_mux}] [lsort -command compare_lane_order \
      [find_instances {u_rx_clock_mux_*.u_mux}]]] {
    lappend pins "[$inst getName]/B1" "[$inst getName]/Y"
  }
  foreach quad [find_blocks lane_quad] {
    foreach name {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3} {
      lappend pins "[$quad getName]/$name"
    }
  }
  foreach pin $pins {
    puts $stream [format "%s %.1f %.1f" $pin [clock_pin_arrival $pin SCANCLK shift_SS] \
      [clock_pin_arrival $pin SCANCLK shift_FF]]
  }
  close $stream
  puts "scan clock: arrivals at [llength $pins] pins in [file tail $report_file]"
}

# Find what feeds a scan input, looking back through the buffers and
# inverters that repair put on the chain: a port, a top flop, or a partition
# pin, where a chain passes through a partition
proc top_scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $net]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list block "[$inst getName]/[[$driver getMTerm] getName]" $net]
    }
    if {[string match SDFH* [$master getName]]} {
      return [list flop [$inst getName] $net]
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan order: no flop, port or partition pin feeds [[$iterm getInst] getName]/SI"
}

# Reorder the top's flops along each piece of chain between ports and
# partitions, so that flops on one clock leaf follow each other. A hop
# between two leaves needs hold padding at the fast corner, because a flop's
# own clock-to-output barely covers the hold time there; a hop within a leaf
# needs none. Each piece keeps its first and last flop, so the chains keep
# their lengths, ends, ports and the partitions' places in them.
proc order_top_chains_by_leaf {report_file} {
  set block [db_block]
  set next [dict create]
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [top_scan_source [$inst findITerm SI]] kind source net
    if {$kind eq "flop"} {
      if {[dict exists $next $source]} {
        error "scan order: $source feeds two scan inputs"
      }
      dict set next $source $inst
    } else {
      lappend heads [list $source $inst]
    }
  }

  set report [open $report_file w]
  puts $report "piece_source flops leaves_before leaves_after first last"
  set hops_before 0
  set hops_after 0
  set pieces 0
  foreach head $heads {
    lassign $head source inst
    set order {}
    while {1} {
      lappend order $inst
      if {![dict exists $next [$inst getName]]} break
      set inst [dict get $next [$inst getName]]
    }
    set last [lindex $order end]
    # the nets at both ends of the piece
    set first_net [[[lindex $order 0] findITerm SI] getNet]
    set tail_net [[$last findITerm QN] getNet]

    # group by leaf, groups in order of first appearance. The first and the
    # last flop stay where they are, so that the chain list keeps its ends,
    # and the groups of their leaves go next to them.
    set first [lindex $order 0]
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf_name [[[$last findITerm CLK] getNet] getName]
    set groups [dict create]
    if {[llength $order] > 2} {
      foreach flop [lrange $order 1 end-1] {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
      }
    }
    set before 0
    set last_leaf ""
    foreach flop $order {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne $last_leaf} {
        incr before
        set last_leaf $leaf
      }
    }
    set sorted [list $first]
    if {[dict exists $groups $first_leaf]} {
      lappend sorted {*}[dict get $groups $first_leaf]
    }
    dict for {leaf flops} $groups {
      if {$leaf ne $first_leaf && $leaf ne $last_leaf_name} {
        lappend sorted {*}$flops
      }
    }
    if {$last_leaf_name ne $first_leaf && [dict exists $groups $last_leaf_name]} {
      lappend sorted {*}[dict get $groups $last_leaf_name]
    }
    if {[llength $order] > 1} {
      lappend sorted $last
    }
    if {[llength $sorted] != [llength $order]} {
      error "scan order: piece from $source has [llength $order] flops, [llength $sorted] after ordering"
    }
    set after 0
    set last_leaf ""
    foreach flop $sorted {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne $last_leaf} {
        incr after
        set last_leaf $leaf
      }
    }
    incr hops_before $before
    incr hops_after $after
    incr pieces

    # rewire the scan inputs only: each flop's QN keeps its functional loads
    set previous $first_net
    foreach flop $sorted {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    if {$previous ne $tail_net} {
      error "scan order: piece from $source no longer ends at [$last getName]"
    }
    puts $report "$source [llength $sorted] $before $after [[lindex $sorted 0] getName] [$last getName]"
  }
  close $report

  # drop buffers and inverters that fed only scan inputs and now drive nothing
  set dropped 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr dropped
    }
  }
  puts "scan order: $pieces pieces of chain, leaf changes $hops_before before, $hops_after after, $dropped buffers dropped"
}

# Give the ends of a class more hold margin in the repair's session than
# the rest: a pin's own hold uncertainty replaces the clock's, so the pins
# get the constraints' uncertainty plus the extra amount, in every mode.
proc set_class_hold_margin {class pins base extra} {
  set pins [get_pins $pins]
  if {[llength $pins] == 0} {
    error "hold margin: no capture clock pins for $class"
  }
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$base + $extra}] $pins
  }
  set_mode func
  puts [format "hold margin: %s, %d capture clock pins, %+g ps against the base margin" $class [llength $pins] $extra]
}

# Mean arrival of a clock at the top's registers in one scene, from every
# step-th register clock pin, in ps: chip integration balances CORECLK
# against the published mean, so a new layout must keep it
proc mean_register_arrival {clock scene step} {
  set_mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  set pins [all_registers -clock_pins -clock $clock]
  set_mode func
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [lindex $pins $index]
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set sum [expr {$sum + [clock_pin_arrival [get_full_name $pin] $clock $scene]}]
    incr count
  }
  if {$count == 0} {
    error "clock arrival: no register of $clock"
  }
  return [expr {$sum / $count}]
}

proc report_register_arrival {stage clock scenes step} {
  foreach scene $scenes {
    puts [format "%s: %s mean arrival at the registers in %s %.1f ps" $stage $clock $scene \
      [mean_register_arrival $clock $scene $step]]
  }
}
