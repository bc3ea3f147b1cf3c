# ==============================================================================
# final.tcl
# Filler cells, supply connection and final views
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
set ::clock_tree_built 1
open_stage

set block   [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# The platform's fill list, decap included, in both flavours.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Scan chains against the stitched list
# ------------------------------------------------------------------------------
set traced [trace_scan_chains 16]
set listed [dict create]
set file [open $flow_build/scan_chains.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> k position name]} {
        dict lappend listed $k $name
    }
}
close $file
dict for {k names} $traced {
    set plain {}
    foreach name $names { lappend plain [string map {\\ {}} $name] }
    if {![dict exists $listed $k] || [dict get $listed $k] ne $plain} {
        error "final: chain $k differs from scan_chains.txt"
    }
}

# ------------------------------------------------------------------------------
# Cells and Vt mix
# ------------------------------------------------------------------------------
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set summary [open $reports/final_cells.txt w]
puts $summary [format "%-38s %d" "standard cells (no fill, decap or tap)" $cells]
puts $summary [format "%-38s %.1f%%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $summary
report_design_area

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Fill, decap and tap cells have no signal pin and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend physical_only [$master getName] }
    }
}
set base [file rootname $::env(STAGE_OUT)]
write_verilog -remove_cells $physical_only $base.v
write_def $base.def
write_db $::env(STAGE_OUT)
