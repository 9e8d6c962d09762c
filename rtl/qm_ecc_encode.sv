module qm_ecc_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  for (genvar r = 0; r < 7; r++) begin : gen_row
    localparam logic [31:0] MASK = row_mask(3'(r));
    assign check[r] = ^(data & MASK);
  end

  function automatic logic [31:0] row_mask(input logic [2:0] row);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = qm_pkg::ECC_COLUMN[i][row];
    end
    return mask;
  endfunction

endmodule
