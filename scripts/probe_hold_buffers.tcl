# ==============================================================================
# probe_hold_buffers.tcl
# Diagnostic: hold buffers by cell and by the first other load they reach
# ==============================================================================
# Not a check; no verdict. Reads STAGE_IN (LEF only, no timing) and prints the
# count of instances named hold*, their masters, and for each buffer the kinds
# of load (cell/pin) that its chain of hold buffers ends at. Run with FLOW_HOME
# set. Used in the run record flow_cts_r16.

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set masters [dict create]; set ends [dict create]; set chains [dict create]
set n 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr n
  dict incr masters [[$inst getMaster] getName]
  # walk forward from this buffer through other hold buffers to the first non-hold load
  set net [[$inst findITerm Y] getNet]
  set depth 0
  set kinds {}
  while {$net ne "NULL" && $depth < 50} {
    set next NULL
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set li [$it getInst]
      if {[string match hold* [$li getName]]} { set next [[$li findITerm Y] getNet]; continue }
      set m [[$li getMaster] getName]
      regsub {_ASAP7_75t_(SL|L)$} $m {} m
      if {[string match fakeram* $m]} { set m fakeram }
      lappend kinds "$m/[[$it getMTerm] getName]"
    }
    foreach bt [$net getBTerms] { lappend kinds "port" }
    if {$next eq "NULL"} break
    set net $next; incr depth
  }
  foreach k [lsort -unique $kinds] { dict incr ends $k }
}
puts "hold buffers $n"
foreach {m c} [dict get [dict create {*}[lsort -stride 2 -index 1 -integer -decreasing $masters]]] { puts "  master $m $c" }
set l [lsort -stride 2 -index 1 -integer -decreasing $ends]
puts "loads reached (first non-hold load kinds, per buffer):"
foreach {k c} [lrange $l 0 39] { puts "  $k $c" }
