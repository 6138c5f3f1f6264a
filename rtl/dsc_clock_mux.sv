// Shift clock mux, one kit cell
module dsc_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_en,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_1 u_mux (
    .A0 (clk),
    .A1 (scan_clk),
    .S  (scan_en),
    .X  (clk_out)
  );

endmodule
