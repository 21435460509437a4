# ============================================================================
# rae_corr.sdc -- correlator partition constraints, func and shift
# ============================================================================

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set clock_period [dict get {func 13.333 shift 50.0} $sdc_mode]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$scan_pinned} {
    set scan_value [dict get {func 0 shift 1} $sdc_mode]

    # Scan enable and test mode select the mode being timed: shift with
    # chains and clock gates open, or func with the scan inputs idle.
    set_case_analysis $scan_value [get_ports scan_en]
    set_case_analysis $scan_value [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
if {!$sdc_views} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]
}
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every input and output is registered next to its pin, and the top drives
# and captures each of them in a register of its own. The outside delay is
# the top's share of the period, from the mean clock arrival:
#   top register clock to output, slow corner          0.6 ns
#   buffered wire, up to 1 mm on met3 and met4         2.5 ns
#   skew between the top's tree and this root gate     0.8 ns
#   top margin                                         2.7 ns
#   outside delay                                      6.6 ns (half of 13.333)
# The early figure is the top register's clock to output at the fast corner.
set outside_max 6.6
set input_min   0.2
set output_min  0.0

set outside [at_mean_arrival clk]

# reset, from the top's synchronizer
set reset_inputs [get_ports rst_n]

# samples
set sample_inputs [get_ports {smp_valid smp_epoch smp_i[*] smp_q[*]}]

# lane load
set load_inputs [get_ports {ld_run ld_valid ld_lane[*] ld_data[*]}]

# dump
set dump_inputs  [get_ports dmp_ready]
set dump_outputs [get_ports {dmp_valid dmp_lane[*] dmp_tap[*] dmp_slot[*] dmp_first dmp_i[*] dmp_q[*]}]

# scan
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

foreach group [list $reset_inputs $sample_inputs $load_inputs $dump_inputs $scan_inputs] {
    set_input_delay {*}$outside -max $outside_max $group
    set_input_delay {*}$outside -min $input_min   $group
}
foreach group [list $dump_outputs $scan_outputs] {
    set_output_delay {*}$outside -max $outside_max $group
    set_output_delay {*}$outside -min $output_min  $group
}
