# ==============================================================================
# macros.tcl
# Places the eight banks above their lanes
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------
# The bank number is the first number after "bank" in the instance name.
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![regexp {bank\D*?(\d+)} $name -> bank]} {
        error "macros: no bank number in $name"
    }
    if {[dict exists $banks $bank]} {
        error "macros: bank $bank found twice ([dict get $banks $bank] and $name)"
    }
    dict set banks $bank $inst
}
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $banks $bank]} {
        error "macros: bank $bank not found"
    }
}

# ------------------------------------------------------------------------------
# Lane slices
# ------------------------------------------------------------------------------
# A lane slice runs from its req_data[32i] pin to its rsp_mask[i] pin.
proc pin_x {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each pair faces a 10 um channel over the boundary of lanes 8p+3 and 8p+4.
# The even bank is mirrored, so its pins face the channel. Macros stand on
# the site grid in x and on a 2.16 um grid in y, where rows and M4 tracks
# meet, as high as the core allows.
set macro_width  [[[dict get $banks 0] getMaster] getWidth]
set macro_height [[[dict get $banks 0] getMaster] getHeight]
set channel      [expr {round(10.0 * $dbu)}]
set site_width   [expr {round(0.054 * $dbu)}]
set y_grid       [expr {round(2.16 * $dbu)}]

set y [expr {(([$core yMax] - $macro_height) / $y_grid) * $y_grid}]
for {set pair 0} {$pair < 4} {incr pair} {
    set west_lane [expr {8 * $pair + 3}]
    set east_lane [expr {8 * $pair + 4}]
    set middle [expr {([pin_x $block rsp_mask\[$west_lane\]] + [pin_x $block req_data\[[expr {32 * $east_lane}]\]]) / 2}]

    foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] orientation {MY R0} {
        if {$orientation eq "MY"} {
            set x [expr {$middle - $channel / 2 - $macro_width}]
        } else {
            set x [expr {$middle + $channel / 2}]
        }
        set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
        set inst [dict get $banks $bank]
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "macros: bank %d %-2s at (%.3f, %.3f) %s" $bank $orientation \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
    }
}

write_db $::env(STAGE_OUT)
