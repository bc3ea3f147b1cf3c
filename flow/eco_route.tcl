# ==============================================================================
# eco_route.tcl
# Detailed route of the nets that the ECO stage changed
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
set ::clock_tree_built 1
open_stage_corners

set block   [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports

# The ECO stage lists what it changed. With nothing changed, its database is
# the routed one and is passed on.
set file [open $reports/eco_changed.txt]
set header [gets $file]
close $file
if {![regexp {cells added or resized: (\d+), removed: (\d+)} $header -> added removed]} {
    error "eco_route: cannot read $reports/eco_changed.txt"
}
if {$added == 0 && $removed == 0} {
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
    puts "eco_route: the ECO changed nothing, database passed on"
    exit
}
if {![grt::have_routes]} {
    error "eco_route: the input database has no global route"
}

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------
# A reroute on a routed block can stop with DRT-1231 (a pin without an access
# point) on nets that repair never touched. The router's messages are kept
# in a file (tee), the nets of the pins that they name have their wires
# destroyed as well, and the route runs again on the kept guides, up to
# three times. A DRT-1231 that names no pin stops the stage: destroying
# every wire would be a whole new route.
file delete -force $reports/eco_drc.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list -droute_end_iter 64 \
    -output_drc $reports/eco_drc.rpt -verbose 1]
set attempt 1
while {1} {
    set route_log $reports/eco_route_attempt$attempt.log
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    if {![string match "*DRT-1231*" $message] || $attempt >= 3} {
        error $message
    }
    set file [open $route_log]
    set text [read $file]
    close $file
    set named [dict create]
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_route: DRT-1231 names pin $pin_name, which is not in the database"
        }
        dict set named [[$iterm getNet] getName] [$iterm getNet]
    }
    if {[dict size $named] == 0} {
        error "eco_route: DRT-1231 without a pin name in $route_log"
    }
    puts "eco_route: DRT-1231 on attempt $attempt, rerouting [dict size $named] nets: [dict keys $named]"
    dict for {net_name net} $named {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr attempt
}

# The router writes the marker file even when it is empty.
if {![file exists $reports/eco_drc.rpt]} {
    error "eco_route: the router wrote no marker file $reports/eco_drc.rpt"
}
set markers 0
set file [open $reports/eco_drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $file
puts "eco_route: $markers DRC markers after the reroute"
check_antennas -report_file $reports/antenna_eco_route.txt

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------
# The database is written before extraction, which drops the router's patches.
trace_scan_chains 16
write_db $::env(STAGE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $flow_build/5_4_eco_route.spef
foreach scene [sta::get_scenes *] {
    read_spef -corner $scene $flow_build/5_4_eco_route.spef
}
report_corner_slack eco_route
