// ============================================================================
// rrt_secded_encoder.sv    Hsiao (64,57) check bit generator
// ============================================================================

module rrt_secded_encoder
  import rrt_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word
);

  logic [CHECK_BITS-1:0] check;

  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      check[row] = ^(data & SECDED_ROWS[row*DATA_BITS +: DATA_BITS]);
    end
  end

  assign word = {check, data};

endmodule
