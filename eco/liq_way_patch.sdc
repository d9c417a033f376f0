# The patch lies between core-clock registers whose outputs first cross the entry banks, so its logic gets
# about a quarter of the 1,176 ps period.
set_max_delay 300 -from [all_inputs] -to [all_outputs]
