// Pass-through register stage of the chunk stream.
module dfa_pass_station
  import dfa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic [DATA_BITS+TAG_BITS-1:0] in_bus,     // {tag, data}
  output logic                          out_valid,
  output logic [DATA_BITS+TAG_BITS-1:0] out_bus
);

  logic load;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  assign load = in_valid || !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_bus <= in_bus;
  end

endmodule
