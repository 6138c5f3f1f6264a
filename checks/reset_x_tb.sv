// Four-state run of the netlist from unknown: minimum reset, a short frame and a register read
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLOCK_PERIOD_NS = 12.82;

  // timing of the specification
  localparam int MIN_RESET = 4;
  localparam int RESET_DELAY = 2;
  localparam int CLEAR_END = 530;
  localparam int TURNAROUND_LIMIT = 4000;

  // run plan
  localparam int CYCLES_BEFORE_RESET = 3;
  localparam int IDLE_CYCLES = 16;
  localparam int FRAME_BEATS = 32;
  localparam int DRAIN_CYCLES = 16;
  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] INDEX_TURNAROUND = 8'h09;
  localparam int RESPONSE_BEATS = 3;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  logic        px_in_valid = 1'b0;
  logic [1:0]  px_in_pass = 2'b00;
  logic        px_in_sof = 1'b0;
  logic        px_in_eof = 1'b0;
  logic [7:0]  px_in_ref0 = 8'h00;
  logic [7:0]  px_in_test0 = 8'h00;
  logic [7:0]  px_in_ref1 = 8'h00;
  logic [7:0]  px_in_test1 = 8'h00;

  wire         px_out_valid;
  wire         px_out_sof;
  wire         px_out_eof;
  wire  [7:0]  px_out_ref0;
  wire  [7:0]  px_out_test0;
  wire  [2:0]  px_out_seg0;
  wire         px_out_flag0;
  wire  [7:0]  px_out_excess0;
  wire  [7:0]  px_out_ref1;
  wire  [7:0]  px_out_test1;
  wire  [2:0]  px_out_seg1;
  wire         px_out_flag1;
  wire  [7:0]  px_out_excess1;
  wire         rsp_valid;
  wire         rsp_sof;
  wire         rsp_eof;
  wire  [31:0] rsp_data;
  wire  [7:0]  scan_out;

  pembroke_dsc dut (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .scan_in        (scan_in),
    .px_in_valid    (px_in_valid),
    .px_in_pass     (px_in_pass),
    .px_in_sof      (px_in_sof),
    .px_in_eof      (px_in_eof),
    .px_in_ref0     (px_in_ref0),
    .px_in_test0    (px_in_test0),
    .px_in_ref1     (px_in_ref1),
    .px_in_test1    (px_in_test1),
    .px_out_valid   (px_out_valid),
    .px_out_sof     (px_out_sof),
    .px_out_eof     (px_out_eof),
    .px_out_ref0    (px_out_ref0),
    .px_out_test0   (px_out_test0),
    .px_out_seg0    (px_out_seg0),
    .px_out_flag0   (px_out_flag0),
    .px_out_excess0 (px_out_excess0),
    .px_out_ref1    (px_out_ref1),
    .px_out_test1   (px_out_test1),
    .px_out_seg1    (px_out_seg1),
    .px_out_flag1   (px_out_flag1),
    .px_out_excess1 (px_out_excess1),
    .rsp_valid      (rsp_valid),
    .rsp_sof        (rsp_sof),
    .rsp_eof        (rsp_eof),
    .rsp_data       (rsp_data),
    .scan_out       (scan_out)
  );

  always #(CLOCK_PERIOD_NS / 2) clk = !clk;

  // Rising edges are numbered from 1. Outputs are read at the falling edge after the edge that
  // loaded them, and inputs for the next edge are driven there too.
  int edge_number;
  int first_low_edge;
  int first_high_edge = 1 << 30;
  int checked_from;
  int checks;
  int unknown_outputs;
  int reset_faults;
  int pixel_beats;
  int response_beats;
  int unknown_data_beats;
  logic [31:0] response [$];

  always @(posedge clk) begin
    edge_number++;
  end

  // control outputs
  always @(negedge clk) begin
    logic [5:0] marks;
    marks = {px_out_valid, px_out_sof, px_out_eof, rsp_valid, rsp_sof, rsp_eof};
    if (checked_from > 0 && edge_number >= checked_from) begin
      checks++;
      if ($isunknown(marks)) begin
        unknown_outputs++;
        if (unknown_outputs <= 10) begin
          $display("edge %0d: px_out_valid %b px_out_sof %b px_out_eof %b rsp_valid %b rsp_sof %b rsp_eof %b",
                   edge_number, px_out_valid, px_out_sof, px_out_eof, rsp_valid, rsp_sof, rsp_eof);
        end
      end
      if (edge_number < first_high_edge + RESET_DELAY && (px_out_valid !== 1'b0 || rsp_valid !== 1'b0)) begin
        reset_faults++;
        $display("edge %0d: px_out_valid %b rsp_valid %b while in reset", edge_number, px_out_valid, rsp_valid);
      end
      if (px_out_valid === 1'b1) begin
        pixel_beats++;
        if ($isunknown({px_out_ref0, px_out_test0, px_out_seg0, px_out_flag0, px_out_excess0,
                        px_out_ref1, px_out_test1, px_out_seg1, px_out_flag1, px_out_excess1})) begin
          unknown_data_beats++;
        end
      end
      if (rsp_valid === 1'b1) begin
        response_beats++;
        response.push_back(rsp_data);
        if ($isunknown(rsp_data)) begin
          unknown_data_beats++;
        end
      end
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      px_in_valid = 1'b0;
      px_in_sof = 1'b0;
      px_in_eof = 1'b0;
    end
  endtask

  task automatic beat(logic [1:0] pass, logic sof, logic eof, logic [31:0] data);
    @(negedge clk);
    px_in_valid = 1'b1;
    px_in_pass = pass;
    px_in_sof = sof;
    px_in_eof = eof;
    {px_in_ref0, px_in_test0, px_in_ref1, px_in_test1} = data;
  endtask

  // CRC-16-CCITT as the HDLC frame check sequence, bytes from bit 31 down
  function automatic logic [15:0] frame_check(logic [31:0] beats [$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (beats[i]) begin
      for (int byte_index = 3; byte_index >= 0; byte_index--) begin
        crc ^= 16'(beats[i][8 * byte_index +: 8]);
        repeat (8) begin
          crc = crc[0] ? (crc >> 1) ^ 16'h8408 : crc >> 1;
        end
      end
    end
    return crc ^ 16'hFFFF;
  endfunction

  initial begin
    logic [31:0] pixels [FRAME_BEATS];
    logic [31:0] header;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (pixels[i]) begin
      pixels[i] = $urandom();
    end

    // minimum reset after a few cycles from the unknown start
    idle(CYCLES_BEFORE_RESET);
    for (int cycle = 0; cycle < MIN_RESET; cycle++) begin
      @(negedge clk);
      rst_n = 1'b0;
      if (cycle == 0) begin
        first_low_edge = edge_number + 1;
        checked_from = first_low_edge + RESET_DELAY;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    first_high_edge = edge_number + 1;
    idle(IDLE_CYCLES);

    // short frame once the initial clear is over, pass 2 once its turnaround must be complete
    idle(first_high_edge + CLEAR_END - edge_number);
    for (int i = 0; i < FRAME_BEATS; i++) begin
      beat(2'b01, i == 0, i == FRAME_BEATS - 1, pixels[i]);
    end
    idle(TURNAROUND_LIMIT);
    for (int i = 0; i < FRAME_BEATS; i++) begin
      beat(2'b10, i == 0, i == FRAME_BEATS - 1, pixels[i]);
    end
    idle(DRAIN_CYCLES);

    // read of the last turnaround length
    header = {OPCODE_READ, INDEX_TURNAROUND, 16'h0000};
    beat(2'b00, 1'b1, 1'b0, header);
    beat(2'b00, 1'b0, 1'b1, {16'h0000, frame_check('{header})});
    idle(DRAIN_CYCLES);

    $display("reset: rst_n low at edges %0d to %0d, outputs checked from edge %0d to %0d", first_low_edge,
             first_high_edge - 1, checked_from, edge_number);
    $display("traffic: %0d pass-2 result beats of %0d, %0d response beats of %0d", pixel_beats, FRAME_BEATS,
             response_beats, RESPONSE_BEATS);
    foreach (response[i]) begin
      $display("response beat %0d: %h", i, response[i]);
    end
    if (unknown_data_beats != 0) begin
      $display("note: %0d result or response beats carried unknown data bits", unknown_data_beats);
    end
    if (unknown_outputs != 0 || reset_faults != 0 || pixel_beats != FRAME_BEATS || response_beats != RESPONSE_BEATS) begin
      $display("XSIM FAIL: %0d of %0d cycles with an unknown control output, %0d with a valid output in reset, %0d result and %0d response beats",
               unknown_outputs, checks, reset_faults, pixel_beats, response_beats);
      $fatal(1, "four-state reset run failed");
    end
    $display("XSIM PASS: control outputs known in all %0d cycles from edge %0d", checks, checked_from);
    $finish;
  end

endmodule
