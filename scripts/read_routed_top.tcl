# Routed top in one corner and one mode, the partitions and macros by their views

# Read the kit's Liberty of the corner, the partition's and the deskew
# macro's, the top's final netlist and SPEF, and the constraints, with the
# clock trees built. The top is BUILD/retimer_top on the routed partition's
# views unless TOP_DIR and QUAD_VIEWS name others.
proc read_routed_top {build corner platform_dir sdc_file} {
  set top_dir $build/retimer_top
  if {[info exists ::env(TOP_DIR)] && $::env(TOP_DIR) ne ""} {
    set top_dir $::env(TOP_DIR)
  }
  set quad_views $build/lane_quad/views
  if {[info exists ::env(QUAD_VIEWS)] && $::env(QUAD_VIEWS) ne ""} {
    set quad_views $::env(QUAD_VIEWS)
  }
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT RVT} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty $quad_views/lane_quad_$corner.lib
  read_liberty $build/macros/fakeregfile_32x46.lib
  read_verilog $top_dir/final/retimer_top.v
  link_design retimer_top
  read_spef $top_dir/final/retimer_top.spef
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $sdc_file]
}
