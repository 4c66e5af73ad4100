# Netlist against RTL equivalence

# Take the level, the netlist, the synthesis stages, the work folder, the thread count and the sources
lassign $argv top netlist stages work_dir threads
set rtl_files [lrange $argv 5 end]

# Work in the real folder with the inputs one below, since the checker refuses links and inputs beside its job
file delete -force $work_dir
file mkdir $work_dir/in
set work_dir [exec realpath $work_dir]
set root [pwd]
puts "equivalence: $top, $netlist against [llength $rtl_files] sources in $work_dir"

# Unpack the slow-corner cells the netlist can hold
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT RVT} {
  foreach name [glob -tails -directory $lib_dir asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    if {[file extension $name] eq ".gz"} {
      set plain [file rootname $name]
      exec gzip -dc $lib_dir/$name > $work_dir/in/$plain
    } else {
      set plain $name
      file copy $lib_dir/$name $work_dir/in/$plain
    }
    lappend libs in/$plain
  }
}

# Write the reference without the scan outputs
set findings $work_dir/in/ref.findings
set lib_words [concat {*}[lmap lib $libs {list --lib $work_dir/$lib}]]
exec gatesyn ref --top $top --threads $threads --remove-port scan_out {*}$lib_words \
  --findings $findings -o $work_dir/in/ref.v {*}$rtl_files >@stdout 2>@stderr

# Copy the netlist with its scan outputs turned into plain wires
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
regsub -all {,\s*scan_out\s*} $header {} header
regsub -all {\(\s*scan_out\s*,\s*} $header {(} header
set body [string range $text $header_end+1 end]
set count [regsub -all {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $body {wire\1 scan_out;} body]
if {$count != 1} {
  puts stderr "equivalence: no scan_out declaration found in $netlist"
  exit 4
}
set copy [open $work_dir/in/netlist.v w]
puts -nonewline $copy "$header$body"
close $copy

# Find the clocks among the ports
set clocks [lsort -unique [regexp -all -inline {\m(?:core_clk|scan_clk|rx_clk_\d+)\M} $header]]

# Write the job
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {$stages ne "" && [file isdirectory $stages]} {
  file copy $stages $work_dir/in/stages
  puts $job "hints: \['in/stages'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Run the check, which passes on exit 0 alone
cd $work_dir
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  if {$code eq ""} { set code 5 }
}
cd $root
puts "equivalence: exit $code"
exit $code
