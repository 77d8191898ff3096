// Round-robin arbiter over the contexts of one engine.
module dfa_scheduler
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [CONTEXTS-1:0]     request,
  input  logic                    advance,      // the grant is taken this cycle
  output logic [CONTEXTS-1:0]     grant,
  output logic [CONTEXT_BITS-1:0] grant_index,
  output logic                    grant_valid
);

  logic [CONTEXT_BITS-1:0] last;                 // last context served
  logic [CONTEXTS-1:0]     after_last;
  logic [CONTEXTS-1:0]     first_after;
  logic [CONTEXTS-1:0]     first_any;
  logic                    found_after;
  logic                    found_any;

  // REQUESTS ABOVE THE LAST GRANT
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      after_last[c] = request[c] && (CONTEXT_BITS'(c) > last);
    end
  end

  // FIRST REQUEST OF EACH VECTOR
  always_comb begin
    first_after = '0;
    first_any = '0;
    found_after = 1'b0;
    found_any = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (after_last[c] && !found_after) begin
        first_after[c] = 1'b1;
        found_after = 1'b1;
      end
      if (request[c] && !found_any) begin
        first_any[c] = 1'b1;
        found_any = 1'b1;
      end
    end
  end

  assign grant = found_after ? first_after : first_any;
  assign grant_valid = found_any;

  always_comb begin
    grant_index = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_index = grant_index | ({CONTEXT_BITS{grant[c]}} & CONTEXT_BITS'(c));
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (reset) begin
      last <= CONTEXT_BITS'(CONTEXTS - 1);
    end else if (advance && grant_valid) begin
      last <= grant_index;
    end
  end

endmodule
