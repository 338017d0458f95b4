# ===========================================================================
# route_setup.tcl
# Memory check and iteration snapshots before detailed routing
# ===========================================================================

# The router's first pass peaked at 47.8 GB on this block (runs r4 and
# r5), above the 48 GB machine's free memory, and the kernel kills a
# process that runs out. The stage stops here instead when memory and
# swap together fall short.
proc crsic_meminfo_gb {key} {
  set file [open /proc/meminfo]
  set text [read $file]
  close $file
  if {![regexp -line "^$key:\\s+(\\d+) kB" $text -> kb]} {
    error "route_setup.tcl: no $key in /proc/meminfo"
  }
  return [expr {$kb / 1048576.0}]
}

set memory_gb [crsic_meminfo_gb MemTotal]
set swap_gb   [crsic_meminfo_gb SwapTotal]
set needed_gb $::env(ROUTE_MEMORY_GB)
puts [format "route_setup.tcl: %.1f GB of memory and %.1f GB of swap, %d GB needed" \
    $memory_gb $swap_gb $needed_gb]
if {$memory_gb + $swap_gb < $needed_gb} {
  error [format "detailed routing needs %d GB of memory and swap together, and this machine has %.1f GB of memory and %.1f GB of swap: add swap ('make swap' as root) and run the stage again" \
      $needed_gb $memory_gb $swap_gb]
}

# The router writes the database after every pass that still has
# markers, so that a route stopped with the session can go on from its
# last pass (make route-resume). Only the wires are kept: the router
# starts its schedule of passes again. Each run writes to a folder of its
# own, so that a resumed run that stops early leaves the older snapshots.
set snapshot_root $::env(RESULTS_DIR)/route_snapshots
set run 1
while {[file exists $snapshot_root/run$run]} {
  incr run
}
file mkdir $snapshot_root/run$run
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshot_root/run$run
