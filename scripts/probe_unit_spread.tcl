# ==============================================================================
# probe_unit_spread.tcl
# Where a unit's register groups stand: count, x and y range of each group
# ==============================================================================
# A diagnostic that judges nothing. STAGE_IN names a placed database, UNIT
# the first name of the hierarchy (u_scan_tree, for one). Instances named
# UNIT.* are grouped by their name without the last bit index and register
# suffix; groups of 8 or more print their x range (all, and 10th to 90th
# percentile) and y range (10th to 90th percentile) in um. It stops when no
# instance of the unit is found.
foreach var {STAGE_IN UNIT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "probe_unit_spread: $var is missing" }
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set xs {}; array set ys {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {![string match "$::env(UNIT).*" $n]} continue
  regsub {\\?\[[0-9]+\\?\]\$_.*$} $n {} key
  set bb [$inst getBBox]
  lappend xs($key) [expr {([$bb xMin]+[$bb xMax])/2.0/$dbu}]
  lappend ys($key) [expr {([$bb yMin]+[$bb yMax])/2.0/$dbu}]
}
if {[array size xs] == 0} { error "probe_unit_spread: no instance named $::env(UNIT).* in $::env(STAGE_IN)" }
foreach k [lsort [array names xs]] {
  set n [llength $xs($k)]
  if {$n < 8} continue
  set sx [lsort -real $xs($k)]; set sy [lsort -real $ys($k)]
  puts [format "%-52s %5d  x %6.1f-%6.1f (10-90%% %6.1f-%6.1f)  y %6.1f-%6.1f" $k $n \
    [lindex $sx 0] [lindex $sx end] [lindex $sx [expr {$n/10}]] [lindex $sx [expr {$n*9/10}]] \
    [lindex $sy [expr {$n/10}]] [lindex $sy [expr {$n*9/10}]]]
}
