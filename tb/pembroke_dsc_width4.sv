// Sweep width 4 for the testbench, simulated as a second top beside pembroke_dsc_tb
module pembroke_dsc_width4;

  // The bench instantiates the block without parameters, so the width is set from outside it.
  defparam pembroke_dsc_tb.dut.SWEEP_WIDTH = 4;

endmodule
