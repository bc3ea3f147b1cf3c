# ==============================================================================
# probe_net_ends.tcl
# What a net connects: its driver and loads seen through buffers and inverters
# ==============================================================================
# A diagnostic that judges nothing. STAGE_IN names a database, NETS a space-
# separated list of net names (as the database spells them). For each net it
# prints the first driver that is not a buffer, inverter or delay cell, the
# named registers one cell before that driver, and the loads behind the
# buffers. It stops when a named net is not in the database.
if {![info exists ::env(STAGE_IN)] || ![file exists $::env(STAGE_IN)]} {
  error "probe_net_ends: STAGE_IN is missing or names no file"
}
if {![info exists ::env(NETS)] || [string trim $::env(NETS)] eq ""} {
  error "probe_net_ends: NETS is missing or empty"
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
proc isbuf {inst} { expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} }
proc driver {net} { foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }; return "" }
# upstream to the first non-buffer driver; then names near it: its input nets' drivers
proc up {net depth} {
  set d [driver $net]
  if {$d eq ""} { return "port" }
  set inst [$d getInst]
  if {[isbuf $inst] && $depth < 30} {
    foreach it [$inst getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL"} { return [up [$it getNet] [expr {$depth+1}]] } }
  }
  return "[$inst getName]([[$inst getMaster] getName])"
}
proc down {net depth} {
  set out {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    if {[isbuf $inst] && $depth < 30} {
      foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend out {*}[down [$o getNet] [expr {$depth+1}]] } }
    } else { lappend out "[$inst getName]/[[$it getMTerm] getName]" }
  }
  return $out
}
# a register name near a combinational cell: fan-in registers one and two levels up
proc regs_near {instname} {
  set inst [$::block findInst $instname]
  if {$inst eq "NULL"} { return "" }
  set found {}
  foreach it [$inst getITerms] {
    if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
    set d [driver [$it getNet]]
    if {$d eq ""} continue
    set n [[$d getInst] getName]
    if {[string match "*.*" $n]} { lappend found $n }
  }
  return [lrange $found 0 2]
}
set missing 0
foreach name [split [string trim $::env(NETS)] " "] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { incr missing; puts "not found: $name"; continue }
  set u [up $net 0]
  set d [down $net 0]
  regexp {^([^(]+)} $u -> uinst
  puts "$name: driver $u near [regs_near $uinst]"
  puts "    loads [lrange $d 0 5]"
}
puts "nets not found: $missing"
if {$missing > 0} { error "probe_net_ends: $missing nets not found" }
