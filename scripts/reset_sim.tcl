# ==============================================================================
# reset_sim.tcl
# Four-state reset simulation of a netlist in Icarus
# ==============================================================================
# tclsh scripts/reset_sim.tcl NETLIST MODELS WORK

set project_root [file normalize [file join [file dirname [info script]] ..]]
set time_limit   [expr {[info exists ::env(SIM_TIMEOUT)] ? $::env(SIM_TIMEOUT) : "45m"}]

proc fail {detail} {
    puts [format "%-12s %-20s %s" FAIL "reset simulation" $detail]
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: tclsh reset_sim.tcl NETLIST MODELS WORK"
}
lassign $argv netlist cell_models work
foreach input [list $netlist $cell_models] {
    if {![file readable $input]} { fail "missing input $input" }
}
foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} { fail "no $tool on the path" }
}
file mkdir $work

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------
# The RTL does not compile in Icarus 13, which rejects a part select of a
# function result in rsu_permute_ctrl, so the check runs on a netlist.
set compile_log $work/compile.log
set status [catch {
    exec timeout $time_limit iverilog -g2012 -s reset_sim_tb -o $work/reset_sim.vvp \
        $project_root/scripts/reset_sim_tb.sv $netlist $cell_models >& $compile_log
} message]
if {$status} { fail "iverilog failed or timed out, see $compile_log" }

set run_log $work/reset_sim.log
set started [clock seconds]
set status [catch {
    exec timeout $time_limit vvp -n $work/reset_sim.vvp >& $run_log
} message]
set seconds [expr {[clock seconds] - $started}]

set file [open $run_log]
set output [read $file]
close $file
foreach line [split $output "\n"] {
    if {[regexp {^(reset|run) edge } $line]} { puts $line }
}
if {$status} { fail "vvp stopped with an error or timed out after $seconds s, see $run_log" }
if {[regexp -line {^RESET SIM PASS (.*)$} $output -> figure]} {
    puts [format "%-12s %-20s %s" PASS "reset simulation" "$figure, [file tail $netlist], $seconds s"]
    exit 0
}
if {[regexp -line {^RESET SIM FAIL (.*)$} $output -> figure]} { fail "$figure, [file tail $netlist]" }
fail "no verdict line in $run_log"
