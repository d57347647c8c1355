// ============================================================================
// rrt_secded_decoder.sv    Hsiao (64,57) check and correction
// ============================================================================

module rrt_secded_decoder
  import rrt_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic                 single_error,
  output logic                 double_error
);

  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;
  logic                  syndrome_odd;

  // Syndrome
  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      syndrome[row] = word[DATA_BITS + row] ^ (^(word[DATA_BITS-1:0] & SECDED_ROWS[row*DATA_BITS +: DATA_BITS]));
    end
  end

  // Correction
  always_comb begin
    for (int column = 0; column < DATA_BITS; column++) begin
      flip[column] = (syndrome == SECDED_COLUMNS[column*CHECK_BITS +: CHECK_BITS]);
    end
  end

  assign data = word[DATA_BITS-1:0] ^ flip;

  // Classification; every odd syndrome names one bit, since all odd columns are used
  assign syndrome_odd = ^syndrome;
  assign single_error = syndrome_odd;
  assign double_error = !syndrome_odd && (syndrome != '0);

endmodule
