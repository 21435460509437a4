# ============================================================================
# pin_off_edge.tcl -- deliberate test bug: a partition pin on the east edge
# ============================================================================

# Copies a placed rae_corr database with ld_valid moved from the west edge
# to the east edge, which the floorplan rules must reject.
#   FAULT_DB=<good.odb> FAULT_OUT=<bad.odb> openroad -exit -no_init tests/faults/pin_off_edge.tcl

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set east   [expr {[$die xMax] / double($dbu)}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name ld_valid -layer met3 -location [list $east [expr {$middle + 20.0}]] \
    -pin_size {0.3 0.3} -force_to_die_boundary

file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
