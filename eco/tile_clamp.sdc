# Delay budget of the clamp between the lane registers and the fetch logic
set_max_delay 60 -from [all_inputs] -to [all_outputs]
