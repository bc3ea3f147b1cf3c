# ==============================================================================
# probe_clock_slew.tcl
# Diagnostic: clock-pin slew at TT by driving net (not a check; no verdict)
# ==============================================================================
# Reads STAGE_IN with the TT libraries, the flow's wire model and placement
# parasitics (or PROBE_SPEF if set), and writes to PROBE_OUT the count of
# register, gate and macro clock pins over 60 ps and, for each net that drives
# one, its driver, loads and box. Run with FLOW_HOME, PROJECT_ROOT, FLOW_BUILD
# and FLOW_THREADS set, as a flow stage is run. Used in the run record flow_cts_r16.

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/setup_backend.tcl
read_db $::env(STAGE_IN)
set_flow_dont_use
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tt {}
foreach vt {LVT SLVT} {
  lappend tt $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend tt $lib_dir/fakeram_256x128.lib
foreach f [lrange $tt 0 end-1] { read_liberty $f }
define_scene typ -liberty $tt
set ::clock_tree_built 1
read_func_sdc
set_flow_rc
set_wire_rc -clock -layer M5
if {[info exists ::env(PROBE_SPEF)]} { read_spef $::env(PROBE_SPEF) } else { estimate_parasitics -placement }
set block [ord::get_db_block]
set out [open $::env(PROBE_OUT) w]
set nets [dict create]
set n 0; set over 0; set worst 0
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  foreach pn {CLK clk} {
    set it [$inst findITerm $pn]
    if {$it eq "NULL" || ![$it isInputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/$pn"]
    if {$pin eq ""} continue
    set s [get_property $pin slew_max]
    incr n
    if {$s > $worst} { set worst $s; set wpin [$inst getName] }
    if {$s > 60.0} {
      incr over
      dict lappend nets [$net getName] [list [$inst getName] $m $s]
    }
  }
}
puts $out "clock pins $n, over 60 ps $over, worst $worst ps at $wpin"
dict for {name sinks} $nets {
  set net [$block findNet $name]
  set drv NULL; set loads 0
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } else { incr loads } }
  set dm [expr {$drv eq "NULL" ? "port" : [[[$drv getInst] getMaster] getName]}]
  set dn [expr {$drv eq "NULL" ? "-" : [[$drv getInst] getName]}]
  set bb [$net getTermBBox]
  set w [expr {([$bb xMax]-[$bb xMin])/1000.0}]; set h [expr {([$bb yMax]-[$bb yMin])/1000.0}]
  set ws 0; foreach s $sinks { if {[lindex $s 2] > $ws} { set ws [lindex $s 2] } }
  puts $out [format "net %s driver %s (%s) loads %d over %d worst %.1f bbox %.1f x %.1f um at %.1f %.1f" $name $dn $dm $loads [llength $sinks] $ws $w $h [expr {[$bb xMin]/1000.0}] [expr {[$bb yMin]/1000.0}]]
}
close $out
