# ============================================================================
# cones.tcl -- fan-in cones of the changed registers, as ECO commands
# ============================================================================

# Reads the synthesized netlist of the patched RTL and the list written by
# changed.tcl, and writes ECO_CONES: one eco_cell command for each gate of
# the changed cones, one eco_register for each changed or new register and
# one eco_gate for each changed clock gate enable. A net is given as
#   {net NAME KEEP}        driven inside the cones. KEEP is 1 for a named
#                          net that no change reaches, which the frozen
#                          database may supply under the same name
#   {pin INSTANCE PIN NET} driven by a register, clock gate or macro
#   {port NAME}            a top-level input
#   {tie VALUE}            a constant

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_verilog $::env(ECO_NEW_NETLIST)
link_design rae_top

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed registers and gates, by instance
# ----------------------------------------------------------------------------

# rae_top names each unit's instances, for example "rae_sprt u_sprt0"
set instances {}
foreach {module instance} $::env(ECO_INSTANCES) {
    dict lappend instances $module $instance
}

# Flip-flops by register name: synthesis appends the cell kind ($_DFF_P_),
# and a register on a port keeps only the net name of the level above.
set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
        dict set flops $register $inst
    }
}

set registers {}
set gates {}
set signals {}
set changed [open $::env(ECO_CHANGED)]
while {[gets $changed line] >= 0} {
    lassign $line module kind name
    # odb keeps the brackets of an escaped Verilog name as \[ and \]
    set name [string map {[ \\[ ] \\]} $name]
    foreach instance [dict get $instances $module] {
        if {$kind eq "signal"} {
            lappend signals $instance.$name
            continue
        }
        if {$kind eq "gate"} {
            set inst [$block findInst $instance.$name]
            if {$inst eq "NULL"} {
                utl::error FLW 961 "clock gate $instance.$name not in the netlist"
            }
            lappend gates $inst
            continue
        }
        if {[dict exists $flops $instance.$name]} {
            lappend registers [dict get $flops $instance.$name]
            continue
        }
        set net [$block findNet $instance.$name]
        if {$net eq "NULL"} {
            utl::error FLW 962 "register $instance.$name not in the netlist"
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 963 "register output $instance.$name has no driver"
        }
        lappend registers $driver
    }
}
close $changed

# ----------------------------------------------------------------------------
# Cone walk
# ----------------------------------------------------------------------------

# Registers, clock gates, ties and macros bound a cone.
proc boundary {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {__(s?df|s?dl|conb)} [$master getName]]
}

proc keep {net} {
    global signals
    set name [$net getName]
    return [expr {![regexp {^_[0-9]+_$} $name] && $name ni $signals}]
}

proc net_spec {net} {
    global cone_cells
    if {$net eq "NULL"} {
        return [list tie 0]
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return [list port [$term getName]]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set pin  [[$term getMTerm] getName]
        if {[string match *conb* [[$inst getMaster] getName]]} {
            return [list tie [expr {$pin eq "HI"}]]
        }
        if {[boundary $inst]} {
            return [list pin [$inst getName] $pin [$net getName]]
        }
        if {![dict exists $cone_cells [$inst getName]]} {
            dict set cone_cells [$inst getName] $inst
            walk $inst
        }
        return [list net [$net getName] [keep $net]]
    }
    utl::error FLW 964 "net [$net getName] has no driver"
}

proc pin_specs {inst inputs_only} {
    set specs {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] && ($inputs_only || ![$term isOutputSignal])} {
            continue
        }
        set pin [[$term getMTerm] getName]
        if {[$term isOutputSignal]} {
            set net [$term getNet]
            lappend specs $pin [expr {$net eq "NULL" ? {} : [list net [$net getName] [keep $net]]}]
        } else {
            lappend specs $pin [net_spec [$term getNet]]
        }
    }
    return $specs
}

proc walk {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            net_spec [$term getNet]
        }
    }
}

set cone_cells [dict create]
set out [open $::env(ECO_CONES) w]
puts $out "# generated by eco/cones.tcl from $::env(ECO_NEW_NETLIST), do not edit"

foreach inst $registers {
    set master [[$inst getMaster] getName]
    set q_net  [[$inst findITerm Q] getNet]
    puts $out [list eco_register [$inst getName] $master [$q_net getName] [pin_specs $inst 1]]
}
foreach inst $gates {
    puts $out [list eco_gate [$inst getName] GATE [net_spec [[$inst findITerm GATE] getNet]]]
}
dict for {name inst} $cone_cells {
    puts $out [list eco_cell $name [[$inst getMaster] getName] [pin_specs $inst 0]]
}
close $out

utl::info FLW 965 "[llength $registers] registers, [llength $gates] clock gates, [dict size $cone_cells] cone cells"
