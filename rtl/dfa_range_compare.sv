// Twelve upper-bound comparators of one pass.
module dfa_range_compare (
  input  logic [7:0]        byte_value,
  input  logic [11:0][7:0]  upper,
  input  logic [11:0]       window,       // slots that hold ranges of the row
  output logic [11:0]       hit
);

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      hit[j] = window[j] && (byte_value <= upper[j]);
    end
  end

endmodule
