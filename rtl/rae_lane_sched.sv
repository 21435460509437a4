// ============================================================================
// rae_lane_sched.sv -- lane scheduler, window sweep and lane loads
// ============================================================================

module rae_lane_sched
  import rae_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // samples
  input  logic                          smp_valid,
  input  logic [11:0]                   smp_index,
  input  logic [PARTS-1:0]              part_epoch,
  input  logic                          fe_lost,

  // window builder
  input  logic                          last_seed,
  input  logic                          switch_allowed,
  input  logic                          map_done,
  input  logic                          map_done_sel,
  input  logic [1:0][8:0]               map_blocks,
  input  logic [1:0][15:0][4:0]         sat_prn,
  input  logic [1:0][15:0][23:0]        sat_doppler,
  input  logic [1:0][15:0][7:0]         sat_step,
  output logic                          switch_done,

  // window map reads
  output logic [1:0]                    map_rd_en,
  output logic [1:0][7:0]               map_rd_addr,
  input  logic [1:0][20:0]              map_rd_data,

  // partition loads
  output logic [PARTS-1:0]              ld_run,
  output logic [PARTS-1:0]              ld_valid,
  output logic [PARTS-1:0][2:0]         ld_lane,
  output logic [PARTS-1:0][LD_W-1:0]    ld_data,

  // capture records: the block whose dwell is in each lane's shadow
  output logic [PARTS-1:0][LANES-1:0]           lane_map,
  output logic [PARTS-1:0][LANES-1:0]           lane_gen,
  output logic [PARTS-1:0][LANES-1:0][3:0]      lane_sat,
  output logic [PARTS-1:0][LANES-1:0][4:0]      lane_bin,
  output logic [PARTS-1:0][LANES-1:0][11:0]     lane_phase,
  output logic [PARTS-1:0]              part_gen,
  output logic [PARTS-1:0]              dump_expected,
  output logic [PARTS-1:0]              stale_pending,
  output logic [1:0]                    map_held,
  output logic [PARTS-1:0]              record_held,

  // SPRT feedback
  input  logic [PARTS-1:0]              lane_received,
  input  logic [PARTS-1:0][2:0]         received_lane,
  input  logic [PARTS-1:0]              lane_decided,
  input  logic [PARTS-1:0][2:0]         decided_lane,
  input  logic [PARTS-1:0]              decided_live,

  // status and counters
  output logic                          searching,
  output logic                          window_done,
  output logic [PARTS-1:0][2:0]         overrun_count_inc,
  output logic                          reload_valid,
  output logic [7:0]                    reload_cycles
);

  // last sample of the load window is k = LOAD_DEADLINE; a load may still be
  // issued this many cycles after it, well before the next sample arrives
  localparam int DEADLINE_TAIL = 11;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                               gclk;
  logic                               gate_en;
  logic                               busy;

  // partition state
  logic [PARTS-1:0][63:0]             live;
  logic [PARTS-1:0][5:0]              last;
  logic [PARTS-1:0]                   part_map;
  logic [PARTS-1:0]                   switch_pending;
  logic [PARTS-1:0]                   switch_now;
  logic [PARTS-1:0]                   armed;
  logic [PARTS-1:0]                   armed_next;
  logic                               pending_map;
  logic [8:0]                         switch_blocks;
  logic [63:0]                        switch_below;
  logic [63:0]                        switch_edge;
  logic [PARTS-1:0][63:0]             switch_live;

  // lane state and load records
  logic [PARTS-1:0][LANES-1:0]        lane_active;
  logic [PARTS-1:0][LANES-1:0][5:0]   lane_slot;
  logic [PARTS-1:0][LANES-1:0]        load_gen;
  logic [PARTS-1:0][LANES-1:0]        load_map;
  logic [PARTS-1:0][LANES-1:0][3:0]   load_sat;
  logic [PARTS-1:0][LANES-1:0][4:0]   load_bin;
  logic [PARTS-1:0][LANES-1:0][11:0]  load_phase;
  logic [PARTS-1:0][LANES-1:0]        cap_stale;
  logic [PARTS-1:0][LANES-1:0]        own_live;
  logic [PARTS-1:0][LANES-1:0][1:0]   outstanding;
  logic [PARTS-1:0][LANES-1:0]        dump_pending;
  logic [PARTS-1:0][LANES-1:0]        want;
  logic [PARTS-1:0][LANES-1:0]        drop_park;
  logic [PARTS-1:0][LANES-1:0]        stale;
  logic [PARTS-1:0][LANES-1:0]        park_needed;
  logic [PARTS-1:0][LANES-1:0]        capture;
  logic [PARTS-1:0][LANES-1:0]        overrun;
  logic [PARTS-1:0][LANES-1:0]        settle;
  logic [PARTS-1:0][LANES-1:0]        decided_here;
  logic [PARTS-1:0][LANES-1:0]        defer_start;
  logic [PARTS-1:0][LANES-1:0]        record_update;
  logic [PARTS-1:0][LANES-1:0]        deferred;
  logic [PARTS-1:0][LANES-1:0]        holding;

  // load window
  logic [1:0]                         engine_part;
  logic [1:0]                         index_part;
  logic                               index_early;
  logic                               index_last;
  logic [3:0]                         since_sample;
  logic                               window_open;
  logic                               window_open_next;

  // select copies of the served partition
  logic [PARTS-1:0]                   serve_part;
  logic [PARTS-1:0]                   skip_part;
  logic [PARTS-1:0]                   serve_open;
  logic [PARTS-1:0]                   serve_pick;
  logic [PARTS-1:0]                   skip_open;

  // served partition, as the prefetch sees it
  logic [63:0]                        held;
  logic [63:0]                        served_live;
  logic [5:0]                         served_last;
  logic [5:0]                         choice_last;
  logic [LANES-1:0]                   served_holding;
  logic [LANES-1:0][5:0]              served_slot;

  // prefetch queue
  logic                               reset_queue;
  logic                               flush;
  logic [5:0]                         flush_last;
  logic                               pop;
  logic                               cancel;
  logic                               prefetch_busy;
  logic                               head_ready;
  logic                               head_none;
  logic [5:0]                         head_slot;
  logic                               head_map;
  logic [3:0]                         head_sat;
  logic [4:0]                         head_bin;
  logic [11:0]                        head_phase;
  logic [LD_W-2:0]                    head_record;
  logic [5:0]                         record_slot;
  logic [5:0]                         frontier;
  logic                               exhausted;
  logic                               own_ready;
  logic [LD_W-2:0]                    own_record;
  logic [LD_W-2:0]                    load_record;
  logic                               own_select;

  // lane selection
  logic                               sel_valid;
  logic [2:0]                         sel_lane;
  logic [LANES-1:0]                   sel_onehot;
  logic [5:0]                         sel_own;
  logic                               sel_own_live;
  logic                               sel_direct;
  logic                               sel_live;

  // decided bursts, one cycle on, when decided_live is valid
  logic [PARTS-1:0]                   late_valid;
  logic [PARTS-1:0][2:0]              late_lane;
  logic [PARTS-1:0]                   late_current;
  logic [PARTS-1:0][5:0]              late_slot;
  logic [PARTS-1:0]                   late_want;
  logic [PARTS-1:0]                   choose_eligible;
  logic                               pick;
  logic [2:0]                         pick_lane;
  logic                               pick_found;
  logic [LANES-1:0]                   want_ready;
  logic [LANES-1:0]                   want_first;
  logic [2:0]                         want_lane;
  logic                               want_found;
  logic [2:0]                         direct_lane;
  logic                               direct_found;
  logic [PARTS-1:0][LANES-1:0]        pick_at;
  logic                               pick_own_live;
  logic [5:0]                         pick_slot;

  // choice
  logic                               sel_active;
  logic                               sel_stale;
  logic                               open_epoch;
  logic                               own_ok;
  logic                               own_first;
  logic                               act_ok;
  logic                               do_keep;
  logic                               do_assign;
  logic                               do_park;
  logic                               do_idle;
  logic                               do_release;
  logic                               consume;
  logic                               choose_load;
  logic                               own_skipped;
  logic                               release_want;

  // lane writes of the choice
  logic [PARTS-1:0]                   assign_part;
  logic [PARTS-1:0]                   park_part;
  logic [PARTS-1:0]                   keep_part;
  logic [PARTS-1:0]                   load_part;
  logic [PARTS-1:0]                   release_part;

  // park loads outside the choice
  logic [PARTS-1:0]                   park_issue;
  logic [PARTS-1:0][2:0]              park_lane;

  // epochs from each window's reference sample
  logic                               epoch_wrap;
  logic [8:0]                         pending_epochs;
  logic [1:0][8:0]                    map_epochs;
  logic                               reference_open;
  logic [8:0]                         window_epochs;
  logic [8:0]                         load_epochs;

  // status
  logic                               live_any;
  logic                               lost;
  logic [PARTS-1:0][2:0]              overrun_count;
  logic [7:0]                         reload_count;

  // --------------------------------------------------------------------------
  // Cyclic intervals
  // --------------------------------------------------------------------------

  // x lies strictly after a and before b, going up from a; a == b is the whole circle
  function automatic logic between_full(input logic [5:0] a, input logic [5:0] x, input logic [5:0] b);
    if (a < b) begin
      return (x > a) && (x < b);
    end else if (a > b) begin
      return (x > a) || (x < b);
    end else begin
      return x != a;
    end
  endfunction

  // same, but a == b is empty
  function automatic logic between_open(input logic [5:0] a, input logic [5:0] x, input logic [5:0] b);
    if (a < b) begin
      return (x > a) && (x < b);
    end else if (a > b) begin
      return (x > a) || (x < b);
    end else begin
      return 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign busy = (|switch_pending)
             || searching
             || (|lane_active)
             || (|want)
             || (|drop_park)
             || (|dump_pending)
             || (|late_valid)
             || (|settle)
             || sel_valid
             || prefetch_busy
             || (|ld_valid)
             || reload_valid
             || window_done
             || lost
             || (|overrun_count_inc)
             || reference_open
             || (|(armed & ~ld_run));

  assign gate_en = busy
                || fe_lost
                || last_seed
                || map_done
                || (|lane_received)
                || (|lane_decided)
                || (|part_epoch);

  rae_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Load window and served partition
  // --------------------------------------------------------------------------

  always_comb begin
    if (smp_index <= 12'(LOAD_DEADLINE)) begin
      index_part = 2'd0;
    end else if (smp_index <= 12'(PART_STAGGER + LOAD_DEADLINE)) begin
      index_part = 2'd1;
    end else if (smp_index <= 12'(2 * PART_STAGGER + LOAD_DEADLINE)) begin
      index_part = 2'd2;
    end else if (smp_index <= 12'(3 * PART_STAGGER + LOAD_DEADLINE)) begin
      index_part = 2'd3;
    end else begin
      index_part = 2'd0;
    end
  end

  always_comb begin
    index_early = 1'b0;
    index_last  = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      if ((smp_index >= 12'(p * PART_STAGGER)) && (smp_index < 12'(p * PART_STAGGER + LOAD_DEADLINE))) begin
        index_early = 1'b1;
      end
      if (smp_index == 12'(p * PART_STAGGER + LOAD_DEADLINE)) begin
        index_last = 1'b1;
      end
    end
  end

  assign window_open_next = index_early || (index_last && (since_sample < 4'(DEADLINE_TAIL)));

  // ld_run must have been up since the sample before an epoch start for the
  // partition to see that start, so loads wait for armed
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      armed_next[p] = armed[p];
      if (!ld_run[p]) begin
        armed_next[p] = 1'b0;
      end else if (smp_valid && (smp_index == 12'((p * PART_STAGGER + EPOCH_SAMPLES - 1) % EPOCH_SAMPLES))) begin
        armed_next[p] = 1'b1;
      end
    end
  end

  // The served partition drives several hundred selects. Each group of
  // consumers takes its own copy, and every copy is a different function of
  // index_part (inverted, or qualified by the window or armed), because
  // synthesis merges registers that have equal inputs.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      since_sample <= '1;
      window_open  <= 1'b0;
      armed        <= '0;
      engine_part  <= '0;
      serve_part   <= 4'b0001;
      skip_part    <= 4'b1110;
      serve_open   <= '0;
      serve_pick   <= '0;
      skip_open    <= '1;
    end else begin
      if (smp_valid) begin
        since_sample <= '0;
      end else if (since_sample != '1) begin
        since_sample <= since_sample + 4'd1;
      end
      window_open <= window_open_next;
      armed       <= armed_next;
      engine_part <= index_part;
      for (int p = 0; p < PARTS; p++) begin
        serve_part[p] <= index_part == 2'(p);
        skip_part[p]  <= index_part != 2'(p);
        serve_open[p] <= window_open_next && (index_part == 2'(p));
        serve_pick[p] <= window_open_next && (index_part == 2'(p)) && armed_next[p];
        skip_open[p]  <= !(window_open_next && (index_part == 2'(p)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane conditions
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        stale[p][l]       = load_gen[p][l] != part_gen[p];
        cap_stale[p][l]   = lane_gen[p][l] != part_gen[p];
        capture[p][l]     = part_epoch[p] && lane_active[p][l] && !dump_pending[p][l];
        overrun[p][l]     = part_epoch[p] && lane_active[p][l] && dump_pending[p][l];
        settle[p][l]        = outstanding[p][l] != 2'd0;
        decided_here[p][l]  = lane_decided[p] && (decided_lane[p] == 3'(l));
        defer_start[p][l]   = capture[p][l] && settle[p][l] && !decided_here[p][l];
        record_update[p][l] = (capture[p][l] && !defer_start[p][l]) || (deferred[p][l] && decided_here[p][l]);
        holding[p][l]       = lane_active[p][l] && !stale[p][l];
        park_needed[p][l]   = lane_active[p][l]
                           && (drop_park[p][l] || (stale[p][l] && want[p][l] && !serve_open[p]));
      end
    end
  end

  // A partition whose cells of the window before last are still pending
  // waits one more epoch, since a one-bit generation can't tell them apart.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      switch_now[p] = part_epoch[p] && switch_pending[p] && switch_allowed;
      for (int l = 0; l < LANES; l++) begin
        if (settle[p][l] && cap_stale[p][l]) begin
          switch_now[p] = 1'b0;
        end
      end
    end
  end

  // Live slots of a new window: slot s of partition p if 4 s + p < blocks,
  // that is s below blocks / 4, or s equal to it when p is below blocks mod 4.
  assign switch_blocks = map_blocks[pending_map];

  // thermometer and edge built from the two octal digits of blocks / 4
  always_comb begin
    logic [6:0] quarter;
    logic [7:0] high_below;
    logic [7:0] high_equal;
    logic [7:0] low_below;
    logic [7:0] low_equal;
    quarter = switch_blocks[8:2];
    for (int d = 0; d < 8; d++) begin
      high_below[d] = 4'(d) < quarter[6:3];
      high_equal[d] = 4'(d) == quarter[6:3];
      low_below[d]  = 3'(d) < quarter[2:0];
      low_equal[d]  = 3'(d) == quarter[2:0];
    end
    for (int s = 0; s < 64; s++) begin
      switch_below[s] = high_below[s / 8] || (high_equal[s / 8] && low_below[s % 8]);
      switch_edge[s]  = high_equal[s / 8] && low_equal[s % 8];
    end
    for (int p = 0; p < PARTS; p++) begin
      switch_live[p] = switch_below | (switch_edge & {64{2'(p) < switch_blocks[1:0]}});
    end
  end

  // --------------------------------------------------------------------------
  // Served partition for the prefetch
  // --------------------------------------------------------------------------

  always_comb begin
    served_live    = '0;
    served_last    = '0;
    served_holding = '0;
    served_slot    = '0;
    for (int p = 0; p < PARTS; p++) begin
      served_live    = served_live | (live[p] & ~{64{skip_part[p]}});
      served_last    = served_last | (last[p] & {6{serve_part[p]}});
      served_holding = served_holding | (holding[p] & {LANES{serve_part[p]}});
      for (int l = 0; l < LANES; l++) begin
        served_slot[l] = served_slot[l] | (lane_slot[p][l] & {6{serve_part[p]}});
      end
    end
  end

  always_comb begin
    held = '0;
    for (int l = 0; l < LANES; l++) begin
      if (served_holding[l]) begin
        held[served_slot[l]] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch
  // --------------------------------------------------------------------------

  // the slot as written into lane and partition state, apart from the one
  // that the choice compares
  assign record_slot = head_record[LD_W-2 -: 6];

  rae_sched_prefetch u_prefetch (
    .clk         (gclk),
    .rst_n       (rst_n),
    .part        (engine_part),
    .part_map    (part_map[engine_part]),
    .epochs      (load_epochs),
    .live        (served_live),
    .held        (held),
    .last        (served_last),
    .flush       (flush),
    .flush_last  (flush_last),
    .pop         (pop),
    .cancel      (cancel),
    .own_clear   (reset_queue),
    .own_active  (served_holding),
    .own_slot    (served_slot),
    .own_lane    (sel_lane),
    .own_ready   (own_ready),
    .own_record  (own_record),
    .map_rd_en   (map_rd_en),
    .map_rd_addr (map_rd_addr),
    .map_rd_data (map_rd_data),
    .sat_prn     (sat_prn),
    .sat_doppler (sat_doppler),
    .sat_step    (sat_step),
    .busy        (prefetch_busy),
    .head_ready  (head_ready),
    .head_none   (head_none),
    .head_slot   (head_slot),
    .head_map    (head_map),
    .head_sat    (head_sat),
    .head_bin    (head_bin),
    .head_phase  (head_phase),
    .head_record (head_record),
    .frontier    (frontier),
    .exhausted   (exhausted)
  );

  // --------------------------------------------------------------------------
  // Lane selection
  // --------------------------------------------------------------------------

  // serve_pick already holds window_open and armed for the served partition,
  // so every term of the pick carries them
  always_comb begin
    want_ready = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (serve_pick[p] && want[p][l] && (!settle[p][l] || stale[p][l] || !lane_active[p][l])) begin
          want_ready[l] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    want_found = 1'b0;
    want_lane  = '0;
    want_first = LANES'(1);
    for (int l = LANES - 1; l >= 0; l--) begin
      if (want_ready[l]) begin
        want_found = 1'b1;
        want_lane  = 3'(l);
        want_first = LANES'(1) << l;
      end
    end
  end

  // a burst decided in this cycle goes straight to the choice when no other
  // lane waits, which saves the cycle through the want flags
  always_comb begin
    direct_found = 1'b0;
    direct_lane  = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (serve_pick[p]) begin
        direct_found = lane_decided[p] && choose_eligible[p];
        direct_lane  = decided_lane[p];
      end
    end
  end

  assign pick_found = want_found || direct_found;
  assign pick_lane  = want_found ? want_lane : direct_lane;

  // picked lane of the served partition, one bit per lane of each partition
  always_comb begin
    pick_own_live = 1'b0;
    pick_slot     = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        pick_at[p][l] = serve_pick[p] && (want_found ? want_first[l] : (decided_lane[p] == 3'(l)));
        if (pick_at[p][l]) begin
          pick_slot = lane_slot[p][l];
        end
        if (serve_pick[p] && want_first[l]) begin
          pick_own_live = own_live[p][l];
        end
      end
    end
  end

  assign pick = pick_found
             && (!sel_valid || consume)
             && !reset_queue;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sel_onehot[l] = sel_lane == 3'(l);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid    <= 1'b0;
      sel_lane     <= '0;
      sel_own      <= '0;
      sel_own_live <= 1'b0;
      sel_direct   <= 1'b0;
    end else begin
      if (fe_lost || (consume && !pick)) begin
        sel_valid  <= 1'b0;
        sel_direct <= 1'b0;
      end else if (pick) begin
        sel_valid    <= 1'b1;
        sel_lane     <= pick_lane;
        sel_own      <= pick_slot;
        sel_own_live <= pick_own_live;
        sel_direct   <= !want_found;
      end else if (sel_direct) begin
        sel_own_live <= decided_live[engine_part];
        sel_direct   <= 1'b0;
      end
    end
  end

  // a lane taken straight from its decided pulse sees decided_live now
  assign sel_live = sel_direct ? decided_live[engine_part] : sel_own_live;

  // --------------------------------------------------------------------------
  // Choice: own released block, prefetched block or park
  // --------------------------------------------------------------------------

  // The choice acts only in an open window, so it reads the served
  // partition through skip_open. A release can come after the window has
  // closed, and reads it through engine_part.
  always_comb begin
    sel_active  = 1'b0;
    sel_stale   = 1'b0;
    choice_last = '0;
    open_epoch  = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      if (!skip_open[p]) begin
        sel_active  = lane_active[p][sel_lane];
        sel_stale   = stale[p][sel_lane];
        choice_last = last[p];
        open_epoch  = part_epoch[p];
      end
    end
  end

  assign own_ok     = sel_live && sel_active && !sel_stale;
  assign own_first  = own_ok && (head_none || (head_ready && between_full(choice_last, sel_own, head_slot)));
  // switch_now needs an epoch start, so the choice can leave it out of reset_queue
  assign act_ok     = sel_valid && window_open && !open_epoch && !fe_lost && (engine_part == index_part);

  // a lane given its own block again is loaded with that block's record for
  // the coming dwell, which carries the code Doppler in g0
  assign do_keep    = act_ok && own_first && own_ready;
  assign do_assign  = act_ok && !own_first && head_ready && !own_select;
  assign do_park    = act_ok && !own_ok && head_none && sel_active;
  assign do_idle    = act_ok && !own_ok && head_none && !sel_active;
  assign do_release = sel_valid && (!window_open || reset_queue);
  assign consume    = do_keep || do_assign || do_park || do_idle || do_release;
  assign choose_load = do_assign || do_keep || do_park;
  assign pop        = do_assign;

  assign release_want = do_release && !fe_lost && (!lane_active[engine_part][sel_lane] || stale[engine_part][sel_lane]);

  // do_assign, do_keep and do_park imply an open window, so serve_open
  // stands for the served partition in their writes
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      assign_part[p]  = do_assign && serve_open[p];
      park_part[p]    = do_park && serve_open[p];
      keep_part[p]    = do_keep && serve_open[p];
      load_part[p]    = choose_load && serve_open[p];
      release_part[p] = release_want && (engine_part == 2'(p));
    end
  end

  // A released block that is still live becomes a candidate again. A search
  // in flight is repeated, and the queue is rebuilt when the block lies where
  // the queue has already searched past it.
  assign cancel      = do_assign && own_ok;
  assign own_skipped = cancel && (exhausted || between_open(head_slot, sel_own, frontier));

  assign reset_queue = fe_lost || (engine_part != index_part) || switch_now[engine_part];

  always_comb begin
    flush      = reset_queue;
    flush_last = last[index_part];
    if (switch_now[engine_part]) begin
      flush_last = 6'd63;
    end
    if (own_skipped) begin
      flush      = 1'b1;
      flush_last = head_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Park loads outside the choice
  // --------------------------------------------------------------------------

  // Never let a load reach a partition together with its epoch start, so that
  // both sides agree on which lanes capture a dwell.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      park_issue[p] = 1'b0;
      park_lane[p]  = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (park_needed[p][l]) begin
          park_issue[p] = 1'b1;
          park_lane[p]  = 3'(l);
        end
      end
      if (choose_load || part_epoch[p]) begin
        park_issue[p] = 1'b0;
      end
      if (sel_valid && (engine_part == 2'(p)) && (sel_lane == park_lane[p])) begin
        park_issue[p] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load registers
  // --------------------------------------------------------------------------

  // Each partition has its own data register, placed at its pins, and loaded
  // only with a load for that partition. The two records are joined here, so
  // one record bus crosses the die to the four registers. The join is
  // selected from registers alone, without a decided pulse's live bit, and a
  // lane taken straight from its pulse whose own block has just died waits
  // one cycle for the head record.
  assign own_select  = sel_active && !sel_stale && (sel_direct || sel_own_live)
                    && (head_none || (head_ready && between_full(choice_last, sel_own, head_slot)));
  assign load_record = own_select ? own_record : head_record;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= '0;
      ld_lane  <= '0;
      ld_data  <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        ld_valid[p] <= park_issue[p] || load_part[p];
        // The partition reads ld_lane only beside ld_valid, and a park load
        // is never issued with a chosen load, so the lane needs no hold:
        // its select is the load decision alone, one gate after the choice.
        ld_lane[p]  <= load_part[p] ? sel_lane : park_lane[p];
        if (assign_part[p] || keep_part[p]) begin
          ld_data[p] <= {1'b0, load_record};
        end else if (park_part[p] || park_issue[p]) begin
          ld_data[p] <= {1'b1, (LD_W - 1)'(0)};
        end
      end
    end
  end

  // ld_run and the root gate it opens stay on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_run <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        ld_run[p] <= (|lane_active[p]) || (|want[p]) || switch_pending[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decided bursts
  // --------------------------------------------------------------------------

  // A burst of the current window whose lane has nothing else pending leads
  // to a choice, straight away or through the want flags one cycle later.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      choose_eligible[p] = (outstanding[p][decided_lane[p]] == 2'd1)
                        && !capture[p][decided_lane[p]]
                        && lane_active[p][decided_lane[p]]
                        && !stale[p][decided_lane[p]]
                        && !cap_stale[p][decided_lane[p]]
                        && serve_open[p];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid   <= '0;
      late_lane    <= '0;
      late_current <= '0;
      late_slot    <= '0;
      late_want    <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        late_valid[p]   <= lane_decided[p];
        late_lane[p]    <= decided_lane[p];
        late_current[p] <= !cap_stale[p][decided_lane[p]];
        late_slot[p]    <= lane_slot[p][decided_lane[p]];
        late_want[p]    <= lane_decided[p] && choose_eligible[p]
                        && !(pick && !want_found && serve_open[p]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane records and lane state
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active  <= '0;
      lane_slot    <= '0;
      load_gen     <= '0;
      lane_gen     <= '0;
      own_live     <= '0;
      outstanding  <= '0;
      dump_pending <= '0;
      deferred     <= '0;
      want         <= '0;
      drop_park    <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        for (int l = 0; l < LANES; l++) begin

          // dwell capture at the epoch start
          if (capture[p][l]) begin
            dump_pending[p][l] <= 1'b1;
          end
          if (record_update[p][l]) begin
            lane_gen[p][l] <= load_gen[p][l];
          end
          if (defer_start[p][l]) begin
            deferred[p][l] <= 1'b1;
          end else if (decided_here[p][l]) begin
            deferred[p][l] <= 1'b0;
          end
          if (lane_received[p] && (received_lane[p] == 3'(l))) begin
            dump_pending[p][l] <= 1'b0;
          end
          if (capture[p][l] && !(lane_decided[p] && (decided_lane[p] == 3'(l)))) begin
            if (outstanding[p][l] != 2'd3) begin
              outstanding[p][l] <= outstanding[p][l] + 2'd1;
            end
          end else if (!capture[p][l] && lane_decided[p] && (decided_lane[p] == 3'(l))) begin
            if (outstanding[p][l] != 2'd0) begin
              outstanding[p][l] <= outstanding[p][l] - 2'd1;
            end
          end

          // a decided burst of the current window leads to the next choice
          if (late_valid[p] && (late_lane[p] == 3'(l))) begin
            own_live[p][l] <= decided_live[p] && late_current[p];
            if (late_want[p]) begin
              want[p][l] <= 1'b1;
            end
          end

          // every lane takes a block of a new window at once
          if (switch_now[p]) begin
            want[p][l]     <= 1'b1;
            own_live[p][l] <= 1'b0;
          end

          // park loads
          if (park_issue[p] && (park_lane[p] == 3'(l))) begin
            lane_active[p][l] <= 1'b0;
            drop_park[p][l]   <= 1'b0;
          end

          // window drop
          if (fe_lost) begin
            want[p][l]      <= 1'b0;
            drop_park[p][l] <= lane_active[p][l] && !(park_issue[p] && (park_lane[p] == 3'(l)));
          end

          // choice
          if (pick && pick_at[p][l]) begin
            want[p][l] <= 1'b0;
          end
          if (release_part[p] && sel_onehot[l]) begin
            want[p][l] <= 1'b1;
          end
          if (assign_part[p] && sel_onehot[l]) begin
            lane_active[p][l] <= 1'b1;
            lane_slot[p][l]   <= record_slot;
            load_gen[p][l]    <= part_gen[p];
            own_live[p][l]    <= 1'b0;
            drop_park[p][l]   <= 1'b0;
          end
          if (park_part[p] && sel_onehot[l]) begin
            lane_active[p][l] <= 1'b0;
            drop_park[p][l]   <= 1'b0;
          end
        end
      end
    end
  end

  // Record fields are read only with cells of a captured dwell. The capture
  // record keeps the block of the dwell in the shadow while a switch loads
  // the lane with a block of the new window. A lane can capture while its
  // previous burst is received but not yet decided (the result link held
  // not ready after a switch). Its record then changes only when that burst
  // is decided, and record_held keeps the partition's dump stopped until
  // then, so the SPRT reads each burst's own record.
  always_ff @(posedge gclk) begin
    for (int p = 0; p < PARTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (assign_part[p] && sel_onehot[l]) begin
          load_map[p][l]   <= head_map;
          load_sat[p][l]   <= head_sat;
          load_bin[p][l]   <= head_bin;
          load_phase[p][l] <= head_phase;
        end
        if (record_update[p][l]) begin
          lane_map[p][l]   <= load_map[p][l];
          lane_sat[p][l]   <= load_sat[p][l];
          lane_bin[p][l]   <= load_bin[p][l];
          lane_phase[p][l] <= load_phase[p][l];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Epochs since each window's reference sample
  // --------------------------------------------------------------------------

  // The reference is sample 0 of the common epoch of the last seed. The count
  // moves to the window's map when the map is complete, and is held at 511.
  assign epoch_wrap = smp_valid && (smp_index == '0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_epochs <= '0;
      map_epochs     <= '0;
      reference_open <= 1'b0;
    end else begin
      if (last_seed) begin
        pending_epochs <= '0;
        reference_open <= 1'b1;
      end else if (epoch_wrap && (pending_epochs != '1)) begin
        pending_epochs <= pending_epochs + 9'd1;
      end
      for (int m = 0; m < 2; m++) begin
        if (map_done && (map_done_sel == 1'(m))) begin
          map_epochs[m] <= (epoch_wrap && !last_seed && (pending_epochs != '1)) ? pending_epochs + 9'd1
                                                                                 : pending_epochs;
        end else if (epoch_wrap && (map_epochs[m] != '1)) begin
          map_epochs[m] <= map_epochs[m] + 9'd1;
        end
      end
      if ((map_done || fe_lost) && !last_seed) begin
        reference_open <= 1'b0;
      end
    end
  end

  // Partition 0 is prefetched before the wrap that starts its dwell epoch.
  assign window_epochs = map_epochs[part_map[engine_part]];
  assign load_epochs   = ((engine_part == 2'd0) && (smp_index > 12'(LOAD_DEADLINE)) && (window_epochs != '1))
                       ? window_epochs + 9'd1
                       : window_epochs;

  // --------------------------------------------------------------------------
  // Partition state
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      live           <= '0;
      last           <= '0;
      part_map       <= '0;
      part_gen       <= '0;
      switch_pending <= '0;
      pending_map    <= 1'b0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin

        // a decided burst clears the live bit of its block once no cell is left
        if (late_valid[p] && !decided_live[p] && late_current[p]) begin
          live[p][late_slot[p]] <= 1'b0;
        end

        if (switch_now[p]) begin
          live[p]           <= switch_live[p];
          last[p]           <= 6'd63;
          part_map[p]       <= pending_map;
          part_gen[p]       <= !part_gen[p];
          switch_pending[p] <= 1'b0;
        end

        if (fe_lost) begin
          live[p]           <= '0;
          switch_pending[p] <= 1'b0;
        end
      end

      for (int p = 0; p < PARTS; p++) begin
        if (keep_part[p]) begin
          last[p] <= sel_own;
        end
        if (assign_part[p]) begin
          last[p] <= record_slot;
        end
      end

      // A loss in the cycle the map is done drops it, as the builder does.
      if (map_done && !fe_lost) begin
        switch_pending <= '1;
        pending_map    <= map_done_sel;
      end
    end
  end

  assign switch_done = !(|switch_pending);

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      dump_expected[p] = |dump_pending[p];
      stale_pending[p] = |(settle[p] & cap_stale[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      record_held[p] = |deferred[p];
    end
  end

  // maps still named by undecided dwells
  always_comb begin
    map_held = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (settle[p][l]) begin
          map_held[lane_map[p][l]] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status, overruns and reload time
  // --------------------------------------------------------------------------

  assign live_any = |live;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      overrun_count[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        overrun_count[p] = overrun_count[p] + 3'(overrun[p][l]);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      searching         <= 1'b0;
      lost              <= 1'b0;
      window_done       <= 1'b0;
      overrun_count_inc <= '0;
    end else begin
      searching         <= live_any;
      lost              <= fe_lost;
      window_done       <= searching && !live_any && !lost;
      overrun_count_inc <= overrun_count;
    end
  end

  // RELOAD_MAX counts from the cycle smp_epoch is driven (one after
  // part_epoch here) to the cycle ld_valid is driven, plus 1
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reload_count  <= '1;
      reload_valid  <= 1'b0;
      reload_cycles <= '0;
    end else begin
      if (part_epoch[engine_part]) begin
        reload_count <= '0;
      end else if (reload_count != '1) begin
        reload_count <= reload_count + 8'd1;
      end
      reload_valid <= do_assign || do_keep;
      if (do_assign || do_keep) begin
        reload_cycles <= (reload_count > 8'd253) ? 8'd255 : reload_count + 8'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A lane whose record waits for its previous burst keeps its next burst
  // in the shadow, so it never captures again before the wait ends.
  for (genvar p = 0; p < PARTS; p++) begin : g_record_check
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      record_wait : assert property (@(posedge clk) !(capture[p][l] && deferred[p][l]))
        else $error("rae_lane_sched: partition %0d lane %0d captured while its record waits", p, l);
    end
  end

endmodule
