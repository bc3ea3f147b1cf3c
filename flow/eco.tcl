# ==============================================================================
# eco.tcl
# Last timing repair on the routed database; eco_route.tcl routes the
# changed nets
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
set ::clock_tree_built 1
open_stage_corners

set block   [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports

# Records each instance's master, place and signal nets, so that the cells
# and nets that repair touches can be found afterwards.
proc instance_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
# Parasitics come from the platform's extraction rules on the routed wires,
# extracted by extract.tcl in a session of its own, since extraction drops
# the router's patch wires from the database that this stage writes.
# The one SPEF is read for each scene. The sign-off tool's notes on closing
# report that one read left the fast corner's hold 6 ps off its own figure,
# and read per corner equal to it.
foreach scene [sta::get_scenes *] {
    read_spef -corner $scene $flow_build/5_2_extract.spef
}
report_corner_slack eco_before

set before [instance_state $block]
global_route -start_incremental

# Slew and capacitance first, then setup on every failing endpoint
# (-repair_tns 100: with 0 the repair works on the worst endpoint alone, and
# on the first-iteration route of flow_route_r9 it then mended one of 1,475
# endpoints), then hold in both modes, since setup repair can take hold
# margin away and hold is judged at every corner.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
report_corner_slack eco_setup
repair_timing -hold -hold_margin 5 -allow_setup_violations
read_shift_sdc
unset_case_analysis [get_ports scan_en]
# The case on scan_en in func hides the net from repair_design, and its pins
# on the scan tree's clock gates read 0.84 ns against the 0.32 ns limit in
# the sign-off (flow_route_r10). With the case lifted the net is repaired
# like any other.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5 -allow_setup_violations
read_func_sdc

set after   [instance_state $block]
set changed {}
dict for {name entry} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]} {
        lappend changed $name
    }
}
set removed {}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}
puts "eco: [llength $changed] cells added or resized, [llength $removed] removed"

if {[llength $changed] == 0 && [llength $removed] == 0} {
    global_route -end_incremental
    set list [open $reports/eco_changed.txt w]
    puts $list "# cells added or resized: 0, removed: 0, nets rerouted: 0"
    close $list
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
    puts "eco: nothing to repair, database copied"
    exit
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Every cell that repair left alone is locked while the placer runs, so only
# new and resized cells move, and is set back to PLACED after it.
set is_changed [dict create]
foreach name $changed { dict set is_changed $name 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------
# The wires of every net on a changed cell, and of the nets that lost a
# removed cell, are destroyed so the router builds them again.
set dirty [dict create]
foreach name $changed {
    foreach net_name [lindex [dict get $after $name] 3] { dict set dirty $net_name 1 }
}
foreach name $removed {
    foreach net_name [lindex [dict get $before $name] 3] { dict set dirty $net_name 1 }
}
set destroyed 0
foreach net_name [dict keys $dirty] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets destroyed"
global_route -end_incremental
if {![grt::have_routes]} {
    error "eco: no global route after the incremental route"
}

# The changed cells and their nets are listed for the reroute stage, which
# destroys their wires again when the router finds no access to a pin.
set list [open $reports/eco_changed.txt w]
puts $list "# cells added or resized: [llength $changed], removed: [llength $removed], nets rerouted: $destroyed"
foreach name $changed { puts $list "cell $name" }
foreach name [dict keys $dirty] { puts $list "net $name" }
close $list
report_corner_slack eco_placed
write_db $::env(STAGE_OUT)
