// Pending credits per context and the credit output register.
module dfa_credit_port
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [CONTEXTS-1:0]     chunk_done,
  output logic                    credit_valid,
  input  logic                    credit_ready,
  output logic [CONTEXT_BITS-1:0] credit_context
);

  logic [1:0]              pending [CONTEXTS];
  logic [CONTEXTS-1:0]     has_pending;
  logic [CONTEXTS-1:0]     grant;
  logic [CONTEXT_BITS-1:0] grant_index;
  logic                    grant_valid;
  logic                    load;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      has_pending[c] = (pending[c] != 2'd0);
    end
  end

  assign load = !credit_valid || credit_ready;

  dfa_scheduler u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (has_pending),
    .advance     (load),
    .grant       (grant),
    .grant_index (grant_index),
    .grant_valid (grant_valid)
  );

  // PENDING COUNTERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        pending[c] <= 2'd0;
      end else if (chunk_done[c] && !(load && grant[c])) begin
        pending[c] <= pending[c] + 2'd1;
      end else if (!chunk_done[c] && load && grant[c]) begin
        pending[c] <= pending[c] - 2'd1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
      credit_context <= '0;
    end else if (load) begin
      credit_valid <= grant_valid;
      credit_context <= grant_index;
    end
  end

  // CHECKS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_check
    no_pending_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(chunk_done[c] && (pending[c] == 2'd2) && !(load && grant[c])));
  end

endmodule
