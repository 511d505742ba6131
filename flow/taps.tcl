# Rows around the macros, end caps and well taps
source flow/setup.tcl
load_stage 3_pins

# Every cell must lie within 30 um of a tap along both of its wells. Rows are
# cut at the 2 um halos; the end caps are taps too, so the short rows in the
# channels between facing SRAMs get theirs.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo -row_min_height 2.0

save_stage 4_taps
