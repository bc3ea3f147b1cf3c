# ==============================================================================
# probe_band.tcl
# Cells, pins and route-guide length per 20 um bin: the band x 120-260 um,
# y 0-120 um against the rest of the logic rows below y = 120 um
# ==============================================================================
# A diagnostic that judges nothing. STAGE_IN names a database with a global
# route. Run as: STAGE_IN=DB openroad -exit -no_init -no_splash probe_band.tcl
# A guide's length is the longer side of its box, so a one-gcell pin stub
# counts as one gcell (0.57 um); the figures compare regions and layers, they
# are not a wire length. It stops on a database without cells or guides.
if {![info exists ::env(STAGE_IN)] || ![file exists $::env(STAGE_IN)]} {
  error "probe_band: STAGE_IN is missing or names no file"
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set B 20.0
proc bin {x y} { return "[expr {int($x/$::B)}],[expr {int($y/$::B)}]" }
array set area {}; array set pins {}; array set guide {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set t [$m getType]
  if {$t ne "CORE"} continue
  set bb [$inst getBBox]
  set x [expr {([$bb xMin]+[$bb xMax])/2.0/$dbu}]; set y [expr {([$bb yMin]+[$bb yMax])/2.0/$dbu}]
  set k [bin $x $y]
  set a [expr {[$m getWidth]*[$m getHeight]/double($dbu*$dbu)}]
  if {![info exists area($k)]} { set area($k) 0; set pins($k) 0 }
  set area($k) [expr {$area($k)+$a}]
  foreach it [$inst getITerms] { if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] ni {POWER GROUND}} { incr pins($k) } }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach g [$net getGuides] {
    set b [$g getBox]
    set l [[$g getLayer] getName]
    set x [expr {([$b xMin]+[$b xMax])/2.0/$dbu}]; set y [expr {([$b yMin]+[$b yMax])/2.0/$dbu}]
    set len [expr {max([$b dx],[$b dy])/double($dbu)}]
    set k "[bin $x $y],$l"
    if {![info exists guide($k)]} { set guide($k) 0 }
    set guide($k) [expr {$guide($k)+$len}]
  }
}
if {[array size area] == 0} { error "probe_band: no core cells in $::env(STAGE_IN)" }
if {[array size guide] == 0} { error "probe_band: no route guides in $::env(STAGE_IN) (no global route)" }
proc inband {k} { lassign [split $k ,] i j; return [expr {$i>=6 && $i<13 && $j<6}] }
proc inlogic {k} { lassign [split $k ,] i j; return [expr {$j<6}] }
foreach what {band rest} {
  set n 0; set a 0; set p 0
  foreach k [array names area] {
    set ib [inband $k]; set il [inlogic $k]
    if {!$il} continue
    if {($what eq "band") != $ib} continue
    incr n; set a [expr {$a+$area($k)}]; set p [expr {$p+$pins($k)}]
  }
  puts [format "%-5s bins %3d  cell area/bin %.3f  pins per bin %.0f" $what $n [expr {$a/$n/($B*$B)}] [expr {double($p)/$n}]]
  foreach l {M2 M3 M4 M5 M6 M7} {
    set s 0; set c 0
    foreach k [array names guide *,$l] {
      lassign [split $k ,] i j
      set kk "$i,$j"
      if {$j>=6} continue
      if {($what eq "band") != [inband $kk]} continue
      set s [expr {$s+$guide($k)}]
    }
    puts [format "      %s guide um per bin %.0f" $l [expr {$s/$n}]]
  }
}
