// ============================================================================
// rae_ca_code.sv -- GPS C/A code generator
// ============================================================================

module rae_ca_code (
  input  logic       clk,
  input  logic       restart,
  input  logic       step,
  input  logic [4:0] prn_index,
  output logic       chip
);

  // G1 and G2 registers, stages numbered 1 to 10 as in IS-GPS-200
  logic [10:1] g1;
  logic [10:1] g2;
  logic        g1_feedback;
  logic        g2_feedback;

  assign g1_feedback = g1[3] ^ g1[10];
  assign g2_feedback = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];

  always_ff @(posedge clk) begin
    if (restart) begin
      g1 <= '1;
      g2 <= '1;
    end else if (step) begin
      g1 <= {g1[9:1], g1_feedback};
      g2 <= {g2[9:1], g2_feedback};
    end
  end

  // G2 phase selection
  logic [7:0] stages;
  logic [3:0] tap_a;
  logic [3:0] tap_b;

  always_comb begin
    case (prn_index)
      5'd0:    stages = {4'd2, 4'd6};
      5'd1:    stages = {4'd3, 4'd7};
      5'd2:    stages = {4'd4, 4'd8};
      5'd3:    stages = {4'd5, 4'd9};
      5'd4:    stages = {4'd1, 4'd9};
      5'd5:    stages = {4'd2, 4'd10};
      5'd6:    stages = {4'd1, 4'd8};
      5'd7:    stages = {4'd2, 4'd9};
      5'd8:    stages = {4'd3, 4'd10};
      5'd9:    stages = {4'd2, 4'd3};
      5'd10:   stages = {4'd3, 4'd4};
      5'd11:   stages = {4'd5, 4'd6};
      5'd12:   stages = {4'd6, 4'd7};
      5'd13:   stages = {4'd7, 4'd8};
      5'd14:   stages = {4'd8, 4'd9};
      5'd15:   stages = {4'd9, 4'd10};
      5'd16:   stages = {4'd1, 4'd4};
      5'd17:   stages = {4'd2, 4'd5};
      5'd18:   stages = {4'd3, 4'd6};
      5'd19:   stages = {4'd4, 4'd7};
      5'd20:   stages = {4'd5, 4'd8};
      5'd21:   stages = {4'd6, 4'd9};
      5'd22:   stages = {4'd1, 4'd3};
      5'd23:   stages = {4'd4, 4'd6};
      5'd24:   stages = {4'd5, 4'd7};
      5'd25:   stages = {4'd6, 4'd8};
      5'd26:   stages = {4'd7, 4'd9};
      5'd27:   stages = {4'd8, 4'd10};
      5'd28:   stages = {4'd1, 4'd6};
      5'd29:   stages = {4'd2, 4'd7};
      5'd30:   stages = {4'd3, 4'd8};
      default: stages = {4'd4, 4'd9};
    endcase
  end

  assign tap_a = stages[7:4];
  assign tap_b = stages[3:0];

  logic [10:1] select_mask;

  assign select_mask = (10'd1 << (tap_a - 4'd1)) | (10'd1 << (tap_b - 4'd1));
  assign chip        = g1[10] ^ (^(g2 & select_mask));

endmodule
