// Reset synchronisers

module stoat_rst (
  input  logic clk,
  input  logic ref_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_rst_n,
  output logic ref_rst_n
);

  // Fabric clock reset
  stoat_rst_sync u_clk_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  // Reference clock reset
  stoat_rst_sync u_ref_sync (
    .clk       (ref_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ref_rst_n)
  );

endmodule
