# Delay cells for hold repair alone

# The layout's don't-use list leaves the hold list's HB cells open, so that hold repair can take
# them, and laypnr's sizing then also took them as the smallest buffers. On release 1.5 the clock
# tree stage's setup repair turned 304 buffers into HB1xp67, and 11 of them ended over the load
# delay bound at the route stage. set_hold_only reserves the cells for hold repair; other steps
# may still take them out.
set_hold_only [get_lib_cells [lsearch -all -inline $hold_cells HB*]]
