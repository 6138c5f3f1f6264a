// Top-level testbench of pembroke_dsc, run once per case (+test=<case>, files from +cases=<folder>, default tests/cases)
`timescale 1ns / 1ps

module pembroke_dsc_tb;

  // case file layout
  localparam int STIM_TOKENS = 1 << 21;
  localparam int PIXEL_TOKENS = 1 << 21;
  localparam int RESPONSE_TOKENS = 1 << 16;
  localparam int STIM_FIELDS = 2;
  localparam int PIXEL_FIELDS = 12;
  localparam int RESPONSE_FIELDS = 4;

  // timing of the specification
  localparam int PASS2_LATENCY = 5;
  localparam int RESPONSE_DELAY = 6;
  localparam int RESPONSE_BEATS = 3;
  localparam int RESPONSE_BUSY = 8;
  localparam int MIN_RESET = 4;
  localparam int TURNAROUND_LIMIT = 4000;
  localparam real SCAN_PERIOD_NS = 40.0;

  // A run of this many shift cycles at one scan_in level reaches the end of every scan chain.
  localparam int CHAIN_FLUSH = 2048;

  // A pass-2 beat up to this many cycles late is reported with its latency, not as lost.
  localparam int LATE_WINDOW = 3;

  localparam int DRAIN_CYCLES = 32;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int MAX_REPORTED = 10;

  localparam logic [1:0] PASS_PACKET = 2'b00;
  localparam logic [1:0] PASS_ONE = 2'b01;
  localparam logic [1:0] PASS_TWO = 2'b10;

  // west edge
  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic        px_in_valid = 1'b0;
  logic [1:0]  px_in_pass = 2'b00;
  logic        px_in_sof = 1'b0;
  logic        px_in_eof = 1'b0;
  logic [7:0]  px_in_ref0 = 8'h00;
  logic [7:0]  px_in_test0 = 8'h00;
  logic [7:0]  px_in_ref1 = 8'h00;
  logic [7:0]  px_in_test1 = 8'h00;

  // east edge
  logic        px_out_valid;
  logic        px_out_sof;
  logic        px_out_eof;
  logic [7:0]  px_out_ref0;
  logic [7:0]  px_out_test0;
  logic [2:0]  px_out_seg0;
  logic        px_out_flag0;
  logic [7:0]  px_out_excess0;
  logic [7:0]  px_out_ref1;
  logic [7:0]  px_out_test1;
  logic [2:0]  px_out_seg1;
  logic        px_out_flag1;
  logic [7:0]  px_out_excess1;
  logic        rsp_valid;
  logic        rsp_sof;
  logic        rsp_eof;
  logic [31:0] rsp_data;
  logic [7:0]  scan_out;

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

  // Each stimulus record is one cycle of clk, or of scan_clk in a shift record. Only one of
  // the two clocks runs at a time, and scan_en changes while both are low.
  real period_ns = 12.82;

  task automatic clock_cycle(bit shift);
    if (shift) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end else begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // case data
  string       test_name;
  logic [31:0] stim [STIM_TOKENS];
  logic [31:0] pixels [PIXEL_TOKENS];
  logic [31:0] responses [RESPONSE_TOKENS];
  int          stim_count;
  int          pixel_count;
  int          response_count;
  bit          loaded = 1'b0;

  // pass-2 beats in flight, in input order
  typedef struct {
    int          sampled;
    logic        sof;
    logic        eof;
    logic [31:0] data;
  } pass2_beat_t;

  pass2_beat_t pass2_queue[$];

  // response beats due, in order
  typedef struct {
    int due;
    int beat;
    int request;
  } response_beat_t;

  response_beat_t response_queue[$];

  // packet receiver as the bench sees it
  bit          packet_open;
  logic [15:0] packet_crc;
  int          last_accepted = -1000;

  // checking state
  bit          judging = 1'b0;
  int          error_count = 0;
  string       first_error;
  int          pixel_index = 0;
  int          response_index = 0;
  int          response_position = 0;
  logic [31:0] response_header;
  logic [31:0] response_word;
  int          latency_min = 1 << 30;
  int          latency_max = -1;
  int          turnaround_max = -1;
  bit          pixel_hold_valid = 1'b0;
  logic [57:0] pixel_hold;
  bit          response_hold_valid = 1'b0;
  logic [33:0] response_hold;

  // Shift mode. Without scan chains (RTL) the registers run from scan_clk as from clk and
  // scan_out stays 0. With chains (a netlist after scan insertion) every flop shifts, so the
  // state means nothing until the next reset, and scan_out must show each scan_in level once
  // it has been shifted for CHAIN_FLUSH cycles. The first such run decides which of the two
  // the design has.
  typedef enum {CHAINS_UNKNOWN, CHAINS_NONE, CHAINS_PRESENT} chains_t;
  chains_t     chains = CHAINS_UNKNOWN;
  bit          scrambled = 1'b0;
  int          shift_run = 0;
  int          shift_cycles = 0;

  // sustained windows for the throughput figure
  bit          pass1_open = 1'b0;
  int          pass1_start;
  int          pass1_beats;
  int          pass1_best_beats = 0;
  int          pass1_best_cycles = 0;
  bit          output_open = 1'b0;
  int          output_start;
  int          output_beats;
  int          output_best_beats = 0;
  int          output_best_cycles = 0;

  // error reporting
  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= MAX_REPORTED) begin
      $display("ERROR %s: %s", test_name, message);
    end
  endfunction

  // $finish ends the run at the end of the time step, so the caller is held until then
  task automatic fail_now(string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
    wait (1'b0);
  endtask

  // stimulus access, idle with rst_n high past the last record
  function automatic logic [7:0] stim_control(int record);
    if (record < 0 || record >= stim_count) begin
      return 8'h00;
    end
    return stim[1 + STIM_FIELDS * record][7:0];
  endfunction

  function automatic bit shift_record(int record);
    return stim_control(record)[6];
  endfunction

  function automatic logic scan_level(int record);
    return stim_control(record)[7];
  endfunction

  function automatic logic [31:0] stim_data(int record);
    if (record < 0 || record >= stim_count) begin
      return 32'h0;
    end
    return stim[2 + STIM_FIELDS * record];
  endfunction

  // The reset pin passes two registers, so the logic is in reset at edge e when rst_n was
  // sampled low at edge e - 2.
  function automatic bit reset_edge(int edge_index);
    if (edge_index < 2) begin
      return 1'b0;
    end
    return stim_control(edge_index - 2)[5];
  endfunction

  // frame check sequence, CRC-16-CCITT in its reflected form
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    crc = crc ^ {8'h00, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (crc[0]) begin
        crc = (crc >> 1) ^ 16'h8408;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_word(logic [15:0] crc, logic [31:0] word);
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      crc = crc_byte(crc, word[8 * byte_index +: 8]);
    end
    return crc;
  endfunction

  function automatic void check_crc_function();
    string text = "123456789";
    logic [15:0] crc = 16'hFFFF;
    for (int index = 0; index < text.len(); index++) begin
      crc = crc_byte(crc, text[index]);
    end
    if (~crc != 16'h906E) begin
      report_error($sformatf("bench FCS function gives %h for 123456789, not 906e", ~crc));
    end
  endfunction

  // drive one record before its edge
  task automatic drive(int record);
    logic [7:0] control;
    logic [31:0] data;
    control = stim_control(record);
    data = stim_data(record);
    scan_en = control[6];
    scan_in = {8{control[7]}};
    rst_n = ~control[5];
    px_in_valid = control[4];
    px_in_pass = control[3:2];
    px_in_sof = control[1];
    px_in_eof = control[0];
    px_in_ref0 = data[31:24];
    px_in_test0 = data[23:16];
    px_in_ref1 = data[15:8];
    px_in_test1 = data[7:0];
  endtask

  function automatic logic [57:0] pixel_outputs();
    return {px_out_sof, px_out_eof,
            px_out_ref0, px_out_test0, px_out_seg0, px_out_flag0, px_out_excess0,
            px_out_ref1, px_out_test1, px_out_seg1, px_out_flag1, px_out_excess1};
  endfunction

  function automatic string pixel_text(logic sof, logic eof,
                                       logic [7:0] ref0, logic [7:0] test0, logic [2:0] seg0,
                                       logic flag0, logic [7:0] excess0,
                                       logic [7:0] ref1, logic [7:0] test1, logic [2:0] seg1,
                                       logic flag1, logic [7:0] excess1);
    return $sformatf("sof %0d eof %0d lane0 ref %0d test %0d seg %0d flag %0d excess %0d lane1 ref %0d test %0d seg %0d flag %0d excess %0d",
                     sof, eof, ref0, test0, seg0, flag0, excess0, ref1, test1, seg1, flag1, excess1);
  endfunction

  function automatic bit beat_carries(pass2_beat_t beat);
    return px_out_sof === beat.sof && px_out_eof === beat.eof &&
           {px_out_ref0, px_out_test0, px_out_ref1, px_out_test1} === beat.data;
  endfunction

  // a reset ends all traffic
  function automatic void apply_reset();
    pass2_queue.delete();
    response_queue.delete();
    packet_open = 1'b0;
    last_accepted = -1000;
    pass1_open = 1'b0;
    output_open = 1'b0;
  endfunction

  // Reset clears the sof and eof outputs, and every other east output keeps its last value.
  function automatic void check_reset_hold(int edge_index);
    logic [57:0] pixel_now;
    pixel_now = pixel_outputs();
    if ({px_out_sof, px_out_eof, rsp_sof, rsp_eof} !== 4'b0000) begin
      report_error($sformatf("edge %0d: px_out sof %b eof %b rsp sof %b eof %b not cleared in reset",
                             edge_index, px_out_sof, px_out_eof, rsp_sof, rsp_eof));
    end
    if (pixel_hold_valid && pixel_now[55:0] !== pixel_hold[55:0]) begin
      report_error($sformatf("edge %0d: px_out data outputs changed in reset", edge_index));
    end
    if (response_hold_valid && rsp_data !== response_hold[31:0]) begin
      report_error($sformatf("edge %0d: rsp_data changed from %h to %h in reset", edge_index, response_hold[31:0], rsp_data));
    end
    pixel_hold = {2'b00, pixel_now[55:0]};
    pixel_hold_valid = 1'b1;
    response_hold = {2'b00, rsp_data};
    response_hold_valid = 1'b1;
  endfunction

  function automatic void check_unknown(int edge_index);
    if ($isunknown({px_out_valid, px_out_sof, px_out_eof, rsp_valid, rsp_sof, rsp_eof})) begin
      report_error($sformatf("edge %0d: control output unknown after reset (px_out_valid %b sof %b eof %b rsp_valid %b sof %b eof %b)",
                             edge_index, px_out_valid, px_out_sof, px_out_eof, rsp_valid, rsp_sof, rsp_eof));
    end
    if (px_out_valid === 1'b1 && $isunknown(pixel_outputs())) begin
      report_error($sformatf("edge %0d: px_out beat with unknown bits", edge_index));
    end
    if (rsp_valid === 1'b1 && $isunknown(rsp_data)) begin
      report_error($sformatf("edge %0d: response beat with unknown bits", edge_index));
    end
  endfunction

  // compare one px_out beat with the next expected record
  function automatic void compare_pixel_record(int edge_index);
    int base;
    string expected;
    string observed;
    observed = pixel_text(px_out_sof, px_out_eof,
                          px_out_ref0, px_out_test0, px_out_seg0, px_out_flag0, px_out_excess0,
                          px_out_ref1, px_out_test1, px_out_seg1, px_out_flag1, px_out_excess1);
    if (pixel_index >= pixel_count) begin
      report_error($sformatf("edge %0d: px_out beat beyond the %0d expected (%s)", edge_index, pixel_count, observed));
      return;
    end
    base = 1 + PIXEL_FIELDS * pixel_index;
    expected = pixel_text(pixels[base][0], pixels[base + 1][0],
                          pixels[base + 2][7:0], pixels[base + 3][7:0], pixels[base + 4][2:0],
                          pixels[base + 5][0], pixels[base + 6][7:0],
                          pixels[base + 7][7:0], pixels[base + 8][7:0], pixels[base + 9][2:0],
                          pixels[base + 10][0], pixels[base + 11][7:0]);
    if (observed != expected) begin
      report_error($sformatf("edge %0d: px_out beat %0d expected (%s) got (%s)", edge_index, pixel_index, expected, observed));
    end
    pixel_index++;
  endfunction

  // pass-2 path: latency, order, copies of the input and the expected results
  function automatic void check_pixels(int edge_index);
    int due_index;
    int match;
    int latency;
    pass2_beat_t beat;

    if (px_out_valid !== 1'b1) begin
      while (pass2_queue.size() > 0 && pass2_queue[0].sampled + PASS2_LATENCY + LATE_WINDOW <= edge_index) begin
        report_error($sformatf("edge %0d: pass-2 beat sampled at edge %0d never left (due at edge %0d)",
                               edge_index, pass2_queue[0].sampled, pass2_queue[0].sampled + PASS2_LATENCY));
        void'(pass2_queue.pop_front());
      end
      if (pixel_hold_valid && pixel_outputs() !== pixel_hold) begin
        report_error($sformatf("edge %0d: px_out outputs changed while px_out_valid was low", edge_index));
        pixel_hold = pixel_outputs();
      end
      return;
    end

    if (pass2_queue.size() == 0) begin
      report_error($sformatf("edge %0d: px_out beat with no pass-2 beat in flight", edge_index));
    end else begin
      // the due beat, else the first in flight that carries these pixels
      due_index = -1;
      for (int index = 0; index < pass2_queue.size(); index++) begin
        if (pass2_queue[index].sampled == edge_index - PASS2_LATENCY) begin
          due_index = index;
        end
      end
      match = -1;
      if (due_index >= 0 && beat_carries(pass2_queue[due_index])) begin
        match = due_index;
      end else begin
        for (int index = 0; index < pass2_queue.size(); index++) begin
          if (match < 0 && beat_carries(pass2_queue[index])) begin
            match = index;
          end
        end
      end
      if (match < 0) begin
        match = (due_index >= 0) ? due_index : 0;
      end
      for (int index = 0; index < match; index++) begin
        report_error($sformatf("edge %0d: pass-2 beat sampled at edge %0d was lost", edge_index, pass2_queue[0].sampled));
        void'(pass2_queue.pop_front());
      end
      beat = pass2_queue.pop_front();
      latency = edge_index - beat.sampled;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency != PASS2_LATENCY) begin
        report_error($sformatf("edge %0d: pass-2 beat sampled at edge %0d left after %0d cycles, not %0d",
                               edge_index, beat.sampled, latency, PASS2_LATENCY));
      end
      if (!beat_carries(beat)) begin
        report_error($sformatf("edge %0d: px_out sof %b eof %b pixels %h do not copy the beat sampled at edge %0d (sof %b eof %b pixels %h)",
                               edge_index, px_out_sof, px_out_eof,
                               {px_out_ref0, px_out_test0, px_out_ref1, px_out_test1},
                               beat.sampled, beat.sof, beat.eof, beat.data));
      end
    end

    // a flag always comes with a nonzero excess and the other way round
    if (px_out_flag0 !== (px_out_excess0 != 8'd0) || px_out_flag1 !== (px_out_excess1 != 8'd0)) begin
      report_error($sformatf("edge %0d: flag and excess disagree (lane 0 flag %b excess %0d, lane 1 flag %b excess %0d)",
                             edge_index, px_out_flag0, px_out_excess0, px_out_flag1, px_out_excess1));
    end

    compare_pixel_record(edge_index);
    pixel_hold = pixel_outputs();
    pixel_hold_valid = 1'b1;

    if (px_out_sof) begin
      output_open = 1'b1;
      output_start = edge_index;
      output_beats = 0;
    end
    if (output_open) begin
      output_beats++;
      if (px_out_eof) begin
        output_open = 1'b0;
        if (output_beats > output_best_beats) begin
          output_best_beats = output_beats;
          output_best_cycles = edge_index - output_start + 1;
        end
      end
    end
  endfunction

  // response stream: timing, framing, FCS and the expected records
  function automatic void check_responses(int edge_index);
    response_beat_t due;
    int base;
    logic expected_sof;
    logic expected_eof;
    logic [31:0] expected_class;
    logic [31:0] expected_data;
    logic [15:0] fcs;

    while (response_queue.size() > 0 && response_queue[0].due < edge_index) begin
      report_error($sformatf("edge %0d: response beat %0d to the request ending at edge %0d missing (due at edge %0d)",
                             edge_index, response_queue[0].beat, response_queue[0].request, response_queue[0].due));
      void'(response_queue.pop_front());
    end

    if (rsp_valid !== 1'b1) begin
      if (response_queue.size() > 0 && response_queue[0].due == edge_index) begin
        report_error($sformatf("edge %0d: response beat %0d to the request ending at edge %0d missing",
                               edge_index, response_queue[0].beat, response_queue[0].request));
        void'(response_queue.pop_front());
      end
      if (response_hold_valid && {rsp_sof, rsp_eof, rsp_data} !== response_hold) begin
        report_error($sformatf("edge %0d: rsp outputs changed while rsp_valid was low", edge_index));
        response_hold = {rsp_sof, rsp_eof, rsp_data};
      end
      return;
    end

    if (response_queue.size() > 0 && response_queue[0].due == edge_index) begin
      due = response_queue.pop_front();
      if (rsp_sof !== (due.beat == 0) || rsp_eof !== (due.beat == RESPONSE_BEATS - 1)) begin
        report_error($sformatf("edge %0d: response beat %0d to the request ending at edge %0d has sof %b eof %b",
                               edge_index, due.beat, due.request, rsp_sof, rsp_eof));
      end
    end else if (response_queue.size() > 0) begin
      report_error($sformatf("edge %0d: response beat when none is due (next due at edge %0d)", edge_index, response_queue[0].due));
    end else begin
      report_error($sformatf("edge %0d: response beat with no accepted request", edge_index));
    end

    // beat position from the stream itself, so a timing fault does not hide a wrong FCS
    if (rsp_sof) begin
      response_position = 0;
    end else begin
      response_position++;
    end
    if (response_position == 0) begin
      response_header = rsp_data;
    end else if (response_position == 1) begin
      response_word = rsp_data;
    end else if (response_position == RESPONSE_BEATS - 1) begin
      fcs = ~crc_word(crc_word(16'hFFFF, response_header), response_word);
      if (rsp_data !== {16'h0000, fcs}) begin
        report_error($sformatf("edge %0d: response FCS %h, expected %h over header %h and data %h",
                               edge_index, rsp_data, {16'h0000, fcs}, response_header, response_word));
      end
    end

    if (response_index >= response_count) begin
      report_error($sformatf("edge %0d: response beat beyond the %0d expected (sof %b eof %b data %h)",
                             edge_index, response_count, rsp_sof, rsp_eof, rsp_data));
    end else begin
      base = 1 + RESPONSE_FIELDS * response_index;
      expected_sof = responses[base][0];
      expected_eof = responses[base + 1][0];
      expected_class = responses[base + 2];
      expected_data = responses[base + 3];
      if (rsp_sof !== expected_sof || rsp_eof !== expected_eof) begin
        report_error($sformatf("edge %0d: response beat %0d has sof %b eof %b, expected sof %b eof %b",
                               edge_index, response_index, rsp_sof, rsp_eof, expected_sof, expected_eof));
      end
      case (expected_class)
        32'd0: begin
          if (rsp_data !== expected_data) begin
            report_error($sformatf("edge %0d: response beat %0d data %h, expected %h",
                                   edge_index, response_index, rsp_data, expected_data));
          end
        end
        32'd1: begin
          if (rsp_data < 32'd1 || rsp_data > TURNAROUND_LIMIT) begin
            report_error($sformatf("edge %0d: TURNAROUND reads %0d, outside 1 to %0d",
                                   edge_index, rsp_data, TURNAROUND_LIMIT));
          end else if (int'(rsp_data) > turnaround_max) begin
            turnaround_max = int'(rsp_data);
          end
          $display("edge %0d: TURNAROUND reads %0d", edge_index, rsp_data);
        end
        32'd2: begin
          if (response_position != RESPONSE_BEATS - 1) begin
            report_error($sformatf("edge %0d: response beat %0d is the FCS beat of its file but beat %0d of its response",
                                   edge_index, response_index, response_position));
          end
        end
        default: begin
          report_error($sformatf("response record %0d has unknown class %0d", response_index, expected_class));
        end
      endcase
      response_index++;
    end

    response_hold = {rsp_sof, rsp_eof, rsp_data};
    response_hold_valid = 1'b1;
  endfunction

  // packet receiver: decides which requests get a response and when
  function automatic void packet_beat(int edge_index, logic sof, logic eof, logic [31:0] data);
    if (sof) begin
      packet_open = ~eof;
      packet_crc = crc_word(16'hFFFF, data);
      return;
    end
    if (!packet_open) begin
      return;
    end
    if (!eof) begin
      packet_crc = crc_word(packet_crc, data);
      return;
    end
    packet_open = 1'b0;
    if (data[15:0] != ~packet_crc) begin
      return;
    end
    if (edge_index - last_accepted <= RESPONSE_BUSY) begin
      return;
    end
    last_accepted = edge_index;
    for (int beat = 0; beat < RESPONSE_BEATS; beat++) begin
      response_queue.push_back('{due: edge_index + RESPONSE_DELAY + beat, beat: beat, request: edge_index});
    end
  endfunction

  // the beat sampled at this edge
  function automatic void take_input(int edge_index);
    logic [7:0] control;
    logic [31:0] data;
    logic sof;
    logic eof;
    control = stim_control(edge_index);
    data = stim_data(edge_index);
    sof = control[1];
    eof = control[0];
    if (!control[4]) begin
      return;
    end
    case (control[3:2])
      PASS_TWO: begin
        pass2_queue.push_back('{sampled: edge_index, sof: sof, eof: eof, data: data});
      end
      PASS_ONE: begin
        if (sof) begin
          pass1_open = 1'b1;
          pass1_start = edge_index;
          pass1_beats = 0;
        end
        if (pass1_open) begin
          pass1_beats++;
          if (eof) begin
            pass1_open = 1'b0;
            if (pass1_beats > pass1_best_beats) begin
              pass1_best_beats = pass1_beats;
              pass1_best_cycles = edge_index - pass1_start + 1;
            end
          end
        end
      end
      PASS_PACKET: begin
        packet_beat(edge_index, sof, eof, data);
      end
      default: begin
      end
    endcase
  endfunction

  // outputs due at an edge whose state the scan chains have overwritten: consumed unchecked
  function automatic void skip_outputs(int edge_index);
    while (pass2_queue.size() > 0 && pass2_queue[0].sampled + PASS2_LATENCY <= edge_index) begin
      void'(pass2_queue.pop_front());
      pixel_index++;
    end
    while (response_queue.size() > 0 && response_queue[0].due <= edge_index) begin
      void'(response_queue.pop_front());
      response_index++;
    end
    pixel_hold_valid = 1'b0;
    response_hold_valid = 1'b0;
  endfunction

  // scan_out at the end of a long run of shift cycles at one level
  function automatic void check_shift(int edge_index);
    logic level;
    if (!shift_record(edge_index)) begin
      shift_run = 0;
      return;
    end
    level = scan_level(edge_index);
    if (shift_run > 0 && level == scan_level(edge_index - 1)) begin
      shift_run++;
    end else begin
      shift_run = 1;
    end
    if (chains != CHAINS_NONE) begin
      scrambled = 1'b1;
    end
    if (shift_run < CHAIN_FLUSH || (shift_record(edge_index + 1) && scan_level(edge_index + 1) == level)) begin
      return;
    end
    if (chains == CHAINS_UNKNOWN) begin
      if (level === 1'b1 && scan_out === 8'hFF) begin
        chains = CHAINS_PRESENT;
        $display("edge %0d: scan_out shows the shifted ones, so the design has scan chains", edge_index);
      end else if (level === 1'b1 && scan_out === 8'h00) begin
        chains = CHAINS_NONE;
        scrambled = 1'b0;
      end
    end
    if (chains == CHAINS_PRESENT && scan_out !== {8{level}}) begin
      report_error($sformatf("edge %0d: scan_out %b after %0d shift cycles of scan_in %b", edge_index, scan_out, shift_run, level));
    end else if (chains != CHAINS_PRESENT && scan_out !== 8'h00) begin
      report_error($sformatf("edge %0d: scan_out %b after %0d shift cycles of scan_in %b, neither shifted nor 0",
                             edge_index, scan_out, shift_run, level));
    end
  endfunction

  // everything loaded at one edge, seen before the next
  function automatic void check_edge(int edge_index);
    bit in_reset;
    in_reset = reset_edge(edge_index);
    if (in_reset) begin
      judging = 1'b1;
      scrambled = 1'b0;
      apply_reset();
    end
    check_shift(edge_index);

    // nothing is judged before the first reset has acted
    if (!judging) begin
      return;
    end

    if (scrambled) begin
      if (!in_reset) begin
        skip_outputs(edge_index);
        take_input(edge_index);
      end
      return;
    end

    check_unknown(edge_index);
    if (in_reset) begin
      if (px_out_valid !== 1'b0 || rsp_valid !== 1'b0) begin
        report_error($sformatf("edge %0d: px_out_valid %b rsp_valid %b while in reset", edge_index, px_out_valid, rsp_valid));
      end
      check_reset_hold(edge_index);
      return;
    end
    check_pixels(edge_index);
    check_responses(edge_index);
    take_input(edge_index);
  endfunction

  // case files
  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case();
    string stem;
    string folder;
    int low_run;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    stem = {folder, "/", test_name};
    if (!file_exists({stem, ".stim.hex"}) || !file_exists({stem, ".pixels.hex"}) || !file_exists({stem, ".responses.hex"})) begin
      fail_now($sformatf("case files %s.{stim,pixels,responses}.hex not all found", stem));
    end
    $readmemh({stem, ".stim.hex"}, stim);
    $readmemh({stem, ".pixels.hex"}, pixels);
    $readmemh({stem, ".responses.hex"}, responses);
    stim_count = int'(stim[0]);
    pixel_count = int'(pixels[0]);
    response_count = int'(responses[0]);
    if (stim_count < 1 || 1 + STIM_FIELDS * stim_count > STIM_TOKENS) begin
      fail_now($sformatf("stimulus record count %0d out of range", stim_count));
    end
    if (pixel_count < 0 || 1 + PIXEL_FIELDS * pixel_count > PIXEL_TOKENS) begin
      fail_now($sformatf("pixel record count %0d out of range", pixel_count));
    end
    if (response_count < 0 || 1 + RESPONSE_FIELDS * response_count > RESPONSE_TOKENS) begin
      fail_now($sformatf("response record count %0d out of range", response_count));
    end

    // A reset shorter than the minimum leaves the block partly reset, which no case may expect.
    low_run = 0;
    for (int record = 0; record <= stim_count; record++) begin
      if (record < stim_count && stim_control(record)[5]) begin
        low_run++;
      end else begin
        if (low_run > 0 && low_run < MIN_RESET) begin
          fail_now($sformatf("stimulus reset ending at record %0d lasts %0d cycles, under the minimum %0d",
                             record, low_run, MIN_RESET));
        end
        low_run = 0;
      end
    end
    for (int record = 0; record < stim_count; record++) begin
      if (shift_record(record)) begin
        shift_cycles++;
      end
    end
    $display("case %s: %0d cycles (%0d of them shift cycles), %0d px_out beats, %0d response beats expected",
             test_name, stim_count, shift_cycles, pixel_count, response_count);
  endtask

  // end of run
  task automatic finish_run();
    real pairs_per_cycle;
    real output_rate;
    string prefix;

    if (pass2_queue.size() > 0) begin
      report_error($sformatf("%0d pass-2 beats never left, the first sampled at edge %0d", pass2_queue.size(), pass2_queue[0].sampled));
    end
    if (response_queue.size() > 0) begin
      report_error($sformatf("%0d response beats never came, the first due at edge %0d", response_queue.size(), response_queue[0].due));
    end
    if (pixel_index != pixel_count) begin
      report_error($sformatf("%0d of %0d expected px_out beats seen", pixel_index, pixel_count));
    end
    if (response_index != response_count) begin
      report_error($sformatf("%0d of %0d expected response beats seen", response_index, response_count));
    end
    if (!judging) begin
      report_error("the case never resets the block, so nothing was checked");
    end

    if (error_count > 0) begin
      fail_now($sformatf("%s (%0d errors)", first_error, error_count));
    end

    // Throughput is a figure of the sustained workload only. Turnaround and latency are
    // figures of every run, so their spread over the runs is reported as well.
    prefix = (test_name == "workload") ? "FIGURE " : "note: ";
    if (pass1_best_cycles > 0) begin
      pairs_per_cycle = 2.0 * pass1_best_beats / pass1_best_cycles;
      if (output_best_cycles > 0) begin
        output_rate = 2.0 * output_best_beats / output_best_cycles;
        if (output_rate < pairs_per_cycle) begin
          pairs_per_cycle = output_rate;
        end
      end
      $display("%spairs_per_cycle %0.3f", prefix, pairs_per_cycle);
    end
    if (turnaround_max >= 0) begin
      $display("FIGURE turnaround_cycles %0d", turnaround_max);
    end
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail_now("no +test=<case> given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    check_crc_function();
    load_case();
    loaded = 1'b1;

    drive(0);
    for (int edge_index = 0; edge_index < stim_count + DRAIN_CYCLES; edge_index++) begin
      clock_cycle(shift_record(edge_index));
      check_edge(edge_index);
      if (error_count >= MAX_REPORTED) begin
        break;
      end
      drive(edge_index + 1);
    end
    finish_run();
  end

  // watchdog
  initial begin
    wait (loaded);
    #((stim_count + DRAIN_CYCLES + WATCHDOG_MARGIN) * period_ns + shift_cycles * SCAN_PERIOD_NS);
    $display("BENCH FAIL %s: watchdog, the run did not end within %0d cycles", test_name, stim_count + DRAIN_CYCLES + WATCHDOG_MARGIN);
    $finish;
  end

endmodule
