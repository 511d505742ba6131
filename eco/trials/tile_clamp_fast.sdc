# Tighter delay budget of the clamp for the trial beside the tile macros
set_max_delay 30 -from [all_inputs] -to [all_outputs]
