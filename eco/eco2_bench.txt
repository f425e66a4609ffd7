# Bench runs added by ECO 2, one set of plusargs a line.
# There are none: the twelve runs that the sign-off bench allows check bits [63:56] of every status beat
# against the bench's own monitor of the new rule, and reach each of its cases.
