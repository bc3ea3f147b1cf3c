# ==============================================================================
# cts_tree.tcl
# Clock tree, gated branch balance, macro clock offset and scan order by leaf
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
open_stage_corners

set block   [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------
# Each macro has its own gate on clk. The gates leave clk while the tree is
# built, so the builder neither pads nor balances them. Each one is then hung
# on the ungated tree net of its bank's entry gate and placed at the macro's
# clock pin, and the offset below sets how far the macro clock leads.
set macros      [dict create]
set macro_gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {g_bank\\\[(\d+)\\\]} [$inst getName] -> bank]} {
        error "cts: no bank number in [$inst getName]"
    }
    set gate NULL
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock of [$inst getName] does not come from a clock gate"
    }
    dict set macros $bank $inst
    dict set macro_gates $bank $gate
    [$gate findITerm CLK] disconnect
}
if {[dict size $macro_gates] != 8} {
    error "cts: [dict size $macro_gates] macro clock gates found, 8 expected"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The builder finds no layout for its dummy loads in a session with two
# scenes (CTS-0118), so it balances without them.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets

dict for {bank gate} $macro_gates {
    set entry_gate [$block findInst "g_bank\\\[$bank\\\].u_bank.u_gate_entry.u_icg"]
    if {$entry_gate eq "NULL"} {
        error "cts: no entry gate in bank $bank"
    }
    [$gate findITerm CLK] connect [[$entry_gate findITerm CLK] getNet]
    set pin_box [[[dict get $macros $bank] findITerm clk] getBBox]
    $gate setLocation [$pin_box xMin] [$pin_box yMin]
    $gate setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Leaf split
# ------------------------------------------------------------------------------
# The builder clusters a net's registers by location only above about 200
# sinks. The slice gates drive 156 to 184 registers each, spread over a band
# up to 160 um wide, so their H-trees end in 16 leaf buffers whose loads are
# shared out by count and often lie far from their loads: leaf nets 60 to
# 135 um wide, and 602 of 33,498 clock pins over 60 ps at TT on the tree's
# estimate (worst 219 ps, flow_cts_r16). The loads of each buffer-driven
# clock net that ends at clock pins (register and gate CLK pins, beside any
# buffer inputs) are cut in two at the median of their longer side until
# every part fits in leaf_span by leaf_span. The part nearest the buffer
# stays on it, and the buffer moves to that part's centre if it lies more
# than half a span away; each other part gets a copy of the buffer at its
# centre, fed from the buffer's input net, so that the level count, and
# with it the latency, stays that of the tree. The macro clock gates keep
# their nets, since their offset is set below.
set leaf_span 30.0

proc sink_parts {sinks span} {
    # sinks: list of {iterm x y}; returns a list of lists of sinks
    set xs {}; set ys {}
    foreach s $sinks { lappend xs [lindex $s 1]; lappend ys [lindex $s 2] }
    set xs [lsort -real $xs]; set ys [lsort -real $ys]
    set w [expr {[lindex $xs end] - [lindex $xs 0]}]
    set h [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {($w <= $span && $h <= $span) || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$w >= $h ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_parts [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [sink_parts [lrange $sorted $half end] $span]]
}

set dbu [$block getDbUnitsPerMicron]
set macro_gate_names [dict create]
dict for {bank gate} $macro_gates { dict set macro_gate_names [$gate getName] 1 }
set split_nets 0
set split_buffers 0
set moved_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver NULL
    set sinks {}
    set leaf 1
    set clock_pins 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $macro_gate_names [[$iterm getInst] getName]]} { set leaf 0; break }
        if {$pin eq "CLK" && ![$master isBlock]} {
            incr clock_pins
        } elseif {!([string match BUF* [$master getName]] && $pin eq "A")} {
            set leaf 0
            break
        }
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {!$leaf || !$clock_pins || $driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set parts [sink_parts $sinks $leaf_span]
    set input [[$buffer findITerm A] getNet]
    set origin [$buffer getLocation]
    set bx [expr {double([lindex $origin 0]) / $dbu}]
    set by [expr {double([lindex $origin 1]) / $dbu}]
    # the part whose centre lies nearest the buffer keeps it
    set keep 0
    set best 1e30
    set centres {}
    for {set k 0} {$k < [llength $parts]} {incr k} {
        set cx 0.0; set cy 0.0
        foreach s [lindex $parts $k] { set cx [expr {$cx + [lindex $s 1]}]; set cy [expr {$cy + [lindex $s 2]}] }
        set n [llength [lindex $parts $k]]
        set cx [expr {$cx / $n}]; set cy [expr {$cy / $n}]
        lappend centres [list $cx $cy]
        set d [expr {abs($cx - $bx) + abs($cy - $by)}]
        if {$d < $best} { set best $d; set keep $k }
    }
    # the buffer goes to the centre of its part, if it lies farther off
    lassign [lindex $centres $keep] cx cy
    if {$best > $leaf_span / 2.0} {
        $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr moved_buffers
    }
    if {[llength $parts] > 1} { incr split_nets }
    for {set k 0} {$k < [llength $parts]} {incr k} {
        if {$k == $keep} continue
        set name "clksplit_${split_buffers}_[$buffer getName]"
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set copy_net [odb::dbNet_create $block "clksplit_net_${split_buffers}"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        lassign [lindex $centres $k] cx cy
        $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $copy setPlacementStatus PLACED
        foreach s [lindex $parts $k] {
            set iterm [lindex $s 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        incr split_buffers
    }
}
global_connect
puts "cts_tree: leaf split: $split_nets clock nets over $leaf_span um cut, $split_buffers buffers added, $moved_buffers buffers moved to their loads"

# ------------------------------------------------------------------------------
# Propagated clock
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
port_reference_parasitics
read_func_sdc
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_corner_slack cts_tree

# ------------------------------------------------------------------------------
# Gated branch balance
# ------------------------------------------------------------------------------
# The builder's own latency balance stacks up to ten delaybuf cells in front of
# the small gates and overshoots, so the gated branches' mean arrivals end up
# 130 ps apart at SS (flow_cts_r6). That cost 25,000 hold buffers and the
# setup slack of the gate enables. Each late gate loses delaybuf cells from
# the single-load chain just above its clock pin, and each early gate gets
# BUFx2 delays, until its registers' mean arrival is within 15 ps of the
# median over all gated registers. The macro gates keep their own offset.
proc gated_sinks {gate} {
    set sinks   {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Delay buffers of the builder that drive nothing but the next cell up to
# the gate, nearest the gate first.
proc delay_chain {gate} {
    set chain {}
    set iterm [$gate findITerm CLK]
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} break
        lappend chain $driver
        set iterm [$driver findITerm A]
    }
    return $chain
}

# Moves the loads of a buffer to its input net and deletes it.
proc bypass_buffer {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set register_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact [dict values $macro_gates] $inst] >= 0} continue
    lappend register_gates $inst
}

set added   0
set removed 0
for {set round 0} {$round < 4} {incr round} {
    set means     [dict create]
    set arrivals  {}
    foreach gate $register_gates {
        set gate_arrivals {}
        foreach pin [gated_sinks $gate] {
            lappend gate_arrivals [get_property $pin arrival_max_rise]
        }
        if {[llength $gate_arrivals] == 0} continue
        dict set means $gate [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
        lappend arrivals {*}$gate_arrivals
    }
    set arrivals [lsort -real $arrivals]
    set target   [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "cts: round %d, gated registers %.1f to %.1f ps, median %.1f ps" \
        $round [lindex $arrivals 0] [lindex $arrivals end] $target]

    set changes 0
    set early   {}
    dict for {gate mean} $means {
        set offset [expr {$target - $mean}]
        if {abs($offset) <= 15} continue
        if {$offset < 0} {
            set chain [delay_chain $gate]
            set count [expr {min([llength $chain], int(-$offset / 28.0 + 0.5))}]
            for {set i 0} {$i < $count} {incr i} {
                bypass_buffer [lindex $chain $i]
                incr removed
                incr changes
            }
        } else {
            lappend early $gate $offset
        }
    }

    # The bypass edits the database behind the estimator's back, and an
    # insert_buffer in the same state stopped with EST-0104 (inconsistent
    # parasitics state), so the estimate is made again in between.
    if {$changes > 0} {
        estimate_parasitics -placement
    }
    foreach {gate offset} $early {
        set count [expr {int($offset / 20.0 + 0.25)}]
        lassign [$gate getLocation] x y
        set gate_name [string map {\\ {}} [$gate getName]]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $gate_name/CLK] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name gate_clock_delay_$added -net_name gate_clock_$added
            incr added
            incr changes
        }
    }
    puts "cts: round $round, $changes changes, $added gate delays added and $removed delaybuf cells removed so far"
    if {$changes == 0} break
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_corner_slack cts_balanced

# ------------------------------------------------------------------------------
# Macro clock offset
# ------------------------------------------------------------------------------
# A BUFx4 drives each macro clock pin, whose load is too large for the x1
# gate. Then BUFx2 delays go in front of the gate until the macro leads the
# mean late arrival of the registers that drive its inputs by at most 80 ps
# at SS. That covers the 50 ps hold and costs the write and address paths no
# more setup than needed.
proc clock_arrival {scene pin} {
    set text [capture_output {report_arrival -scene $scene -digits 2 $pin}]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at [get_full_name $pin] ($text)"
    }
    return [list $early $late]
}

dict for {bank macro} $macros {
    set name [string map {\\ {}} [$macro getName]]
    lassign [[dict get $macro_gates $bank] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/clk] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name macro_clock_driver_$bank -net_name macro_clock_$bank
}
estimate_parasitics -placement

set launch_mean [dict create]
dict for {bank macro} $macros {
    set name    [string map {\\ {}} [$macro getName]]
    set inputs  [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set lates   {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} {
            lappend lates [lindex [clock_arrival slow $clock_pin] 1]
        }
    }
    if {[llength $lates] == 0} {
        error "cts: no register drives the inputs of $name"
    }
    dict set launch_mean $bank [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
}

for {set round 0} {$round < 12} {incr round} {
    set added 0
    dict for {bank macro} $macros {
        set name  [string map {\\ {}} [$macro getName]]
        set lead  [expr {[dict get $launch_mean $bank] - [lindex [clock_arrival slow [get_pins $name/clk]] 1]}]
        puts [format "cts: bank %d macro clock leads its launch registers by %.1f ps" $bank $lead]
        if {$lead <= 80} continue

        # About 25 ps a buffer at SS, so the first rounds add several.
        set gate [dict get $macro_gates $bank]
        lassign [$gate getLocation] x y
        set count [expr {max(1, int(($lead - 60) / 25))}]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
                -load_pins [get_pins [string map {\\ {}} [$gate getName]]/CLK] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name macro_clock_delay_${bank}_${round}_$i -net_name macro_gate_clock_${bank}_${round}_$i
        }
        incr added
    }
    if {$added == 0} break
    estimate_parasitics -placement
}
detailed_placement

# ------------------------------------------------------------------------------
# Scan order by clock leaf
# ------------------------------------------------------------------------------
# A scan hop is QN straight into SI: about 30 ps at FF against a 12 ps hold
# time and 8 ps of uncertainty, so it holds with about 10 ps to spare. The
# 5% derates act on the clock paths below the last buffer that launch and
# capture share. Between registers on two leaves of the tree that is most of
# the tree, and the derate takes more than the 10 ps. The location order of
# the scan stitch crosses leaves on most hops, and hold repair put buffers on
# about 10,000 hops in each mode (flow_cts_r13, section 5). Each chain now
# takes all its flops on one clock net together, in their order, where it
# first reaches that net. The first and last flop of each chain keep their
# places, next to the scan pins. Chains keep their flops and lengths.
set old_si_nets {}
set reordered [dict create]
set hops_before 0
set hops_after  0
dict for {k names} [trace_scan_chains 16] {
    set groups [dict create]
    set previous_net ""
    foreach name $names {
        set net_id [[[[$block findInst $name] findITerm CLK] getNet] getId]
        if {$previous_net ne "" && $net_id != $previous_net} { incr hops_before }
        set previous_net $net_id
    }
    foreach name [lrange $names 1 end-1] {
        set inst [$block findInst $name]
        dict lappend groups [[[$inst findITerm CLK] getNet] getId] $inst
    }
    set order [list [$block findInst [lindex $names 0]]]
    dict for {net_id members} $groups {
        lappend order {*}$members
    }
    lappend order [$block findInst [lindex $names end]]
    if {[llength $order] != [llength $names]} {
        error "cts_tree: chain $k has [llength $names] flops, [llength $order] after the reorder"
    }
    dict set reordered $k $order
}

dict for {k order} $reordered {
    set previous [[[lindex $order 0] findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous} {
            lappend old_si_nets [$si getNet]
            $si disconnect
            $si connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
}

# Buffers on the old hops that now drive nothing go.
set dropped 0
set pending [lsort -unique $old_si_nets]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    if {$input ne "NULL"} { lappend pending $input }
}

set listing [open $flow_build/scan_chains.txt w]
dict for {k names} [trace_scan_chains 16] {
    puts $listing "chain $k length [llength $names] scan_in scan_in\[$k\] scan_out scan_out\[$k\]"
    set position 0
    set previous_net ""
    foreach name $names {
        puts $listing "$k $position [string map {\\ {}} $name]"
        set net_id [[[[$block findInst $name] findITerm CLK] getNet] getId]
        if {$previous_net ne "" && $net_id != $previous_net} { incr hops_after }
        set previous_net $net_id
        incr position
    }
}
close $listing
puts "cts_tree: scan hops between clock nets $hops_before before, $hops_after after the reorder; $dropped chain buffers dropped"
set hops [open $reports/cts_scan_hops.txt w]
puts $hops "scan hops between clock nets: $hops_before in the stitch order, $hops_after by clock leaf; $dropped chain buffers dropped"
close $hops

detailed_placement
estimate_parasitics -placement
report_corner_slack cts_tree_done
write_db $::env(STAGE_OUT)
