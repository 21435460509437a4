// ============================================================================
// rae_corr.sv -- correlator partition
// ============================================================================

module rae_corr
  import rae_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              smp_valid,
  input  logic              smp_epoch,
  input  logic [1:0]        smp_i,
  input  logic [1:0]        smp_q,

  input  logic              ld_run,
  input  logic              ld_valid,
  input  logic [2:0]        ld_lane,
  input  logic [LD_W-1:0]   ld_data,

  output logic              dmp_valid,
  input  logic              dmp_ready,
  output logic [2:0]        dmp_lane,
  output logic [2:0]        dmp_tap,
  output logic [5:0]        dmp_slot,
  output logic              dmp_first,
  output logic [ACC_W-1:0]  dmp_i,
  output logic [ACC_W-1:0]  dmp_q,

  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_mode,
  input  logic [5:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]        scan_out
);

  // Chains are stitched in the netlist.
  assign scan_out = '0;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                                  core_clk;
  logic [LANES-1:0]                      lane_load;
  logic [LD_W-1:0]                       load_data;
  logic                                  sample_valid;
  logic                                  sample_epoch;
  logic                                  sample_start;
  logic [1:0]                            sample_i;
  logic [1:0]                            sample_q;
  logic [LANES-1:0]                      lane_active;
  logic [LANES-1:0]                      capture;
  logic [LANES-1:0]                      shadow_full;
  logic [LANES-1:0][TAPS-1:0][ACC_W-1:0] shadow_i;
  logic [LANES-1:0][TAPS-1:0][ACC_W-1:0] shadow_q;
  logic [LANES-1:0][5:0]                 shadow_slot;

  rae_corr_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_epoch    (smp_epoch),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .ld_run       (ld_run),
    .ld_valid     (ld_valid),
    .ld_lane      (ld_lane),
    .ld_data      (ld_data),
    .lane_active  (lane_active),
    .shadow_full  (shadow_full),
    .dump_valid   (dmp_valid),
    .core_clk     (core_clk),
    .lane_load    (lane_load),
    .load_data    (load_data),
    .sample_valid (sample_valid),
    .sample_epoch (sample_epoch),
    .sample_start (sample_start),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rae_corr_lane u_lane (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .load         (lane_load[lane]),
      .load_data    (load_data),
      .sample_valid (sample_valid),
      .sample_epoch (sample_epoch),
      .sample_start (sample_start),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .shadow_full  (shadow_full[lane]),
      .capture      (capture[lane]),
      .shadow_i     (shadow_i[lane]),
      .shadow_q     (shadow_q[lane]),
      .shadow_slot  (shadow_slot[lane]),
      .active       (lane_active[lane])
    );
  end

  // ==========================================================================
  // Dump serializer
  // ==========================================================================

  rae_corr_dump u_dump (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .epoch_event (sample_epoch),
    .capture     (capture),
    .shadow_i    (shadow_i),
    .shadow_q    (shadow_q),
    .shadow_slot (shadow_slot),
    .shadow_full (shadow_full),
    .dmp_ready   (dmp_ready),
    .dmp_valid   (dmp_valid),
    .dmp_lane    (dmp_lane),
    .dmp_tap     (dmp_tap),
    .dmp_slot    (dmp_slot),
    .dmp_first   (dmp_first),
    .dmp_i       (dmp_i),
    .dmp_q       (dmp_q)
  );

endmodule
