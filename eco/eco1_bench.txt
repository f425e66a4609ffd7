# Bench runs added by the first functional ECO, one set of plusargs a line.
# There are none. The frozen design already has the twelve runs that the sign-off bench allows, so the checks
# of the held count run inside them: every run checks bits [71:64] of its status beats, and the reset, tap_bist
# and tap_fault runs add status requests and planned holds of their own.
