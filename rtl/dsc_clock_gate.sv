// Latch-based clock gate with scan enable, one kit cell
module dsc_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  if (DRIVE == 4) begin : g_drive4
    sky130_fd_sc_hd__sdlclkp_4 u_gate (
      .CLK  (clk),
      .GATE (enable),
      .SCE  (scan_en),
      .GCLK (clk_gated)
    );
  end else if (DRIVE == 2) begin : g_drive2
    sky130_fd_sc_hd__sdlclkp_2 u_gate (
      .CLK  (clk),
      .GATE (enable),
      .SCE  (scan_en),
      .GCLK (clk_gated)
    );
  end else begin : g_drive1
    sky130_fd_sc_hd__sdlclkp_1 u_gate (
      .CLK  (clk),
      .GATE (enable),
      .SCE  (scan_en),
      .GCLK (clk_gated)
    );
  end

endmodule
