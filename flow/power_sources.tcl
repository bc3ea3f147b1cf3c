# ==============================================================================
# power_sources.tcl
# Supply feed points for sign-off's drop analysis
# ==============================================================================
# Prints the [power] sources of signoff/skipper_rsu.toml. The compute unit's
# M8 straps land on the block's M7 straps, so one point is taken on every M7
# strap of a net at each assumed M8 crossing, 20 um apart along the strap.

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch 20.0

foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
            set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bottom [expr {double([$box yMin]) / $dbu}]
            set top    [expr {double([$box yMax]) / $dbu}]
            for {set y [expr {$pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
                if {$y > $bottom} {
                    lappend points [format {["M7", %.3f, %.1f]} $x $y]
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "power_sources: no M7 strap on $name"
    }
    puts "sources.$name = \["
    for {set i 0} {$i < [llength $points]} {incr i 4} {
        puts "    [join [lrange $points $i [expr {$i + 3}]] {, }],"
    }
    puts "\]"
}
