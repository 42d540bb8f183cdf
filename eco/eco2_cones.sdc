# ECO 2 cones: a bound below what the cells reach, so that synthesis builds the shallowest
# tree it can instead of the smallest one; the cones' real timing is judged on the layout
set_max_delay 80 -from [all_inputs] -to [all_outputs]
