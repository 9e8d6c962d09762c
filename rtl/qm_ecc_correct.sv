module qm_ecc_correct (
  input  logic [38:0] word,
  input  logic [6:0]  syndrome,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [31:0] flip;
  logic        check_error;

  // data bit in error
  for (genvar i = 0; i < 32; i++) begin : gen_bit
    assign flip[i] = (syndrome == qm_pkg::ECC_COLUMN[i]);
  end

  // check bit in error
  always_comb begin
    check_error = 1'b0;
    for (int r = 0; r < 7; r++) begin
      check_error = check_error | (syndrome == 7'(1 << r));
    end
  end

  assign data = word[31:0] ^ flip;
  assign corrected = (|flip) | check_error;
  assign uncorrectable = (syndrome != 7'd0) & ~corrected;

endmodule
