# ============================================================================
# changed.tcl -- registers whose next state the RTL patch changes
# ============================================================================

# Each module that the patch touches is elaborated from the frozen and from
# the patched sources, mapped to single-bit gates and compared bit by bit.
# Clock gate cells become ports, so that a changed gate enable is found too.
# Every register or gate enable that a changed signal reaches, and every
# register that only the patched module has, is written to ECO_CHANGED as
# "MODULE register BIT" or "MODULE gate CELL", and every net that a changed
# signal reaches as "MODULE signal BIT".

set out [open $::env(ECO_CHANGED) w]

proc elaborate {files module name} {
    yosys design -reset
    yosys read_liberty -lib $::env(ECO_LIB)
    yosys read_slang {*}$files --top $module
    yosys hierarchy -top $module
    yosys proc
    yosys expose -evert -sep . t:*sdlclkp*
    yosys opt_clean
    yosys memory
    yosys opt -fast
    yosys techmap
    yosys opt -fast
    yosys splitnets -ports
    yosys rename $module $name
    yosys design -stash $name
}

proc names {selection} {
    set result {}
    foreach line [split [yosys tee -q -s result.string select -list {*}$selection] "\n"] {
        if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
            lappend result $name
        }
    }
    return $result
}

proc pattern {name} {
    return [string map {\[ \\\[ \] \\\] * \\*} $name]
}

foreach module $::env(ECO_MODULES) {
    elaborate $::env(ECO_FROZEN_FILES) $module gold
    elaborate $::env(ECO_PATCHED_FILES) $module gate

    yosys design -reset
    yosys design -copy-from gold -as gold gold
    yosys design -copy-from gate -as gate gate

    # new ports: inputs are given to the frozen module unread, outputs dropped
    set gold_ports [names gold/x:*]
    foreach port [names gate/x:*] {
        if {$port in $gold_ports} {
            continue
        }
        set dump [yosys tee -q -s result.string dump gate/w:[pattern $port]]
        if {[regexp {wire (?:width (\d+) )?(?:upto )?(?:offset \d+ )?input} $dump -> width]} {
            yosys add -input $port [expr {$width eq "" ? 1 : $width}] gold
        } else {
            yosys delete -port gate/w:[pattern $port]
        }
    }

    # compare
    yosys equiv_make gold gate equiv
    yosys hierarchy -top equiv
    yosys async2sync
    yosys equiv_simple -seq 2
    yosys equiv_induct -seq 2
    set changed {}
    foreach line [split [yosys tee -q -s result.string equiv_status] "\n"] {
        if {[regexp {Unproven \$equiv \S+: \\(\S+)_gold} $line -> wire]} {
            lappend changed "gate/w:[pattern $wire]"
        }
    }

    # registers reached from a changed signal, and registers that are new
    yosys design -reset
    yosys design -copy-from gold -as gold gold
    yosys design -copy-from gate -as gate gate
    set gold_registers [names "gold/t:*DFF* %co1:+\[Q\] gold/w:* %i"]
    set registers {}
    set gates {}
    set signals {}
    if {[llength $changed] > 0} {
        set reached [list {*}$changed {*}[lrepeat [expr {[llength $changed] - 1}] %u] %co*:-\[Q\]]
        set registers [names [list {*}$reached gate/t:*DFF* %i %co1:+\[Q\] gate/w:* %i]]
        set signals [names [list {*}$reached gate/w:* %i]]
        foreach port [names [list {*}$reached gate/o:* %i]] {
            if {[regexp {^(.+)\.GATE$} $port -> cell]} {
                lappend gates $cell
            } elseif {$port ni $registers} {
                # The level above would see a changed net under its own name.
                error "$module: output $port changes without a register"
            }
        }
    }
    foreach register [names "gate/t:*DFF* %co1:+\[Q\] gate/w:* %i"] {
        if {$register ni $gold_registers && $register ni $registers} {
            lappend registers $register
        }
    }

    foreach register [lsort -dictionary $registers] {
        puts $out "$module register $register"
    }
    foreach cell [lsort $gates] {
        puts $out "$module gate $cell"
    }
    foreach signal [lsort -dictionary $signals] {
        puts $out "$module signal $signal"
    }
}

close $out
