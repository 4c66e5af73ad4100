# Tap and end cells

# Place well taps on every row and end caps at the row ends
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L
