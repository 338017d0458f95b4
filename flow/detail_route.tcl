# ===========================================================================
# detail_route.tcl
# Router threads
# ===========================================================================

# The router's memory follows its progress through the first pass, not its
# threads: 21.7 and 40.0 GB at 10 and 20% of the pass with six threads,
# 22.9 and 41.3 GB with twelve (run r4). Eight threads finished run r1's
# pass at a peak of 47.1 GB, with swap on a 48 GB machine. Run r4 at twelve
# outgrew memory and swap after 70% of the pass and was stopped.
set_thread_count 8
