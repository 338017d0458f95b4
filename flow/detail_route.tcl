# ===========================================================================
# detail_route.tcl
# Router threads
# ===========================================================================

# The router's memory grows with its threads. At 8 threads its first pass
# peaked at 47.1 GB and needed swap (run r1, 2 h 6 min). At 12 it held
# 47.4 GB at 70% of the pass and then swapped until the cores stood idle
# (run r4, stopped). Six threads are meant to keep it inside 48 GB.
set_thread_count 6
