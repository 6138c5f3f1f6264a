// Memory port and unit activity per phase of a run, bound into pembroke_dsc
module access_count (
  input logic       clk,
  input logic [4:0] state,

  // west and east ports
  input logic       in_valid,
  input logic [1:0] in_pass,
  input logic       in_sof,
  input logic       out_valid,
  input logic       out_eof,

  // chip selects and clocks at the macro pins, and the banks' resets
  input logic [7:0] write_select_n,
  input logic [7:0] read_select_n,
  input logic [7:0] write_clock,
  input logic [7:0] read_clock,
  input logic [7:0] bank_reset,

  // valid bits entering the units
  input logic [1:0] update_valid,
  input logic       command_valid,
  input logic [7:0] bank_valid,
  input logic [7:0] bank_read,
  input logic       pass2_valid,
  input logic       class_valid,
  input logic       response_valid
);

  localparam int PHASES = 8;
  localparam int CLEAR = 0;
  localparam int PASS1 = 1;
  localparam int SWEEP_A = 2;
  localparam int SEGMENTS = 3;
  localparam int SWEEP_B = 4;
  localparam int THRESHOLDS = 5;
  localparam int PASS2 = 6;
  localparam int IDLE = 7;

  // sequencer states of dsc_thresh
  localparam logic [4:0] S_CLEAR = 5'd0;
  localparam logic [4:0] S_IDLE = 5'd1;
  localparam logic [4:0] S_DRAIN = 5'd2;
  localparam logic [4:0] S_SWEEP_A = 5'd3;
  localparam logic [4:0] S_TAKE = 5'd9;
  localparam logic [4:0] S_SWEEP_B = 5'd10;

  // Units take an edge while a valid bit is in any of their stages, so each gets a window of
  // edges after its valid bit: the feeds 3, the banks 5, the merges 4 after a sweep read,
  // the classifiers 3 and the output path 3.
  localparam int UNITS = 16;
  localparam int FEED = 0;
  localparam int BANK = 2;
  localparam int MERGE = 10;
  localparam int CLASSIFY = 14;
  localparam int OUTPUT = 15;

  string phase_names [PHASES] = '{"clear", "pass1", "sweep_a", "segmentation", "sweep_b", "thresholds", "pass2", "idle"};

  longint cycles [PHASES];
  longint write_selected [PHASES][8];
  longint write_gated [PHASES][8];
  longint read_selected [PHASES][8];
  longint read_gated [PHASES][8];
  longint write_expected [PHASES][8];
  longint write_received [PHASES][8];
  longint read_expected [PHASES][8];
  longint read_received [PHASES][8];
  longint write_edges [8];
  longint read_edges [8];
  longint write_counted [8];
  longint read_counted [8];
  longint write_unknown [8];
  longint read_unknown [8];
  longint unit_active [PHASES][UNITS];

  logic [7:0] write_before = '0;
  logic [7:0] read_before = '0;
  logic [7:0] reset_before = '0;
  logic [4:0] history [UNITS];
  logic       started = 1'b0;
  logic       pass1_open = 1'b0;
  logic       pass2_open = 1'b0;
  int         phase;
  logic [UNITS-1:0] entering;
  logic [7:0] write_now;
  logic [7:0] read_now;

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      history[unit] = '0;
    end
    for (int macro = 0; macro < 8; macro++) begin
      write_edges[macro] = 0;
      read_edges[macro] = 0;
      write_counted[macro] = 0;
      read_counted[macro] = 0;
      write_unknown[macro] = 0;
      read_unknown[macro] = 0;
    end
  end

  // Rising edges that reach the macros' clock pins. A change to an unknown level is counted apart,
  // since a gate passes such steps from power-up until the reset has set its enable.
  for (genvar macro = 0; macro < 8; macro++) begin : g_pin
    always @(posedge write_clock[macro]) begin
      if (write_clock[macro] === 1'b1) write_edges[macro]++;
      else write_unknown[macro]++;
    end
    always @(posedge read_clock[macro]) begin
      if (read_clock[macro] === 1'b1) read_edges[macro]++;
      else read_unknown[macro]++;
    end
  end

  // The pin edges since the last falling edge of clk belong to the rising edge of clk in between,
  // and so to the phase taken there. Counting here keeps clear of the race at the rising edge.
  task automatic take_pin_edges();
    for (int macro = 0; macro < 8; macro++) begin
      if (write_edges[macro] - write_counted[macro] > 1 || read_edges[macro] - read_counted[macro] > 1) begin
        $display("ACCESS FAIL macro %0d: more than one pin edge in a cycle at %0t", macro, $time);
      end
      write_received[phase][macro] += write_edges[macro] - write_counted[macro];
      read_received[phase][macro] += read_edges[macro] - read_counted[macro];
      write_counted[macro] = write_edges[macro];
      read_counted[macro] = read_edges[macro];
    end
  endtask

  always @(negedge clk) take_pin_edges();

  function automatic int window(int unit);
    if (unit < BANK) return 3;
    if (unit < MERGE) return 5;
    if (unit < CLASSIFY) return 4;
    return 3;
  endfunction

  always @(posedge clk) begin
    // phase of this edge
    if (state == S_CLEAR) begin
      started <= 1'b1;
    end
    if (!started || state == S_CLEAR) begin
      phase = CLEAR;
    end else if (state == S_SWEEP_A) begin
      phase = SWEEP_A;
    end else if (state > S_SWEEP_A && state <= S_TAKE) begin
      phase = SEGMENTS;
    end else if (state == S_SWEEP_B) begin
      phase = SWEEP_B;
    end else if (state != S_IDLE) begin
      phase = THRESHOLDS;
    end else if (pass1_open || (in_valid && in_pass == 2'b01 && in_sof)) begin
      phase = PASS1;
    end else if (pass2_open || (in_valid && in_pass == 2'b10 && in_sof)) begin
      phase = PASS2;
    end else begin
      phase = IDLE;
    end

    // pass 1 closes when the turnaround starts, pass 2 when its last beat leaves the east port
    if (started && in_valid && in_pass == 2'b01 && in_sof && state == S_IDLE) begin
      pass1_open <= 1'b1;
    end else if (state == S_DRAIN) begin
      pass1_open <= 1'b0;
    end
    if (started && in_valid && in_pass == 2'b10 && in_sof) begin
      pass2_open <= 1'b1;
    end else if (out_valid && out_eof) begin
      pass2_open <= 1'b0;
    end

    cycles[phase]++;

    // Memory ports: selected edges, the edges a gate with one deselecting edge would pass, and
    // the edges that the port clock rule expects, which adds the edge after each reset edge.
    write_now = ~write_select_n;
    read_now = ~read_select_n;
    for (int macro = 0; macro < 8; macro++) begin
      if (write_now[macro]) write_selected[phase][macro]++;
      if (write_now[macro] || write_before[macro]) write_gated[phase][macro]++;
      if (write_now[macro] || write_before[macro] || reset_before[macro]) write_expected[phase][macro]++;
      if (read_now[macro]) read_selected[phase][macro]++;
      if (read_now[macro] || read_before[macro]) read_gated[phase][macro]++;
      if (read_now[macro] || read_before[macro] || reset_before[macro]) read_expected[phase][macro]++;
    end
    write_before <= write_now;
    read_before <= read_now;
    reset_before <= bank_reset;

    // units
    entering[FEED] = update_valid[0] | command_valid;
    entering[FEED + 1] = update_valid[1] | command_valid;
    for (int bank = 0; bank < 8; bank++) begin
      entering[BANK + bank] = bank_valid[bank];
    end
    for (int column = 0; column < 4; column++) begin
      entering[MERGE + column] = bank_read[column] | bank_read[column + 4];
    end
    entering[CLASSIFY] = pass2_valid;
    entering[OUTPUT] = class_valid | response_valid;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (entering[unit] || |history[unit]) unit_active[phase][unit]++;
      history[unit] <= 5'((history[unit] << 1) | 5'(entering[unit])) & 5'((1 << (window(unit) - 1)) - 1);
    end
  end

  final begin
    take_pin_edges();
    $write("ACCESS unknown_pin_edges write");
    for (int macro = 0; macro < 8; macro++) $write(" %0d", write_unknown[macro]);
    $write(" read");
    for (int macro = 0; macro < 8; macro++) $write(" %0d", read_unknown[macro]);
    $write("\n");
    for (int index = 0; index < PHASES; index++) begin
      $write("ACCESS %s cycles %0d", phase_names[index], cycles[index]);
      $write(" write_selected");
      for (int macro = 0; macro < 8; macro++) $write(" %0d", write_selected[index][macro]);
      $write(" write_gated");
      for (int macro = 0; macro < 8; macro++) $write(" %0d", write_gated[index][macro]);
      $write(" read_selected");
      for (int macro = 0; macro < 8; macro++) $write(" %0d", read_selected[index][macro]);
      $write(" read_gated");
      for (int macro = 0; macro < 8; macro++) $write(" %0d", read_gated[index][macro]);
      $write(" write_expected");
      for (int macro = 0; macro < 8; macro++) $write(" %0d", write_expected[index][macro]);
      $write(" write_received");
      for (int macro = 0; macro < 8; macro++) $write(" %0d", write_received[index][macro]);
      $write(" read_expected");
      for (int macro = 0; macro < 8; macro++) $write(" %0d", read_expected[index][macro]);
      $write(" read_received");
      for (int macro = 0; macro < 8; macro++) $write(" %0d", read_received[index][macro]);
      $write(" units");
      for (int unit = 0; unit < UNITS; unit++) $write(" %0d", unit_active[index][unit]);
      $write("\n");
    end
  end

endmodule

// Macro order: north row (copy 0) columns 0 to 3, then south row (copy 1) columns 0 to 3
bind pembroke_dsc access_count u_access_count (
  .clk            (core_clk),
  .state          (u_thresh.state),
  .in_valid       (px_in_valid),
  .in_pass        (px_in_pass),
  .in_sof         (px_in_sof),
  .out_valid      (px_out_valid),
  .out_eof        (px_out_eof),
  .write_select_n ({u_bank_r1_c3.u_memory.write_select_n, u_bank_r1_c2.u_memory.write_select_n,
                    u_bank_r1_c1.u_memory.write_select_n, u_bank_r1_c0.u_memory.write_select_n,
                    u_bank_r0_c3.u_memory.write_select_n, u_bank_r0_c2.u_memory.write_select_n,
                    u_bank_r0_c1.u_memory.write_select_n, u_bank_r0_c0.u_memory.write_select_n}),
  .read_select_n  ({u_bank_r1_c3.u_memory.read_select_n, u_bank_r1_c2.u_memory.read_select_n,
                    u_bank_r1_c1.u_memory.read_select_n, u_bank_r1_c0.u_memory.read_select_n,
                    u_bank_r0_c3.u_memory.read_select_n, u_bank_r0_c2.u_memory.read_select_n,
                    u_bank_r0_c1.u_memory.read_select_n, u_bank_r0_c0.u_memory.read_select_n}),
  .write_clock    ({u_bank_r1_c3.u_memory.u_sram.clk0, u_bank_r1_c2.u_memory.u_sram.clk0,
                    u_bank_r1_c1.u_memory.u_sram.clk0, u_bank_r1_c0.u_memory.u_sram.clk0,
                    u_bank_r0_c3.u_memory.u_sram.clk0, u_bank_r0_c2.u_memory.u_sram.clk0,
                    u_bank_r0_c1.u_memory.u_sram.clk0, u_bank_r0_c0.u_memory.u_sram.clk0}),
  .read_clock     ({u_bank_r1_c3.u_memory.u_sram.clk1, u_bank_r1_c2.u_memory.u_sram.clk1,
                    u_bank_r1_c1.u_memory.u_sram.clk1, u_bank_r1_c0.u_memory.u_sram.clk1,
                    u_bank_r0_c3.u_memory.u_sram.clk1, u_bank_r0_c2.u_memory.u_sram.clk1,
                    u_bank_r0_c1.u_memory.u_sram.clk1, u_bank_r0_c0.u_memory.u_sram.clk1}),
  .bank_reset     ({u_bank_r1_c3.rst, u_bank_r1_c2.rst, u_bank_r1_c1.rst, u_bank_r1_c0.rst,
                    u_bank_r0_c3.rst, u_bank_r0_c2.rst, u_bank_r0_c1.rst, u_bank_r0_c0.rst}),
  .update_valid   (upd_valid),
  .command_valid  (cmd_valid),
  .bank_valid     ({row1_valid, row0_valid}),
  .bank_read      ({row1_valid[3] & row1_op[3] != 2'd0 & row1_op[3] != 2'd3,
                    row1_valid[2] & row1_op[2] != 2'd0 & row1_op[2] != 2'd3,
                    row1_valid[1] & row1_op[1] != 2'd0 & row1_op[1] != 2'd3,
                    row1_valid[0] & row1_op[0] != 2'd0 & row1_op[0] != 2'd3,
                    row0_valid[3] & row0_op[3] != 2'd0 & row0_op[3] != 2'd3,
                    row0_valid[2] & row0_op[2] != 2'd0 & row0_op[2] != 2'd3,
                    row0_valid[1] & row0_op[1] != 2'd0 & row0_op[1] != 2'd3,
                    row0_valid[0] & row0_op[0] != 2'd0 & row0_op[0] != 2'd3}),
  .pass2_valid    (p2_valid),
  .class_valid    (class_valid[1]),
  .response_valid (response_valid)
);
