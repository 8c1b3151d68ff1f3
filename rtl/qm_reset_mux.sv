module qm_reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // a kit cell keeps the pin reset behind a select that case analysis cuts in operation
  sg13g2_mux2_2 u_cell (
    .A0(functional_rst_n),
    .A1(test_rst_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
