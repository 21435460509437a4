// ============================================================================
// rae_sched_prefetch.sv -- next-block search and load record composition
// ============================================================================

module rae_sched_prefetch
  import rae_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // partition being served
  input  logic [1:0]             part,
  input  logic                   part_map,
  input  logic [8:0]             epochs,
  input  logic [63:0]            live,
  input  logic [63:0]            held,
  input  logic [5:0]             last,
  input  logic                   flush,
  input  logic [5:0]             flush_last,
  input  logic                   pop,
  input  logic                   cancel,

  // own blocks of the served lanes
  input  logic                   own_clear,
  input  logic [LANES-1:0]       own_active,
  input  logic [LANES-1:0][5:0]  own_slot,
  input  logic [2:0]             own_lane,
  output logic                   own_ready,
  output logic [LD_W-2:0]        own_record,

  // window map reads
  output logic [1:0]             map_rd_en,
  output logic [1:0][7:0]        map_rd_addr,
  input  logic [1:0][20:0]       map_rd_data,

  // satellite tables
  input  logic [1:0][15:0][4:0]  sat_prn,
  input  logic [1:0][15:0][23:0] sat_doppler,
  input  logic [1:0][15:0][7:0]  sat_step,

  // queue head
  output logic                   busy,
  output logic                   head_ready,
  output logic                   head_none,
  output logic [5:0]             head_slot,
  output logic                   head_map,
  output logic [3:0]             head_sat,
  output logic [4:0]             head_bin,
  output logic [11:0]            head_phase,
  output logic [LD_W-2:0]        head_record,
  output logic [5:0]             frontier,
  output logic                   exhausted
);

  // --------------------------------------------------------------------------
  // Queue of two prefetched candidates
  // --------------------------------------------------------------------------

  logic [1:0]        entry_used;
  logic [1:0]        entry_ready;
  logic [1:0][5:0]   entry_slot;
  logic [1:0]        entry_map;
  logic [1:0][3:0]   entry_sat;
  logic [1:0][4:0]   entry_bin;
  logic [1:0][11:0]  entry_phase;
  logic [1:0][4:0]   entry_prn;
  logic [1:0][11:0]  entry_g0;
  logic [1:0][23:0]  entry_w;
  logic              head;
  logic              head_inverted;
  logic              tail;

  // own-block records, one per lane of the served partition
  logic [LANES-1:0]       own_flight;
  logic [LANES-1:0]       own_done;
  logic [LANES-1:0][5:0]  own_done_slot;
  logic [LANES-1:0][4:0]  own_prn;
  logic [LANES-1:0][11:0] own_g0;
  logic [LANES-1:0][23:0] own_w;
  logic [LANES-1:0]       own_need;
  logic                   inject;
  logic [2:0]             inject_lane;

  // search stage
  logic              search_valid;
  logic [63:0]       search_avail;
  logic [63:0]       range_mask;
  logic [63:0]       after_frontier;
  logic [63:0]       after_last;
  logic [63:0]       upper_avail;
  logic              upper_any;
  logic              lower_any;
  logic [5:0]        upper_first;
  logic [5:0]        lower_first;
  logic              found;
  logic [5:0]        found_slot;
  logic              launch;

  // composition stages
  logic              read_valid;
  logic              read_map;
  logic [3:0]        read_tag;
  logic              access_valid;
  logic              access_map;
  logic [3:0]        access_tag;
  logic              desc_valid;
  logic              desc_map;
  logic [3:0]        desc_tag;
  logic [20:0]       desc0;
  logic [20:0]       desc1;
  logic [20:0]       desc;
  logic [3:0]        desc_sat;
  logic [4:0]        desc_bin;
  logic [11:0]       desc_phase;
  logic [4:0]        desc_prn;
  logic [23:0]       desc_doppler;
  logic [7:0]        desc_step;

  logic              table_valid;
  logic [3:0]        table_tag;
  logic [23:0]       table_doppler;
  logic [7:0]        table_step;
  logic [4:0]        table_bin;
  logic [12:0]       table_g0_sum;
  logic [11:0]       g0_offset;
  logic [11:0]       g0;

  logic              step_valid;
  logic [3:0]        step_tag;
  logic [23:0]       step_doppler;
  logic [12:0]       step_product;

  logic              freq_valid;
  logic [3:0]        freq_tag;
  logic [25:0]       freq;

  logic              prod_valid;
  logic [3:0]        prod_tag;
  logic [20:0]       dwell_start;
  logic              drift_valid;
  logic [3:0]        drift_tag;
  logic [26:0]       drift_low;
  logic signed [27:0] drift_high;
  logic              shift_valid;
  logic [3:0]        shift_tag;
  logic [9:0]        drift;
  logic [11:0]       g0_base;
  logic [12:0]       g0_drifted;
  logic [11:0]       g0_final;
  logic [41:0]       prod_high;
  logic [41:0]       prod_low;
  logic [11:0]       rate;
  logic [23:0]       carrier_word;
  logic [23:0]       drift_w;

  // --------------------------------------------------------------------------
  // Slot masks and first-set search
  // --------------------------------------------------------------------------

  // slots above x, built from the two octal digits of x
  function automatic logic [63:0] slots_above(input logic [5:0] x);
    logic [7:0] high_above;
    logic [7:0] high_equal;
    logic [7:0] low_above;
    for (int d = 0; d < 8; d++) begin
      high_above[d] = 3'(d) > x[5:3];
      high_equal[d] = 3'(d) == x[5:3];
      low_above[d]  = 3'(d) > x[2:0];
    end
    for (int s = 0; s < 64; s++) begin
      slots_above[s] = high_above[s / 8] || (high_equal[s / 8] && low_above[s % 8]);
    end
  endfunction

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    first_of_eight = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        first_of_eight = 3'(b);
      end
    end
  endfunction

  // lowest set bit, as an eight-by-eight tree
  function automatic logic [5:0] first_of_64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8 * g +: 8];
    end
    group = first_of_eight(group_any);
    first_of_64 = {group, first_of_eight(bits[8 * group +: 8])};
  endfunction

  // A queue flush leaves own-block records in flight, since those stay
  // valid until the served partition changes.
  function automatic logic survives(input logic [3:0] tag, input logic queue_flush, input logic clear);
    return tag[3] ? !clear : !queue_flush;
  endfunction

  // --------------------------------------------------------------------------
  // Search from the frontier to the last assigned slot
  // --------------------------------------------------------------------------

  // slots still to be searched lie after the frontier, up to and including last
  assign after_frontier = slots_above(frontier);
  assign after_last     = slots_above(last);

  always_comb begin
    if (frontier == last) begin
      range_mask = '1;
    end else if (frontier < last) begin
      range_mask = after_frontier & ~after_last;
    end else begin
      range_mask = after_frontier | ~after_last;
    end
  end

  assign launch = !search_valid
               && !exhausted
               && !flush
               && (entry_used != 2'b11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    search_avail <= live & ~held & range_mask;
  end

  // first set bit above the frontier, else first set bit overall; the
  // frontier holds still between launch and this stage
  assign upper_avail = search_avail & after_frontier;
  assign upper_first = first_of_64(upper_avail);
  assign lower_first = first_of_64(search_avail);

  assign upper_any  = |upper_avail;
  assign lower_any  = |search_avail;
  assign found      = search_valid && lower_any && !flush && !cancel;
  assign found_slot = upper_any ? upper_first : lower_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frontier  <= '0;
      exhausted <= 1'b0;
    end else if (flush) begin
      frontier  <= flush_last;
      exhausted <= 1'b0;
    end else if (found) begin
      frontier  <= found_slot;
    end else if (search_valid && !cancel) begin
      exhausted <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Own-block records
  // --------------------------------------------------------------------------

  // Every lane that holds a block of the served partition gets that block's
  // record composed for the coming dwell, so that a lane given its own block
  // again is loaded with the code position of that dwell. The map read goes
  // in a cycle with no search result.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      own_need[l] = own_active[l]
                 && !own_flight[l]
                 && !(own_done[l] && (own_done_slot[l] == own_slot[l]));
    end
  end

  always_comb begin
    inject_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (own_need[l]) begin
        inject_lane = 3'(l);
      end
    end
  end

  assign inject = (|own_need) && !search_valid && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_flight    <= '0;
      own_done      <= '0;
      own_done_slot <= '0;
    end else if (own_clear) begin
      own_flight <= '0;
      own_done   <= '0;
    end else begin
      if (shift_valid && shift_tag[3]) begin
        own_flight[shift_tag[2:0]] <= 1'b0;
        own_done[shift_tag[2:0]]   <= 1'b1;
      end
      if (inject) begin
        own_flight[inject_lane]    <= 1'b1;
        own_done[inject_lane]      <= 1'b0;
        own_done_slot[inject_lane] <= own_slot[inject_lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_tag[3]) begin
      own_prn[desc_tag[2:0]] <= desc_prn;
    end
    if (table_valid && table_tag[3]) begin
      own_g0[table_tag[2:0]] <= g0;
    end
    if (shift_valid && shift_tag[3]) begin
      own_g0[shift_tag[2:0]] <= g0_final;
    end
    if (drift_valid && drift_tag[3]) begin
      own_w[drift_tag[2:0]] <= drift_w;
    end
  end

  assign own_ready  = own_done[own_lane] && (own_done_slot[own_lane] == own_slot[own_lane]);
  assign own_record = {own_done_slot[own_lane], own_prn[own_lane], own_g0[own_lane], own_w[own_lane]};

  // --------------------------------------------------------------------------
  // Descriptor read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_en   <= '0;
      map_rd_addr <= '0;
      read_valid  <= 1'b0;
      read_map    <= 1'b0;
      read_tag    <= '0;
    end else begin
      map_rd_en[0] <= (found || inject) && !part_map;
      map_rd_en[1] <= (found || inject) && part_map;
      if (found) begin
        map_rd_addr[part_map] <= {found_slot, part};
        read_map              <= part_map;
        read_tag              <= {3'b000, tail};
      end else if (inject) begin
        map_rd_addr[part_map] <= {own_slot[inject_lane], part};
        read_map              <= part_map;
        read_tag              <= {1'b1, inject_lane};
      end
      read_valid <= found || inject;
    end
  end

  // The macro takes the address at the edge after read_valid and drives the
  // word after the following falling edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_map   <= 1'b0;
      access_tag   <= '0;
    end else begin
      access_valid <= read_valid && survives(read_tag, flush, own_clear);
      access_map   <= read_map;
      access_tag   <= read_tag;
    end
  end

  // Descriptor registers sit at the map macro pins, with no logic in front.
  always_ff @(posedge clk) begin
    desc0 <= map_rd_data[0];
    desc1 <= map_rd_data[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_map   <= 1'b0;
      desc_tag   <= '0;
    end else begin
      desc_valid <= access_valid && survives(access_tag, flush, own_clear);
      desc_map   <= access_map;
      desc_tag   <= access_tag;
    end
  end

  assign desc       = desc_map ? desc1 : desc0;
  assign desc_sat   = desc[20:17];
  assign desc_bin   = desc[16:12];
  assign desc_phase = desc[11:0];

  // Each map's table is looked up from its own descriptor register and the
  // map is chosen last, to keep desc_map off the wide table selects.
  assign desc_prn     = desc_map ? sat_prn[1][desc1[20:17]]     : sat_prn[0][desc0[20:17]];
  assign desc_doppler = desc_map ? sat_doppler[1][desc1[20:17]] : sat_doppler[0][desc0[20:17]];
  assign desc_step    = desc_map ? sat_step[1][desc1[20:17]]    : sat_step[0][desc0[20:17]];

  // --------------------------------------------------------------------------
  // Satellite table and code position
  // --------------------------------------------------------------------------

  always_comb begin
    case (part)
      2'd0:    g0_offset = 12'(START_SAMPLE);
      2'd1:    g0_offset = 12'(PART_STAGGER + START_SAMPLE);
      2'd2:    g0_offset = 12'(2 * PART_STAGGER + START_SAMPLE);
      default: g0_offset = 12'(3 * PART_STAGGER + START_SAMPLE);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= desc_valid && survives(desc_tag, flush, own_clear);
    end
  end

  always_ff @(posedge clk) begin
    table_tag     <= desc_tag;
    table_doppler <= desc_doppler;
    table_step    <= desc_step;
    table_bin     <= desc_bin;
    table_g0_sum  <= {1'b0, desc_phase} + {1'b0, g0_offset};
  end

  assign g0 = (table_g0_sum >= 13'(EPOCH_SAMPLES)) ? 12'(table_g0_sum - 13'(EPOCH_SAMPLES))
                                                   : table_g0_sum[11:0];

  // --------------------------------------------------------------------------
  // Bin frequency f = doppler + 2048 s d
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      freq_valid <= 1'b0;
    end else begin
      step_valid <= table_valid && survives(table_tag, flush, own_clear);
      freq_valid <= step_valid && survives(step_tag, flush, own_clear);
    end
  end

  always_ff @(posedge clk) begin
    step_tag     <= table_tag;
    step_doppler <= table_doppler;
    step_product <= 13'(signed'({1'b0, table_step}) * signed'(table_bin));
    freq_tag     <= step_tag;
    freq         <= 26'(signed'(step_doppler)) + (26'(signed'(step_product)) << 11);
  end

  // --------------------------------------------------------------------------
  // Carrier word w = (f * 4198) >>> 18 and code rate r = (f * 11) >>> 18
  // --------------------------------------------------------------------------

  // 4198 = 4096 + 64 + 32 + 4 + 2, split over two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= freq_valid && survives(freq_tag, flush, own_clear);
    end
  end

  // Both partial sums are prefix adders with kept levels, the three terms
  // of the low one first reduced to two by one level of full adders.
  // Written as plus signs, they were ripples of maj3 cells with 0.34 and
  // 1.10 ns to spare at the slow corner before any wire, and missed setup
  // by up to 1.36 ns after run T25's global route.
  logic [41:0] freq_wide;
  logic [41:0] high_sum;
  logic [41:0] low_save;
  logic [41:0] low_carry;
  logic [41:0] low_sum;

  assign freq_wide = 42'(signed'(freq));
  assign low_save  = (freq_wide << 5) ^ (freq_wide << 2) ^ (freq_wide << 1);
  assign low_carry = (((freq_wide << 5) & (freq_wide << 2)) |
                      ((freq_wide << 5) & (freq_wide << 1)) |
                      ((freq_wide << 2) & (freq_wide << 1))) << 1;

  rae_prefix_add #(
    .WIDTH (42)
  ) u_high_add (
    .left     (freq_wide << 12),
    .right    (freq_wide << 6),
    .carry_in (1'b0),
    .sum      (high_sum)
  );

  rae_prefix_add #(
    .WIDTH (42)
  ) u_low_add (
    .left     (low_save),
    .right    (low_carry),
    .carry_in (1'b0),
    .sum      (low_sum)
  );

  always_ff @(posedge clk) begin
    prod_tag   <= freq_tag;
    prod_high  <= high_sum;
    prod_low   <= low_sum;
    rate       <= 12'(((30'(signed'(freq)) <<< 3) + (30'(signed'(freq)) <<< 1) + 30'(signed'(freq))) >> 18);
  end

  // The word is registered once beside its adder and written to the eight
  // record registers a cycle later, still ahead of the record's ready. The
  // 42-bit sum is a prefix adder with kept levels: written as a plus, it
  // became a ripple of maj3 cells of 10.7 ns at the slow corner before
  // any wire, and missed setup in run T21's sign-off.
  logic [41:0] prod_sum;

  rae_prefix_add #(
    .WIDTH (42)
  ) u_carrier_add (
    .left     (prod_high),
    .right    (prod_low),
    .carry_in (1'b0),
    .sum      (prod_sum)
  );

  assign carrier_word = prod_sum[41:18];

  // --------------------------------------------------------------------------
  // Code drift from the reference sample: floor((N r + 2^23) / 2^24)
  // --------------------------------------------------------------------------

  // N = 4092 E + 1023 p + 64 holds still for a whole load window
  always_ff @(posedge clk) begin
    dwell_start <= (21'(epochs) << 12) - (21'(epochs) << 2) + 21'(g0_offset);
  end

  // N r as two 21 x 6 products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      drift_valid <= prod_valid && survives(prod_tag, flush, own_clear);
      shift_valid <= drift_valid && survives(drift_tag, flush, own_clear);
    end
  end

  always_ff @(posedge clk) begin
    drift_tag   <= prod_tag;
    drift_w     <= carrier_word;
    drift_low   <= dwell_start * rate[5:0];
    drift_high  <= signed'({1'b0, dwell_start}) * signed'(rate[11:6]);
    shift_tag   <= drift_tag;
    drift       <= 10'((34'(drift_high) * 64 + 34'(signed'({1'b0, drift_low})) + 34'sd8388608) >>> 24);
  end

  // g0 = (phase + 1023 p + 64 + drift) mod 4092, drift within +-256
  assign g0_base    = shift_tag[3] ? own_g0[shift_tag[2:0]] : entry_g0[shift_tag[0]];
  assign g0_drifted = 13'(g0_base) + 13'(signed'(drift));

  always_comb begin
    if (g0_drifted[12]) begin
      g0_final = 12'(g0_drifted + 13'(EPOCH_SAMPLES));
    end else if (g0_drifted >= 13'(EPOCH_SAMPLES)) begin
      g0_final = 12'(g0_drifted - 13'(EPOCH_SAMPLES));
    end else begin
      g0_final = g0_drifted[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Queue entries
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_used    <= '0;
      entry_ready   <= '0;
      head          <= 1'b0;
      head_inverted <= 1'b1;
      tail          <= 1'b0;
    end else if (flush) begin
      entry_used    <= '0;
      entry_ready   <= '0;
      head          <= 1'b0;
      head_inverted <= 1'b1;
      tail          <= 1'b0;
    end else begin
      if (pop) begin
        entry_used[head]  <= 1'b0;
        entry_ready[head] <= 1'b0;
        head              <= !head;
        head_inverted     <= !head_inverted;
      end
      if (found) begin
        entry_used[tail] <= 1'b1;
        tail             <= !tail;
      end
      if (shift_valid && !shift_tag[3]) begin
        entry_ready[shift_tag[0]] <= 1'b1;
      end
    end
  end

  // entry fields are read only once the entry is ready
  always_ff @(posedge clk) begin
    if (found) begin
      entry_slot[tail] <= found_slot;
      entry_map[tail]  <= part_map;
    end
    if (desc_valid && !desc_tag[3]) begin
      entry_sat[desc_tag[0]]   <= desc_sat;
      entry_bin[desc_tag[0]]   <= desc_bin;
      entry_phase[desc_tag[0]] <= desc_phase;
      entry_prn[desc_tag[0]]   <= desc_prn;
    end
    if (table_valid && !table_tag[3]) begin
      entry_g0[table_tag[0]] <= g0;
    end
    if (shift_valid && !shift_tag[3]) begin
      entry_g0[shift_tag[0]] <= g0_final;
    end
    if (drift_valid && !drift_tag[3]) begin
      entry_w[drift_tag[0]] <= drift_w;
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // The head's fields are selected by an inverted copy of head, which keeps
  // the load on head itself small for the choice that reads head_ready and
  // head_slot. It is inverted because synthesis merges equal registers.
  assign busy        = search_valid || (|entry_used) || (|own_flight);
  assign head_ready  = entry_ready[head];
  assign head_none   = !entry_used[head] && !search_valid && exhausted;
  assign head_slot   = entry_slot[head];
  assign head_map    = entry_map[!head_inverted];
  assign head_sat    = entry_sat[!head_inverted];
  assign head_bin    = entry_bin[!head_inverted];
  assign head_phase  = entry_phase[!head_inverted];
  assign head_record = {entry_slot[!head_inverted], entry_prn[!head_inverted], entry_g0[!head_inverted], entry_w[!head_inverted]};

endmodule
