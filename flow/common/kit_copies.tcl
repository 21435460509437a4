# ============================================================================
# kit_copies.tcl -- run-time SRAM and partition views for the top
# ============================================================================
#
# tclsh kit_copies.tcl OUT PARTITION_VIEWS|-
#
# The copies stay under build/; the kit is never edited.

lassign $argv out partition_views
file mkdir $out
set sram_home $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Every input pin gets a gate area, so antenna repair sees the nets into
# the macro; neither view carries antenna values of its own.
proc add_gate_area {text} {
    return [regsub -all -line {^(\s*)DIRECTION INPUT ;} $text "\\0\n\\1ANTENNAGATEAREA 0.06 ;"]
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

foreach sram $srams {
    # The 0.04 ns pin limit stops repair at the slow corner; the SDC sets
    # the kit's limit instead, and the pins are listed for sign-off.
    set lib [read_file $sram_home/lib/${sram}_TT_1p8V_25C.lib]
    write_file $out/${sram}_TT_1p8V_25C.lib [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\n} $lib ""]
    write_file $out/$sram.lef [add_gate_area [read_file $sram_home/lef/$sram.lef]]
}

# ----------------------------------------------------------------------------
# Correlator partition
# ----------------------------------------------------------------------------

# "-" leaves the partition out, for a top netlist that keeps it a black box.
if {$partition_views ne "-"} {
    write_file $out/rae_corr.lef [add_gate_area [read_file $partition_views/rae_corr.lef]]
}
