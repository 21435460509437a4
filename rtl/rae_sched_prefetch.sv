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
  logic              read_entry;
  logic              access_valid;
  logic              access_map;
  logic              access_entry;
  logic              desc_valid;
  logic              desc_map;
  logic              desc_entry;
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
  logic              table_entry;
  logic [23:0]       table_doppler;
  logic [7:0]        table_step;
  logic [4:0]        table_bin;
  logic [12:0]       table_g0_sum;
  logic [11:0]       g0_offset;
  logic [11:0]       g0;

  logic              step_valid;
  logic              step_entry;
  logic [23:0]       step_doppler;
  logic [12:0]       step_product;

  logic              freq_valid;
  logic              freq_entry;
  logic [25:0]       freq;

  logic              prod_valid;
  logic              prod_entry;
  logic [20:0]       dwell_start;
  logic              drift_valid;
  logic              drift_entry;
  logic [26:0]       drift_low;
  logic signed [27:0] drift_high;
  logic              shift_valid;
  logic              shift_entry;
  logic [9:0]        drift;
  logic [12:0]       g0_drifted;
  logic [11:0]       g0_final;
  logic [41:0]       prod_high;
  logic [41:0]       prod_low;
  logic [11:0]       rate;
  logic [23:0]       carrier_word;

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
  // Descriptor read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_en   <= '0;
      map_rd_addr <= '0;
      read_valid  <= 1'b0;
      read_map    <= 1'b0;
      read_entry  <= 1'b0;
    end else begin
      map_rd_en[0] <= found && !part_map;
      map_rd_en[1] <= found && part_map;
      if (found) begin
        map_rd_addr[part_map] <= {found_slot, part};
        read_map              <= part_map;
        read_entry            <= tail;
      end
      read_valid <= found;
    end
  end

  // The macro takes the address at the edge after read_valid and drives the
  // word after the following falling edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_map   <= 1'b0;
      access_entry <= 1'b0;
    end else begin
      access_valid <= read_valid && !flush;
      access_map   <= read_map;
      access_entry <= read_entry;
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
      desc_entry <= 1'b0;
    end else begin
      desc_valid <= access_valid && !flush;
      desc_map   <= access_map;
      desc_entry <= access_entry;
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
      table_valid <= desc_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    table_entry   <= desc_entry;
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
      step_valid <= table_valid && !flush;
      freq_valid <= step_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    step_entry   <= table_entry;
    step_doppler <= table_doppler;
    step_product <= 13'(signed'({1'b0, table_step}) * signed'(table_bin));
    freq_entry   <= step_entry;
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
      prod_valid <= freq_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    prod_entry <= freq_entry;
    prod_high  <= (42'(signed'(freq)) <<< 12) + (42'(signed'(freq)) <<< 6);
    prod_low   <= (42'(signed'(freq)) <<< 5) + (42'(signed'(freq)) <<< 2) + (42'(signed'(freq)) <<< 1);
    rate       <= 12'(((30'(signed'(freq)) <<< 3) + (30'(signed'(freq)) <<< 1) + 30'(signed'(freq))) >> 18);
  end

  assign carrier_word = 24'((prod_high + prod_low) >> 18);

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
      drift_valid <= prod_valid && !flush;
      shift_valid <= drift_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    drift_entry <= prod_entry;
    drift_low   <= dwell_start * rate[5:0];
    drift_high  <= signed'({1'b0, dwell_start}) * signed'(rate[11:6]);
    shift_entry <= drift_entry;
    drift       <= 10'((34'(drift_high) * 64 + 34'(signed'({1'b0, drift_low})) + 34'sd8388608) >>> 24);
  end

  // g0 = (phase + 1023 p + 64 + drift) mod 4092, drift within +-256
  assign g0_drifted = 13'(entry_g0[shift_entry]) + 13'(signed'(drift));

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
      if (shift_valid) begin
        entry_ready[shift_entry] <= 1'b1;
      end
    end
  end

  // entry fields are read only once the entry is ready
  always_ff @(posedge clk) begin
    if (found) begin
      entry_slot[tail] <= found_slot;
      entry_map[tail]  <= part_map;
    end
    if (desc_valid) begin
      entry_sat[desc_entry]   <= desc_sat;
      entry_bin[desc_entry]   <= desc_bin;
      entry_phase[desc_entry] <= desc_phase;
      entry_prn[desc_entry]   <= desc_prn;
    end
    if (table_valid) begin
      entry_g0[table_entry] <= g0;
    end
    if (shift_valid) begin
      entry_g0[shift_entry] <= g0_final;
    end
    if (prod_valid) begin
      entry_w[prod_entry] <= carrier_word;
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // The head's fields are selected by an inverted copy of head, which keeps
  // the load on head itself small for the choice that reads head_ready and
  // head_slot. It is inverted because synthesis merges equal registers.
  assign busy        = search_valid || (|entry_used);
  assign head_ready  = entry_ready[head];
  assign head_none   = !entry_used[head] && !search_valid && exhausted;
  assign head_slot   = entry_slot[head];
  assign head_map    = entry_map[!head_inverted];
  assign head_sat    = entry_sat[!head_inverted];
  assign head_bin    = entry_bin[!head_inverted];
  assign head_phase  = entry_phase[!head_inverted];
  assign head_record = {entry_slot[!head_inverted], entry_prn[!head_inverted], entry_g0[!head_inverted], entry_w[!head_inverted]};

endmodule
