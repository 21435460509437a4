# ============================================================================
# changed.tcl -- registers whose next state the ECO changes
# ============================================================================

set separator "%cell%"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The clock gates have no Liberty function, so they stay black boxes, as do
# the SRAMs and the partitions.
proc read_models {} {
    yosys read_liberty -ignore_miss_func $::env(ECO_LIB)
    yosys read_liberty -lib -ignore_redef $::env(ECO_LIB)
    foreach view $::env(ECO_MACROS) {
        if {[string match *.lib $view]} {
            yosys read_liberty -lib -ignore_redef $view
        } else {
            yosys read_verilog -lib $view
        }
    }
}

# Each netlist is flattened down to the cell functions. Cell-internal wires
# and the synthesis net names (_123_) are hidden, so that only ports and
# named RTL signals are matched between the two netlists. Every black-box
# pin becomes a port, so clock gate enables and macro inputs are compared
# as well.
proc load_netlist {netlist name} {
    yosys design -reset
    read_models
    yosys read_verilog -defer $netlist
    yosys hierarchy -top rae_top
    yosys scratchpad -set flatten.separator $::separator
    yosys flatten
    yosys async2sync
    yosys rename -hide w:*$::separator*
    yosys rename -hide w:_*_
    yosys expose -evert -sep . t:*sdlclkp* t:sky130_sram_* t:rae_corr
    yosys rename rae_top $name
    yosys design -stash $name
}

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

load_netlist $::env(ECO_OLD_NETLIST) gold
load_netlist $::env(ECO_NEW_NETLIST) gate

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys tee -o $::env(ECO_CHANGED).log equiv_status
