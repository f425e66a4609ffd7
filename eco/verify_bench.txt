# Bench runs added by the bench patch of release 1.7, one set of plusargs a line.
# There are none. The twelve runs that the sign-off bench allows are all taken, so the new resets, the BIST runs
# with out_ready low and the added checks run inside them.
