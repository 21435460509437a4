# ============================================================================
# rae_top.sdc -- top-level constraints, func and shift
# ============================================================================

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period  [dict get {func 13.333 shift 50.0} $sdc_mode]
set front_period [dict get {func 61.094 shift 50.0} $sdc_mode]

create_clock -name clk    -period $core_period  [get_ports clk]
create_clock -name fe_clk -period $front_period [get_ports fe_clk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# SRAM derate
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# The SRAM views' own 0.04 ns pin limit is left out of the flow's copy, so
# the kit's cell limit is set here and the pins are held to it.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$scan_pinned} {
    set scan_value [dict get {func 0 shift 1} $sdc_mode]

    # Scan enable and test mode select the mode being timed: shift with
    # chains open and reset synchronizers bypassed, or func with both idle.
    set_case_analysis $scan_value [get_ports scan_en]
    set_case_analysis $scan_value [get_ports scan_mode]
} else {
    # The flow leaves both ports free so that shift paths get hold repair.
    # Their setup paths exist only in shift, where sign-off times them with
    # both clocks at 50 ns, and func holds both ports at 0. At the func
    # periods the flow timed scan_en into the partitions at -2.04 ns and
    # spent its setup repair there (run T9), so setup from both ports is
    # left to the shift mode.
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
# The clock ports' driver stays out of the hand-off views, where
# write_timing_model would add it to every arc: up to 96 ps at ss, 52 ps at
# tt and 35 ps at ff in a trial of the top's views on run T21's routed
# database (run V1).
if {!$sdc_views} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {clk fe_clk}]
}
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Front-end crossing and resets
# ----------------------------------------------------------------------------

# Samples cross from fe_clk by a toggle synchronizer, and the held sample is
# read only after the toggle has passed two clk stages. Each crossing path
# is held to one core period, with no hold check between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
# The hold check on the same crossing is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]

# The resets assert asynchronously and are released through a two-stage
# synchronizer in their own domain, so each pin is bounded by its domain's
# period instead of a budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Reset assertion is asynchronous, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
set_max_delay $front_period -ignore_clock_latency -from [get_ports fe_rst_n]
# Reset assertion is asynchronous, so it has no hold requirement.
set_false_path -hold -from [get_ports fe_rst_n]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets are the specification's, counted from the mean clock arrival at
# the port registers.
set core_outside  [at_mean_arrival clk]
set front_outside [at_mean_arrival fe_clk]

# samples, against fe_clk
set sample_inputs [get_ports {smp_strobe smp_i[*] smp_q[*]}]
set_input_delay {*}$front_outside -max 24.0 $sample_inputs
set_input_delay {*}$front_outside -min 0.0  $sample_inputs

# seed link
set seed_inputs  [get_ports {seed_valid seed_data[*]}]
set seed_outputs [get_ports seed_ready]
set_input_delay  {*}$core_outside -max 5.3 $seed_inputs
set_input_delay  {*}$core_outside -min 0.0 $seed_inputs
set_output_delay {*}$core_outside -max 5.3 $seed_outputs
set_output_delay {*}$core_outside -min 0.0 $seed_outputs

# result link
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core_outside -max 6.0 $result_inputs
set_input_delay  {*}$core_outside -min 0.0 $result_inputs
set_output_delay {*}$core_outside -max 6.0 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$core_outside -max 6.7 $register_inputs
set_input_delay  {*}$core_outside -min 0.0 $register_inputs
set_output_delay {*}$core_outside -max 6.7 $register_outputs
set_output_delay {*}$core_outside -min 0.0 $register_outputs

# scan, held to the register port's budget; chain 24 is on fe_clk
set core_scan_in  {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_inputs  [get_ports $core_scan_in]
set scan_outputs [get_ports $core_scan_out]
set_input_delay  {*}$core_outside  -max 6.7 $scan_inputs
set_input_delay  {*}$core_outside  -min 0.0 $scan_inputs
set_output_delay {*}$core_outside  -max 6.7 $scan_outputs
set_output_delay {*}$core_outside  -min 0.0 $scan_outputs
set_input_delay  {*}$front_outside -max 6.7 [get_ports {scan_in[24]}]
set_input_delay  {*}$front_outside -min 0.0 [get_ports {scan_in[24]}]
set_output_delay {*}$front_outside -max 6.7 [get_ports {scan_out[24]}]
set_output_delay {*}$front_outside -min 0.0 [get_ports {scan_out[24]}]
