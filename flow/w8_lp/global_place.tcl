# First global placement, as the row width 8 grade's
source flow/w8/global_place.tcl
