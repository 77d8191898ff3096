// Picks the first hit of a pass and its transition.
module dfa_priority_select
  import dfa_pkg::*;
(
  input  logic [11:0]                 hit,
  input  logic [11:0][STATE_BITS-1:0] target,
  input  logic [11:0]                 accept,
  output logic                        any_hit,
  output logic [STATE_BITS-1:0]       chosen_target,
  output logic                        chosen_accept
);

  logic [11:0] first;
  logic        found;

  always_comb begin
    first = '0;
    found = 1'b0;
    for (int j = 0; j < 12; j++) begin
      if (hit[j] && !found) begin
        first[j] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign any_hit = found;

  always_comb begin
    chosen_target = '0;
    chosen_accept = 1'b0;
    for (int j = 0; j < 12; j++) begin
      chosen_target = chosen_target | ({STATE_BITS{first[j]}} & target[j]);
      chosen_accept = chosen_accept | (first[j] & accept[j]);
    end
  end

endmodule
