# ==============================================================================
# detail_route.tcl
# Detailed routing on the global route guides
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
set ::clock_tree_built 1
# FLOW_DRT_END_ITER (flow.mk) is the last iteration: 64 lets the router end
# by itself, 0 stops it after the first iteration for a first, dirty route.
# The input is the global route, or with FLOW_DRT_RESUME a snapshot of an
# earlier route of it, whose wires the router then keeps and repairs.
# -1 routes nothing: the stage takes the snapshot's wires as they are
# (flow.mk allows -1 only with FLOW_DRT_RESUME). Their markers are not
# counted here: the router's own checker (drt::check_drc) over the whole die
# held 46 GB after ten minutes on two threads and was stopped. The count of
# the snapshot's iteration is in the log of the route that wrote it, and the
# sign-off's routing check counts the markers of the final database.
if {![info exists ::env(FLOW_DRT_END_ITER)] || ![string is integer -strict $::env(FLOW_DRT_END_ITER)]
    || $::env(FLOW_DRT_END_ITER) < -1} {
    error "detail_route: FLOW_DRT_END_ITER is missing, not an integer or below -1"
}
open_stage

set reports $flow_build/reports
file mkdir $reports

if {![grt::have_routes]} {
    error "detail_route: the input database has no global route"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
file delete -force $reports/detail_route_drc.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
# FLOW_DRT_SNAPSHOTS (flow.mk), when not empty, is a folder where the router
# writes its database after every iteration (drt_iterN.odb), so that a route
# that a session cannot finish leaves its last iteration behind. The
# snapshots do not change the route.
if {[info exists ::env(FLOW_DRT_SNAPSHOTS)] && $::env(FLOW_DRT_SNAPSHOTS) ne ""} {
    file mkdir $::env(FLOW_DRT_SNAPSHOTS)
    detailed_route_debug -snapshot_dir $::env(FLOW_DRT_SNAPSHOTS)
    set_debug_level DRT snapshot 1
}
set route_args [list -droute_end_iter $::env(FLOW_DRT_END_ITER) \
    -output_drc $reports/detail_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1]

# A route taken up again from a snapshot (FLOW_DRT_RESUME in flow.mk) works
# incrementally on the wires it finds: its first three iterations rip up
# only what they must, and a worker that meets a routed pin none of whose
# access points lies inside its box stops the router with DRT-1231 (a pin
# without an access point). The resumed route of flow_cts_r14 met it on the
# SE pins of three scan flops, one per attempt: 10 and 40% into the first
# pass and 90% into the second. The router's messages are kept in a file
# (tee); the nets of the pins
# that they name lose their wires and the route runs again, up to eight
# times. A DRT-1231 that names no pin stops the stage.
# FLOW_DRT_RIPUP_TERMS (flow.mk) names cell terminals (SE, for one): every
# signal net on a pin of that name loses its wires before the first attempt,
# so that the router builds those nets anew from their guides. The three
# DRT-1231 stops of the resumed route of flow_cts_r14 were all on SE pins of
# scan flops (5% of the block's pins), so the scan enable nets as read back
# from a snapshot are the suspects; a resumed route can leave them to be
# routed afresh rather than meet them one attempt at a time.
set block [ord::get_db_block]
if {[info exists ::env(FLOW_DRT_RIPUP_TERMS)] && [string trim $::env(FLOW_DRT_RIPUP_TERMS)] ne ""} {
    set terms $::env(FLOW_DRT_RIPUP_TERMS)
    set ripped [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $terms} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set ripped [$net getName] $net
        }
    }
    if {[dict size $ripped] == 0} {
        error "detail_route: FLOW_DRT_RIPUP_TERMS ($terms) names no terminal with a signal net"
    }
    set destroyed 0
    dict for {net_name net} $ripped {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "detail_route: FLOW_DRT_RIPUP_TERMS ($terms): wires of $destroyed of [dict size $ripped] nets destroyed before the route"
}
set attempt 1
while {$::env(FLOW_DRT_END_ITER) >= 0} {
    set route_log $reports/detail_route_attempt$attempt.log
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    if {![string match "*DRT-1231*" $message] || $attempt >= 8} {
        error $message
    }
    set file [open $route_log]
    set text [read $file]
    close $file
    set named [dict create]
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "detail_route: DRT-1231 names pin $pin_name, which is not in the database"
        }
        dict set named [[$iterm getNet] getName] [$iterm getNet]
    }
    if {[dict size $named] == 0} {
        error "detail_route: DRT-1231 without a pin name in $route_log"
    }
    puts "detail_route: DRT-1231 on attempt $attempt, rerouting [dict size $named] nets: [dict keys $named]"
    dict for {net_name net} $named {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr attempt
}

# ------------------------------------------------------------------------------
# Markers and antennas
# ------------------------------------------------------------------------------
# The router writes the marker file even when it is empty, so a missing file
# stops the stage rather than reading as no markers.
if {$::env(FLOW_DRT_END_ITER) == -1} {
    set count [open $reports/detail_route_markers.txt w]
    puts $count "detail_route: markers not counted; the route is the snapshot $::env(STAGE_IN), taken as it is (FLOW_DRT_END_ITER -1)"
    close $count
    puts "detail_route: FLOW_DRT_END_ITER -1, the wires of $::env(STAGE_IN) are taken as the route; markers not counted"
} else {
    if {![file exists $reports/detail_route_drc.rpt]} {
        error "detail_route: the router wrote no marker file $reports/detail_route_drc.rpt"
    }
    set markers 0
    set file [open $reports/detail_route_drc.rpt]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $file
    set count [open $reports/detail_route_markers.txt w]
    puts $count "detail_route: $markers DRC markers after the last iteration"
    close $count
    puts "detail_route: $markers DRC markers after the last iteration"
}

check_antennas -report_file $reports/antenna_detail_route.txt

write_db $::env(STAGE_OUT)
