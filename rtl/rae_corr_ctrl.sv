// ============================================================================
// rae_corr_ctrl.sv -- partition root gate, load and sample capture
// ============================================================================

module rae_corr_ctrl
  import rae_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             smp_valid,
  input  logic             smp_epoch,
  input  logic [1:0]       smp_i,
  input  logic [1:0]       smp_q,

  input  logic             ld_run,
  input  logic             ld_valid,
  input  logic [2:0]       ld_lane,
  input  logic [LD_W-1:0]  ld_data,

  input  logic [LANES-1:0] lane_active,
  input  logic [LANES-1:0] shadow_full,
  input  logic             dump_valid,

  output logic             core_clk,
  output logic [LANES-1:0] lane_load,
  output logic [LD_W-1:0]  load_data,

  output logic             sample_valid,
  output logic             sample_epoch,
  output logic             sample_start,
  output logic [1:0]       sample_i,
  output logic [1:0]       sample_q
);

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  // ld_run and the root enable run on the ungated clock, so the gated clock
  // starts on the third edge after ld_run rises at the pin. Both reset to 1,
  // so the load pin registers are clocked in the first cycle after a reset
  // and the gate closes two cycles later if ld_run is low.
  logic ld_run_pin;
  logic root_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_run_pin  <= 1'b1;
      root_enable <= 1'b1;
    end else begin
      ld_run_pin  <= ld_run;
      root_enable <= ld_run_pin | (|lane_active) | (|shadow_full) | dump_valid;
    end
  end

  rae_clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_enable),
    .test_en (scan_en),
    .gclk    (core_clk)
  );

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // A sample caught here as the root gate shuts is seen again at wake-up.
  // Every lane is parked then, and an epoch start comes before any load, so
  // it changes nothing.
  logic       smp_valid_pin;
  logic       smp_epoch_pin;
  logic       ld_valid_pin;
  logic [2:0] ld_lane_pin;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_pin <= 1'b0;
      smp_epoch_pin <= 1'b0;
      ld_valid_pin  <= 1'b0;
      ld_lane_pin   <= 3'd0;
    end else begin
      smp_valid_pin <= smp_valid;
      smp_epoch_pin <= smp_epoch;
      ld_valid_pin  <= ld_valid;
      ld_lane_pin   <= ld_lane;
    end
  end

  always_ff @(posedge core_clk) begin
    sample_i  <= smp_i;
    sample_q  <= smp_q;
    load_data <= ld_data;
  end

  // lane load decode
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load[lane] = ld_valid_pin & (ld_lane_pin == 3'(lane));
    end
  end

  // ==========================================================================
  // Sample index
  // ==========================================================================

  // The count holds k of the next sample and stops one past the start
  // sample, the only index decoded. It comes out of reset stopped, so no
  // lane starts before the first epoch start.
  localparam int COUNT_W    = 7;
  localparam int COUNT_STOP = START_SAMPLE + 1;

  logic [COUNT_W-1:0] sample_count;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= COUNT_W'(COUNT_STOP);
    end else if (smp_valid_pin) begin
      if (smp_epoch_pin) begin
        sample_count <= COUNT_W'(1);
      end else if (sample_count != COUNT_W'(COUNT_STOP)) begin
        sample_count <= sample_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sample broadcast to the lanes
  // ==========================================================================

  // Lanes and serializer act on the edge after the pin registers, where the
  // epoch start decides captures and overruns.
  assign sample_valid = smp_valid_pin;
  assign sample_epoch = smp_valid_pin & smp_epoch_pin;
  assign sample_start = smp_valid_pin & ~smp_epoch_pin & (sample_count == COUNT_W'(START_SAMPLE));

endmodule
