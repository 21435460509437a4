// ============================================================================
// rae_prefix_add.sv -- Kogge-Stone adder with kept levels
// ============================================================================

module rae_prefix_add #(
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Every level of the tree is kept. Without it, ABC's area recovery folded
  // the tree into a ripple of maj3 cells, 0.7 ns a bit at the slow corner.
  (* keep *) logic [LEVELS:0][WIDTH-1:0]   group_generate;
  (* keep *) logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]                        propagate;

  assign propagate          = left ^ right;
  assign group_propagate[0] = propagate;
  assign group_generate[0]  = {left[WIDTH-1:1] & right[WIDTH-1:1], (left[0] & right[0]) | (propagate[0] & carry_in)};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level + 1][i] = group_generate[level][i]
                                            | (group_propagate[level][i] & group_generate[level][i - SPAN]);
      end else begin : g_pass
        assign group_generate[level + 1][i] = group_generate[level][i];
      end

      if (level + 1 < LEVELS) begin : g_propagate
        if (i >= SPAN) begin : g_merge
          assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - SPAN];
        end else begin : g_pass
          assign group_propagate[level + 1][i] = group_propagate[level][i];
        end
      end
    end
  end

  assign sum = propagate ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
