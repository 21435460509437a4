// ============================================================================
// rae_top.sv -- reacquisition engine top level
// ============================================================================

module rae_top
  import rae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fe_clk,
  input  logic                  fe_rst_n,

  // samples
  input  logic                  smp_strobe,
  input  logic [1:0]            smp_i,
  input  logic [1:0]            smp_q,

  // seed link
  input  logic                  seed_valid,
  output logic                  seed_ready,
  input  logic [SEED_W-1:0]     seed_data,

  // result link
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [RES_W-1:0]      res_data,

  // register port
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic fe_core_rst_n;

  rae_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  rae_reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_in_n  (fe_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fe_core_rst_n)
  );

  // ==========================================================================
  // Samples
  // ==========================================================================

  logic                  sample_valid;
  logic [11:0]           sample_index;
  logic [PARTS-1:0]      part_epoch;
  logic [PARTS-1:0]      part_pre_epoch;
  logic                  epoch_wrap;
  logic                  fe_lost;
  logic [PARTS-1:0]      corr_smp_valid;
  logic [PARTS-1:0]      corr_smp_epoch;
  logic [PARTS-1:0][1:0] corr_smp_i;
  logic [PARTS-1:0][1:0] corr_smp_q;

  rae_sample_sync u_sample_sync (
    .fe_clk         (fe_clk),
    .fe_rst_n       (fe_core_rst_n),
    .fe_strobe      (smp_strobe),
    .fe_i           (smp_i),
    .fe_q           (smp_q),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_valid      (sample_valid),
    .smp_index      (sample_index),
    .part_epoch     (part_epoch),
    .part_pre_epoch (part_pre_epoch),
    .epoch_wrap     (epoch_wrap),
    .fe_lost        (fe_lost),
    .corr_smp_valid (corr_smp_valid),
    .corr_smp_epoch (corr_smp_epoch),
    .corr_smp_i     (corr_smp_i),
    .corr_smp_q     (corr_smp_q)
  );

  // ==========================================================================
  // Window builder
  // ==========================================================================

  logic                   switch_done;
  logic                   last_seed;
  logic [1:0]             map_busy;
  logic                   switch_allowed;
  logic                   map_wr_en;
  logic                   map_wr_sel;
  logic [7:0]             map_wr_addr;
  logic [31:0]            map_wr_data;
  logic                   map_done;
  logic                   map_done_sel;
  logic [1:0][8:0]        map_blocks;
  logic [1:0][15:0][4:0]  sat_prn;
  logic [1:0][15:0][23:0] sat_doppler;
  logic [1:0][15:0][7:0]  sat_step;
  logic                   building;
  logic                   sat_overflow;
  logic                   block_overflow;

  rae_window_builder u_builder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .seed_valid      (seed_valid),
    .seed_data       (seed_data),
    .seed_ready      (seed_ready),
    .smp_valid       (sample_valid),
    .switch_done     (switch_done),
    .fe_lost         (fe_lost),
    .map_busy        (map_busy),
    .last_seed       (last_seed),
    .switch_allowed  (switch_allowed),
    .map_wr_en       (map_wr_en),
    .map_wr_sel      (map_wr_sel),
    .map_wr_addr     (map_wr_addr),
    .map_wr_data     (map_wr_data),
    .map_done        (map_done),
    .map_done_sel    (map_done_sel),
    .map_blocks      (map_blocks),
    .sat_prn         (sat_prn),
    .sat_doppler     (sat_doppler),
    .sat_step        (sat_step),
    .building        (building),
    .sat_overflow    (sat_overflow),
    .block_overflow  (block_overflow)
  );

  // ==========================================================================
  // Window maps
  // ==========================================================================

  // Port 0 of a map serves the builder while it writes that map and the
  // scheduler otherwise. A map is never built and swept at once.
  logic [1:0]        map_rd_en;
  logic [1:0][7:0]   map_rd_addr;
  logic [1:0][20:0]  map_rd_data;
  logic [1:0]        map_build;
  logic [1:0][7:0]   map_addr;
  logic [1:0]        map_flag_unused;
  logic [1:0][9:0]   map_spare_unused;
  logic [1:0][31:0]  map_port1_unused;

  assign map_build[0] = map_wr_en & ~map_wr_sel;
  assign map_build[1] = map_wr_en & map_wr_sel;
  assign map_addr[0]  = map_build[0] ? map_wr_addr : map_rd_addr[0];
  assign map_addr[1]  = map_build[1] ? map_wr_addr : map_rd_addr[1];

  rae_sram_256x32 u_wmap0 (
    .clk    (clk),
    .cs0    (map_build[0] | map_rd_en[0]),
    .we0    (map_build[0]),
    .addr0  (map_addr[0]),
    .wdata0 (map_wr_data),
    .rdata0 ({map_flag_unused[0], map_rd_data[0], map_spare_unused[0]}),
    .cs1    (1'b0),
    .addr1  (8'd0),
    .rdata1 (map_port1_unused[0])
  );

  rae_sram_256x32 u_wmap1 (
    .clk    (clk),
    .cs0    (map_build[1] | map_rd_en[1]),
    .we0    (map_build[1]),
    .addr0  (map_addr[1]),
    .wdata0 (map_wr_data),
    .rdata0 ({map_flag_unused[1], map_rd_data[1], map_spare_unused[1]}),
    .cs1    (1'b0),
    .addr1  (8'd0),
    .rdata1 (map_port1_unused[1])
  );

  // ==========================================================================
  // Lane scheduler
  // ==========================================================================

  logic [PARTS-1:0]                   ld_run;
  logic [PARTS-1:0]                   ld_valid;
  logic [PARTS-1:0][2:0]              ld_lane;
  logic [PARTS-1:0][LD_W-1:0]         ld_data;
  logic [PARTS-1:0][LANES-1:0]        lane_map;
  logic [PARTS-1:0][LANES-1:0]        lane_gen;
  logic [PARTS-1:0][LANES-1:0][3:0]   lane_sat;
  logic [PARTS-1:0][LANES-1:0][4:0]   lane_bin;
  logic [PARTS-1:0][LANES-1:0][11:0]  lane_phase;
  logic [PARTS-1:0]                   part_gen;
  logic [PARTS-1:0]                   dump_expected;
  logic [PARTS-1:0]                   stale_pending;
  logic [1:0]                         map_held;
  logic [PARTS-1:0]                   record_held;
  logic [PARTS-1:0]                   lane_received;
  logic [PARTS-1:0][2:0]              received_lane;
  logic [PARTS-1:0]                   lane_decided;
  logic [PARTS-1:0][2:0]              decided_lane;
  logic [PARTS-1:0]                   decided_live;
  logic                               searching;
  logic                               window_done;
  logic [PARTS-1:0][2:0]              overrun_count_inc;
  logic                               reload_valid;
  logic [7:0]                         reload_cycles;

  rae_lane_sched u_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .smp_valid         (sample_valid),
    .smp_index         (sample_index),
    .part_epoch        (part_epoch),
    .fe_lost           (fe_lost),
    .last_seed         (last_seed),
    .switch_allowed    (switch_allowed),
    .map_done          (map_done),
    .map_done_sel      (map_done_sel),
    .map_blocks        (map_blocks),
    .sat_prn           (sat_prn),
    .sat_doppler       (sat_doppler),
    .sat_step          (sat_step),
    .switch_done       (switch_done),
    .map_rd_en         (map_rd_en),
    .map_rd_addr       (map_rd_addr),
    .map_rd_data       (map_rd_data),
    .ld_run            (ld_run),
    .ld_valid          (ld_valid),
    .ld_lane           (ld_lane),
    .ld_data           (ld_data),
    .lane_map          (lane_map),
    .lane_gen          (lane_gen),
    .lane_sat          (lane_sat),
    .lane_bin          (lane_bin),
    .lane_phase        (lane_phase),
    .part_gen          (part_gen),
    .dump_expected     (dump_expected),
    .stale_pending     (stale_pending),
    .map_held          (map_held),
    .record_held       (record_held),
    .lane_received     (lane_received),
    .received_lane     (received_lane),
    .lane_decided      (lane_decided),
    .decided_lane      (decided_lane),
    .decided_live      (decided_live),
    .searching         (searching),
    .window_done       (window_done),
    .overrun_count_inc (overrun_count_inc),
    .reload_valid      (reload_valid),
    .reload_cycles     (reload_cycles)
  );

  // ==========================================================================
  // Correlator partitions
  // ==========================================================================

  logic [PARTS-1:0]             dmp_valid;
  logic [PARTS-1:0]             dmp_ready;
  logic [PARTS-1:0][2:0]        dmp_lane;
  logic [PARTS-1:0][2:0]        dmp_tap;
  logic [PARTS-1:0][5:0]        dmp_slot;
  logic [PARTS-1:0]             dmp_first_unused;
  logic [PARTS-1:0][ACC_W-1:0]  dmp_i;
  logic [PARTS-1:0][ACC_W-1:0]  dmp_q;

  rae_corr u_corr0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .smp_valid (corr_smp_valid[0]),
    .smp_epoch (corr_smp_epoch[0]),
    .smp_i     (corr_smp_i[0]),
    .smp_q     (corr_smp_q[0]),
    .ld_run    (ld_run[0]),
    .ld_valid  (ld_valid[0]),
    .ld_lane   (ld_lane[0]),
    .ld_data   (ld_data[0]),
    .dmp_valid (dmp_valid[0]),
    .dmp_ready (dmp_ready[0]),
    .dmp_lane  (dmp_lane[0]),
    .dmp_tap   (dmp_tap[0]),
    .dmp_slot  (dmp_slot[0]),
    .dmp_first (dmp_first_unused[0]),
    .dmp_i     (dmp_i[0]),
    .dmp_q     (dmp_q[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[5:0]),
    .scan_out  (scan_out[5:0])
  );

  rae_corr u_corr1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .smp_valid (corr_smp_valid[1]),
    .smp_epoch (corr_smp_epoch[1]),
    .smp_i     (corr_smp_i[1]),
    .smp_q     (corr_smp_q[1]),
    .ld_run    (ld_run[1]),
    .ld_valid  (ld_valid[1]),
    .ld_lane   (ld_lane[1]),
    .ld_data   (ld_data[1]),
    .dmp_valid (dmp_valid[1]),
    .dmp_ready (dmp_ready[1]),
    .dmp_lane  (dmp_lane[1]),
    .dmp_tap   (dmp_tap[1]),
    .dmp_slot  (dmp_slot[1]),
    .dmp_first (dmp_first_unused[1]),
    .dmp_i     (dmp_i[1]),
    .dmp_q     (dmp_q[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[11:6]),
    .scan_out  (scan_out[11:6])
  );

  rae_corr u_corr2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .smp_valid (corr_smp_valid[2]),
    .smp_epoch (corr_smp_epoch[2]),
    .smp_i     (corr_smp_i[2]),
    .smp_q     (corr_smp_q[2]),
    .ld_run    (ld_run[2]),
    .ld_valid  (ld_valid[2]),
    .ld_lane   (ld_lane[2]),
    .ld_data   (ld_data[2]),
    .dmp_valid (dmp_valid[2]),
    .dmp_ready (dmp_ready[2]),
    .dmp_lane  (dmp_lane[2]),
    .dmp_tap   (dmp_tap[2]),
    .dmp_slot  (dmp_slot[2]),
    .dmp_first (dmp_first_unused[2]),
    .dmp_i     (dmp_i[2]),
    .dmp_q     (dmp_q[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[17:12]),
    .scan_out  (scan_out[17:12])
  );

  rae_corr u_corr3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .smp_valid (corr_smp_valid[3]),
    .smp_epoch (corr_smp_epoch[3]),
    .smp_i     (corr_smp_i[3]),
    .smp_q     (corr_smp_q[3]),
    .ld_run    (ld_run[3]),
    .ld_valid  (ld_valid[3]),
    .ld_lane   (ld_lane[3]),
    .ld_data   (ld_data[3]),
    .dmp_valid (dmp_valid[3]),
    .dmp_ready (dmp_ready[3]),
    .dmp_lane  (dmp_lane[3]),
    .dmp_tap   (dmp_tap[3]),
    .dmp_slot  (dmp_slot[3]),
    .dmp_first (dmp_first_unused[3]),
    .dmp_i     (dmp_i[3]),
    .dmp_q     (dmp_q[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[23:18]),
    .scan_out  (scan_out[23:18])
  );

  // The front-end chain and the top's own segments are stitched by the flow.
  logic scan_fe_unused;

  assign scan_fe_unused = scan_in[TOP_CHAINS-1];
  assign scan_out[TOP_CHAINS-1] = 1'b0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [23:0] accept;
  logic [23:0] reject;
  logic [16:0] llr_offset;
  logic [2:0]  llr_shift;
  logic [PARTS-1:0] decision;
  logic        result_sent;

  rae_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .accept            (accept),
    .reject            (reject),
    .llr_offset        (llr_offset),
    .llr_shift         (llr_shift),
    .decision          (decision),
    .epoch_wrap        (epoch_wrap),
    .overrun_count_inc (overrun_count_inc),
    .reload_valid      (reload_valid),
    .reload_cycles     (reload_cycles),
    .result_sent       (result_sent),
    .fe_lost           (fe_lost),
    .sat_overflow      (sat_overflow),
    .block_overflow    (block_overflow),
    .window_done       (window_done),
    .searching         (searching),
    .building          (building)
  );

  // ==========================================================================
  // SPRT updaters and banks
  // ==========================================================================

  logic [PARTS-1:0]        bank_rd_en;
  logic [PARTS-1:0][8:0]   bank_rd_addr;
  logic [PARTS-1:0][31:0]  bank_rd_data;
  logic [PARTS-1:0]        bank_wr_en;
  logic [PARTS-1:0][8:0]   bank_wr_addr;
  logic [PARTS-1:0][31:0]  bank_wr_data;
  logic [PARTS-1:0][31:0]  bank_port0_unused;

  logic [PARTS-1:0]        res_req_valid;
  logic [PARTS-1:0]        res_req_ready;
  logic [PARTS-1:0]        res_req_map;
  logic [PARTS-1:0][3:0]   res_req_sat;
  logic [PARTS-1:0][4:0]   res_req_bin;
  logic [PARTS-1:0][11:0]  res_req_phase;
  logic [PARTS-1:0][2:0]   res_req_tap;
  logic [PARTS-1:0][4:0]   res_req_dwell;
  logic [PARTS-1:0]        res_req_gen;
  logic [PARTS-1:0][1:0]   sprt_map_results;
  logic [1:0]              result_map_results;

  rae_sprt u_sprt0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dmp_valid     (dmp_valid[0]),
    .dmp_lane      (dmp_lane[0]),
    .dmp_tap       (dmp_tap[0]),
    .dmp_slot      (dmp_slot[0]),
    .dmp_i         (dmp_i[0]),
    .dmp_q         (dmp_q[0]),
    .dmp_ready     (dmp_ready[0]),
    .pre_epoch     (part_pre_epoch[0]),
    .gen           (part_gen[0]),
    .dump_expected (dump_expected[0]),
    .stale_pending (stale_pending[0]),
    .record_held   (record_held[0]),
    .accept        (accept),
    .reject        (reject),
    .llr_offset    (llr_offset),
    .llr_shift     (llr_shift),
    .lane_map      (lane_map[0]),
    .lane_gen      (lane_gen[0]),
    .lane_sat      (lane_sat[0]),
    .lane_bin      (lane_bin[0]),
    .lane_phase    (lane_phase[0]),
    .bank_rd_en    (bank_rd_en[0]),
    .bank_rd_addr  (bank_rd_addr[0]),
    .bank_rd_data  (bank_rd_data[0]),
    .bank_wr_en    (bank_wr_en[0]),
    .bank_wr_addr  (bank_wr_addr[0]),
    .bank_wr_data  (bank_wr_data[0]),
    .lane_received (lane_received[0]),
    .received_lane (received_lane[0]),
    .lane_decided  (lane_decided[0]),
    .decided_lane  (decided_lane[0]),
    .decided_live  (decided_live[0]),
    .decision      (decision[0]),
    .res_req_valid (res_req_valid[0]),
    .res_req_ready (res_req_ready[0]),
    .res_req_map   (res_req_map[0]),
    .res_req_sat   (res_req_sat[0]),
    .res_req_bin   (res_req_bin[0]),
    .res_req_phase (res_req_phase[0]),
    .res_req_tap   (res_req_tap[0]),
    .res_req_dwell (res_req_dwell[0]),
    .res_req_gen   (res_req_gen[0]),
    .map_results   (sprt_map_results[0])
  );

  rae_sprt u_sprt1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dmp_valid     (dmp_valid[1]),
    .dmp_lane      (dmp_lane[1]),
    .dmp_tap       (dmp_tap[1]),
    .dmp_slot      (dmp_slot[1]),
    .dmp_i         (dmp_i[1]),
    .dmp_q         (dmp_q[1]),
    .dmp_ready     (dmp_ready[1]),
    .pre_epoch     (part_pre_epoch[1]),
    .gen           (part_gen[1]),
    .dump_expected (dump_expected[1]),
    .stale_pending (stale_pending[1]),
    .record_held   (record_held[1]),
    .accept        (accept),
    .reject        (reject),
    .llr_offset    (llr_offset),
    .llr_shift     (llr_shift),
    .lane_map      (lane_map[1]),
    .lane_gen      (lane_gen[1]),
    .lane_sat      (lane_sat[1]),
    .lane_bin      (lane_bin[1]),
    .lane_phase    (lane_phase[1]),
    .bank_rd_en    (bank_rd_en[1]),
    .bank_rd_addr  (bank_rd_addr[1]),
    .bank_rd_data  (bank_rd_data[1]),
    .bank_wr_en    (bank_wr_en[1]),
    .bank_wr_addr  (bank_wr_addr[1]),
    .bank_wr_data  (bank_wr_data[1]),
    .lane_received (lane_received[1]),
    .received_lane (received_lane[1]),
    .lane_decided  (lane_decided[1]),
    .decided_lane  (decided_lane[1]),
    .decided_live  (decided_live[1]),
    .decision      (decision[1]),
    .res_req_valid (res_req_valid[1]),
    .res_req_ready (res_req_ready[1]),
    .res_req_map   (res_req_map[1]),
    .res_req_sat   (res_req_sat[1]),
    .res_req_bin   (res_req_bin[1]),
    .res_req_phase (res_req_phase[1]),
    .res_req_tap   (res_req_tap[1]),
    .res_req_dwell (res_req_dwell[1]),
    .res_req_gen   (res_req_gen[1]),
    .map_results   (sprt_map_results[1])
  );

  rae_sprt u_sprt2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dmp_valid     (dmp_valid[2]),
    .dmp_lane      (dmp_lane[2]),
    .dmp_tap       (dmp_tap[2]),
    .dmp_slot      (dmp_slot[2]),
    .dmp_i         (dmp_i[2]),
    .dmp_q         (dmp_q[2]),
    .dmp_ready     (dmp_ready[2]),
    .pre_epoch     (part_pre_epoch[2]),
    .gen           (part_gen[2]),
    .dump_expected (dump_expected[2]),
    .stale_pending (stale_pending[2]),
    .record_held   (record_held[2]),
    .accept        (accept),
    .reject        (reject),
    .llr_offset    (llr_offset),
    .llr_shift     (llr_shift),
    .lane_map      (lane_map[2]),
    .lane_gen      (lane_gen[2]),
    .lane_sat      (lane_sat[2]),
    .lane_bin      (lane_bin[2]),
    .lane_phase    (lane_phase[2]),
    .bank_rd_en    (bank_rd_en[2]),
    .bank_rd_addr  (bank_rd_addr[2]),
    .bank_rd_data  (bank_rd_data[2]),
    .bank_wr_en    (bank_wr_en[2]),
    .bank_wr_addr  (bank_wr_addr[2]),
    .bank_wr_data  (bank_wr_data[2]),
    .lane_received (lane_received[2]),
    .received_lane (received_lane[2]),
    .lane_decided  (lane_decided[2]),
    .decided_lane  (decided_lane[2]),
    .decided_live  (decided_live[2]),
    .decision      (decision[2]),
    .res_req_valid (res_req_valid[2]),
    .res_req_ready (res_req_ready[2]),
    .res_req_map   (res_req_map[2]),
    .res_req_sat   (res_req_sat[2]),
    .res_req_bin   (res_req_bin[2]),
    .res_req_phase (res_req_phase[2]),
    .res_req_tap   (res_req_tap[2]),
    .res_req_dwell (res_req_dwell[2]),
    .res_req_gen   (res_req_gen[2]),
    .map_results   (sprt_map_results[2])
  );

  rae_sprt u_sprt3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dmp_valid     (dmp_valid[3]),
    .dmp_lane      (dmp_lane[3]),
    .dmp_tap       (dmp_tap[3]),
    .dmp_slot      (dmp_slot[3]),
    .dmp_i         (dmp_i[3]),
    .dmp_q         (dmp_q[3]),
    .dmp_ready     (dmp_ready[3]),
    .pre_epoch     (part_pre_epoch[3]),
    .gen           (part_gen[3]),
    .dump_expected (dump_expected[3]),
    .stale_pending (stale_pending[3]),
    .record_held   (record_held[3]),
    .accept        (accept),
    .reject        (reject),
    .llr_offset    (llr_offset),
    .llr_shift     (llr_shift),
    .lane_map      (lane_map[3]),
    .lane_gen      (lane_gen[3]),
    .lane_sat      (lane_sat[3]),
    .lane_bin      (lane_bin[3]),
    .lane_phase    (lane_phase[3]),
    .bank_rd_en    (bank_rd_en[3]),
    .bank_rd_addr  (bank_rd_addr[3]),
    .bank_rd_data  (bank_rd_data[3]),
    .bank_wr_en    (bank_wr_en[3]),
    .bank_wr_addr  (bank_wr_addr[3]),
    .bank_wr_data  (bank_wr_data[3]),
    .lane_received (lane_received[3]),
    .received_lane (received_lane[3]),
    .lane_decided  (lane_decided[3]),
    .decided_lane  (decided_lane[3]),
    .decided_live  (decided_live[3]),
    .decision      (decision[3]),
    .res_req_valid (res_req_valid[3]),
    .res_req_ready (res_req_ready[3]),
    .res_req_map   (res_req_map[3]),
    .res_req_sat   (res_req_sat[3]),
    .res_req_bin   (res_req_bin[3]),
    .res_req_phase (res_req_phase[3]),
    .res_req_tap   (res_req_tap[3]),
    .res_req_dwell (res_req_dwell[3]),
    .res_req_gen   (res_req_gen[3]),
    .map_results   (sprt_map_results[3])
  );

  rae_sram_512x32 u_bank0 (
    .clk    (clk),
    .cs0    (bank_wr_en[0]),
    .we0    (bank_wr_en[0]),
    .addr0  (bank_wr_addr[0]),
    .wdata0 (bank_wr_data[0]),
    .rdata0 (bank_port0_unused[0]),
    .cs1    (bank_rd_en[0]),
    .addr1  (bank_rd_addr[0]),
    .rdata1 (bank_rd_data[0])
  );

  rae_sram_512x32 u_bank1 (
    .clk    (clk),
    .cs0    (bank_wr_en[1]),
    .we0    (bank_wr_en[1]),
    .addr0  (bank_wr_addr[1]),
    .wdata0 (bank_wr_data[1]),
    .rdata0 (bank_port0_unused[1]),
    .cs1    (bank_rd_en[1]),
    .addr1  (bank_rd_addr[1]),
    .rdata1 (bank_rd_data[1])
  );

  rae_sram_512x32 u_bank2 (
    .clk    (clk),
    .cs0    (bank_wr_en[2]),
    .we0    (bank_wr_en[2]),
    .addr0  (bank_wr_addr[2]),
    .wdata0 (bank_wr_data[2]),
    .rdata0 (bank_port0_unused[2]),
    .cs1    (bank_rd_en[2]),
    .addr1  (bank_rd_addr[2]),
    .rdata1 (bank_rd_data[2])
  );

  rae_sram_512x32 u_bank3 (
    .clk    (clk),
    .cs0    (bank_wr_en[3]),
    .we0    (bank_wr_en[3]),
    .addr0  (bank_wr_addr[3]),
    .wdata0 (bank_wr_data[3]),
    .rdata0 (bank_port0_unused[3]),
    .cs1    (bank_rd_en[3]),
    .addr1  (bank_rd_addr[3]),
    .rdata1 (bank_rd_data[3])
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  rae_result u_result (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .res_req_valid   (res_req_valid),
    .res_req_ready   (res_req_ready),
    .res_req_map     (res_req_map),
    .res_req_sat     (res_req_sat),
    .res_req_bin     (res_req_bin),
    .res_req_phase   (res_req_phase),
    .res_req_tap     (res_req_tap),
    .res_req_dwell   (res_req_dwell),
    .res_req_gen     (res_req_gen),
    .sat_prn         (sat_prn),
    .sat_doppler     (sat_doppler),
    .sat_step        (sat_step),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .result_sent     (result_sent),
    .map_results     (result_map_results)
  );

  // A map stays busy while an undecided dwell or a result still needs its
  // satellite table.
  always_comb begin
    map_busy = map_held | result_map_results;
    for (int part = 0; part < PARTS; part++) begin
      map_busy = map_busy | sprt_map_results[part];
    end
  end

endmodule
