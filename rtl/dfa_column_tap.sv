// Column tap that registers a chunk for the two engines of one column.
module dfa_column_tap
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [DATA_BITS-1:0]    spine_data,
  input  logic [TAG_BITS-1:0]     spine_tag,
  input  logic                    deliver_south,
  input  logic                    deliver_north,
  output logic                    chunk_valid_south,
  output logic                    chunk_valid_north,
  output logic                    chunk_write,
  output logic                    chunk_first,
  output logic [CONTEXT_BITS-1:0] chunk_context,
  output logic [15:0]             chunk_flow,
  output logic [15:0]             chunk_offset,
  output logic [3:0]              chunk_last,
  output logic [DATA_BITS-1:0]    chunk_data
);

  logic load;
  logic gated_clk;

  // VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid_south <= 1'b0;
      chunk_valid_north <= 1'b0;
    end else begin
      chunk_valid_south <= deliver_south;
      chunk_valid_north <= deliver_north;
    end
  end

  // SHARED FIELDS
  assign load = deliver_south || deliver_north || !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    chunk_write   <= spine_tag[TAG_WRITE];
    chunk_first   <= spine_tag[TAG_FIRST];
    chunk_context <= spine_tag[TAG_CONTEXT_HI:TAG_CONTEXT_LO];
    chunk_flow    <= spine_tag[TAG_FLOW_HI:TAG_FLOW_LO];
    chunk_offset  <= spine_tag[TAG_OFFSET_HI:TAG_OFFSET_LO];
    chunk_last    <= spine_tag[TAG_LASTBYTE_HI:TAG_LASTBYTE_LO];
    chunk_data    <= spine_data;
  end

endmodule
