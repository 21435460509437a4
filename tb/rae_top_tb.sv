// ============================================================================
// rae_top_tb.sv -- self-checking testbench of the reacquisition engine
// ============================================================================

`timescale 1ns/1ps

module rae_top_tb;

  // --------------------------------------------------------------------------
  // Case files and operation codes (written by model/gen_top_cases.py)
  // --------------------------------------------------------------------------

  localparam int EPOCH       = 4092;
  localparam int STREAM_LEN  = 3 * EPOCH;
  localparam int MAX_OPS     = 256;
  localparam int MAX_SEEDS   = 64;
  localparam int MAX_RESULTS = 2048;

  localparam byte OP_WRITE          = 8'h01;
  localparam byte OP_READ           = 8'h02;
  localparam byte OP_DECISIONS      = 8'h03;
  localparam byte OP_RELOAD         = 8'h04;
  localparam byte OP_TIME           = 8'h05;
  localparam byte OP_CORE_RESET     = 8'h06;
  localparam byte OP_FE_RESET       = 8'h07;
  localparam byte OP_FE_STOP        = 8'h08;
  localparam byte OP_READY          = 8'h09;
  localparam byte OP_RESULTS        = 8'h0A;
  localparam byte OP_OVERRUN_MARK   = 8'h0B;
  localparam byte OP_OVERRUN_DELTA  = 8'h0C;
  localparam byte OP_SEED_READY_LOW = 8'h0D;
  localparam byte OP_SEED_READY     = 8'h0E;
  localparam byte OP_LATE_LIMIT     = 8'h0F;
  localparam byte OP_RECEIVED_UPTO  = 8'h10;
  localparam byte OP_TRUTH          = 8'h11;
  localparam byte OP_MASTER         = 8'h12;
  localparam byte OP_PART_COUNT     = 8'h13;
  localparam byte OP_MARK_RESET     = 8'h14;
  localparam byte OP_END            = 8'hFE;

  localparam logic [15:0] ADDR_OVERRUN    = 16'h0005;
  localparam logic [15:0] ADDR_DECISIONS  = 16'h0006;
  localparam logic [15:0] ADDR_RELOAD_MAX = 16'h0007;
  localparam logic [15:0] ADDR_RESULTS    = 16'h0008;

  localparam real FE_PERIOD_NS = 61.094;

  logic [3:0]   stream  [0:STREAM_LEN-1];
  logic [127:0] ops     [0:MAX_OPS-1];
  logic [127:0] seeds   [0:MAX_SEEDS-1];
  logic [127:0] expects [0:MAX_RESULTS-1];

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fe_clk = 1'b0;
  logic        fe_rst_n = 1'b1;
  logic        smp_strobe = 1'b0;
  logic [1:0]  smp_i = 2'd0;
  logic [1:0]  smp_q = 2'd0;
  logic        seed_valid = 1'b0;
  logic        seed_ready;
  logic [63:0] seed_data = 64'd0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [47:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [24:0] scan_out;

  rae_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .smp_strobe (smp_strobe),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_data  (seed_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (25'd0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  string test_name;
  string cases = "tests/cases";
  bit    verbose = 1'b0;
  bit    keep_going = 1'b0;
  int    failures = 0;

  // fe_count is the front-end count before its mod 4,092, and picks the stream
  // sample. sample_next is the segment index of the next sample the design will
  // take, and stays 0 while the index waits for a marked sample after a restart.
  // A strobe within two fe_clk edges of the front-end reset release meets the
  // synchronized reset still asserted, so it is driven but never captured.
  int segment = 0;
  int sample_next = 0;
  int fe_count = 0;
  bit awaiting_mark = 1'b1;
  int fe_phase = 0;
  int fe_edges = 0;
  bit counting = 1'b0;
  bit fe_release_request = 1'b0;
  bit fe_release_loss = 1'b0;
  bit mark_reset_armed = 1'b0;
  bit mark_reset_hit = 1'b0;


  task automatic fail(input string text);
    $display("BENCH FAIL %s: %s (segment %0d, sample %0d, count %0d, %0.1f ns)", test_name, text,
             segment, sample_next - 1, fe_count % EPOCH, $realtime);
    failures++;
    if (!keep_going || failures >= 20) begin
      $finish;
      forever @(posedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns = 13.333;
  bit  fe_clk_run = 1'b1;
  bit  period_set = 1'b0;

  // Every delay is a constant: a delay known only at run time makes the
  // simulator allow for zero delays and run at about half speed. Periods
  // other than 13.333 ns are built from power-of-two steps of 1 ps.
  int half_ps = 6667;

  initial begin
    wait (period_set);
    if (half_ps == 6667) begin
      forever begin
        #6.6665 clk = ~clk;
      end
    end else begin
      forever begin
        for (int bit_index = 0; bit_index < 20; bit_index++)
          if (half_ps[bit_index])
            case (bit_index)
              0: #0.001; 1: #0.002; 2: #0.004; 3: #0.008; 4: #0.016;
              5: #0.032; 6: #0.064; 7: #0.128; 8: #0.256; 9: #0.512;
              10: #1.024; 11: #2.048; 12: #4.096; 13: #8.192; 14: #16.384;
              15: #32.768; 16: #65.536; 17: #131.072; 18: #262.144; default: #524.288;
            endcase
        clk = ~clk;
      end
    end
  end

  task automatic wait_ns(input int ns);
    repeat (ns / 100) #100.0;
    repeat (ns % 100) #1.0;
  endtask

  initial begin
    forever begin
      #(FE_PERIOD_NS / 2.0);
      if (fe_clk_run || fe_clk)
        fe_clk = ~fe_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------

  task automatic drive_sample();
    if (fe_phase == 0) begin
      smp_strobe = 1'b1;
      if (counting && fe_edges >= 2)
        {smp_i, smp_q} = stream[fe_count % STREAM_LEN];
      else
        {smp_i, smp_q} = 4'($urandom);
    end else begin
      smp_strobe = 1'b0;
      {smp_i, smp_q} = 4'($urandom);
    end
  endtask

  // The front end leaves reset one edge before a strobe phase, so a strobe
  // meets the second fe_clk edge after the release, which must not be
  // captured.
  always @(negedge fe_clk) begin
    if (fe_release_request) begin
      fe_rst_n = 1'b1;
      fe_phase = 3;
      fe_edges = 0;
      fe_count = 0;
      if (fe_release_loss) begin
        segment++;
        sample_next = 0;
        awaiting_mark = 1'b1;
      end
      fe_release_request = 1'b0;
    end
    drive_sample();
  end

  always @(posedge fe_clk) begin
    if (fe_rst_n)
      fe_edges++;
    if (smp_strobe && fe_rst_n && fe_edges >= 3 && counting) begin
      if (awaiting_mark && fe_count % EPOCH == 0) begin
        if (mark_reset_armed)
          mark_reset_hit = 1'b1;
        else
          awaiting_mark = 1'b0;
      end
      if (!awaiting_mark)
        sample_next++;
      fe_count++;
    end
    fe_phase = (fe_phase + 1) % 4;
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  int exp_count = 0;
  int part_list [4][$];
  bit [47:0] received [$];
  int received_segment [$];
  int received_count = 0;
  int part_received [4] = '{0, 0, 0, 0};
  int late_limit = 0;
  bit in_reset = 1'b1;
  bit checks_on = 1'b0;
  bit release_cycle = 1'b0;
  int cycles_since_release = 2;
  int ready_mode = 1;
  int low_segment = -1;
  int low_until = 0;
  bit low_armed = 1'b0;

  function automatic int exp_segment(int index);
    return int'(expects[index][127:120]);
  endfunction

  function automatic int exp_start(int index);
    return int'(expects[index][111:88]);
  endfunction

  function automatic string record_text(logic [47:0] record);
    return $sformatf("prn %0d phase %0d freq %0d dwell %0d sat %0d bin %0d gen %0d",
                     record[47:43] + 1, record[42:31], $signed(record[30:15]), record[14:10],
                     record[9:6], $signed(record[5:1]), record[0]);
  endfunction

  task automatic take_result(input logic [47:0] record);
    int found;
    found = -1;
    for (int p = 0; p < 4; p++) begin
      if (found < 0 && part_list[p].size() > 0) begin
        int index;
        logic [47:0] expected;
        index = part_list[p][0];
        expected = expects[index][47:0];
        if (record == expected && exp_segment(index) <= segment) begin
          found = p;
          if (exp_segment(index) == segment && exp_start(index) >= sample_next)
            fail($sformatf("result before its epoch start %0d: %s", exp_start(index),
                           record_text(record)));
        end
      end
    end
    if (found < 0) begin
      for (int p = 0; p < 4; p++)
        if (part_list[p].size() > 0)
          $display("  partition %0d expects %s", p, record_text(expects[part_list[p][0]][47:0]));
      fail($sformatf("unexpected result %s", record_text(record)));
      return;
    end
    if (verbose)
      $display("result %0d partition %0d: %s (sample %0d)", received_count, found,
               record_text(record), sample_next);
    received_segment.push_back(exp_segment(part_list[found][0]));
    void'(part_list[found].pop_front());
    received.push_back(record);
    received_count++;
    part_received[found]++;
  endtask

  task automatic check_late();
    for (int p = 0; p < 4; p++) begin
      if (part_list[p].size() > 0) begin
        int index;
        index = part_list[p][0];
        if (exp_segment(index) < segment && sample_next > 200)
          fail($sformatf("result of an earlier segment missing: %s",
                         record_text(expects[index][47:0])));
        if (late_limit > 0 && exp_segment(index) == segment
            && exp_start(index) + late_limit < sample_next) begin
          fail($sformatf("result of epoch start %0d missing: %s", exp_start(index),
                         record_text(expects[index][47:0])));
          void'(part_list[p].pop_front());
        end
      end
    end
  endtask

  task automatic drop_expected();
    for (int p = 0; p < 4; p++)
      while (part_list[p].size() > 0 && exp_segment(part_list[p][0]) <= segment)
        void'(part_list[p].pop_front());
  endtask

  // --------------------------------------------------------------------------
  // Port monitors (outputs are registered, so they are sampled at negedge)
  // --------------------------------------------------------------------------

  bit        ack_seen = 1'b0;
  bit        req_edge = 1'b0;
  bit        req_edge_before = 1'b0;
  bit        seed_taken = 1'b0;
  logic [31:0] rdata_seen = 32'd0;
  int        late_check_at = 0;

  // res_ready enables the result output register, so an offered result
  // stays on the pins until the cycle after res_ready was seen high.
  bit          offered = 1'b0;
  logic [47:0] offered_data = 48'd0;

  always @(negedge clk) begin
    if (checks_on && !in_reset && offered && !res_ready
        && !(res_valid === 1'b1 && res_data === offered_data))
      fail("result withdrawn or changed while res_ready was low");
    offered = !in_reset && res_valid === 1'b1;
    offered_data = res_data;

    if (ready_mode == 2)
      res_ready = ($urandom % 4) != 0;
    else
      res_ready = (ready_mode == 1);

    if (checks_on) begin
      if (in_reset) begin
        if (seed_ready) fail("seed_ready high in reset");
        if (res_valid)  fail("res_valid high in reset");
        if (reg_ack)    fail("reg_ack high in reset");
      end else begin
        if (cycles_since_release <= 0 && seed_ready)
          fail("seed_ready high in the first cycle after reset");
        if (seed_taken && seed_ready)
          fail("seed_ready high in the cycle after a transfer");
        if (cycles_since_release < 2)
          cycles_since_release++;

        // register handshake
        if (reg_ack && !ack_seen && !req_edge)
          fail("reg_ack rose without a request");
        if (!reg_ack && ack_seen && req_edge_before)
          fail("reg_ack fell before reg_req was seen low");
        if (reg_ack && ack_seen && reg_rdata !== rdata_seen)
          fail("reg_rdata changed while reg_ack was high");

        // results
        if (res_valid && res_ready)
          take_result(res_data);

        if (low_armed && low_segment == segment && sample_next < low_until && seed_ready)
          fail($sformatf("seed_ready high before all partitions switched (until %0d)", low_until));

        if (sample_next != late_check_at) begin
          late_check_at = sample_next;
          check_late();
          if (low_segment == segment && sample_next >= low_until)
            low_armed = 1'b0;
        end
      end
    end
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  end

  always @(posedge clk) begin
    req_edge_before <= req_edge;
    req_edge <= reg_req;
    seed_taken <= !in_reset && seed_valid && seed_ready === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Register master
  // --------------------------------------------------------------------------

  int master_mode = 0;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit aligned = 1'b0);
    int waited;
    if (!aligned)
      @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 400) fail($sformatf("no reg_ack for address %h", addr));
    end while (!reg_ack);
    rdata = reg_rdata;
    if (master_mode == 1)
      repeat ($urandom % 3) begin
        @(negedge clk);
        if (!reg_ack) fail("reg_ack fell while reg_req was high");
      end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 400) fail("reg_ack stuck high");
    end while (reg_ack);
    if (master_mode == 0)
      @(negedge clk);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata,
                          input bit aligned = 1'b0);
    reg_access(1'b0, addr, $urandom, rdata, aligned);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata,
                           input bit aligned = 1'b0);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused, aligned);
  endtask

  // --------------------------------------------------------------------------
  // Seed driver
  // --------------------------------------------------------------------------

  int seed_index = 0;

  initial begin : seed_driver
    wait (checks_on);
    forever begin
      int seed_segment;
      int seed_at;
      seed_segment = int'(seeds[seed_index][127:120]);
      if (seed_segment == 255)
        break;
      seed_at = int'(seeds[seed_index][119:96]);
      if (!(segment == seed_segment && sample_next >= seed_at)) begin
        wait (segment > seed_segment || (segment == seed_segment && sample_next >= seed_at));
        if (segment == seed_segment && seed_at > 0)
          @(negedge clk);
      end
      if (segment == seed_segment) begin
        seed_data = seeds[seed_index][63:0];
        seed_valid = 1'b1;
        while (segment == seed_segment && !(seed_ready && !in_reset))
          @(negedge clk);
        if (segment == seed_segment) begin
          // seed_ready may stay high for one cycle after the last seed, because
          // the design sees that seed only in its pin register
          if (seeds[seed_index][63])
            fork
              begin
                @(negedge clk);
                @(negedge clk);
                low_armed = 1'b1;
              end
            join_none
          @(negedge clk);
        end
        seed_valid = 1'b0;
        seed_data = {$urandom, $urandom};
      end
      seed_index++;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The core reset is released about eight cycles after a sample capture, so
  // that sample is lost in reset and the next one, ten cycles later, is the
  // first that can start the index. It starts at the next marked sample.
  task automatic release_core_reset();
    @(posedge fe_clk iff (smp_strobe && fe_rst_n));
    repeat (8) @(posedge clk);
    start_segment();
  endtask

  task automatic start_segment();
    @(negedge clk);
    segment++;
    sample_next = 0;
    awaiting_mark = 1'b1;
    counting = 1'b1;
    received_count = 0;
    rst_n = 1'b1;
    in_reset = 1'b0;
    cycles_since_release = -1;
    release_cycle = 1'b1;
    fork
      begin
        @(negedge clk);
        release_cycle = 1'b0;
      end
    join_none
  endtask

  task automatic core_reset(input int hold_cycles, input logic [15:0] addr);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = addr;
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    low_armed = 1'b0;
    drop_expected();
    @(negedge clk);
    reg_req = 1'b0;
    repeat (hold_cycles) @(negedge clk);
    release_core_reset();
  endtask

  // A front-end reset is a loss only while the index runs
  task automatic fe_reset(input int hold_ns);
    fe_release_loss = !awaiting_mark;
    fe_rst_n = 1'b0;
    wait_ns(hold_ns);
    fe_release_request = 1'b1;
    wait (!fe_release_request);
  endtask

  // The reset meets the marked sample after it has passed the toggle
  // synchronizer's first stage and before the core reads it, so the core
  // must read the mark as cleared, leave the index waiting and count no loss.
  task automatic mark_reset(input int hold_ns);
    if (!awaiting_mark)
      fail("front-end reset at a mark while the index runs");
    mark_reset_armed = 1'b1;
    wait (mark_reset_hit);
    mark_reset_armed = 1'b0;
    mark_reset_hit = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    fe_reset(hold_ns);
  endtask

  // With hold_reset the front end is also reset while its clock is stopped,
  // after the gap has been detected, and released once the clock runs. The
  // count goes on after a gap without reset, so the index may wait up to an
  // epoch for its mark.
  task automatic fe_stop(input int stop_ns, input bit hold_reset);
    @(negedge fe_clk);
    fe_clk_run = 1'b0;
    #1500.0;
    @(negedge clk);
    if (!awaiting_mark) begin
      segment++;
      sample_next = 0;
      awaiting_mark = 1'b1;
    end
    if (hold_reset) begin
      fe_release_loss = 1'b0;
      fe_rst_n = 1'b0;
    end
    fork
      begin
        wait_ns(stop_ns - 1500);
        if (int'(seeds[seed_index][127:120]) == segment
            && int'(seeds[seed_index][119:96]) == 0)
          fail("seeds sent during the stopped front end were not taken");
        fe_clk_run = 1'b1;
        if (hold_reset)
          fe_release_request = 1'b1;
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  int overrun_mark = 0;

  task automatic run_op(input logic [127:0] op, input bit aligned);
    byte         code;
    int          arg;
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] value;
    code = op[95:88];
    arg  = int'(op[87:80]);
    addr = op[79:64];
    mask = op[63:32];
    data = op[31:0];
    if (verbose)
      $display("op %h addr %h data %h at sample %0d of segment %0d, %0.1f ns", code, addr, data,
               sample_next, segment, $realtime);
    case (code)
      OP_WRITE: reg_write(addr, data, aligned);
      OP_READ: begin
        reg_read(addr, value, aligned);
        if ((value & mask) !== data)
          fail($sformatf("register %h read %h, expected %h under mask %h", addr, value, data,
                         mask));
      end
      OP_DECISIONS: begin
        reg_read(ADDR_DECISIONS, value, aligned);
        if (value !== data)
          fail($sformatf("DECISIONS read %0d, model %0d", value, data));
        if (arg == 1)
          $display("FIGURE decisions_per_epoch %0d", value);
      end
      OP_RELOAD: begin
        reg_read(ADDR_RELOAD_MAX, value, aligned);
        $display("FIGURE reload_cycles %0d", value);
        if (value == 0 || value > data)
          fail($sformatf("RELOAD_MAX %0d outside 1 to %0d, loads late for the model", value, data));
      end
      OP_TIME: begin
        case (arg)
          0: $display("FIGURE workload_start_ns %0.1f", $realtime);
          1: $display("FIGURE workload_end_ns %0.1f", $realtime);
          2: $display("FIGURE idle_start_ns %0.1f", $realtime);
          default: $display("FIGURE idle_end_ns %0.1f", $realtime);
        endcase
      end
      OP_CORE_RESET: core_reset(arg, addr);
      OP_FE_RESET: begin
        repeat (arg) @(negedge clk);
        fe_reset(int'(data));
      end
      OP_FE_STOP: fe_stop(int'(data), arg[0]);
      OP_MARK_RESET: mark_reset(int'(data));
      OP_READY: ready_mode = int'(data);
      OP_RESULTS: begin
        reg_read(ADDR_RESULTS, value, aligned);
        if (value !== received_count)
          fail($sformatf("RESULTS read %0d, %0d transferred", value, received_count));
      end
      OP_OVERRUN_MARK: begin
        reg_read(ADDR_OVERRUN, value, aligned);
        overrun_mark = int'(value);
      end
      OP_OVERRUN_DELTA: begin
        reg_read(ADDR_OVERRUN, value, aligned);
        if (int'(value) < overrun_mark + int'(mask) || int'(value) > overrun_mark + int'(data))
          fail($sformatf("OVERRUN read %0d, expected %0d plus %0d to %0d", value, overrun_mark,
                         mask, data));
        overrun_mark = int'(value);
      end
      OP_SEED_READY_LOW: begin
        low_segment = segment;
        low_until = int'(data);
      end
      OP_SEED_READY: begin
        if (!aligned)
          @(negedge clk);
        if (!seed_ready)
          fail("seed_ready low with no batch being taken");
      end
      OP_LATE_LIMIT: late_limit = int'(data);
      OP_RECEIVED_UPTO: begin
        for (int p = 0; p < 4; p++)
          if (part_list[p].size() > 0 && exp_segment(part_list[p][0]) == segment
              && exp_start(part_list[p][0]) <= int'(data))
            fail($sformatf("partition %0d result of epoch start %0d missing: %s", p,
                           exp_start(part_list[p][0]),
                           record_text(expects[part_list[p][0]][47:0])));
      end
      // Only this segment's results count, so a satellite found before a
      // restart can't stand in for one that the restarted index missed.
      OP_TRUTH: begin
        bit near;
        near = 1'b0;
        foreach (received[n]) begin
          int distance;
          distance = (int'(received[n][42:31]) - int'(data) + EPOCH) % EPOCH;
          if (received_segment[n] == segment && int'(received[n][47:43]) + 1 == int'(addr)
              && (distance <= 1 || distance == EPOCH - 1))
            near = 1'b1;
        end
        if (!near)
          fail($sformatf("PRN %0d not reported within a quarter chip of %0d in segment %0d", addr,
                         data, segment));
      end
      OP_MASTER: master_mode = int'(data);
      OP_PART_COUNT: begin
        if (part_received[addr[1:0]] < int'(data))
          fail($sformatf("partition %0d sent %0d results, at least %0d expected", addr[1:0],
                         part_received[addr[1:0]], data));
      end
      OP_END: begin
        if (arg == 0)
          for (int p = 0; p < 4; p++)
            if (part_list[p].size() > 0)
              fail($sformatf("partition %0d result missing at the end: %s", p,
                             record_text(expects[part_list[p][0]][47:0])));
        if (failures > 0)
          $display("BENCH FAIL %s: %0d failures", test_name, failures);
        else
          $display("BENCH PASS");
        $finish;
        forever @(posedge clk);
      end
      default: fail($sformatf("unknown operation %h", code));
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin : sequence_main
    string path;
    string stream_name;
    int op_index;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("cases=%s", cases));
    half_ps = int'(period_ns * 500.0);
    if (half_ps == 6666 || half_ps == 6667)
      half_ps = 6667;
    period_set = 1'b1;

    for (int n = 0; n < MAX_OPS; n++) ops[n] = '1;
    for (int n = 0; n < MAX_SEEDS; n++) seeds[n] = '1;
    for (int n = 0; n < MAX_RESULTS; n++) expects[n] = '1;
    // sample stream, the run's own where it names one
    path = {cases, "/top_stream.hex"};
    if ($value$plusargs("stream=%s", stream_name))
      path = {cases, "/top_", stream_name, "_stream.hex"};
    $readmemh(path, stream);
    path = {cases, "/top_", test_name, "_ops.hex"};
    $readmemh(path, ops);
    path = {cases, "/top_", test_name, "_seeds.hex"};
    $readmemh(path, seeds);
    path = {cases, "/top_", test_name, "_results.hex"};
    $readmemh(path, expects);
    while (exp_count < MAX_RESULTS && expects[exp_count][127:120] != 8'hFF) begin
      part_list[expects[exp_count][81:80]].push_back(exp_count);
      exp_count++;
    end
    if (ops[0] === '1)
      fail($sformatf("no operations for test %s", test_name));

    // power-up: both resets, then the core, then the front end
    #1.0;
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    checks_on = 1'b1;
    #200.0;
    counting = 1'b1;
    segment = -1;
    start_segment();
    fork
      begin
        repeat (16) @(negedge clk);
        fe_release_request = 1'b1;
      end
    join_none

    op_index = 0;
    forever begin
      int op_segment;
      int op_at;
      bit aligned;
      op_segment = int'(ops[op_index][127:120]);
      op_at = int'(ops[op_index][119:96]);
      if (ops[op_index] === '1)
        fail("operations end without OP_END");
      aligned = (op_at == 0 && segment == op_segment && sample_next == 0 && release_cycle);
      if (!aligned) begin
        wait (segment > op_segment || (segment == op_segment && sample_next >= op_at));
        if (segment != op_segment)
          fail($sformatf("operation %0d of segment %0d at %0d passed", op_index, op_segment,
                         op_at));
      end
      run_op(ops[op_index], aligned);
      op_index++;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  // Runs longer than 8 ms name their own limit. The delay stays a constant
  // step, repeated, to keep the simulator's speed.
  int watchdog_ms = 8;

  initial begin
    void'($value$plusargs("watchdog_ms=%d", watchdog_ms));
    repeat (watchdog_ms) #1000000.0;
    fail("watchdog");
  end

endmodule
