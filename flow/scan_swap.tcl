# ==============================================================================
# scan_swap.tcl
# Replaces every flop by its scan twin
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(STAGE_IN)

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# scan_replace fails on ASAP7, so each DFFHQNxN is rebuilt as SDFHxN under its
# own name, with D, CLK and QN on their nets and SE on scan_en. Until the
# chains are stitched, SI takes the flop's own QN, so a shift holds the flop
# and no SI pin is an unconstrained endpoint. Stitching must reconnect every
# SI, not only open ones.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_hold"]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}

# ------------------------------------------------------------------------------
# Flops left over
# ------------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL|ASYNC)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan_swap: $swapped flops replaced by SDFH scan flops"

global_connect
write_db $::env(STAGE_OUT)
