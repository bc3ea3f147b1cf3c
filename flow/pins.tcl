# ==============================================================================
# pins.tcl
# Places every port from the pin-order file
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(STAGE_IN)

# Pins snap half their depth inside the die, which is expected.
suppress_message PPL 70

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Pin-order file
# ------------------------------------------------------------------------------
set south {}
set west  {}
set file [open $project_root/flow/skipper_rsu.pins]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^\s*(south|west)\s+(\d+)\s+(M\d)\s+(\S+)\s+(\S+)\s*$} $line -> edge index layer slice name]} {
        error "pins: unparsed line in skipper_rsu.pins: $line"
    }
    lappend $edge [list $name $layer]
}
close $file

set listed {}
foreach entry [concat $south $west] {
    set name [lindex $entry 0]
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name is not a port of skipper_rsu"
    }
    if {[dict exists $listed $name]} {
        error "pins: $name is listed twice"
    }
    dict set listed $name 1
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} {
        error "pins: port [$bterm getName] is missing from skipper_rsu.pins"
    }
}

# ------------------------------------------------------------------------------
# Track grids
# ------------------------------------------------------------------------------
# Vertical layers carry the south pins and horizontal ones the west pins.
# Offsets and pitches in um, as the platform's make_tracks.tcl sets them.
set track_offset [dict create M4 0.012 M5 0.012 M6 0.016 M7 0.016]
set track_pitch  [dict create M4 0.048 M5 0.048 M6 0.064 M7 0.064]
set pin_width    [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]
set pin_depth    0.4

proc on_track {position layer} {
    global track_offset track_pitch
    set offset [dict get $track_offset $layer]
    set pitch  [dict get $track_pitch $layer]
    return [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------
# One even step across the core's width. On its own layer a pin must stand at
# least two tracks from its neighbour.
set south_start [expr {double([$core xMin]) / $dbu}]
set south_span  [expr {double([$core dx]) / $dbu}]
set south_step  [expr {$south_span / [llength $south]}]
set last [dict create M5 -1.0 M7 -1.0]
set index 0
foreach entry $south {
    lassign $entry name layer
    set x [on_track [expr {$south_start + ($index + 0.5) * $south_step}] $layer]
    set gap [expr {$x - [dict get $last $layer]}]
    if {$gap < 2 * [dict get $track_pitch $layer] - 1e-6} {
        error "pins: $name on $layer stands [format %.3f $gap] um from its neighbour"
    }
    dict set last $layer $x
    place_pin -pin_name $name -layer $layer -location [list $x 0] \
        -pin_size [list [dict get $pin_width $layer] $pin_depth] -force_to_die_boundary -placed_status
    incr index
}

set m5_slots [expr {int($south_span / (2 * [dict get $track_pitch M5]))}]
set m7_slots [expr {int($south_span / (2 * [dict get $track_pitch M7]))}]
puts [format "pins: %d south pins at %.3f um steps, %d double-pitch slots on M5 and M7, %.1f%% used" \
    [llength $south] $south_step [expr {$m5_slots + $m7_slots}] \
    [expr {100.0 * [llength $south] / ($m5_slots + $m7_slots)}]]

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------
# Centred on the core's height, one micron apart.
set west_step   1.0
set west_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set index 0
foreach entry $west {
    lassign $entry name layer
    set y [on_track [expr {$west_middle + ($index - ([llength $west] - 1) / 2.0) * $west_step}] $layer]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] \
        -pin_size [list $pin_depth [dict get $pin_width $layer]] -force_to_die_boundary -placed_status
    incr index
}

write_db $::env(STAGE_OUT)
