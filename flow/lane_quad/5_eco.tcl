# Lane partition functional ECO on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/corners.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/../common/corner_reports.tcl
source $flow_dir/../common/modes.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
read_db $::env(START_DB)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]

# Route on the layers of the route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep every start cell where it is
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# Patch procedures, which the generated patch calls
set touched_nets {}
set eco_cells {}
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc eco_connect {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [eco_find_net $name]
  $iterm connect $net
  dict set ::touched_nets $name 1
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
  dict set ::touched_nets $name 1
}
proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::eco_cells $inst
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  return $inst
}

# A new register takes the clock leaf, scan enable and chain place of the
# register that its first gate feeds, and goes into the chain just ahead of it
proc eco_register {name master pins} {
  set inst [eco_cell $name $master $pins]
  set neighbour [eco_neighbour $inst]
  foreach pin {CLK SE SI} {
    set net [[$neighbour findITerm $pin] getNet]
    eco_connect $inst $pin [$net getName]
  }
  set chain_net [[$inst findITerm QN] getNet]
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $chain_net
  puts "eco: $name on [[[$neighbour findITerm CLK] getNet] getName], in the chain ahead of [$neighbour getName]"
  dict set ::neighbours $name [$neighbour getName]
}
proc eco_move {inst_name pin old new} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "eco: $inst_name/$pin is not on $old"
  }
  $iterm disconnect
  eco_connect $inst $pin $new
  dict set ::touched_nets $old 1
}

# The register of the start whose lane and unit the new one shares, nearest in name
proc eco_neighbour {inst} {
  set prefix [lindex [split [$inst getName] .] 0]
  foreach suffix {lane_down_reg$_DFF_P_ watchdog_down_reg$_DFFE_PP_ reset_down_reg$_DFF_P_} {
    set neighbour [$::block findInst $prefix.$suffix]
    if {$neighbour ne "NULL"} {
      return $neighbour
    }
  }
  error "eco: no neighbour for [$inst getName]"
}

# Apply the patch
set neighbours {}
source $::env(PATCH_TCL)
puts "eco: [llength $eco_cells] cells added, [dict size $touched_nets] nets touched"

# Place each new register on its neighbour and each gate at the middle of
# the cells it connects, and let the detailed placer find free sites near there
foreach {name neighbour} $neighbours {
  set inst [$block findInst $name]
  [$block findInst $neighbour] getLocation
  $inst setLocation {*}[[$block findInst $neighbour] getLocation]
  $inst setPlacementStatus PLACED
}
set placed [dict keys $neighbours]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $eco_cells {
    if {[$inst getName] in $placed} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ([$other_inst getName] in $placed || [dict exists $start_status [$other_inst getName]])} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      lappend placed [$inst getName]
    }
  }
}
if {[llength $placed] != [llength $eco_cells]} {
  error "eco: [expr {[llength $eco_cells] - [llength $placed]}] cells connect to nothing placed"
}
detailed_placement
check_legal
foreach inst $eco_cells {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# Give back the start cells their own status
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
global_connect
check_supplies

# Route the touched nets again, and only those
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $reports/5_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set stream [open $reports/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "eco route: $violations violations"
if {$violations > 0} {
  write_db $results/5_eco_violations.odb
  error "eco route: $violations violations, see $reports/5_eco_drc.rpt"
}

# Save the patched routes for the final stage
write_db $results/5_route.odb
write_def $results/5_route.def

# Report timing on extracted wires
tee -variable link_messages -quiet {report_worst_slack -max}
set ::clock_tree_built 1
set_mode func
read_checked_sdc $::env(SDC_FILE)
read_shift_mode $::env(SHIFT_SDC_FILE)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners eco $reports/5_eco_corners.rpt
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -path_delay min_max \
        -format full_clock_expanded >> $reports/5_eco_paths.rpt
    }
  }
}

# Trace every chain again from its scan input, for the shift test and the
# top. From each net the search goes through buffers, hold buffers included,
# and inverters, to the next scan input or scan output, since a register's output also
# feeds buffers of its own logic.
proc next_scan_step {net} {
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] [[[$iterm getInst] findITerm QN] getNet]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        return [list "" [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && ![dict exists $seen [[$out getNet] getName]]} {
            dict set seen [[$out getNet] getName] 1
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}
proc trace_chain {net} {
  set flops {}
  while {1} {
    set step [next_scan_step $net]
    if {$step eq ""} {
      return [list $flops ""]
    }
    lassign $step flop next
    if {$flop eq ""} {
      return [list $flops $next]
    }
    lappend flops [$flop getName]
    set net $next
  }
}
set stream [open $reports/5_scan_chains.txt w]
puts $stream "chain flops first last"
set longest 0
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  lassign [trace_chain [$port getNet]] flops ends
  if {$ends ne "scan_out\[$index\]"} {
    error "eco: chain $index ends at '$ends', not scan_out\[$index\]"
  }
  set count [llength $flops]
  if {$count > $scan_chain_limit} {
    error "eco: chain $index holds $count flops, over $scan_chain_limit"
  }
  set longest [expr {max($longest, $count)}]
  puts $stream "$index $count [lindex $flops 0] [lindex $flops end]"
  incr index
}
close $stream
puts "eco: $index chains traced, longest $longest flops"
