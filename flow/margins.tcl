# TIMING MARGINS
# Slack in ps that sign-off must show at SS for setup and at FF for hold, in both modes, on every register input and
# port path. The specification derives both from two builds of one commit on two machines.
set setup_margin 5.0
set hold_margin 3.0
