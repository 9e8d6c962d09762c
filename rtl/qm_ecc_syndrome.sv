module qm_ecc_syndrome (
  input  logic [38:0] word,
  output logic [6:0]  syndrome
);

  logic [6:0] check;

  qm_ecc_encode u_encode (
    .data  (word[31:0]),
    .check (check)
  );

  assign syndrome = check ^ word[38:32];

endmodule
