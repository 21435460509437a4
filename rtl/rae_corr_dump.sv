// ============================================================================
// rae_corr_dump.sv -- shadow readout onto the dump port
// ============================================================================

module rae_corr_dump
  import rae_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  epoch_event,
  input  logic [LANES-1:0]                      capture,
  input  logic [LANES-1:0][TAPS-1:0][ACC_W-1:0] shadow_i,
  input  logic [LANES-1:0][TAPS-1:0][ACC_W-1:0] shadow_q,
  input  logic [LANES-1:0][5:0]                 shadow_slot,
  output logic [LANES-1:0]                      shadow_full,

  input  logic                                  dmp_ready,
  output logic                                  dmp_valid,
  output logic [2:0]                            dmp_lane,
  output logic [2:0]                            dmp_tap,
  output logic [5:0]                            dmp_slot,
  output logic                                  dmp_first,
  output logic [ACC_W-1:0]                      dmp_i,
  output logic [ACC_W-1:0]                      dmp_q
);

  // ==========================================================================
  // Capture order
  // ==========================================================================

  // ahead[lane] marks the full lanes whose cells leave before that lane's.
  // A lane that captures goes behind every lane still full and behind the
  // lower lanes that capture with it. Bits of empty lanes are ignored, and a
  // lane that captures is cleared from the other lanes' masks.
  logic                        ready_pin;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0]            head;
  logic [LANES-1:0][2:0]       next_tap;
  logic                        launch;
  logic                        first_pending;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head[lane] = shadow_full[lane] & ~(|(shadow_full & ahead[lane]));
    end
  end

  assign launch = ready_pin & (|shadow_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (capture[lane]) begin
          ahead[lane] <= (shadow_full & ~capture) | (capture & LANES'((1 << lane) - 1));
        end else begin
          ahead[lane] <= ahead[lane] & ~capture;
        end
      end
    end
  end

  // ==========================================================================
  // Shadow state
  // ==========================================================================

  // Each lane keeps its own next tap, so a burst held over an epoch start
  // resumes where it stopped and no cell is sent twice. One shared count
  // would do, but it would drive the read multiplexers of every lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pin <= 1'b0;
    end else begin
      ready_pin <= dmp_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_full <= '0;
      next_tap    <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (capture[lane]) begin
          shadow_full[lane] <= 1'b1;
        end else if (launch & head[lane]) begin
          next_tap[lane] <= next_tap[lane] + 3'd1;
          if (next_tap[lane] == 3'(TAPS - 1)) begin
            shadow_full[lane] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (epoch_event) begin
      first_pending <= 1'b1;
    end else if (launch) begin
      first_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Cell select
  // ==========================================================================

  logic [LANES-1:0][2:0]       lane_code;
  logic [LANES-1:0][2:0]       lane_tap;
  logic [LANES-1:0][5:0]       lane_slot;
  logic [LANES-1:0][ACC_W-1:0] lane_i;
  logic [LANES-1:0][ACC_W-1:0] lane_q;
  logic [2:0]                  cell_lane;
  logic [2:0]                  cell_tap;
  logic [5:0]                  cell_slot;
  logic [ACC_W-1:0]            cell_i;
  logic [ACC_W-1:0]            cell_q;

  // each lane's next cell, zero unless the lane is the head
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cell
    assign lane_code[lane] = head[lane] ? 3'(lane) : 3'd0;
    assign lane_tap[lane]  = head[lane] ? next_tap[lane] : 3'd0;
    assign lane_slot[lane] = head[lane] ? shadow_slot[lane] : 6'd0;
    assign lane_i[lane]    = head[lane] ? shadow_i[lane][next_tap[lane]] : '0;
    assign lane_q[lane]    = head[lane] ? shadow_q[lane][next_tap[lane]] : '0;
  end

  always_comb begin
    cell_lane = '0;
    cell_tap  = '0;
    cell_slot = '0;
    cell_i    = '0;
    cell_q    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      cell_lane = cell_lane | lane_code[lane];
      cell_tap  = cell_tap | lane_tap[lane];
      cell_slot = cell_slot | lane_slot[lane];
      cell_i    = cell_i | lane_i[lane];
      cell_q    = cell_q | lane_q[lane];
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic output_clk;

  rae_clock_gate u_output_gate (
    .clk     (clk),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_valid <= 1'b0;
    end else begin
      dmp_valid <= launch;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_lane  <= '0;
      dmp_tap   <= '0;
      dmp_slot  <= '0;
      dmp_first <= 1'b0;
      dmp_i     <= '0;
      dmp_q     <= '0;
    end else begin
      dmp_lane  <= cell_lane;
      dmp_tap   <= cell_tap;
      dmp_slot  <= cell_slot;
      dmp_first <= first_pending;
      dmp_i     <= cell_i;
      dmp_q     <= cell_q;
    end
  end

endmodule
