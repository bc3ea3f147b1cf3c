# ==============================================================================
# scan_shift.tcl
# Scan shift simulation of every chain in Icarus
# ==============================================================================
# tclsh scripts/scan_shift.tcl NETLIST CHAINS MODELS WORK

set project_root [file normalize [file join [file dirname [info script]] ..]]
set time_limit   [expr {[info exists ::env(SIM_TIMEOUT)] ? $::env(SIM_TIMEOUT) : "45m"}]

proc fail {detail} {
    puts [format "%-12s %-20s %s" FAIL "scan shift" $detail]
    exit 1
}

if {[llength $argv] != 4} {
    fail "usage: tclsh scan_shift.tcl NETLIST CHAINS MODELS WORK"
}
lassign $argv netlist chain_file cell_models work
foreach input [list $netlist $chain_file $cell_models] {
    if {![file readable $input]} { fail "missing input $input" }
}
foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} { fail "no $tool on the path" }
}
file mkdir $work

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------
# A header line per chain, then one line per flop in shift order. Positions
# may count from 0 or from 1 but must be consecutive.
set chains      [dict create]
set chain       -1
set line_number 0
set file [open $chain_file]
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^chain\s+(\d+)\s+length\s+(\d+)\s+scan_in\s+(\S+)\s+scan_out\s+(\S+)\s*$} $line -> chain length input output]} {
        if {[dict exists $chains $chain]} { fail "chain $chain listed twice (line $line_number)" }
        if {$input ne "scan_in\[$chain\]" || $output ne "scan_out\[$chain\]"} {
            fail "chain $chain runs from $input to $output (line $line_number)"
        }
        dict set chains $chain length $length
        dict set chains $chain flops {}
        set first_position ""
        continue
    }
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> index position instance]} {
        fail "unparsed line $line_number of [file tail $chain_file]: $line"
    }
    if {$index != $chain} { fail "flop line for chain $index under chain $chain (line $line_number)" }
    if {$first_position eq ""} {
        if {$position ni {0 1}} { fail "chain $chain starts at position $position (line $line_number)" }
        set first_position $position
    }
    set expected [expr {$first_position + [llength [dict get $chains $chain flops]]}]
    if {$position != $expected} { fail "chain $chain position $position where $expected was due (line $line_number)" }
    dict with chains $chain { lappend flops [string map {\\ {}} $instance] }
}
close $file

if {[lsort -integer [dict keys $chains]] ne [list 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15]} {
    fail "chains [lsort -integer [dict keys $chains]] listed, 0 to 15 expected"
}
set listed [dict create]
set longest 0
dict for {chain entry} $chains {
    set length [dict get $entry length]
    set flops  [dict get $entry flops]
    if {[llength $flops] != $length || $length == 0} {
        fail "chain $chain has length $length in its header and [llength $flops] flops listed"
    }
    foreach instance $flops {
        if {[dict exists $listed $instance]} { fail "$instance is listed twice" }
        dict set listed $instance $chain
    }
    set longest [expr {max($longest, $length)}]
}

# ------------------------------------------------------------------------------
# Scan flops of the netlist
# ------------------------------------------------------------------------------
# Every SDFH instance must be on a chain, and every chain entry must be one.
set scan_flops [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(} $line -> instance]} {
        dict set scan_flops [string map {\\ {}} $instance] 1
    }
}
close $file
set unchained {}
dict for {instance value} $scan_flops {
    if {![dict exists $listed $instance]} { lappend unchained $instance }
}
set unknown {}
dict for {instance chain} $listed {
    if {![dict exists $scan_flops $instance]} { lappend unknown $instance }
}
if {[llength $unchained] || [llength $unknown]} {
    fail "[llength $unchained] scan flops of the netlist on no chain [lrange $unchained 0 2],\
          [llength $unknown] chain entries not in the netlist [lrange $unknown 0 2]"
}

# ------------------------------------------------------------------------------
# Testbench header
# ------------------------------------------------------------------------------
set header [open $work/scan_chains.svh w]
puts $header "// Written by scripts/scan_shift.tcl from $chain_file"
puts $header "localparam int LONGEST = $longest;"
puts $header "localparam int FLOPS   = [dict size $listed];"
puts $header "\nfunction automatic int chain_length(input int chain);"
puts $header "    case (chain)"
dict for {chain entry} $chains {
    puts $header "        $chain: return [dict get $entry length];"
}
puts $header "        default: return 0;"
puts $header "    endcase"
puts $header "endfunction"
puts $header "\ntask automatic check_chain_flops;"
dict for {chain entry} $chains {
    set position 0
    foreach instance [dict get $entry flops] {
        puts $header "    check_flop($chain, $position, dut.\\$instance .QN);"
        incr position
    }
}
puts $header "endtask"
close $header

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------
set compile_log $work/compile.log
set status [catch {
    exec timeout $time_limit iverilog -g2012 -o $work/scan_shift.vvp -I $work \
        $project_root/scripts/scan_shift_tb.sv $netlist $cell_models >& $compile_log
} message]
if {$status} { fail "iverilog failed or timed out, see $compile_log" }

set run_log $work/scan_shift.log
set started [clock seconds]
set status [catch {
    exec timeout $time_limit vvp -n $work/scan_shift.vvp >& $run_log
} message]
set seconds [expr {[clock seconds] - $started}]

set file [open $run_log]
set output [read $file]
close $file
foreach line [split $output "\n"] {
    if {[regexp {^(chain |flops |chain \d+ position)} $line]} { puts $line }
}
if {$status} { fail "vvp stopped with an error or timed out after $seconds s, see $run_log" }
if {[regexp -line {^SCAN SHIFT PASS (.*)$} $output -> figure]} {
    puts [format "%-12s %-20s %s" PASS "scan shift" "$figure, $seconds s"]
    exit 0
}
if {[regexp -line {^SCAN SHIFT FAIL (.*)$} $output -> figure]} { fail $figure }
fail "no verdict line in $run_log"
