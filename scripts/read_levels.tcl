# Flat design across the levels

# Stop the session with a failure line
proc stop_check {check message} {
  puts "$check: FAIL $message"
  exit 1
}

# Take a setting from the environment, or stop
proc setting {check name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop_check $check "$name is not set"
}

# Check that each named file exists
proc need_files {check files} {
  foreach file $files {
    if {![file readable $file]} {
      stop_check $check "cannot read $file"
    }
  }
}

set top [setting $check TOP retimer_top]
set partition [setting $check PARTITION lane_quad]
set corner [setting $check CORNER]
set mode [setting $check MODE]
set platform_dir [setting $check PLATFORM_DIR]
set top_netlist [setting $check TOP_NETLIST]
# PARTITION=none reads one level alone
set partition_netlist {}
set partition_spef {}
if {$partition ne "none"} {
  set partition_netlist [setting $check PARTITION_NETLIST]
  set partition_spef [setting $check PARTITION_SPEF]
}
set macro_libs [setting $check MACRO_LIBS none]
if {$macro_libs eq "none"} {
  set macro_libs {}
}
set sdc_file [setting $check SDC_FILE]
set top_spef [setting $check TOP_SPEF]
need_files $check [concat [list $top_netlist $sdc_file $top_spef] $partition_netlist $partition_spef $macro_libs]
puts "$check: $top [expr {$partition eq "none" ? "alone" : "with $partition"}], mode $mode, corner $corner"

# Read the kit's cells at this corner, the oldest release where two ship
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $files]} {
      stop_check $check "no $group $vt Liberty at corner $corner"
    }
    lappend libraries [lindex $files 0]
  }
}
lappend libraries {*}$macro_libs
foreach library $libraries {
  read_liberty $library
}
puts "$check: read [llength $libraries] Liberty files"

# Link the top over the partition netlist
foreach netlist [concat $partition_netlist [list $top_netlist]] {
  read_verilog $netlist
}
if {![link_design $top]} {
  stop_check $check "cannot link $top"
}

# Every leaf needs a timing model, physical cells aside. Leaves that are no
# kit cell are the macros.
set missing {}
set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "" && ![string match TAPCELL* $name]} {
    dict incr missing $name
  } elseif {![string match *_ASAP7_75t_* $name]} {
    lappend macros $cell
  }
}
if {[dict size $missing]} {
  stop_check $check "no timing model for [dict keys $missing]"
}

# Find the partition instances
set instances [get_cells -quiet * -filter "ref_name == $partition"]
if {$partition ne "none" && ![llength $instances]} {
  stop_check $check "no instance of $partition in $top"
}
if {[llength $instances]} {
  puts "$check: [llength $instances] instances of $partition"
}

# Read each level's parasitics, the partitions' below their instances
read_spef $top_spef
foreach instance $instances {
  read_spef -path [get_full_name $instance] $partition_spef
}
puts "$check: parasitics from [concat $top_spef $partition_spef]"

# Every driven net must carry parasitics
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  stop_check $check "cannot read the parasitic annotation report"
}

# Placement estimates leave out port and clock nets. Accept that only when
# the run says that its parasitics are estimates.
set estimated [setting $check ESTIMATED_PARASITICS 0]
if {$unannotated && !$estimated} {
  puts $text
  stop_check $check "$unannotated drivers without parasitics"
}
if {$estimated} {
  puts "$check: parasitics are placement estimates, $unannotated drivers have none"
}

# Read the top's constraints for this mode
read_sdc $sdc_file

# Restate the partition's clock crossing bounds in the top's clock names:
# each recovered clock meets the core clock only through the synchronizers,
# bounded at 800 ps with no hold relation, as in the partition's own SDC.
set lane_clocks [get_clocks -quiet RXCLK*]
if {[llength $lane_clocks] && [llength [get_clocks -quiet CORECLK]]} {
  foreach clock $lane_clocks {
    set_max_delay 800 -ignore_clock_latency -from $clock -to [get_clocks CORECLK]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks CORECLK] -to $clock
    set_false_path -hold -from $clock -to [get_clocks CORECLK]
    set_false_path -hold -from [get_clocks CORECLK] -to $clock
  }
  puts "$check: crossing bounds on [llength $lane_clocks] lane clocks"
}

# Propagate the clocks through the built trees. Before the tree, run with
# IDEAL_CLOCKS=1.
if {[setting $check IDEAL_CLOCKS 0]} {
  puts "$check: clocks ideal, no tree yet"
} else {
  set_propagated_clock [all_clocks]
}
