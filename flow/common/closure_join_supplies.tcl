# ============================================================================
# closure_join_supplies.tcl -- supply pins of a closure's marked buffers
# ============================================================================

# JOIN_DB_IN is read, the supply pins left open on its dont_touch cells are
# joined to VDD and VSS (closure_buffers.tcl), and the result is written to
# JOIN_DB_OUT. It was run on run T18b's last closure round, whose buffers
# were marked before their supplies were joined; closure.tcl now joins them
# when it inserts them, and at the start of each round.
source flow/common/closure_procs.tcl
source flow/common/closure_buffers.tcl
read_db $::env(JOIN_DB_IN)
set block [ord::get_db_block]
set joined [closure_connect_marked_supplies $block]
note "supply pins joined on $joined dont_touch cells"
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 948 "[$inst getName]/[[$iterm getMTerm] getName] still has no supply"
        }
    }
}
write_db $::env(JOIN_DB_OUT)
