# WELL TAPS
# Taps every 25 um in alternate rows keep each cell within the kit's 30 um of a tap along both wells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]
