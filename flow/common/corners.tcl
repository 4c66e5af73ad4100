# Timing corners

# Load each corner's Liberty under its own name, and keep the files of each
set platform_dir $::env(PLATFORM_DIR)
set corner_libraries {}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # take the oldest release where the kit ships two
      set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
      dict lappend corner_libraries $corner [lindex $files 0]
    }
  }
}
