# ===========================================================================
# route_setup.tcl
# Memory check before detailed routing
# ===========================================================================

# The kernel kills a process that runs out of memory, hours into the
# route. The stage stops here instead, before pin access, when memory and
# swap together fall short of ROUTE_MEMORY_GB (config.mk, section Detailed
# routing, says what the router holds and why).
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
