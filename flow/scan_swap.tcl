# ===========================================================================
# scan_swap.tcl
# Replaces every flop by its scan flop
# ===========================================================================

# scan_replace fails on ASAP7, so the swap is done in odb. DFFHQN and SDFH
# differ in their pins (SE, SI), which swapMaster refuses, so each flop is
# rebuilt under its own name. SE goes to scan_en; SI is stitched after
# global placement. Any other sequential cell is an error: no flop may stay
# out of the chains.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set instance_name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] \
            && ![string match ICG* $name] && ![string match SDFH* $name]} {
        utl::error FLW 911 "[$inst getName] ($name) has no scan flop"
    }
}

utl::report "Scan: $swapped flops replaced by SDFH"
