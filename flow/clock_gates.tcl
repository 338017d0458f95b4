# ===========================================================================
# clock_gates.tcl
# Clock gates cloned by location before tree synthesis
# ===========================================================================
# Sourced by clock_tree.tcl. Synthesis gives each enable one gate, and a
# gate drove up to 912 flops across the die (run r8). The tree builder
# balanced such subtrees only coarsely: in run r7 the gated registers
# arrived from 401 to 525 ps at SS, and the worst path lost 128 ps to
# that skew. Each gate is cloned here once per group of at most
# CLOCK_GATE_GROUP flops that lie close together, so that every gated
# subtree is one level deep and the tree balances the gates like leaves.
# A group also spans at most CLOCK_GATE_SPAN um. Split by count alone, a
# group of egress flops left 8 of them over 72.8 x 66.4 um behind one leaf
# buffer (run r14), and such pins missed the 60 ps clock slew limit by up
# to 19.9 ps at TT (run r13).
# Port registers (crsic_port_registers, port_clock.tcl) get clones of
# their own, marked with the property crsic_port_clock, which the port
# branch then balances.

proc crsic_gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lappend loads $iterm
  }
  return $loads
}

proc crsic_iterm_xy {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Splits a list of pins at the median of the longer side of their box
# until every group holds at most $limit pins and, where $span (um) is
# given, spans at most $span on either side.
proc crsic_split_by_location {iterms limit {span 0}} {
  set count [llength $iterms]
  if {$count <= 1} { return [list $iterms] }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [crsic_iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach  [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$count <= $limit && ($span == 0 || max($width, $height) <= $reach)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [crsic_iterm_xy $iterm] $axis] $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {$count / 2}]
  return [concat \
    [crsic_split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [crsic_split_by_location [lrange $sorted $half end] $limit $span]]
}

proc crsic_centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [crsic_iterm_xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# A new clock node: an instance of $master with its inputs on the nets of
# $inputs (pin -> net), and its $output pin on a new clock net that takes
# over $iterms, placed at their centroid. Returns the instance.
proc crsic_clock_node {master name inputs output net_name iterms} {
  set block [ord::get_db_block]
  set node [odb::dbInst_create $block $master $name]
  dict for {pin net} $inputs {
    [$node findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$node findITerm $output] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [crsic_centroid $iterms] x y
  $node setLocation $x $y
  $node setPlacementStatus PLACED
  return $node
}

proc crsic_clone_clock_gates {limit span port_registers report_file} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  if {![llength $gates]} { error "clock_gates.tcl: no clock gate found" }

  set report [open $report_file w]
  puts $report [format "%-56s %6s %6s %6s" gate flops groups ports]
  set clones 0
  foreach gate $gates {
    set loads [crsic_gate_loads $gate]
    if {![llength $loads]} { continue }

    # port registers apart, by side of the core
    set groups [dict create]
    foreach iterm $loads {
      set name [[$iterm getInst] getName]
      if {[dict exists $port_registers $name]} {
        dict lappend groups [dict get $port_registers $name] $iterm
      } else {
        dict lappend groups logic $iterm
      }
    }

    set sets {}
    dict for {kind iterms} $groups {
      foreach part [crsic_split_by_location $iterms $limit $span] {
        lappend sets [list $kind $part]
      }
    }

    # the first set stays on the gate itself, which moves to its centroid
    set index 0
    set ports 0
    foreach entry $sets {
      lassign $entry kind part
      if {$index == 0} {
        foreach iterm $loads {
          if {[lsearch -exact $part $iterm] < 0} { $iterm disconnect }
        }
        lassign [crsic_centroid $part] x y
        $gate setLocation $x $y
        set owner $gate
      } else {
        set name "[$gate getName]_clone_$index"
        set inputs [dict create]
        foreach pin {CLK ENA SE} { dict set inputs $pin [[$gate findITerm $pin] getNet] }
        set owner [crsic_clock_node [$gate getMaster] $name $inputs GCLK ${name}_gclk $part]
        incr clones
      }
      if {$kind ne "logic"} {
        odb::dbStringProperty_create $owner crsic_port_clock $kind
        incr ports
      }
      incr index
    }
    puts $report [format "%-56s %6d %6d %6d" [$gate getName] [llength $loads] [llength $sets] $ports]
  }
  puts $report "gates: [llength $gates], clones: $clones, group limit: $limit flops within $span um"
  close $report
  puts "clock_gates.tcl: [llength $gates] gates, $clones clones"
}
