// Four-state stand-in for the 512x32 two-port macro in the netlist simulations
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

  // The contents start unknown, as after power-up, so only the clear after reset makes them known.
  logic [31:0] memory [512];

  logic        port0_select;
  logic        port0_write;
  logic [3:0]  port0_mask;
  logic [8:0]  port0_addr;
  logic [31:0] port0_data;
  logic        port1_select;
  logic [8:0]  port1_addr;

  // The netlist runs at zero delay, so a register that drives a pin changes at the same time as
  // the clock edge that the macro samples it on. The macro samples copies that lag by 10 ps.
  logic        csb0_held;
  logic        web0_held;
  logic [3:0]  wmask0_held;
  logic [8:0]  addr0_held;
  logic [31:0] din0_held;
  logic        csb1_held;
  logic [8:0]  addr1_held;

  assign #0.01 csb0_held = csb0;
  assign #0.01 web0_held = web0;
  assign #0.01 wmask0_held = wmask0;
  assign #0.01 addr0_held = addr0;
  assign #0.01 din0_held = din0;
  assign #0.01 csb1_held = csb1;
  assign #0.01 addr1_held = addr1;

  // With +deselected every edge must find both chip selects high, as in shift mode.
  bit deselected;

  initial begin
    deselected = $test$plusargs("deselected");
    dout0 = 'x;
    dout1 = 'x;
  end

  // port 0: capture at the rising edge, read data or write at the falling edge, read data held
  // until the next read
  always @(posedge clk0) begin
    if (deselected && csb0_held !== 1'b1) begin
      $fatal(1, "%m: csb0 is %b at a clock edge in shift mode", csb0_held);
    end
    port0_select = !csb0_held;
    port0_write = !web0_held;
    port0_mask = wmask0_held;
    port0_addr = addr0_held;
    port0_data = din0_held;
  end

  always @(negedge clk0) begin
    if (port0_select !== 1'b0) begin
      if (port0_write !== 1'b0) begin
        write_word();
      end
      if (port0_write === 1'b0 && port0_select === 1'b1 && !$isunknown(port0_addr)) begin
        dout0 = memory[port0_addr];
      end else if (port0_write !== 1'b1) begin
        dout0 = 'x;
      end
    end
  end

  // port 1: read only
  always @(posedge clk1) begin
    if (deselected && csb1_held !== 1'b1) begin
      $fatal(1, "%m: csb1 is %b at a clock edge in shift mode", csb1_held);
    end
    port1_select = !csb1_held;
    port1_addr = addr1_held;
  end

  always @(negedge clk1) begin
    if (port1_select === 1'b1 && !$isunknown(port1_addr)) begin
      dout1 = memory[port1_addr];
    end else if (port1_select !== 1'b0) begin
      dout1 = 'x;
    end
  end

  // An unknown select, write enable or address spoils every word that it may reach.
  task automatic write_word();
    logic [31:0] bits;
    for (int lane = 0; lane < 4; lane++) begin
      bits[8 * lane +: 8] = {8{port0_mask[lane]}};
    end
    if (port0_select !== 1'b1 || port0_write !== 1'b1) begin
      bits = 'x;
    end
    if ($isunknown(port0_addr)) begin
      for (int word = 0; word < 512; word++) begin
        memory[word] = merge(memory[word], port0_data, 'x);
      end
    end else begin
      memory[port0_addr] = merge(memory[port0_addr], port0_data, bits);
    end
  endtask

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [31:0] bits);
    logic [31:0] word;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      case (bits[bit_index])
        1'b1: word[bit_index] = data[bit_index];
        1'b0: word[bit_index] = old[bit_index];
        default: word[bit_index] = old[bit_index] === data[bit_index] ? old[bit_index] : 1'bx;
      endcase
    end
    return word;
  endfunction

endmodule
