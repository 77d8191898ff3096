// One register stage of the credit lanes from the east.
module dfa_credit_forward
  import dfa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CREDIT_BITS-1:0] lanes_in,
  output logic [CREDIT_BITS-1:0] lanes_out
);

  localparam int LANES = CREDIT_BITS / LANE_BITS;

  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][LANE_BITS-2:0] lane_credit;

  // Only the valids are reset; the rest is meaningful only with them.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n)
        lane_valid[lane] <= 1'b0;
      else
        lane_valid[lane] <= lanes_in[LANE_BITS*lane+LANE_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_credit[lane] <= lanes_in[LANE_BITS*lane +: LANE_BITS-1];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_out[LANE_BITS*lane +: LANE_BITS] = {lane_valid[lane], lane_credit[lane]};
    end
  end

endmodule
