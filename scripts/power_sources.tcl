# ============================================================================
# power_sources.tcl -- met5 strap ends as sign-off feed points
# ============================================================================

# Prints the [power] sources of signoff/rae_top.toml from a placed or routed
# top: the west and east end of every met5 strap that spans the die.
read_db $::env(POWER_ODB)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "power sources: no net $net_name"
    }
    set rows {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            set west [expr {[$die xMin] / double($units) + 1.0}]
            set east [expr {[$die xMax] / double($units) - 1.0}]
            lappend rows [list $y [format {["met5", %.1f, %.1f], ["met5", %.1f, %.1f]} $west $y $east $y]]
        }
    }
    if {![llength $rows]} {
        error "power sources: no full-width met5 strap on $net_name"
    }
    puts "sources.$net_name = \["
    foreach row [lsort -real -index 0 $rows] {
        puts "    [lindex $row 1],"
    }
    puts "\]"
}
