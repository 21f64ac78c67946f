# laypnr's own options for the ECO stage. Its setup repair prices area
# against slack and stopped at -1.5 ps with a third of the core free, so
# slack is made dearer and reachable ends are closed. Hold repair would pad
# about 800 ends that already meet hold, so only misses are mended.
set_opt_config -area_per_period 30 -close_reachable 1
lappend hold_args -hold_missed_only
