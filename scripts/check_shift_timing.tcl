# ==============================================================================
# check_shift_timing.tcl
# Shift mode reach of registers and scan_en
# ==============================================================================
# Run as openroad -exit -no_init scripts/check_shift_timing.tcl with
# PROJECT_ROOT, FLOW_HOME, FLOW_BUILD, FLOW_THREADS and SHIFT_DB set. Only the
# shift mode files are read, in a session of their own. Every item prints
# PASS or FAIL, and a FAIL stops the script with an error. Slack is reported,
# not judged.

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl

set failures 0

proc verdict {ok name detail} {
    global failures
    puts [format "%-6s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

if {![info exists ::env(SHIFT_DB)] || ![file exists $::env(SHIFT_DB)]} {
    error "check_shift_timing: SHIFT_DB must name an existing database"
}
read_db $::env(SHIFT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "check_shift_timing: $::env(SHIFT_DB) holds no block"
}

read_shift_sdc
set_flow_rc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register endpoints
# ------------------------------------------------------------------------------
set report [capture_output {
    check_setup -verbose -unconstrained_endpoints
}]
set unconstrained {}
foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
    lappend unconstrained $line
}
set shown [lrange $unconstrained 0 4]
verdict [expr {[llength $unconstrained] == 0}] "endpoints" \
    "[llength $unconstrained] unconstrained endpoints in shift mode [expr {$shown eq {} ? {} : "(first: [join $shown {, }])"}]"

# ------------------------------------------------------------------------------
# Scan enable pins
# ------------------------------------------------------------------------------
# The SE pin of every scan flop and every clock gate.
set flop_pins {}
set gate_pins {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match SDF* $master]} {
        set kind flop_pins
    } elseif {[string match ICG* $master]} {
        set kind gate_pins
    } else {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            lappend $kind $pin
        }
    }
}
verdict [expr {[llength $flop_pins] > 0 && [llength $gate_pins] > 0}] "enable pins" \
    "[llength $flop_pins] scan flop and [llength $gate_pins] clock gate SE pins"

# Each pin must see an arrival from the port in both checks. OpenSTA gives
# an untimed pin an infinite slack.
set untimed {}
set worst_setup 1e30
set worst_hold  1e30
foreach pin [concat $flop_pins $gate_pins] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]
        || abs($setup) >= 1e20 || abs($hold) >= 1e20} {
        lappend untimed [get_full_name $pin]
        continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
}
verdict [expr {[llength $untimed] == 0}] "enable timed" \
    "[llength $untimed] SE pins without a setup and hold slack [expr {$untimed eq {} ? {} : "(first: [join [lrange $untimed 0 4] {, }])"}]"

set starts {}
foreach pin [get_fanin -to [concat $flop_pins $gate_pins] -startpoints_only] {
    lappend starts [get_full_name $pin]
}
verdict [expr {$starts eq {scan_en}}] "enable source" \
    "SE pins reach back to [expr {$starts eq {} ? {nothing} : [join [lsort $starts] {, }]}]"

if {$untimed eq {}} {
    puts [format "       worst slack from scan_en: setup %.1f ps, hold %.1f ps (not judged here)" $worst_setup $worst_hold]
}

if {$failures} {
    error "check_shift_timing: $failures items failed"
}
puts "check_shift_timing: every item passes"
