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

# The kit's clock gates pass the clock's rising edge only under a when
# condition on their enables, which OpenSTA keeps even where case analysis
# holds an enable at 1, so in shift 24,192 of the 34,774 register clock pins
# across the levels got no rising SCANCLK. The session reads a copy of each
# sequential library without the condition, kept in LIBERTY_COPY_DIR.
set copy_dir [setting $check LIBERTY_COPY_DIR build/liberty_copy]
file mkdir $copy_dir
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set copied {}
foreach library $libraries {
  if {![string match *_SEQ_* [file tail $library]]} {
    lappend copied $library
    continue
  }
  if {[string match *.gz $library]} {
    stop_check $check "the sequential library $library is compressed, and the clock gate condition is taken from plain files only"
  }
  set stream [open $library]
  set text [read $stream]
  close $stream
  set count [regsub -all -line "^\\s*[string map {( \\( ) \\) + \\+ * \\*} $gate_condition]\\s*\n" $text {} text]
  if {$count == 0} {
    stop_check $check "no clock gate condition in $library"
  }
  set copy [file join $copy_dir [file tail $library]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  lappend copied $copy
}
set libraries $copied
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
# kit cell are the macros. A leaf without a model reads back as NULL.
set missing {}
set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[get_property $cell liberty_cell] in {"" NULL}} {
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

# Every driven net must carry parasitics, up to each of its loads. A driver
# that reaches no other pin or port (an unused adder carry, a spare tie) has
# no wire, and the extractor writes no net for it, so such drivers are
# counted apart. A name that cannot be looked up counts as loaded.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
    -> listed names partial partial_names]} {
  stop_check $check "cannot read the parasitic annotation report"
}
set unannotated 0
set dangling 0
set loaded_names {}
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] == 1 ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {[llength $driver] == 1 && $net in {"" NULL}} {
    incr dangling
  } elseif {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    incr dangling
  } else {
    incr unannotated
    lappend loaded_names $name
  }
}
if {$dangling} {
  puts "$check: $dangling drivers without parasitics reach no load"
}

# Placement estimates leave out port and clock nets. Accept that only when
# the run says that its parasitics are estimates.
set estimated [setting $check ESTIMATED_PARASITICS 0]
if {$estimated} {
  puts "$check: parasitics are placement estimates, $unannotated drivers have none, $partial in part"
} elseif {$unannotated} {
  puts "$check: drivers without parasitics: [lrange $loaded_names 0 9]"
  stop_check $check "$unannotated drivers without parasitics"
} elseif {$partial} {
  puts "$check: drivers with loads outside their parasitics: [lrange [string trim $partial_names] 0 9]"
  stop_check $check "$partial drivers partly annotated"
}

# Read the top's constraints for this mode. Their port budgets count from
# the mean clock arrival at the registers, which the SDC measures only when
# told that the trees are built. Without that the ports time against an
# ideal clock, and every input misses hold by the insertion delay.
set ideal_clocks [setting $check IDEAL_CLOCKS 0]
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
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
if {$ideal_clocks} {
  puts "$check: clocks ideal, no tree yet"
} else {
  set_propagated_clock [all_clocks]
}
