// ============================================================================
// rae_corr_tb.sv -- self-checking testbench of the correlator partition
// ============================================================================

`timescale 1ns/1ps

module rae_corr_tb;

  localparam int LANES       = 6;
  localparam int TAPS        = 8;
  localparam int EPOCH       = 4092;
  localparam int START       = 64;
  localparam int CHIPS       = 1023;
  localparam int RATE_NUM    = 4092;
  localparam int RATE_DEN    = 75000;
  // The top lowers dmp_ready with room for 3 cells left, so at most 3 cells
  // may follow. A burst of 48 cells must fit the 49-cycle dump budget, so its
  // first cell may not wait long for a ready dmp_ready.
  localparam int MAX_TRAIL   = 3;
  localparam int START_LIMIT = 12;
  localparam int MAX_ERRORS  = 10;
  localparam int PARKED      = 0;
  localparam int WAITING     = 1;
  localparam int RUNNING     = 2;
  localparam real L1_HZ      = 1575.42e6;
  localparam real RATE_HZ    = 4.092e6;
  localparam real PI         = 3.14159265358979;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_epoch = 1'b0;
  logic [1:0]  smp_i = 2'd0;
  logic [1:0]  smp_q = 2'd0;
  logic        ld_run = 1'b0;
  logic        ld_valid = 1'b0;
  logic [2:0]  ld_lane = 3'd0;
  logic [47:0] ld_data = 48'd0;
  logic        dmp_valid;
  logic        dmp_ready = 1'b0;
  logic [2:0]  dmp_lane;
  logic [2:0]  dmp_tap;
  logic [5:0]  dmp_slot;
  logic        dmp_first;
  logic [15:0] dmp_i;
  logic [15:0] dmp_q;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [5:0]  scan_in = 6'd0;
  logic [5:0]  scan_out;

  rae_corr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_epoch (smp_epoch),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .ld_run    (ld_run),
    .ld_valid  (ld_valid),
    .ld_lane   (ld_lane),
    .ld_data   (ld_data),
    .dmp_valid (dmp_valid),
    .dmp_ready (dmp_ready),
    .dmp_lane  (dmp_lane),
    .dmp_tap   (dmp_tap),
    .dmp_slot  (dmp_slot),
    .dmp_first (dmp_first),
    .dmp_i     (dmp_i),
    .dmp_q     (dmp_q),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clock, run options and watchdog
  // ==========================================================================

  real   period_ns = 13.333;
  string test_name = "workload";
  int    seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Every test ends well inside 12 epochs.
  initial begin
    #1;
    #(12.0 * RATE_DEN * period_ns);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int  cycle = 0;
  int  errors = 0;
  bit  judging = 1'b0;

  // sample stream
  int  sample_phase = 0;
  int  k_next = EPOCH - 40;
  int  k_last = -1;
  bit  sample_now = 1'b0;
  longint sample_n = 0;
  longint epoch_n = 0;
  int  epoch_cycle = 0;
  int  epochs_seen = 0;
  bit  ready_request = 1'b1;
  bit  ready_random = 1'b0;
  bit  ready_guard = 1'b0;
  int  guard_release = 0;
  bit [3:0] ready_history = 4'd0;
  bit  assert_pending = 1'b0;
  bit  release_pending = 1'b0;
  int  restart_k = -1;

  // file stream for the cross-check run
  bit        file_source = 1'b0;
  int        file_index = -1;
  logic [3:0] file_samples [0:3 * EPOCH - 1];
  logic [63:0] file_expect [0:12 + 2 * 6 * TAPS - 1];

  // signal generator
  int  satellites = 0;
  int  sat_prn   [8];
  real sat_phase [8];
  real sat_hz    [8];
  real sat_amp   [8];
  bit [31:0] rng = 32'h1234_5678;

  // C/A code, chip 0 first
  bit ca [1:32][0:CHIPS-1];

  // lane model
  int  lane_state  [LANES];
  int  lane_prn    [LANES];
  int  lane_g0     [LANES];
  int  lane_w      [LANES];
  int  lane_slot   [LANES];
  int  acc_i       [LANES][TAPS];
  int  acc_q       [LANES][TAPS];
  int  shadow_i    [LANES][TAPS];
  int  shadow_q    [LANES][TAPS];
  int  shadow_slot [LANES];
  int  shadow_next [LANES];
  int  shadow_epoch[LANES];
  int  overruns = 0;

  // dump scoreboard
  bit  expect_first = 1'b0;
  bit  burst_started = 1'b0;
  bit  burst_clean = 1'b0;
  int  burst_cells = 0;
  int  start_wait = 0;
  int  trail_cells = 0;
  int  cells_checked = 0;
  int  dump_cycles_max = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic error(input string text);
    errors++;
    $display("ERROR %s (cycle %0d, %0t)", text, cycle, $time);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic real uniform();
    return (real'(random32() >> 8) + 1.0) / 16777217.0;
  endfunction

  function automatic real gauss();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  function automatic int modulo(input longint value, input int base);
    longint result = value % base;
    if (result < 0) result += base;
    return int'(result);
  endfunction

  function automatic int sample_value(input logic [1:0] code);
    return code[0] ? (code[1] ? -3 : 3) : (code[1] ? -1 : 1);
  endfunction

  function automatic int signed16(input int value);
    return ((value & 16'hFFFF) ^ 16'h8000) - 16'h8000;
  endfunction

  // ---------------------------------------------------------------------------
  // C/A code generator
  // ---------------------------------------------------------------------------

  function automatic void build_codes();
    int taps [32][2] = '{
      '{2, 6}, '{3, 7}, '{4, 8}, '{5, 9}, '{1, 9}, '{2, 10}, '{1, 8}, '{2, 9},
      '{3, 10}, '{2, 3}, '{3, 4}, '{5, 6}, '{6, 7}, '{7, 8}, '{8, 9}, '{9, 10},
      '{1, 4}, '{2, 5}, '{3, 6}, '{4, 7}, '{5, 8}, '{6, 9}, '{1, 3}, '{4, 6},
      '{5, 7}, '{6, 8}, '{7, 9}, '{8, 10}, '{1, 6}, '{2, 7}, '{3, 8}, '{4, 9}};
    int first [32] = '{
      'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454,
      'o1626, 'o1504, 'o1642, 'o1750, 'o1764, 'o1772, 'o1775, 'o1776,
      'o1156, 'o1467, 'o1633, 'o1715, 'o1746, 'o1763, 'o1063, 'o1706,
      'o1743, 'o1761, 'o1770, 'o1774, 'o1127, 'o1453, 'o1625, 'o1712};
    for (int prn = 1; prn <= 32; prn++) begin
      bit [10:1] g1 = '1;
      bit [10:1] g2 = '1;
      int head = 0;
      for (int chip = 0; chip < CHIPS; chip++) begin
        bit f1;
        bit f2;
        ca[prn][chip] = g1[10] ^ g2[taps[prn-1][0]] ^ g2[taps[prn-1][1]];
        if (chip < 10) head = (head << 1) | int'(ca[prn][chip]);
        f1 = g1[3] ^ g1[10];
        f2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
        g1 = {g1[9:1], f1};
        g2 = {g2[9:1], f2};
      end
      if (head != first[prn-1]) $display("ERROR C/A code of PRN %0d starts %o", prn, head);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Signal generator
  // ---------------------------------------------------------------------------

  function automatic void add_satellite(input int prn, input real phase, input real hz,
                                        input real amplitude);
    sat_prn[satellites] = prn;
    sat_phase[satellites] = phase;
    sat_hz[satellites] = hz;
    sat_amp[satellites] = amplitude;
    satellites++;
  endfunction

  function automatic real code_position(input int sat, input longint n);
    real position = real'(n) * (1.0 + sat_hz[sat] / L1_HZ) + sat_phase[sat];
    return position - real'(EPOCH) * $floor(position / real'(EPOCH));
  endfunction

  function automatic logic [1:0] quantize(input real x);
    return {x < 0.0, (x >= 1.0) || (x <= -1.0)};
  endfunction

  function automatic logic [3:0] next_codes();
    real x_i = gauss();
    real x_q = gauss();
    for (int s = 0; s < satellites; s++) begin
      int  chip = int'($floor(code_position(s, sample_n) / 4.0)) % CHIPS;
      real sign = ca[sat_prn[s]][chip] ? -1.0 : 1.0;
      real angle = 2.0 * PI * sat_hz[s] * real'(sample_n) / RATE_HZ;
      x_i += sat_amp[s] * sign * $cos(angle);
      x_q += sat_amp[s] * sign * $sin(angle);
    end
    return {quantize(x_i), quantize(x_q)};
  endfunction

  // ==========================================================================
  // Lane model
  // ==========================================================================

  function automatic bit pending(input int lane);
    return shadow_next[lane] < TAPS;
  endfunction

  function automatic int pending_cells();
    int count = 0;
    for (int lane = 0; lane < LANES; lane++) count += TAPS - shadow_next[lane];
    return count;
  endfunction

  function automatic void model_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = PARKED;
      shadow_next[lane] = TAPS;
      for (int tap = 0; tap < TAPS; tap++) begin
        acc_i[lane][tap] = 0;
        acc_q[lane][tap] = 0;
      end
    end
    expect_first = 1'b0;
    burst_started = 1'b0;
    start_wait = 0;
    trail_cells = 0;
  endfunction

  function automatic void clear_accumulators(input int lane);
    for (int tap = 0; tap < TAPS; tap++) begin
      acc_i[lane][tap] = 0;
      acc_q[lane][tap] = 0;
    end
  endfunction

  function automatic void model_epoch();
    burst_clean = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (pending(lane)) burst_clean = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_state[lane] == RUNNING) begin
        if (pending(lane)) begin
          overruns++;
        end else begin
          for (int tap = 0; tap < TAPS; tap++) begin
            shadow_i[lane][tap] = signed16(acc_i[lane][tap]);
            shadow_q[lane][tap] = signed16(acc_q[lane][tap]);
          end
          shadow_slot[lane] = lane_slot[lane];
          shadow_epoch[lane] = epochs_seen;
          shadow_next[lane] = 0;
        end
        clear_accumulators(lane);
      end
    end
    burst_cells = pending_cells();
    expect_first = 1'b1;
    burst_started = 1'b0;
    start_wait = 0;
    epoch_cycle = cycle;
    epochs_seen++;
  endfunction

  function automatic void model_sample(input int k, input int value_i, input int value_q);
    if (k == 0) model_epoch();
    for (int lane = 0; lane < LANES; lane++) begin
      if (k == START && lane_state[lane] == WAITING) lane_state[lane] = RUNNING;
      if (k >= START && lane_state[lane] == RUNNING) begin
        int steps = k - START;
        int position = (lane_g0[lane] + steps) % EPOCH;
        int octant = int'(((longint'(steps) * lane_w[lane]) & 64'hFF_FFFF) >> 21);
        int cosine;
        int sine;
        int wiped_i;
        int wiped_q;
        case (octant)
          0: begin cosine =  2; sine =  1; end
          1: begin cosine =  1; sine =  2; end
          2: begin cosine = -1; sine =  2; end
          3: begin cosine = -2; sine =  1; end
          4: begin cosine = -2; sine = -1; end
          5: begin cosine = -1; sine = -2; end
          6: begin cosine =  1; sine = -2; end
          default: begin cosine = 2; sine = -1; end
        endcase
        wiped_i = value_i * cosine + value_q * sine;
        wiped_q = value_q * cosine - value_i * sine;
        for (int tap = 0; tap < TAPS; tap++) begin
          int chip = modulo(position + 2 * tap, EPOCH) / 4;
          if (ca[lane_prn[lane]][chip]) begin
            acc_i[lane][tap] -= wiped_i;
            acc_q[lane][tap] -= wiped_q;
          end else begin
            acc_i[lane][tap] += wiped_i;
            acc_q[lane][tap] += wiped_q;
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic check_cell();
    int lane = int'(dmp_lane);
    int tap = int'(dmp_tap);
    int first_lane = LANES;
    for (int l = LANES - 1; l >= 0; l--)
      if (pending(l) && (first_lane == LANES || shadow_epoch[l] <= shadow_epoch[first_lane]))
        first_lane = l;
    if (lane >= LANES || !pending(lane)) begin
      error($sformatf("cell lane %0d tap %0d sent with no cell of that lane pending", lane, tap));
      return;
    end
    if (lane != first_lane)
      error($sformatf("cell of lane %0d sent while lane %0d is pending", lane, first_lane));
    if (tap != shadow_next[lane])
      error($sformatf("lane %0d sent tap %0d, expected tap %0d", lane, tap, shadow_next[lane]));
    if (int'(dmp_slot) != shadow_slot[lane])
      error($sformatf("lane %0d tap %0d slot %0d, expected %0d", lane, tap, dmp_slot, shadow_slot[lane]));
    if (dmp_i !== 16'(shadow_i[lane][tap]) || dmp_q !== 16'(shadow_q[lane][tap]))
      error($sformatf("lane %0d tap %0d I %0d Q %0d, expected I %0d Q %0d", lane, tap,
                      $signed(dmp_i), $signed(dmp_q), shadow_i[lane][tap], shadow_q[lane][tap]));
    if (dmp_first !== expect_first)
      error($sformatf("lane %0d tap %0d dmp_first %b, expected %b", lane, tap, dmp_first, expect_first));
    shadow_next[lane] = tap + 1;
    expect_first = 1'b0;
    burst_started = 1'b1;
    cells_checked++;
    if (pending_cells() == 0 && burst_clean && burst_cells == 6 * TAPS && !ready_random
        && cycle - epoch_cycle > dump_cycles_max)
      dump_cycles_max = cycle - epoch_cycle;
  endtask

  task automatic observe();
    if (!judging) return;
    if (!rst_n) begin
      if (dmp_valid !== 1'b0) error("dmp_valid high during reset");
      return;
    end
    if (dmp_valid !== 1'b0 && dmp_valid !== 1'b1) error("dmp_valid unknown");
    if (!ready_history[0] && ready_history[1]) trail_cells = 0;
    if (dmp_valid === 1'b1) begin
      if (!ready_history[0]) begin
        trail_cells++;
        if (trail_cells > MAX_TRAIL)
          error($sformatf("cell %0d sent after dmp_ready fell", trail_cells));
      end
      check_cell();
    end else if (burst_started && pending_cells() > 0 && ready_history == 4'hF) begin
      error($sformatf("no cell sent with %0d pending and dmp_ready high", pending_cells()));
    end
    if (!burst_started && pending_cells() > 0 && ready_history[0]) begin
      start_wait++;
      if (start_wait == START_LIMIT) error("burst did not start");
    end
  endtask

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  // Inputs change at the falling edge, so the device captures them at the next
  // rising edge, and its outputs are read after the rising edge has settled.
  task automatic drive_sample();
    logic [3:0] codes;
    int k = k_next;
    if (file_source && k == 0 && file_index < 0) file_index = 0;
    if (file_source && file_index >= 0 && file_index < 3 * EPOCH) begin
      codes = file_samples[file_index];
      file_index++;
    end else begin
      codes = next_codes();
    end
    smp_valid = 1'b1;
    smp_epoch = (k == 0);
    smp_i = codes[3:2];
    smp_q = codes[1:0];
    if (k == 0) epoch_n = sample_n;
    if (rst_n) model_sample(k, sample_value(codes[3:2]), sample_value(codes[1:0]));
    if (k == EPOCH - 1) ready_guard = 1'b1;
    if (k == 0) guard_release = 2;
    k_last = k;
    k_next = (k + 1) % EPOCH;
    sample_n++;
    sample_now = 1'b1;
  endtask

  // One copy of the per-cycle work, so the scripts below stay small
  event stepped;

  always @(negedge clk) begin
    bit [31:0] noise;
    cycle++;
    ready_history = {ready_history[2:0], dmp_ready};
    observe();

    if (assert_pending) begin
      assert_pending = 1'b0;
      #(period_ns / 4.0);
      rst_n = 1'b0;
      model_reset();
      #(period_ns / 8.0);
      if (dmp_valid !== 1'b0) error("dmp_valid did not fall at reset assertion");
    end
    if (release_pending) begin
      release_pending = 1'b0;
      rst_n = 1'b1;
      if (restart_k >= 0) begin
        k_next = restart_k;
        sample_phase = 0;
      end
      restart_k = -1;
    end

    noise = random32();
    ld_valid = 1'b0;
    ld_lane = noise[2:0];
    ld_data = {noise[15:0], random32()};
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    smp_i = noise[29:28];
    smp_q = noise[31:30];
    scan_in = random32() % 64;
    sample_now = 1'b0;
    if (guard_release > 0) begin
      guard_release--;
      if (guard_release == 0) ready_guard = 1'b0;
    end

    sample_phase += RATE_NUM;
    if (sample_phase >= RATE_DEN) begin
      sample_phase -= RATE_DEN;
      drive_sample();
    end

    if (ready_random) dmp_ready = ready_request && !ready_guard && (random32() % 3 != 0);
    else dmp_ready = ready_request && !ready_guard;
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  function automatic int cycles_to_sample();
    return (RATE_DEN - sample_phase + RATE_NUM - 1) / RATE_NUM;
  endfunction

  task automatic wait_sample(input int k);
    int limit = cycle + 19 * (EPOCH + 2);
    do begin
      step();
      if (cycle > limit) begin
        error($sformatf("sample %0d never came", k));
        return;
      end
    end while (!(sample_now && k_last == k));
  endtask

  // The last cycle in which a load still reaches the lane for this epoch
  task automatic wait_last_load_cycle(input int loads);
    wait_sample(5);
    steps(cycles_to_sample() - loads);
  endtask

  task automatic wait_burst();
    int limit = cycle + 4000;
    while (pending_cells() > 0 || !ready_history[0]) begin
      step();
      if (cycle > limit) begin
        error($sformatf("burst not finished, %0d cells pending", pending_cells()));
        return;
      end
    end
  endtask

  task automatic reset_pulse(input int length, input int first_k);
    assert_pending = 1'b1;
    step();
    steps(length - 1);
    release_pending = 1'b1;
    restart_k = first_k;
  endtask

  // ==========================================================================
  // Loads
  // ==========================================================================

  function automatic logic [47:0] record(input int slot, input int prn, input int g0,
                                         input int w);
    return {1'b0, 6'(slot), 5'(prn - 1), 12'(g0), 24'(w)};
  endfunction

  // Loads are issued only between the epoch start and sample 5, or as parks
  task automatic load(input int lane, input int prn, input int g0, input int w,
                      input int slot);
    if (sample_now && k_last == 0) error("bench: load in an epoch start cycle");
    ld_valid = 1'b1;
    ld_lane = 3'(lane);
    ld_data = record(slot, prn, g0, w);
    lane_state[lane] = WAITING;
    lane_prn[lane] = prn;
    lane_g0[lane] = g0;
    lane_w[lane] = w & 24'hFF_FFFF;
    lane_slot[lane] = slot;
    clear_accumulators(lane);
  endtask

  task automatic park(input int lane);
    while (sample_now) step();
    ld_valid = 1'b1;
    ld_lane = 3'(lane);
    ld_data = {1'b1, 15'(random32()), random32()};
    lane_state[lane] = PARKED;
    clear_accumulators(lane);
  endtask

  // Block with the satellite on tap 2 plus an offset in half chips
  task automatic load_satellite(input int lane, input int sat, input int offset, input int slot);
    int  frequency = int'(sat_hz[sat] * 256.0);
    real truth = code_position(sat, epoch_n + START);
    int  g0 = modulo(longint'($floor(truth + 0.5)) - 4 - 2 * offset, EPOCH);
    load(lane, sat_prn[sat], g0, int'((longint'(frequency) * 4198) >>> 18), slot);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic begin_test();
    build_codes();
    model_reset();
    ready_request = 1'b1;
    steps(2);
    judging = 1'b1;
    steps(5);
    release_pending = 1'b1;
    step();
  endtask

  function automatic void report_peaks();
    for (int lane = 0; lane < LANES; lane++) begin
      int best = 0;
      int best_power = -1;
      for (int tap = 0; tap < TAPS; tap++) begin
        int power = (shadow_i[lane][tap] < 0 ? -shadow_i[lane][tap] : shadow_i[lane][tap])
                  + (shadow_q[lane][tap] < 0 ? -shadow_q[lane][tap] : shadow_q[lane][tap]);
        if (power > best_power) begin
          best = tap;
          best_power = power;
        end
      end
      $display("lane %0d PRN %0d peak on tap %0d", lane, lane_prn[lane], best);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sustained search: six lanes, reloads at every epoch
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    add_satellite(15, 1000.25, -4200.0, 0.9);
    add_satellite(7,  2051.0,   3900.0, 0.8);
    add_satellite(13,   17.5,  -1350.0, 1.1);
    add_satellite(18, 3333.0,   1250.0, 0.7);
    add_satellite(4,  4090.0,  -2600.0, 1.0);
    add_satellite(16,  777.75,  2125.0, 0.6);
    begin_test();
    ld_run = 1'b1;

    wait_sample(0);
    steps(6);
    for (int lane = 0; lane < LANES; lane++) begin
      load_satellite(lane, lane, 0, 10 * lane + 3);
      steps(8);
    end

    // every lane freed at its dump takes the next block, as in a first pass
    for (int epoch = 1; epoch <= 5; epoch++) begin
      wait_sample(0);
      wait_burst();
      if (epoch == 1) report_peaks();
      if (epoch < 5) begin
        for (int lane = 0; lane < LANES; lane++) begin
          load_satellite(lane, (lane + epoch) % LANES, (epoch % 2 == 0) ? -epoch : epoch,
                         (7 * epoch + 11 * lane) % 64);
          steps(2);
        end
      end
    end
    $display("FIGURE dump_cycles %0d", dump_cycles_max);
  endtask

  // ---------------------------------------------------------------------------
  // Loads back to back, positions at the code wrap, park and re-load
  // ---------------------------------------------------------------------------

  task automatic test_loads();
    add_satellite(5,  4084.0, 2200.0, 1.2);
    add_satellite(12, 4094.5, -900.0, 1.0);
    add_satellite(29,  2051.0,   0.0, 0.8);
    begin_test();
    ld_run = 1'b1;

    // six loads on consecutive cycles, across the sample k = 2
    wait_sample(0);
    wait_sample(1);
    steps(cycles_to_sample() - 3);
    load(0, 5,  4080, 24'hFF_FFFF, 0);
    step();
    load(1, 12, 4085, 24'h00_0001, 63);
    step();
    load(2, 29, 4091, 24'h00_0000, 21);
    step();
    load(3, 1,  0,    24'h80_0000, 42);
    step();
    load(4, 32, 1,    24'h15_5555, 7);
    step();
    load(5, 17, 2047, 24'hFF_CFF5, 56);
    step();

    // latest loads of an epoch, lane 5 parked in the same group
    wait_sample(0);
    wait_burst();
    wait_last_load_cycle(6);
    load(0, 5,  4081, 24'h7F_FFFF, 1);
    step();
    load(1, 12, 4083, 24'hC0_0001, 2);
    step();
    load(2, 29, 4087, 24'h00_1000, 4);
    step();
    load(3, 2,  4089, 24'hAA_AAAA, 8);
    step();
    park(5);
    step();
    load(4, 31, 3,    24'h01_0203, 16);
    step();
    if (k_last != 6 || !sample_now) error("bench: loads not ahead of sample 6");

    // lane 5 re-loaded, lane 1 parked in mid-dwell
    wait_sample(0);
    wait_burst();
    steps(2);
    load(5, 9, 1, 24'h12_3456, 32);
    wait_sample(2000);
    step();
    park(1);

    // lane 1 back, lane 3 loaded twice, lane 0 moved, the rest kept
    wait_sample(0);
    wait_burst();
    load(1, 14, 4090, 24'hF0_0F00, 62);
    steps(2);
    load(3, 19, 4082, 24'h33_3333, 31);
    step();
    load(0, 27, 4082, 24'h00_8000, 9);
    step();
    load(3, 25, 4088, 24'h44_4444, 30);
    step();

    // Loads in mid-dwell, from the cycle of a sample on, drop the dwell: those
    // lanes send nothing at the next epoch start and start at its k = 64.
    wait_sample(0);
    wait_burst();
    wait_sample(2500);
    load(2, 20, 4086, 24'h0F_F0F0, 11);
    step();
    load(3, 22, 5,    24'hE0_0007, 12);
    step();
    load(4, 8,  4084, 24'h10_0001, 13);
    step();

    wait_sample(0);
    wait_burst();
    wait_sample(0);
    wait_burst();
  endtask

  // ---------------------------------------------------------------------------
  // Loads into a clock-stopped partition
  // ---------------------------------------------------------------------------

  task automatic test_idle();
    add_satellite(3, 1500.0,  700.0, 1.0);
    add_satellite(8, 2900.0, -1900.0, 1.0);
    k_next = EPOCH - 300;
    begin_test();
    ld_run = 1'b0;

    // ld_run one sample period ahead, one load after the start
    wait_sample(EPOCH - 1);
    ld_run = 1'b1;
    wait_sample(0);
    steps(2);
    load_satellite(3, 0, 0, 45);

    // park after the dump, stop the clock for most of an epoch
    wait_sample(0);
    wait_burst();
    steps(3);
    park(3);
    step();
    ld_run = 1'b0;

    // wake again, single load in the last cycle that reaches the lane
    wait_sample(EPOCH - 1);
    ld_run = 1'b1;
    wait_last_load_cycle(1);
    load_satellite(0, 1, 1, 60);
    step();

    wait_sample(0);
    wait_burst();
    steps(3);
    park(0);
    step();
    ld_run = 1'b0;
    wait_sample(100);
  endtask

  // ---------------------------------------------------------------------------
  // dmp_ready toggling and held low across an epoch start
  // ---------------------------------------------------------------------------

  task automatic test_ready();
    int overruns_before;
    add_satellite(7,   300.0,  1800.0, 1.0);
    add_satellite(10, 3900.0, -2500.0, 0.8);
    add_satellite(13, 1111.5,   300.0, 0.9);
    add_satellite(15, 2500.0,  -700.0, 0.7);
    add_satellite(16,   40.25, 4100.0, 1.1);
    add_satellite(18, 3000.0, -3300.0, 0.8);
    begin_test();
    ld_run = 1'b1;

    wait_sample(0);
    steps(4);
    for (int lane = 0; lane < LANES; lane++) begin
      load_satellite(lane, lane, lane - 2, 5 * lane + 1);
      steps(2);
    end

    // whole burst held across the next epoch start, one lane moved, one parked
    wait_sample(3000);
    ready_request = 1'b0;
    wait_sample(0);
    steps(8);
    load_satellite(4, 0, 3, 50);
    steps(3);
    park(5);
    overruns_before = overruns;
    wait_sample(0);
    if (overruns - overruns_before != 5)
      error($sformatf("bench: %0d overruns, expected 5", overruns - overruns_before));
    steps(20);
    ready_request = 1'b1;
    ready_random = 1'b1;
    wait_burst();
    ready_random = 1'b0;

    // Burst stopped after 19 cells and held across the next epoch start. Lane 5
    // comes back, so it captures behind the rest of the stopped burst.
    wait_sample(0);
    while (burst_cells - pending_cells() < 19) step();
    ready_request = 1'b0;
    steps(2);
    load_satellite(5, 5, 1, 51);
    overruns_before = overruns;
    wait_sample(0);
    if (overruns - overruns_before != 3)
      error($sformatf("bench: %0d overruns, expected 3", overruns - overruns_before));
    steps(3);
    ready_request = 1'b1;
    ready_random = 1'b1;
    wait_burst();
    ready_random = 1'b0;

    // stopped inside lane 3, then inside lane 5: the full lanes go ahead of
    // the lanes that capture at the next epoch start
    wait_sample(0);
    while (burst_cells - pending_cells() < 29) step();
    ready_request = 1'b0;
    overruns_before = overruns;
    wait_sample(0);
    if (overruns - overruns_before != 3)
      error($sformatf("bench: %0d overruns, expected 3", overruns - overruns_before));
    steps(5);
    ready_request = 1'b1;
    wait_burst();

    wait_sample(0);
    while (burst_cells - pending_cells() < 44) step();
    ready_request = 1'b0;
    overruns_before = overruns;
    wait_sample(0);
    if (overruns - overruns_before != 1)
      error($sformatf("bench: %0d overruns, expected 1", overruns - overruns_before));

    // held over one more epoch start, the order must survive it
    overruns_before = overruns;
    wait_sample(0);
    if (overruns - overruns_before != 6)
      error($sformatf("bench: %0d overruns, expected 6", overruns - overruns_before));
    steps(5);
    ready_request = 1'b1;
    wait_burst();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in a burst and in a dwell, accesses right after each
  // ---------------------------------------------------------------------------

  task automatic test_reset();
    add_satellite(6,  2222.0,   450.0, 1.0);
    add_satellite(30,  100.0, -1700.0, 1.0);
    add_satellite(21, 1717.0,  2900.0, 0.9);
    add_satellite(24, 3456.5, -4000.0, 0.8);
    add_satellite(26,  999.0,   -50.0, 1.0);
    add_satellite(28, 2048.0,  1500.0, 0.7);
    begin_test();
    ld_run = 1'b1;

    wait_sample(0);
    steps(3);
    for (int lane = 0; lane < LANES; lane++) begin
      load_satellite(lane, lane, lane, lane + 20);
      step();
    end

    // Reset in the burst, ld_run kept high. The load in the first cycle after
    // the reset may be lost, because the partition has not yet seen ld_run, so
    // lane 1 is loaded again after the epoch start and must not dump before.
    wait_sample(0);
    while (cells_checked != 20) step();
    reset_pulse(6, 0);
    step();
    load_satellite(1, 0, 5, 9);
    wait_sample(0);
    steps(4);
    load_satellite(0, 0, 2, 34);
    step();
    load_satellite(2, 1, 0, 35);
    step();
    load_satellite(1, 1, -1, 33);

    wait_sample(0);
    wait_burst();

    // reset in a dwell; ld_run raised in the first cycle after it
    wait_sample(1500);
    steps(5);
    ld_run = 1'b0;
    reset_pulse(9, EPOCH - 1);
    step();
    ld_run = 1'b1;
    wait_sample(0);
    steps(3);
    load_satellite(5, 0, -2, 36);

    wait_sample(0);
    wait_burst();
  endtask

  // ---------------------------------------------------------------------------
  // Samples, loads and dumps from the lane model's case file
  // ---------------------------------------------------------------------------

  task automatic check_case_dumps(input int dump);
    for (int lane = 0; lane < LANES; lane++)
      for (int tap = 0; tap < TAPS; tap++) begin
        logic [63:0] word = file_expect[12 + (dump * LANES + lane) * TAPS + tap];
        if (word[37:32] != 6'(shadow_slot[lane]) || word[31:16] != 16'(shadow_i[lane][tap])
            || word[15:0] != 16'(shadow_q[lane][tap]))
          error($sformatf("bench and lane model differ, dump %0d lane %0d tap %0d: model %h bench %0d %0d",
                          dump, lane, tap, word, shadow_i[lane][tap], shadow_q[lane][tap]));
      end
  endtask

  task automatic file_loads(input int group);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] word = file_expect[group * LANES + lane];
      if (!word[63]) begin
        load(lane, int'(word[40:36]) + 1, int'(word[35:24]), int'(word[23:0]),
             int'(word[46:41]));
        step();
      end
    end
  endtask

  task automatic test_case();
    $readmemh("tests/cases/corr_case_samples.hex", file_samples);
    $readmemh("tests/cases/corr_case_expect.hex", file_expect);
    file_source = 1'b1;
    begin_test();
    ld_run = 1'b1;

    wait_sample(0);
    steps(3);
    file_loads(0);

    wait_sample(0);
    check_case_dumps(0);
    wait_burst();
    file_loads(1);

    wait_sample(0);
    check_case_dumps(1);
    wait_burst();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h9E37_79B9 ^ 32'(seed * 7919);
    if (rng == 0) rng = 1;
    model_reset();
    #1 rst_n = 1'b0;

    case (test_name)
      "workload": test_workload();
      "loads":    test_loads();
      "idle":     test_idle();
      "ready":    test_ready();
      "reset":    test_reset();
      "case":     test_case();
      default:    error($sformatf("unknown test %s", test_name));
    endcase

    steps(30);
    if (pending_cells() != 0) error($sformatf("%0d cells never sent", pending_cells()));
    $display("cells checked %0d, overruns %0d, epochs %0d, cycles %0d",
             cells_checked, overruns, epochs_seen, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
