// ============================================================================
// rae_result.sv -- result arbitration, record composition, result link
// ============================================================================

module rae_result
  import rae_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // result requests from the SPRT updaters
  input  logic [PARTS-1:0]            res_req_valid,
  output logic [PARTS-1:0]            res_req_ready,
  input  logic [PARTS-1:0]            res_req_map,
  input  logic [PARTS-1:0][3:0]       res_req_sat,
  input  logic [PARTS-1:0][4:0]       res_req_bin,
  input  logic [PARTS-1:0][11:0]      res_req_phase,
  input  logic [PARTS-1:0][2:0]       res_req_tap,
  input  logic [PARTS-1:0][4:0]       res_req_dwell,
  input  logic [PARTS-1:0]            res_req_gen,

  // satellite tables
  input  logic [1:0][15:0][4:0]       sat_prn,
  input  logic [1:0][15:0][23:0]      sat_doppler,
  input  logic [1:0][15:0][7:0]       sat_step,

  // result link pins
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [RES_W-1:0]            res_data,

  output logic                        result_sent
);

  localparam int QUEUE_DEPTH = 32;

  logic unit_clk;
  logic unit_enable;

  // ==========================================================================
  // Request slots, one record per SPRT
  // ==========================================================================

  typedef struct packed {
    logic        map;
    logic [3:0]  sat;
    logic [4:0]  bin;
    logic [11:0] phase;
    logic [2:0]  tap;
    logic [4:0]  dwell;
    logic        gen;
  } request_t;

  request_t           slot [PARTS];
  logic [PARTS-1:0]   slot_full;
  logic [PARTS-1:0]   slot_full_next;
  logic [PARTS-1:0]   slot_load;
  logic [PARTS-1:0]   grant;
  logic [1:0]         last_grant;
  logic [5:0]         reserved;
  logic               admit;
  logic               queue_pop;
  logic [5:0]         queue_count;
  logic [RES_W-1:0]   queue_head;

  assign slot_load = res_req_valid & res_req_ready;

  for (genvar part = 0; part < PARTS; part++) begin : g_slot
    logic     slot_clk;
    request_t request;

    rae_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_load[part]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      request <= '{
        map:   res_req_map[part],
        sat:   res_req_sat[part],
        bin:   res_req_bin[part],
        phase: res_req_phase[part],
        tap:   res_req_tap[part],
        dwell: res_req_dwell[part],
        gen:   res_req_gen[part]
      };
    end

    assign slot[part] = request;
  end

  // round robin, while the queue has room for every record in flight
  assign admit = !reserved[5];

  always_comb begin
    grant = '0;
    for (int offset = 1; offset <= PARTS; offset++) begin
      if (admit && grant == '0 && slot_full[2'(last_grant + 2'(offset))]) begin
        grant[2'(last_grant + 2'(offset))] = 1'b1;
      end
    end
  end

  // A slot takes a new request in the cycle its record is granted, so one
  // SPRT can send a request every cycle.
  assign res_req_ready  = ~slot_full | grant;
  assign slot_full_next = (slot_full & ~grant) | slot_load;

  // ==========================================================================
  // Record composition
  // ==========================================================================

  request_t    granted;

  logic        stage_a_valid;
  request_t    stage_a;

  logic        stage_b_valid;
  logic [4:0]  stage_b_prn;
  logic [15:0] stage_b_doppler;
  logic [7:0]  stage_b_step;
  logic [12:0] stage_b_phase_sum;
  logic [4:0]  stage_b_bin;
  logic [4:0]  stage_b_dwell;
  logic [3:0]  stage_b_sat;
  logic        stage_b_gen;

  logic        stage_c_valid;
  logic [4:0]  stage_c_prn;
  logic [15:0] stage_c_doppler;
  logic [13:0] stage_c_offset;
  logic [11:0] stage_c_phase;
  logic [4:0]  stage_c_bin;
  logic [4:0]  stage_c_dwell;
  logic [3:0]  stage_c_sat;
  logic        stage_c_gen;

  logic [13:0] bin_offset;
  logic [12:0] frequency_high;
  logic [RES_W-1:0] record_word;

  always_comb begin
    granted = '0;
    for (int part = 0; part < PARTS; part++) begin
      if (grant[part]) begin
        granted = slot[part];
      end
    end
  end

  // 2,048 s d in units of 1/256 Hz is s d in units of 8 Hz
  assign bin_offset = $signed({1'b0, stage_b_step}) * $signed(stage_b_bin);

  // f >>> 8, low 16 bits: bits 10:0 of f are those of the Doppler
  assign frequency_high = 13'({1'b0, stage_c_doppler[15:3]} + stage_c_offset);

  assign record_word = {
    stage_c_prn,
    stage_c_phase,
    frequency_high,
    stage_c_doppler[2:0],
    stage_c_dwell,
    stage_c_sat,
    stage_c_bin,
    stage_c_gen
  };

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full         <= '0;
      last_grant        <= '0;
      reserved          <= '0;
      stage_a_valid     <= 1'b0;
      stage_a           <= '0;
      stage_b_valid     <= 1'b0;
      stage_b_prn       <= '0;
      stage_b_doppler   <= '0;
      stage_b_step      <= '0;
      stage_b_phase_sum <= '0;
      stage_b_bin       <= '0;
      stage_b_dwell     <= '0;
      stage_b_sat       <= '0;
      stage_b_gen       <= 1'b0;
      stage_c_valid     <= 1'b0;
      stage_c_prn       <= '0;
      stage_c_doppler   <= '0;
      stage_c_offset    <= '0;
      stage_c_phase     <= '0;
      stage_c_bin       <= '0;
      stage_c_dwell     <= '0;
      stage_c_sat       <= '0;
      stage_c_gen       <= 1'b0;
    end else begin
      slot_full     <= slot_full_next;

      if (grant != '0) begin
        last_grant <= (grant[1] ? 2'd1 : 2'd0) | (grant[2] ? 2'd2 : 2'd0) | (grant[3] ? 2'd3 : 2'd0);
      end

      if (grant != '0 && !queue_pop) begin
        reserved <= reserved + 6'd1;
      end else if (queue_pop && grant == '0) begin
        reserved <= reserved - 6'd1;
      end

      // granted request
      stage_a_valid <= grant != '0;
      stage_a       <= granted;

      // satellite lookup, cell phase before reduction
      stage_b_valid     <= stage_a_valid;
      stage_b_prn       <= sat_prn[stage_a.map][stage_a.sat];
      stage_b_doppler   <= sat_doppler[stage_a.map][stage_a.sat][23:8];
      stage_b_step      <= sat_step[stage_a.map][stage_a.sat];
      stage_b_phase_sum <= {1'b0, stage_a.phase} + {8'd0, stage_a.tap, 1'b0};
      stage_b_bin       <= stage_a.bin;
      stage_b_dwell     <= stage_a.dwell;
      stage_b_sat       <= stage_a.sat;
      stage_b_gen       <= stage_a.gen;

      // phase mod 4,092, bin frequency offset
      stage_c_valid   <= stage_b_valid;
      stage_c_prn     <= stage_b_prn;
      stage_c_doppler <= stage_b_doppler;
      stage_c_offset  <= bin_offset;
      if (stage_b_phase_sum[12] || stage_b_phase_sum[11:2] == 10'h3ff) begin
        stage_c_phase <= stage_b_phase_sum[11:0] + 12'd4;
      end else begin
        stage_c_phase <= stage_b_phase_sum[11:0];
      end
      stage_c_bin   <= stage_b_bin;
      stage_c_dwell <= stage_b_dwell;
      stage_c_sat   <= stage_b_sat;
      stage_c_gen   <= stage_b_gen;
    end
  end

  // ==========================================================================
  // Result queue
  // ==========================================================================

  rae_fifo #(
    .WIDTH (RES_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (stage_c_valid),
    .push_data (record_word),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // res_ready enables this stage straight from its pin, so a record leaves
  // exactly at an edge with res_valid and res_ready high.
  logic output_load;
  logic ready_seen;
  logic valid_seen;

  assign output_load = res_ready | ~res_valid;
  assign queue_pop   = output_load && queue_count != 6'd0;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_data   <= '0;
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      ready_seen <= res_ready;
      valid_seen <= res_valid;
      if (output_load) begin
        res_valid <= queue_count != 6'd0;
      end
      if (queue_pop) begin
        res_data <= queue_head;
      end
    end
  end

  assign result_sent = ready_seen & valid_seen;

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  assign unit_enable = (|res_req_valid)
                     | (|slot_full)
                     | (reserved != 6'd0)
                     | res_valid
                     | valid_seen;

  rae_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

endmodule
