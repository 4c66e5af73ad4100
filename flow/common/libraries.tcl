# Kit views

# Pick the corner's Liberty, or the slow one by default
if {![info exists corner]} {
  set corner SS
}
set platform_dir $::env(PLATFORM_DIR)

# Read the technology and cell LEFs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read every cell group in the three threshold flavours
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # take the oldest release where the kit ships two
    set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
