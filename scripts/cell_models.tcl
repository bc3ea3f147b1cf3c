# ==============================================================================
# cell_models.tcl
# ASAP7 cell and SRAM models for Icarus
# ==============================================================================
# tclsh scripts/cell_models.tcl FLOW_HOME OUTPUT

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh cell_models.tcl FLOW_HOME OUTPUT"
    exit 2
}
lassign $argv flow_home output
set model_dir $flow_home/platforms/asap7/verilog/stdcell

# ------------------------------------------------------------------------------
# Read the platform models
# ------------------------------------------------------------------------------
# The platform ships RVT models only. LVT and SLVT cells share their function,
# so every module is written twice under the _L and _SL names.
set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_TT_*.v]]
lappend sources $model_dir/empty.v
foreach family {AO INVBUF OA SEQ SIMPLE} {
    if {![llength [lsearch -all -glob $sources *_${family}_RVT_*]]} {
        puts stderr "cell_models: no $family model under $model_dir"
        exit 1
    }
}

# Blocks are cut out line by line, since a Tcl regular expression takes its
# greediness from its first quantifier.
proc blocks {text opening closing} {
    set found {}
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp "^$opening\\s" $line]} { set lines {} }
        lappend lines $line
        if {[regexp "^$closing\\M" $line]} { lappend found [join $lines "\n"] }
    }
    return $found
}

set primitives [dict create]
set modules    [dict create]
foreach source $sources {
    set file [open $source]
    set text [read $file]
    close $file
    set sequential [string match *_SEQ_* [file tail $source]]

    foreach block [blocks $text primitive endprimitive] {
        regexp {^primitive\s+(\w+)} $block -> name
        if {![dict exists $primitives $name]} { dict set primitives $name $block }
    }

    foreach block [blocks $text module endmodule] {
        if {![regexp {^module\s+(\w+)_ASAP7_75t_R\M} $block -> cell]} {
            puts stderr "cell_models: unexpected module name in [file tail $source]"
            exit 1
        }

        # Every model has zero delay, so a flop clocked a few delta cycles
        # behind the one that feeds it would take the new value in the same
        # edge. A 10 ps delay on each flop and latch output removes that race
        # in the clock tree and the clock gates.
        if {$sequential && ![string match ICG* $cell]} {
            set count [regsub -all -line {^(\s*)buf\s*\((Q|QN),} $block {\1buf #0.01 (\2,} block]
            if {$count != 1} {
                puts stderr "cell_models: $cell has $count output buffers, 1 expected"
                exit 1
            }
        }
        dict set modules $cell $block
    }
}

if {[dict size $modules] < 200 || ![dict exists $modules SDFHx1] || ![dict exists $modules ICGx1]} {
    puts stderr "cell_models: only [dict size $modules] cells read from $model_dir"
    exit 1
}

# ------------------------------------------------------------------------------
# SRAM
# ------------------------------------------------------------------------------
# Icarus rejects the path delay in the platform model's specify block. The
# block holds only zero delays and timing checks, so it is dropped. Note that
# the model ORs the write data into the row, so these models serve the scan
# and reset checks but not a functional simulation.
set sram_source $flow_home/platforms/asap7/verilog/fakeram_256x128.v
if {![file readable $sram_source]} {
    puts stderr "cell_models: no $sram_source"
    exit 1
}
set file [open $sram_source]
set sram [read $file]
close $file
set count [regsub {\n\s*specify\M.*\mendspecify\M} $sram "" sram]
if {$count != 1 || ![regexp {module\s+fakeram_256x128\M} $sram]} {
    puts stderr "cell_models: unexpected layout of $sram_source"
    exit 1
}

# ------------------------------------------------------------------------------
# Write LVT and SLVT copies
# ------------------------------------------------------------------------------
file mkdir [file dirname $output]
set file [open $output.tmp w]
puts $file "// Written by scripts/cell_models.tcl from $model_dir"
puts $file "`timescale 1ns/10ps"
dict for {name block} $primitives {
    puts $file "\n$block"
}
foreach vt {L SL} {
    dict for {cell block} $modules {
        regsub {_ASAP7_75t_R\M} $block "_ASAP7_75t_$vt" block
        puts $file "\n`celldefine\n$block\n`endcelldefine"
    }
}
puts $file "\n$sram"
close $file
file rename -force $output.tmp $output
puts "cell_models: [dict size $modules] cells in LVT and SLVT and fakeram_256x128 written to $output"
