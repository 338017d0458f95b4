# ===========================================================================
# route_passes.tcl
# The router's passes one by one, with larger clips where every clip is
# routed
# ===========================================================================

# ORFS's detail_route.tcl starts the router with -single_step_dr
# (DETAILED_ROUTE_ARGS in config.mk): it reads the block, finds the pins'
# access points, assigns tracks and stops before its first pass. This
# hook, sourced right after it, runs the passes and ends the router, and
# detail_route.tcl then checks antennas and routing and writes
# 5_2_route.odb as usual.
#
# The schedule below is the router's own (strategy() in FlexDR.cpp, as
# read in OpenROAD's public source; the installed build's source was not
# read), with its default costs: a route shape costs 8 and a marker 32.
# Each row: clip size in global-route cells, offset of the clips, maze
# iterations, then the DRC, marker and fixed-shape costs in multiples of
# S (8) and M (32), the marker decay and the rip-up mode.
#
# Two things differ from the router's own run of the same schedule.
# * Passes 0 to 2 rip up and route every clip that they visit, and the
#   first visits all of them, so their batches hold the most clips. They
#   take clips of ROUTE_FIRST_CLIP cells in place of 7: larger clips
#   put fewer clips, and so fewer halos, in a batch (config.mk, section
#   Detailed routing). Their offsets scale the stock ones. The later
#   passes keep the stock clips; they visit only clips that hold markers.
# * The router widens the clips of its later passes by 2 cells after a
#   pass that found a clip congested. That flag is not visible from Tcl,
#   so every later pass keeps the size that the schedule gives it.
# A route that starts from wires already in the block would have the
# first passes rip up only what is new (INCR mode in the router's own
# run); this stage always starts from the global route alone.

set schedule {
  {7  0  3  S   0   S   0.950 ALL     1}
  {7 -2  3  S   S   S   0.950 ALL     1}
  {7 -5  3  S   S   S   0.950 ALL     1}
  {7  0  8  S   M   2S  0.950 DRC     0}
  {7 -1  8  S   M   2S  0.950 DRC     0}
  {7 -2  8  S   M   2S  0.950 DRC     0}
  {7 -3  8  S   M   2S  0.950 DRC     0}
  {7 -4  8  S   M   2S  0.950 DRC     0}
  {7 -5  8  S   M   2S  0.950 DRC     0}
  {7 -6  8  S   M   2S  0.950 DRC     0}
  {7  0  8  2S  M   3S  0.950 DRC     0}
  {7 -1  8  2S  M   3S  0.950 DRC     0}
  {7 -2  8  2S  M   3S  0.950 DRC     0}
  {7 -3  8  2S  M   3S  0.950 DRC     0}
  {7 -4  8  2S  M   3S  0.950 DRC     0}
  {7 -5  8  2S  M   4S  0.950 DRC     0}
  {7 -6  8  2S  M   4S  0.950 DRC     0}
  {7 -3  8  S   M   4S  0.950 ALL     0}
  {7  0  8  4S  M   4S  0.950 DRC     0}
  {7 -1  8  4S  M   4S  0.950 DRC     0}
  {7 -2  8  4S  M   10S 0.950 DRC     0}
  {7 -3  8  4S  M   10S 0.950 DRC     0}
  {7 -4  8  4S  M   10S 0.950 DRC     0}
  {7 -5  8  S   M   10S 0.950 NEARDRC 0}
  {7 -6  8  4S  M   10S 0.950 DRC     0}
  {5 -2  8  S   M   10S 0.950 ALL     0}
  {7  0  8  8S  2M  10S 0.950 DRC     0}
  {7 -1  8  8S  2M  10S 0.950 DRC     0}
  {7 -2  8  8S  2M  10S 0.950 DRC     0}
  {7 -3  8  8S  2M  10S 0.950 DRC     0}
  {7 -4  8  S   M   50S 0.950 NEARDRC 0}
  {7 -5  8  8S  2M  50S 0.950 DRC     0}
  {7 -6  8  8S  2M  50S 0.950 DRC     0}
  {3 -1  8  S   M   50S 0.950 ALL     0}
  {7  0  8  16S 4M  50S 0.950 DRC     0}
  {7 -1  8  16S 4M  50S 0.950 DRC     0}
  {7 -2  8  16S 4M  50S 0.950 DRC     0}
  {7 -3  8  S   M   50S 0.950 NEARDRC 0}
  {7 -4  8  16S 4M  50S 0.950 DRC     0}
  {7 -5  8  16S 4M  50S 0.950 DRC     0}
  {7 -6  8  16S 4M 100S 0.990 DRC     0}
  {3 -2  8  S   M  100S 0.990 ALL     0}
  {7  0 16  16S 4M 100S 0.990 DRC     0}
  {7 -1 16  16S 4M 100S 0.990 DRC     0}
  {7 -2 16  S   M  100S 0.990 NEARDRC 0}
  {7 -3 16  16S 4M 100S 0.990 DRC     0}
  {7 -4 16  16S 4M 100S 0.990 DRC     0}
  {7 -5 16  16S 4M 100S 0.990 DRC     0}
  {7 -6 16  16S 4M 100S 0.990 DRC     0}
  {3  0  8  S   M  100S 0.990 ALL     0}
  {7  0 32  32S 8M 100S 0.999 DRC     0}
  {7 -1 32  S   M  100S 0.999 NEARDRC 0}
  {7 -2 32  32S 8M 100S 0.999 DRC     0}
  {7 -3 32  32S 8M 100S 0.999 DRC     0}
  {7 -4 32  32S 8M 100S 0.999 DRC     0}
  {7 -5 32  32S 8M 100S 0.999 DRC     0}
  {7 -6 32  32S 8M 100S 0.999 DRC     0}
  {3 -1  8  S   M  100S 0.999 ALL     0}
  {7  0 64  S   M  100S 0.999 NEARDRC 0}
  {7 -1 64  64S 16M 100S 0.999 DRC    0}
  {7 -2 64  64S 16M 100S 0.999 DRC    0}
  {7 -3 64  64S 16M 100S 0.999 DRC    0}
  {7 -4 64  64S 16M 100S 0.999 DRC    0}
  {7 -5 64  64S 16M 100S 0.999 DRC    0}
  {7 -6 64  64S 16M 100S 0.999 DRC    0}
}

# a cost such as 0, S, 2M or 100S (ORFS sources this hook inside a
# procedure, so the procedures here share no variables with it)
proc crsic_route_cost {term} {
  set unit_costs {S 8 M 32}
  if {![regexp {^([0-9]*)([SM]?)$} $term -> count unit]} {
    error "route_passes.tcl: cost '$term' is not a multiple of S or M"
  }
  if {$unit eq ""} {
    return $count
  }
  if {$count eq ""} {
    set count 1
  }
  return [expr {$count * [dict get $unit_costs $unit]}]
}

# peak and current resident memory of this process, in GB
proc crsic_route_memory {} {
  set file [open /proc/self/status]
  set text [read $file]
  close $file
  foreach key {VmHWM VmRSS} {
    if {![regexp -line "^$key:\\s+(\\d+) kB" $text -> kb]} {
      error "route_passes.tcl: no $key in /proc/self/status"
    }
    set gb($key) [expr {$kb / 1048576.0}]
  }
  return [format "%.1f GB resident, peak %.1f GB" $gb(VmRSS) $gb(VmHWM)]
}

# The first three passes' offsets scale the stock ones (0, -2 and -5 for
# clips of 7), so that each pass's clip edges fall on other cells than
# the other two passes'. The router itself widens clips up to 25 cells.
set first_clip $::env(ROUTE_FIRST_CLIP)
if {![string is integer -strict $first_clip] || $first_clip < 3 || $first_clip > 25} {
  error "route_passes.tcl: ROUTE_FIRST_CLIP is '$first_clip', not a clip size of 3 to 25 cells"
}
set first_offsets [list 0 [expr {-round($first_clip * 2 / 7.0)}] [expr {-round($first_clip * 5 / 7.0)}]]

# the router's own limit on the pass count (64 unless the variable is set)
set last_pass 64
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  set last_pass $::env(DETAILED_ROUTE_END_ITERATION)
}

set modes {DRC 0 ALL 1 NEARDRC 2}
set pass 0
foreach row $schedule {
  if {$pass > $last_pass} {
    break
  }
  lassign $row size offset maze drc marker fixed decay mode follow
  if {$pass <= 2} {
    set size $first_clip
    set offset [lindex $first_offsets $pass]
  }
  set drc    [crsic_route_cost $drc]
  set marker [crsic_route_cost $marker]
  set fixed  [crsic_route_cost $fixed]
  utl::report "route_passes.tcl: pass $pass, clips of $size cells at offset $offset, $mode, costs $drc/$marker/$fixed"
  drt::detailed_route_step_drt $size $offset $maze $drc $marker $fixed $decay \
      [dict get $modes $mode] $follow
  set markers [detailed_route_num_drvs]
  utl::report "route_passes.tcl: pass $pass ends with $markers markers, [crsic_route_memory]"
  if {$markers == 0} {
    break
  }
  incr pass
}
drt::step_end
utl::report "route_passes.tcl: router ended, [crsic_route_memory]"
