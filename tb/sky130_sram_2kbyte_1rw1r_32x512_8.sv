// Testbench model of the 512x32 two-port macro, failing on a same-word read and write
`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,

  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // Read data is held this long after a rising edge and then becomes unknown until the
  // falling edge, so a design that samples it late reads garbage.
  localparam real HOLD_NS = 0.5;

  logic [31:0] memory [512];

  // port 0 capture
  logic        port0_select;
  logic        port0_write;
  logic [3:0]  port0_mask;
  logic [8:0]  port0_addr;
  logic [31:0] port0_data;
  real         port0_time;

  // port 1 capture
  logic        port1_select;
  logic [8:0]  port1_addr;
  real         port1_time;

  // The contents are unknown at power-up. Random words make a missed clear show up as
  // wrong counts.
  initial begin
    for (int word = 0; word < 512; word++) begin
      memory[word] = $urandom();
    end
    port0_select = 1'b0;
    port1_select = 1'b0;
    port0_time = -1.0;
    port1_time = -2.0;
  end

  // Each port is one process: inputs registered at the rising edge, read data held, then
  // unknown, then valid after the falling edge.
  initial begin
    dout0 = $urandom();
    forever begin
      @(posedge clk0);
      port0_select = (csb0 === 1'b0);
      port0_write = (web0 === 1'b0);
      port0_mask = wmask0;
      port0_addr = addr0;
      port0_data = din0;
      port0_time = $realtime;
      #(HOLD_NS);
      dout0 = $urandom();
      @(negedge clk0);
      if (port0_select && !port0_write) begin
        dout0 = memory[port0_addr];
      end
    end
  end

  initial begin
    dout1 = $urandom();
    forever begin
      @(posedge clk1);
      port1_select = (csb1 === 1'b0);
      port1_addr = addr1;
      port1_time = $realtime;
      #(HOLD_NS);
      dout1 = $urandom();
      @(negedge clk1);
      if (port1_select) begin
        dout1 = memory[port1_addr];
      end
    end
  end

  // The macro reads port 1 and writes port 0 in the same half cycle, so a read of the word
  // that a write captured at the same edge returns undefined data in silicon.
  always @(negedge clk0) begin
    if (port0_select && port0_write && port1_select && port1_time == port0_time) begin
      if (port0_addr === port1_addr) begin
        $display("BENCH FAIL %m: port 1 read and port 0 write of word %0d captured at the same edge (%0t)",
                 port0_addr, port0_time);
        $error("same-word read and write in %m at %0t", port0_time);
      end
    end
  end

  // write at the falling edge after capture
  always @(negedge clk0) begin
    if (port0_select && port0_write) begin
      if ($isunknown(port0_addr)) begin
        $display("BENCH FAIL %m: write with an unknown address at %0t", port0_time);
        $error("write with an unknown address in %m");
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (port0_mask[lane]) begin
            memory[port0_addr][8 * lane +: 8] = port0_data[8 * lane +: 8];
          end
        end
      end
    end
  end

endmodule
