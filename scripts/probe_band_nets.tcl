# ==============================================================================
# probe_band_nets.tcl
# Which nets fill the horizontal layers of the band x 120-260 um, y 0-120 um
# ==============================================================================
# A diagnostic that judges nothing. STAGE_IN names a database with a global
# route. For every signal net with M4 or M6 guides inside the band, it adds
# their length (longer side of each box) to one of three kinds: every pin
# inside the band (local), some inside (in/out) or none inside (through),
# and lists the nets with the most of it. It stops on a database without
# guides.
if {![info exists ::env(STAGE_IN)] || ![file exists $::env(STAGE_IN)]} {
  error "probe_band_nets: STAGE_IN is missing or names no file"
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x1 [expr {120*$dbu}]; set x2 [expr {260*$dbu}]; set y1 0; set y2 [expr {120*$dbu}]
proc inside {x y} { expr {$x >= $::x1 && $x < $::x2 && $y >= $::y1 && $y < $::y2} }
array set by_kind {}; set top {}
set total 0; set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set len 0
  foreach g [$net getGuides] {
    incr guides
    set l [[$g getLayer] getName]
    if {$l ni {M4 M6}} continue
    set b [$g getBox]
    if {![inside [expr {([$b xMin]+[$b xMax])/2}] [expr {([$b yMin]+[$b yMax])/2}]]} continue
    set len [expr {$len + max([$b dx],[$b dy])/double($dbu)}]
  }
  if {$len == 0} continue
  set in 0; set out 0
  foreach it [$net getITerms] {
    set bb [[$it getInst] getBBox]
    if {[inside [expr {([$bb xMin]+[$bb xMax])/2}] [expr {([$bb yMin]+[$bb yMax])/2}]]} { incr in } else { incr out }
  }
  foreach bt [$net getBTerms] { incr out }
  set kind [expr {$out == 0 ? "local" : ($in == 0 ? "through" : "in/out")}]
  lappend top [list $len [$net getName] $kind [expr {$in+$out}]]
  if {![info exists by_kind($kind)]} { set by_kind($kind) 0 }
  set by_kind($kind) [expr {$by_kind($kind)+$len}]
  set total [expr {$total+$len}]
}
if {$guides == 0} { error "probe_band_nets: no route guides in $::env(STAGE_IN)" }
puts [format "M4 and M6 guide length in the band: %.0f um" $total]
foreach kind {local in/out through} {
  if {[info exists by_kind($kind)]} { puts [format "  %-8s %9.0f um  %5.1f%%" $kind $by_kind($kind) [expr {100.0*$by_kind($kind)/$total}]] }
}
puts "nets with the most M4 and M6 guide length in the band (um, kind, pins):"
foreach item [lrange [lsort -real -decreasing -index 0 $top] 0 19] {
  lassign $item len name kind pins
  puts [format "  %7.0f  %-8s %5d  %s" $len $kind $pins $name]
}
