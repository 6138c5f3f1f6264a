// Broadcast of one lane's updates and the sweep commands along a row of four banks.
// The head register merges both sources and decodes the bank, and a register beside
// each bank drives it one cycle later, so every bank sees a sweep command at one edge.
module dsc_lane_feed
  import dsc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_head,
  input  logic            rst_tail,

  input  logic            upd_valid,
  input  logic [11:0]     upd_bin,

  input  logic            cmd_valid,
  input  logic [1:0]      cmd_op,
  input  logic [8:0]      cmd_addr,
  input  logic [3:0]      cmd_bank_mask,

  output logic [3:0]      bank_valid,
  output logic [3:0][1:0] bank_op,
  output logic [3:0][8:0] bank_addr,
  output logic [3:0]      bank_half
);

  logic [3:0] update_mask;
  logic [3:0] head_mask_next;
  logic [3:0] head_mask;
  logic [1:0] head_op;
  logic [8:0] head_addr;
  logic       head_half;

  // bank of an update from test[2:1]
  always_comb begin
    update_mask = '0;
    update_mask[upd_bin[2:1]] = 1'b1;
  end

  // sweep commands win
  always_comb begin
    if (cmd_valid) begin
      head_mask_next = cmd_bank_mask;
    end else if (upd_valid) begin
      head_mask_next = update_mask;
    end else begin
      head_mask_next = '0;
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (rst_head) begin
      head_mask <= '0;
    end else begin
      head_mask <= head_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      head_op <= cmd_op;
      head_addr <= cmd_addr;
    end else begin
      head_op <= CMD_UPDATE;
      head_addr <= {upd_bin[11:6], upd_bin[5:3]};
    end
    head_half <= upd_bin[0];
  end

  // bank registers
  always_ff @(posedge clk) begin
    if (rst_tail) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= head_mask;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      bank_op[bank] <= head_op;
      bank_addr[bank] <= head_addr;
      bank_half[bank] <= head_half;
    end
  end

endmodule
