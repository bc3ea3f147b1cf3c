# ==============================================================================
# place_checks.tcl
# Constraint, macro and supply checks after global placement
# ==============================================================================
# Any failure stops with an error, so the make target fails. The SDC itself
# is checked while it is read (read_flow_sdc in setup.tcl).

source $::env(PROJECT_ROOT)/flow/setup.tcl
open_stage

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set report [capture_output {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
puts -nonewline $report
if {[string trim $report] ne ""} {
    lappend failures "check_setup reports unconstrained endpoints, unclocked registers, loops or clock faults"
}

# Until the chains are stitched, only the scan ports and the clock may lack
# a port delay.
set report [capture_output {
    check_setup -verbose -no_input_delay -no_output_delay
}]
foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ (input|output) ports? missing set_(input|output)_delay\.$} $line]} continue
    if {[regexp {^(scan_(in|out)\[\d+\]|clk)$} $line]} continue
    lappend failures "port without a delay: $line"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Inside the core, on the site and row grid, fixed, and clear of each other.
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend failures "macro $name is off the site and row grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} {
    lappend failures "[llength $macros] macros found, 8 expected"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Only the grid and the fixed cells (macros, taps, end caps) are judged here.
# Cells that global placement left off the rows cannot reach a rail yet, and
# detailed placement checks those.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
        lappend failures "supply $net is not connected throughout"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    foreach failure $failures {
        puts "place_checks: FAIL $failure"
    }
    error "place_checks: [llength $failures] failures"
}

set file [open $::env(STAGE_OUT) w]
puts $file "place_checks: constraints, 8 macros and the VDD and VSS grid pass"
close $file
puts "place_checks: constraints, 8 macros and the VDD and VSS grid pass"
