# Bench runs added by the single-port design's bench patch, one set of plusargs a line.
# There are none. The twelve runs that the sign-off bench allows are all taken, so the replays with input gaps,
# status requests between bitmap words, backpressure and a core reset with held write-backs run inside them.
