# ==============================================================================
# pdn.tcl
# Power grid: rails, straps and macro connections
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(STAGE_IN)

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M7 straps are the block's supply pins. The top's M8 and M9 grid lands on
# them, so the block draws nothing above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart, under the rule's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The core's M5 straps cross the macros and take their M4 supply stripes.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid macro -layers {M4 M5}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# M6 stays mostly free over the macros for the network's horizontal wires.
# pdngen has no per-layer keep-out, so M6 obstructions stand over the macros
# while it runs and are removed afterwards. The M5 straps at a macro's edge
# then end without an M6 via (PDN-0110), which is expected.
#
# With M6 kept out over the whole macro, the M5 straps there had no via
# upward (M5 and M7 both run north-south), each macro's current ran down M5
# to the first M6 strap below the macros, and the sign-off read 10.9% of
# static drop at the macros (flow_route_r10). The obstructions therefore
# stop short every 21.6 um and leave a 5.4 um gap, one core M6 strap pitch,
# so that one M6 strap pair crosses each macro every 21.6 um (about 3% of M6
# over the macros) and joins its M5 straps to the M7 straps above.
set block     [ord::get_db_block]
set m6        [[ord::get_db_tech] findLayer M6]
set dbu       [$block getDbUnitsPerMicron]
set band      [expr {round(21.6 * $dbu)}]
set gap       [expr {round(5.4 * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $band} {
        set top [expr {min($y + $band - $gap, [$box yMax])}]
        lappend keep_outs [odb::dbObstruction_create $block $m6 [$box xMin] $y [$box xMax] $top]
    }
}

suppress_message PDN 110
pdngen

foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
}

# Connectivity is checked after global placement (place_checks.tcl).
write_db $::env(STAGE_OUT)
