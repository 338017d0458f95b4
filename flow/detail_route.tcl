# ===========================================================================
# detail_route.tcl
# Router threads
# ===========================================================================

# The router's first pass took 2 h 6 min at 8 threads and peaked at 47 GB
# (run r1), most of it held after the pass. It runs alone, so it gets 12 of
# the 15 cores. Beyond 48 GB of memory the machine needs swap.
set_thread_count 12
