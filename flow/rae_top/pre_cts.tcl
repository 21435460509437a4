# ============================================================================
# pre_cts.tcl -- SRAM clock pins held off the tree builder
# ============================================================================

source flow/common/padding.tcl

# The tree builder puts SRAMs on the macro tree with the partitions, whose
# clock pins it clocks early by their own insertion delay, so an SRAM would
# be clocked nanoseconds before the flip-flops at its pins. Each SRAM clock
# pin is parked on a net of its own here and joined to the register tree
# once it is built.
set block [ord::get_db_block]
set ::sram_clock_terms {}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set term [$inst findITerm $pin]
        set name [string map {. _ / _} "[$inst getName]_$pin"]
        set net  [odb::dbNet_create $block "${name}_parked"]
        $term disconnect
        $term connect $net
        lappend ::sram_clock_terms $term
    }
}
utl::info FLW 961 "[llength $::sram_clock_terms] SRAM clock pins parked for the tree builder"
