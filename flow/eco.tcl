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

# Hold in two passes, as in the tree stage: the first keeps setup, so its
# buffers go to the branch that needs them rather than the path's start.
repair_timing -hold -hold_margin 5
repair_timing -hold -hold_margin 5 -allow_setup_violations
read_shift_sdc
unset_case_analysis [get_ports scan_en]

# Far scan enable pins
# The clock gates that the tree stage moves or clones keep the scan_en
# buffer that scan stitching chose for them, up to 218 um away (1.118 ns of
# slew at SS on route_r14s). repair_design sees those nets over the limit
# on the extracted wires but places its buffers on a Steiner estimate with
# less than half of their resistance, and on route_r14s it added two
# buffers for 325 nets. Each pin more than 40 um from its driver therefore
# moves to the nearest scan_en buffer, if that one is at least 20 um
# nearer, and both nets are routed again.
proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_buffers {}
set scan_pins    {}
set pending      [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend scan_buffers [list $output {*}[instance_center $inst]]
            lappend pending $output
        } else {
            lappend scan_pins $iterm
        }
    }
}

set dbu          [$block getDbUnitsPerMicron]
set far_limit    [expr {40 * $dbu}]
set gain_limit   [expr {20 * $dbu}]
set rewired_nets [dict create]
set rewired_pins 0
foreach iterm $scan_pins {
    set net    [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} continue
    lassign [instance_center [$iterm getInst]] x y
    lassign [instance_center $driver] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $far_limit} continue

    set nearest          NULL
    set nearest_distance $distance
    foreach buffer $scan_buffers {
        lassign $buffer output buffer_x buffer_y
        set candidate [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$candidate < $nearest_distance} {
            set nearest          $output
            set nearest_distance $candidate
        }
    }
    if {$nearest eq "NULL" || $distance - $nearest_distance < $gain_limit} continue

    $iterm disconnect
    $iterm connect $nearest
    dict set rewired_nets [$net getName] 1
    dict set rewired_nets [$nearest getName] 1
    incr rewired_pins
}

# The extracted wires of the rewired nets no longer fit their pins, so they
# get an estimate until the reroute. The estimate crashed (signal 11) in a
# session where no repair had run before it.
foreach name [dict keys $rewired_nets] {
    est::estimate_parasitic_net [get_nets $name]
}
puts "eco: $rewired_pins SE pins moved to a nearer scan_en buffer, [dict size $rewired_nets] nets rewired"

# Repair in shift
# The case on scan_en in func hides the net from repair_design, so it is
# repaired here with the case lifted.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5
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

if {[llength $changed] == 0 && [llength $removed] == 0 && [dict size $rewired_nets] == 0} {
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
foreach net_name [dict keys $rewired_nets] {
    dict set dirty $net_name 1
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
