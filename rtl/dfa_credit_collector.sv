// Credit collector of one column, merging its engines into the own lane.
module dfa_credit_collector
  import dfa_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    south_valid,
  output logic                    south_ready,
  input  logic [CONTEXT_BITS-1:0] south_context,
  input  logic                    north_valid,
  output logic                    north_ready,
  input  logic [CONTEXT_BITS-1:0] north_context,
  input  logic [LANE_BITS-1:0]    east_lane,     // {valid, engine, context}
  output logic [LANE_BITS-1:0]    lane
);

  logic                 east_valid;
  logic                 pick_south;
  logic                 pick_north;
  logic                 turn_north;               // north engine has the next turn
  logic                 lane_valid;
  logic [LANE_BITS-2:0] lane_credit;

  // The lane from the east has no ready, so it always goes first.
  assign east_valid  = east_lane[LANE_BITS-1];
  assign pick_south  = south_valid && (!north_valid || !turn_north);
  assign pick_north  = north_valid && (!south_valid || turn_north);
  assign south_ready = rst_n && !east_valid && pick_south;
  assign north_ready = rst_n && !east_valid && pick_north;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      turn_north <= 1'b0;
    end else begin
      lane_valid <= east_valid || south_valid || north_valid;
      if (south_ready)
        turn_north <= 1'b1;
      else if (north_ready)
        turn_north <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (east_valid)
      lane_credit <= east_lane[LANE_BITS-2:0];
    else if (pick_north)
      lane_credit <= {3'(COLUMN + COLUMNS), north_context};
    else
      lane_credit <= {3'(COLUMN), south_context};
  end

  assign lane = {lane_valid, lane_credit};

endmodule
