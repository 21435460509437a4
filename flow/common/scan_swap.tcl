# ============================================================================
# scan_swap.tcl -- replace every flip-flop by its scan twin
# ============================================================================

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set db         [ord::get_db]
set enable_pin [$block findBTerm scan_en]
if {$enable_pin eq "NULL" || [$enable_pin getNet] eq "NULL"} {
    utl::error FLW 901 "scan_en port missing or unconnected"
}
set enable_net [$enable_pin getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twin keeps the instance name, so registers keep their RTL names
# for equivalence. SCD stays open until the chains are stitched by place.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master -> kind drive]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_${drive}]
    if {$twin eq "NULL"} {
        set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
    }
    if {$twin eq "NULL"} {
        utl::error FLW 902 "[$inst getName]: $master has no scan twin"
    }

    set name        [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} {
            continue
        }
        lappend connections [[$term getMTerm] getName] [$term getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
}

utl::info FLW 903 "scan swap: $swapped flip-flops replaced by scan twins"
