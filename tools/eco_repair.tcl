# Repair settings of the ECO stage, sourced ahead of its repair round
#
# The round sizes and buffers a few hundred cells at most, so their area
# counts for little against the period. Without this the repair stops once a
# step gains less slack than the area it costs (RSZ-9933).
set_opt_config -area_per_period 30
