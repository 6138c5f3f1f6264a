// Wrapper of the 512x32 two-port macro: port 0 writes, port 1 reads
module dsc_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [3:0]  write_mask,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic write_select_n;
  logic read_select_n;
  logic [31:0] unused_port0_data;

  // Both chip selects are forced off during scan shift, because the shifted flops drive
  // the macro pins with arbitrary values then.
  assign write_select_n = ~write_enable | scan_en;
  assign read_select_n = ~read_enable | scan_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
