# Synthesis of one level

# Take the level, the output folder and the thread count
lassign $argv top out_dir threads
set inputs [lrange $argv 3 end]
set_thread_count $threads
file mkdir $out_dir

# Sort the inputs by kind
set rtl_files [lsearch -all -inline -regexp $inputs {\.s?v$}]
set macro_libs [lsearch -all -inline -glob $inputs *.lib]
set sdc_file [lsearch -inline -glob $inputs *.sdc]
puts "synth: $top from [llength $rtl_files] sources, constraints $sdc_file"

# Read the slow corner, LVT first
# Flops come from the LVT library alone, so that every flop has an LVT scan twin for the swap after the floorplan.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}

# Read the macro views last, since the first library sets the units
foreach lib $macro_libs {
  read_liberty $lib
}

# Bar cells that the layout cannot take
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come only from the layout, and the fractional sizes are barred as
# in the platform's own flow. Clock gates stay free because the RTL instantiates them and none are inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHLx* DLLx*}

# Name the sources
read_rtl -top $top {*}$rtl_files
if {$top eq "retimer_top"} {
  read_rtl -blackbox lane_quad
}

# Keep every register of the source under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build and write
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# Report
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt

# Summarize cells, flops and thresholds
set total 0
set flops 0
set flavours {L 0 SL 0 R 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} continue
  incr total
  dict incr flavours $flavour
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
}
set lines [list "cells $total" "flops $flops"]
dict for {flavour count} $flavours {
  lappend lines [format "%s %d %.1f%%" [dict get {L lvt SL slvt R rvt} $flavour] $count [expr {100.0 * $count / max($total, 1)}]]
}
set summary [open $out_dir/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts "synth: [join $lines {, }]"
puts "synth: wrote $out_dir/synth.v"
