# Routed top in one corner and one mode, the partitions and macros by their views

# Read the kit's Liberty of the corner, the partition's and the deskew
# macro's, the top's final netlist and SPEF, and the constraints, with the
# clock trees built
proc read_routed_top {build corner platform_dir sdc_file} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT RVT} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty $build/lane_quad/views/lane_quad_$corner.lib
  read_liberty $build/macros/fakeregfile_32x46.lib
  read_verilog $build/retimer_top/final/retimer_top.v
  link_design retimer_top
  read_spef $build/retimer_top/final/retimer_top.spef
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $sdc_file]
}
