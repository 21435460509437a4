# ============================================================================
# flat_timing.tcl -- flat timing of top and partitions with parasitics
# ============================================================================

# A generated clock's latency mixes corners when several are loaded, so
# each session times one mode at one corner.

proc stop {message} {
    puts "FAIL flat_timing: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require {path what} {
    if {$path eq "" || ![file readable $path]} {
        stop "$what not found: '$path'"
    }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode      [setting FLAT_MODE func]
set corner    [setting FLAT_CORNER ss_100C_1v60]
set top       [setting FLAT_TOP rae_top]
# The bar on slack is 0 ns; a planted fault of a design that itself misses
# it is judged against a lower bar (flow/checks.mk, fault-flat-spef-units).
set bar       [setting FLAT_SLACK_BAR 0.0]
set top_out   [setting FLAT_TOP_OUT build/signoff/$top]
set block     [setting FLAT_BLOCK rae_corr]
if {$block eq "none"} {
    set block ""
}
set block_out [setting FLAT_BLOCK_OUT build/signoff/$block]
set instances [setting FLAT_INSTANCES {u_corr0 u_corr1 u_corr2 u_corr3}]
set sdc       [setting FLAT_SDC constraints/$top.sdc]
set threads   [setting FLAT_THREADS 4]
set pdk       [setting PDK_ROOT ""]

array set corner_roles {
    ss_100C_1v60 slow
    tt_025C_1v80 typical
    ff_n40C_1v95 fast
}
if {![info exists corner_roles($corner)]} {
    stop "unknown corner $corner"
}

# The SRAMs have a typical view only, so every corner reads that one.
set macro_libs [setting FLAT_MACRO_LIBS [list \
    $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]]
set cell_lib $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

set top_netlist $top_out/layout/final.v
set top_spef    $top_out/parasitics/$corner.spef
require $cell_lib "standard cell Liberty"
require $top_netlist "$top netlist"
require $top_spef "$top parasitics"
require $sdc "constraints"
if {$block ne ""} {
    set block_netlist $block_out/layout/final.v
    set block_spef    $block_out/parasitics/$corner.spef
    require $block_netlist "$block netlist"
    require $block_spef "$block parasitics"
}

puts "flat timing of $top, mode $mode, corner $corner ($corner_roles($corner))"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

sta::set_thread_count $threads
read_liberty $cell_lib
foreach lib $macro_libs {
    require $lib "macro Liberty"
    read_liberty $lib
}

read_verilog $top_netlist
if {$block ne ""} {
    read_verilog $block_netlist
}
link_design $top

# Each partition instance gets its own copy of the partition's parasitics.
read_spef $top_spef
if {$block ne ""} {
    set found [get_cells -quiet $instances]
    if {[llength $found] != [llength $instances]} {
        stop "$top has [llength $found] of the instances $instances"
    }
    foreach instance $instances {
        read_spef -path $instance $block_spef
    }
}

# Every driver with a load must carry parasitics. Unconnected outputs, such
# as tie cells' spare outputs and the tree's dummy loads, have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    stop "no parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
        continue
    }
    set net [$pin net]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "no parasitics on the net driven by $name"
        }
    }
}
puts "FIGURE flat_unannotated_nets_$corner $unannotated"
if {$unannotated > 0} {
    stop "$unannotated loaded nets have no parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the register that the top's own sign-off run put
# nearest its mean clock arrival (its effective constraints for this mode
# and corner). The sign-off helper's own choice here would average the
# partitions' registers too, which in run T17c moved the mean at ss from
# 7.6 ns to 6.59 ns and launched every input port 1 ns early.
set effective $top_out/timing/$mode/$corner/effective.sdc
require $effective "$top effective constraints"
set channel [open $effective]
set effective_text [read $channel]
close $channel
foreach clock {clk fe_clk} {
    set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    if {![regexp -- $pattern $effective_text -> pin]} {
        stop "no reference pin of $clock in $effective"
    }
    if {[get_pins -quiet $pin] eq ""} {
        stop "reference pin $pin of $clock is not in the flat netlist"
    }
    set reference_pins($clock) $pin
    puts "port budgets of $clock count from $pin"
}
proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin [get_pins $::reference_pins($clock)]]
}

# The constraints are read as sign-off reads them, after the clock tree.
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $corner_roles($corner)
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    stop "reading $sdc failed: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set failed 0
foreach {check min_max} {setup -max hold -min} {
    if {[catch {
        set worst [worst_slack $min_max]
        set total [total_negative_slack $min_max]
    } message]} {
        stop "$check slack could not be read: $message"
    }
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        stop "$check slack is not a number ('$worst', '$total')"
    }
    if {abs($worst) > 1e20} {
        stop "no constrained $check path in $mode at $corner"
    }
    set label ${mode}_${corner}
    puts [format "FIGURE flat_%s_wns_%s_ns %.3f" $check $label $worst]
    puts [format "FIGURE flat_%s_tns_%s_ns %.3f" $check $label $total]

    # Register to register, apart from the port budgets
    set internal [find_timing_paths -path_delay [string range $min_max 1 end] \
                      -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    if {![llength $internal]} {
        stop "no $check path between registers in $mode at $corner"
    }
    set register_worst 1e30
    foreach path $internal {
        set register_worst [expr {min($register_worst, [get_property $path slack])}]
    }
    puts [format "FIGURE flat_%s_register_wns_%s_ns %.3f" $check $label $register_worst]

    if {$worst < $bar} {
        set failed 1
        puts [format "FAIL flat_timing: %s slack %.3f ns (TNS %.3f ns) in %s at %s, below %.3f ns" $check $worst $total $mode $corner $bar]
        report_checks -path_delay [string range $min_max 1 end] -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3
    }
}

if {$failed} {
    exit 1
}
puts "PASS flat_timing: $top in $mode at $corner"
