# rast_top power stage settings

# The constraints' 20 ps of setup uncertainty on both clocks plus a guard
# of 15 ps. The flow reads the top about 10 ps worse than sign-off (final SS
# +22.7 ps in top route run 16 against +32.2 ps in sign-off record 4), and
# flat timing of the block read +12.3 ps (flat timing run 4).
set power_setup_uncertainty 35

# The constraints' 8 ps of hold uncertainty plus a guard of 7 ps. The flow
# reads the top's worst hold 0.8 ps better than sign-off (+5.7 against
# +4.9 ps at FF), and with both corners loaded this stage reads port paths
# up to 1 ps better than the final timing does.
set power_hold_uncertainty 15
