# Tile power stage settings

# The constraints' 20 ps of setup uncertainty plus a guard of 15 ps: a path
# keeps at least 15 ps of setup slack in the flow's timing, which reads the
# tile about 7 ps worse than sign-off (final SS +12.3 ps in tile route run
# 10 against +19.4 ps in sign-off record 4)
set power_setup_uncertainty 35

# The constraints' 8 ps of hold uncertainty plus a guard of 7 ps. Hold
# inside the tile reads 4 to 6 ps worse in flat timing than alone, and this
# stage, with both corners loaded, reads hold on the port paths up to 1 ps
# better than the final timing of one corner a session (a guard of 0 took
# the final FF hold from +5.7 to +5.25 ps on term_out_data flops that went
# from LVT to RVT).
set power_hold_uncertainty 15
