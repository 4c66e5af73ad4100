# Scan insertion

# Replace each plain flop by the scan flop of the same drive and threshold
# flavour. Flops with an asynchronous set or reset have no scan twin and stay
# off the chains. Scan inputs are tied low until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable port $enable_port has no net"
  }

  # make the temporary tie for the scan inputs
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_input_tie_cell]
  set tie_net [odb::dbNet_create $block scan_input_tie]
  [$tie findITerm L] connect $tie_net

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
      lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
    }
  }

  foreach entry $flops {
    lassign $entry inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan flop $scan_name in the libraries"
    }

    # keep the name and the data, clock and output nets
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $tie_net
  }
  puts "scan swap: [llength $flops] flops replaced"
  return [llength $flops]
}

# Sort the scan flops of each clock domain into chains by location.
# Chains never mix domains, so no lockup latch is needed. Each chain starts
# and ends at the east edge: it runs west through the lower half of its slice
# and back east through the upper half.
proc stitch_scan_chains {in_pattern out_pattern scan_clock chain_limit report_file} {
  set block [ord::get_db_block]

  # group the scan flops by the functional clock at their clock pin
  set domains {}
  set scan_total 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks {}
    foreach clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
      if {[get_name $clock] ne $scan_clock} {
        lappend clocks [get_name $clock]
      }
    }
    if {[llength $clocks] == 1} {
      lassign [$inst getLocation] x y
      dict lappend domains [lindex $clocks 0] [list $inst $x $y]
      incr scan_total
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$scan_flops != $scan_total} {
    error "scan stitch: $scan_total of $scan_flops scan flops have exactly one clock"
  }

  # pair the chain ports by index
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${in_pattern}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      set out [$block findBTerm "${out_pattern}\[$index\]"]
      if {$out eq "NULL"} {
        error "scan stitch: no output port for chain $index"
      }
      set box [$bterm getBBox]
      lappend ports [list $index $bterm $out [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set port_count [llength $ports]

  # give each domain the chains it needs, then spread the spare ports
  set chains {}
  dict for {domain flops} $domains {
    dict set chains $domain [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
  }
  dict for {domain count} $chains {
    puts "scan stitch: [llength [dict get $domains $domain]] flops on $domain need $count chains"
  }
  set used [tcl::mathop::+ {*}[dict values $chains]]
  if {$used > $port_count} {
    error "scan stitch: $used chains needed, $port_count port pairs"
  }
  for {} {$used < $port_count} {incr used} {
    set longest ""
    set longest_length 0
    dict for {domain flops} $domains {
      set length [expr {double([llength $flops]) / [dict get $chains $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr chains $longest
  }

  # cut each domain into slices by height and order each slice
  set orders {}
  dict for {domain flops} $domains {
    set flops [lsort -integer -index 2 $flops]
    set count [dict get $chains $domain]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set slice [lrange $flops $first $last]
      set middle [expr {[llength $slice] / 2}]
      set lower [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$middle - 1}]]]
      set upper [lsort -integer -index 1 [lrange $slice $middle end]]
      set order {}
      foreach flop [concat $lower $upper] {
        lappend order [lindex $flop 0]
      }
      lappend orders [list $domain [end_scan_order $order] [expr {([lindex $slice 0 2] + [lindex $slice end 2]) / 2}]]
    }
  }

  # match chains and ports by height
  set orders [lsort -integer -index 2 $orders]
  set ports [lsort -integer -index 3 $ports]
  set report [open $report_file w]
  puts $report "chain domain flops first last"
  foreach chain $orders port $ports {
    lassign $chain domain order
    lassign $port index in_bterm out_bterm
    connect_scan_chain $block $order $in_bterm $out_bterm "scan_out_buffer_$index"
    puts $report "$index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "scan stitch: chain $index on $domain, [llength $order] flops"
  }
  close $report

  # drop the temporary tie once nothing reads it
  set tie_net [$block findNet scan_input_tie]
  if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getITerms]] > 1} {
      error "scan stitch: scan inputs still tied"
    }
    odb::dbInst_destroy [$block findInst scan_input_tie_cell]
    odb::dbNet_destroy $tie_net
  }
  return [llength $orders]
}

# Move a flop to the end of the chain if the last one is the first stage of a
# synchronizer or drives a port, because the crossing checks reject a chain
# output taken from a first stage.
proc end_scan_order {order} {
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $order $position]
    set net [[$inst findITerm QN] getNet]
    if {[string match *stage1_reg* [$inst getName]]} {
      continue
    }
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      continue
    }
    return [concat [lreplace $order $position $position] [list $inst]]
  }
  error "scan stitch: no flop can end a chain"
}

# Wire one chain from its input port through the flops to a new buffer on
# its output port
proc connect_scan_chain {block order in_bterm out_bterm buffer_name} {
  set db [ord::get_db]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$in_bterm getName]]
    $in_bterm connect $in_net
  }

  # feed each flop from the one before
  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }

  # remove the constant driver of the output port
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [lsearch -all -inline -not [lmap term [$driver getITerms] {$term getNet}] NULL]] <= 1} {
        odb::dbInst_destroy $driver
      }
    }
  }

  # drive the port through a buffer at the pin
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $buffer_name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [$out_bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Build a buffer tree on a high-fanout net by location. Each buffer drives at
# most fanout pins; levels are added until the root drives no more than that.
# The scan enable needs this because it is constant in every timing mode, so
# timing repair never sizes it.
proc buffer_tree {net_name fanout master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set buffer_master [$db findMaster $master]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
  }

  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    set stripes [expr {max(1, int(sqrt($groups)))}]
    set per_stripe [expr {([llength $sinks] + $stripes - 1) / $stripes}]
    set sinks [lsort -integer -index 2 $sinks]
    set next {}

    # cut the sinks into stripes by height and each stripe into groups
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set members [lsort -integer -index 1 [lrange $sinks [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]]
      for {set first 0} {$first < [llength $members]} {incr first $fanout} {
        set group [lrange $members $first [expr {$first + $fanout - 1}]]
        set name "${net_name}_tree_${level}_$buffers"
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
        set group_net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $group_net
        set x_sum 0
        set y_sum 0
        foreach sink $group {
          lassign $sink iterm x y
          $iterm disconnect
          $iterm connect $group_net
          incr x_sum $x
          incr y_sum $y
        }
        $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        $input connect $net
        lappend next [list $input [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
        incr buffers
      }
    }
    set sinks $next
    incr level
  }
  puts "buffer tree: $net_name gets $buffers buffers in $level levels"
  return $buffers
}
