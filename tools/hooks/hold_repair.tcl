# Hold repair of the ends that miss only

# laypnr's hold repair also pads ends that meet the margin narrowly (RSZ-9495), for crosstalk and
# variation beyond the derates that sign-off times. On release 1.1 that padding made most of the
# 11,113 hold buffers; -hold_missed_only leaves it out.
set hold_repair_options {-hold_missed_only}
