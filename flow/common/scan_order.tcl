# Scan order by clock leaf

# Find the flop or port that feeds a scan input, looking back through the
# buffers and inverter pairs that repair put on the chain
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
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
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan order: no flop or port feeds [[$iterm getInst] getName]/SI"
}

# Reorder each chain so that flops on one clock leaf follow each other. A
# link between two leaves needs a hold buffer at the fast corner, because the
# flop's own clock-to-output barely covers the hold time there.
proc order_scan_chains_by_leaf {in_pattern out_pattern report_file} {
  set block [ord::get_db_block]

  # trace every chain from its input port
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_source [$inst findITerm SI]] kind source
    if {$kind eq "port"} {
      dict set heads [$source getName] $inst
    } else {
      dict set next [$source getName] $inst
    }
  }

  set report [open $report_file w]
  puts $report "chain flops leaves_before leaves_after first last"
  set links_before 0
  set links_after 0
  dict for {port head} $heads {
    if {![regexp "^${in_pattern}\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
      continue
    }
    set order {}
    set inst $head
    while {1} {
      lappend order $inst
      if {![dict exists $next [$inst getName]]} {
        break
      }
      set inst [dict get $next [$inst getName]]
    }

    # group by leaf net, groups in order of first appearance
    set groups {}
    set before 0
    set last_leaf ""
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf $inst
      if {$leaf ne $last_leaf} {
        incr before
        set last_leaf $leaf
      }
    }
    set sorted [end_scan_order [concat {*}[dict values $groups]]]
    set after 0
    set last_leaf ""
    foreach inst $sorted {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $last_leaf} {
        incr after
        set last_leaf $leaf
      }
    }
    incr links_before $before
    incr links_after $after

    # rewire the chain and the output buffer
    set out_buffer [$block findInst "scan_out_buffer_$index"]
    if {$out_buffer eq "NULL"} {
      error "scan order: no output buffer for chain $index"
    }
    set previous [[$block findBTerm $port] getNet]
    foreach inst $sorted {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set input [$out_buffer findITerm A]
    $input disconnect
    $input connect $previous
    puts $report "$index [llength $sorted] $before $after [[lindex $sorted 0] getName] [[lindex $sorted end] getName]"
  }
  close $report

  # drop buffers and inverters that fed only scan inputs and now drive nothing
  set removed 1
  set dropped 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr dropped
    }
  }
  puts "scan order: leaf changes along the chains $links_before before, $links_after after, $dropped buffers dropped"
}
