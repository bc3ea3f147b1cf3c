# ==============================================================================
# picture.tcl
# Instance boxes of the placed design for the picture
# ==============================================================================
# openroad's save_image fails without a display here (GUI-0078), so KLayout
# draws the picture (picture.py) from the boxes written below.

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(STAGE_OUT) w]

set die [$block getDieArea]
puts $out "die,[expr {[$die xMin] / double($dbu)}],[expr {[$die yMin] / double($dbu)}],[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE"} {
        set kind cell
    } else {
        continue
    }
    set box [$inst getBBox]
    puts $out "$kind,[expr {[$box xMin] / double($dbu)}],[expr {[$box yMin] / double($dbu)}],[expr {[$box xMax] / double($dbu)}],[expr {[$box yMax] / double($dbu)}],[$inst getName]"
}
close $out
