// Configuration packets, register file and responses.
// The parser follows one packet at a time, checks its frame check sequence on the fly and decodes
// the request at the edge after its last beat. A read is carried out two edges later, a write at the
// same edge, and the three response beats follow from a small shift register of stage pulses, with
// their own check sequence computed as they leave.
module dsc_config
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // packet beats from the input stage
  input  logic        pkt_valid,
  input  logic        pkt_sof,
  input  logic        pkt_eof,
  input  logic [31:0] pkt_data,

  // status events
  input  logic        ev_drop_busy,
  input  logic        ev_drop_orphan,
  input  logic        ev_restart,
  input  logic        ev_unclassified,

  // register read port
  output logic        reg_read,
  output logic [7:0]  reg_read_index,
  input  logic [31:0] thresh_read_data,
  input  logic [31:0] input_read_data,

  // register values
  output logic [1:0]  mode_lane_enable,
  output logic        mode_spare,
  output logic [7:0]  cfg_k,
  output logic [3:0]  cfg_max_segments,
  output logic [3:0]  cfg_max_iterations,
  output logic [29:0] cfg_min_count,

  // response beats
  output logic        rsp_valid,
  output logic        rsp_sof,
  output logic        rsp_eof,
  output logic [31:0] rsp_data
);

  localparam logic [7:0] REG_INDEX_END = REG_SIGMA_BASE + 8'd8;
  localparam logic [3:0] BUSY_CYCLES = 4'd8;

  // parser state
  logic        packet_open;
  logic [1:0]  beat_count;
  logic [7:0]  header_opcode;
  logic [7:0]  header_index;
  logic [29:0] write_data;
  logic [15:0] check_fcs;
  logic [3:0]  busy_count;

  // beat classification
  logic        sof_in_packet;
  logic        single_beat;
  logic        stray_eof;
  logic        packet_end;
  logic        fcs_match;
  logic        responder_busy;
  logic        accept;
  logic        discard_end_now;

  // request decode
  logic        opcode_read;
  logic        opcode_write;
  logic        length_fits;
  logic        index_known;
  logic        index_writable;
  logic [2:0]  error_code;

  // decoded request, loaded at the edge after the eof beat
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_opcode;
  logic [7:0]  request_index;
  logic [2:0]  request_error;
  logic        write_strobe;

  // discard events
  logic        discard_open;
  logic        discard_end;

  // registers
  logic [2:0]  mode;
  logic [7:0]  threshold_factor;
  logic [3:0]  max_segments;
  logic [3:0]  max_iterations;
  logic [29:0] min_count;
  logic [3:0]  status_low;
  logic        status_orphan;
  logic [31:0] status_value;
  logic [15:0] drop_count;
  logic [15:0] packet_drops;
  logic [16:0] packet_drops_sum;

  // response pipeline
  logic        read_done;
  logic        header_due;
  logic        data_due;
  logic        fcs_due;
  logic [31:0] local_read;
  logic [31:0] local_capture;
  logic        answer_thresh;
  logic        answer_input;
  logic [31:0] response_value;
  logic [31:0] header_word;
  logic [31:0] response_next;
  logic [15:0] response_fcs;

  // register clocks
  logic        mode_clk;
  logic        k_clk;
  logic        seg_ctrl_clk;
  logic        min_count_clk;

  // check sequence of the request
  dsc_crc16 u_crc_check (
    .clk    (clk),
    .enable (pkt_valid),
    .start  (pkt_sof),
    .data   (pkt_data),
    .fcs    (check_fcs)
  );

  // beat classification
  assign sof_in_packet = pkt_valid & pkt_sof & packet_open;
  assign single_beat = pkt_valid & pkt_sof & pkt_eof;
  assign stray_eof = pkt_valid & ~pkt_sof & pkt_eof & ~packet_open;
  assign packet_end = pkt_valid & ~pkt_sof & pkt_eof & packet_open;
  assign fcs_match = pkt_data[15:0] == check_fcs;
  assign responder_busy = busy_count != 4'd0;
  assign accept = packet_end & fcs_match & ~responder_busy;
  assign discard_end_now = single_beat | stray_eof | (packet_end & ~accept);

  // parser
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
    end else if (pkt_valid & pkt_sof) begin
      packet_open <= ~pkt_eof;
    end else if (pkt_valid & pkt_eof) begin
      packet_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_valid & pkt_sof) begin
      beat_count <= 2'd1;
      header_opcode <= pkt_data[31:24];
      header_index <= pkt_data[23:16];
    end else if (pkt_valid & (beat_count != 2'd3)) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  // The data beat of a write stays here until the write is done: the next packet's second beat
  // can be stored at the earliest one edge after the write.
  always_ff @(posedge clk) begin
    if (pkt_valid & ~pkt_sof & (beat_count == 2'd1)) begin
      write_data <= pkt_data[29:0];
    end
  end

  // request decode
  assign opcode_read = header_opcode == OP_READ;
  assign opcode_write = header_opcode == OP_WRITE;
  assign length_fits = (opcode_read & (beat_count == 2'd1)) | (opcode_write & (beat_count == 2'd2));
  assign index_writable = (header_index >= REG_MODE) & (header_index <= REG_MIN_COUNT);

  always_comb begin
    index_known = 1'b0;
    if (header_index <= REG_SEG_COUNT) begin
      index_known = 1'b1;
    end
    if ((header_index >= REG_BOUNDARY_BASE) & (header_index < REG_BOUNDARY_BASE + 8'd8)) begin
      index_known = 1'b1;
    end
    if ((header_index >= REG_LOWER_BASE) & (header_index < REG_INDEX_END)) begin
      index_known = 1'b1;
    end
  end

  // refusals in order of precedence
  always_comb begin
    if (~opcode_read & ~opcode_write) begin
      error_code = ERR_OPCODE[2:0];
    end else if (~length_fits) begin
      error_code = ERR_LENGTH[2:0];
    end else if (~index_known) begin
      error_code = ERR_INDEX[2:0];
    end else if (opcode_write & ~index_writable) begin
      error_code = ERR_READ_ONLY[2:0];
    end else begin
      error_code = ERR_NONE[2:0];
    end
  end

  // decoded request
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      reg_read <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      request_valid <= accept;
      reg_read <= accept & opcode_read & (error_code == ERR_NONE[2:0]);
      write_strobe <= accept & opcode_write & (error_code == ERR_NONE[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= opcode_write;
      request_opcode <= header_opcode;
      request_index <= header_index;
      request_error <= error_code;
    end
  end

  assign reg_read_index = request_index;

  // busy window of the responder
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= 4'd0;
    end else if (accept) begin
      busy_count <= BUSY_CYCLES;
    end else if (responder_busy) begin
      busy_count <= busy_count - 4'd1;
    end
  end

  // discarded packets
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_open <= 1'b0;
      discard_end <= 1'b0;
    end else begin
      discard_open <= sof_in_packet;
      discard_end <= discard_end_now;
    end
  end

  // register file, each register behind its own clock gate
  dsc_clock_gate u_gate_mode (
    .clk       (clk),
    .enable    (rst | (write_strobe & (request_index == REG_MODE))),
    .scan_en   (scan_en),
    .clk_gated (mode_clk)
  );

  dsc_clock_gate u_gate_k (
    .clk       (clk),
    .enable    (rst | (write_strobe & (request_index == REG_K))),
    .scan_en   (scan_en),
    .clk_gated (k_clk)
  );

  dsc_clock_gate u_gate_seg_ctrl (
    .clk       (clk),
    .enable    (rst | (write_strobe & (request_index == REG_SEG_CTRL))),
    .scan_en   (scan_en),
    .clk_gated (seg_ctrl_clk)
  );

  dsc_clock_gate u_gate_min_count (
    .clk       (clk),
    .enable    (rst | (write_strobe & (request_index == REG_MIN_COUNT))),
    .scan_en   (scan_en),
    .clk_gated (min_count_clk)
  );

  always_ff @(posedge mode_clk) begin
    if (rst) begin
      mode <= MODE_RESET;
    end else begin
      mode <= write_data[2:0];
    end
  end

  always_ff @(posedge k_clk) begin
    if (rst) begin
      threshold_factor <= K_RESET;
    end else begin
      threshold_factor <= write_data[7:0];
    end
  end

  always_ff @(posedge seg_ctrl_clk) begin
    if (rst) begin
      max_segments <= MAX_SEGMENTS_RESET;
      max_iterations <= MAX_ITERATIONS_RESET;
    end else begin
      max_segments <= write_data[3:0];
      max_iterations <= write_data[11:8];
    end
  end

  always_ff @(posedge min_count_clk) begin
    if (rst) begin
      min_count <= MIN_COUNT_RESET;
    end else begin
      min_count <= write_data[29:0];
    end
  end

  assign mode_lane_enable = mode[1:0];
  assign mode_spare = mode[2];
  assign cfg_k = threshold_factor;
  assign cfg_max_segments = max_segments;
  assign cfg_max_iterations = max_iterations;
  assign cfg_min_count = min_count;

  // STATUS: a read clears the bits it returned, and an event at the same edge sets its bit again.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_low <= 4'd0;
      status_orphan <= 1'b0;
    end else if (reg_read & (request_index == REG_STATUS)) begin
      status_low <= {discard_open | discard_end, ev_restart, ev_unclassified, ev_drop_busy};
      status_orphan <= ev_drop_orphan;
    end else begin
      status_low <= status_low | {discard_open | discard_end, ev_restart, ev_unclassified, ev_drop_busy};
      status_orphan <= status_orphan | ev_drop_orphan;
    end
  end

  assign status_value = {26'd0, status_orphan, 1'b0, status_low};

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 16'd0;
    end else if ((ev_drop_busy | ev_drop_orphan) & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  assign packet_drops_sum = {1'b0, packet_drops} + {16'd0, discard_open} + {16'd0, discard_end};

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_drops <= 16'd0;
    end else if (packet_drops_sum[16]) begin
      packet_drops <= 16'hFFFF;
    end else begin
      packet_drops <= packet_drops_sum[15:0];
    end
  end

  // local registers by index
  always_comb begin
    case (request_index)
      REG_ID: local_read = ID_VALUE;
      REG_MODE: local_read = {29'd0, mode};
      REG_K: local_read = {24'd0, threshold_factor};
      REG_SEG_CTRL: local_read = {20'd0, max_iterations, 4'd0, max_segments};
      REG_MIN_COUNT: local_read = {2'd0, min_count};
      REG_STATUS: local_read = status_value;
      REG_DROP_COUNT: local_read = {16'd0, drop_count};
      REG_PACKET_DROP_COUNT: local_read = {16'd0, packet_drops};
      default: local_read = 32'd0;
    endcase
  end

  // units that answer by index
  always_comb begin
    answer_thresh = 1'b0;
    answer_input = 1'b0;
    if ((request_index == REG_FRAME_COUNT) | (request_index == REG_TURNAROUND)) begin
      answer_thresh = 1'b1;
    end
    if ((request_index == REG_STATE) | (request_index == REG_SEG_COUNT)) begin
      answer_thresh = 1'b1;
    end
    if ((request_index >= REG_BOUNDARY_BASE) & (request_index < REG_INDEX_END)) begin
      answer_thresh = 1'b1;
    end
    if ((request_index == REG_FULL_SCALE_COUNT) | (request_index == REG_STATE)) begin
      answer_input = 1'b1;
    end
  end

  // response stages
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      header_due <= 1'b0;
      data_due <= 1'b0;
      fcs_due <= 1'b0;
    end else begin
      read_done <= request_valid;
      header_due <= read_done;
      data_due <= header_due;
      fcs_due <= data_due;
    end
  end

  // the read edge
  always_ff @(posedge clk) begin
    if (request_valid) begin
      local_capture <= local_read;
    end
  end

  // A write returns the register as it holds the value one edge after the write.
  always_ff @(posedge clk) begin
    if (read_done) begin
      if (request_error != ERR_NONE[2:0]) begin
        response_value <= 32'd0;
      end else if (request_write) begin
        response_value <= local_read;
      end else begin
        response_value <= local_capture
                        | (answer_thresh ? thresh_read_data : 32'd0)
                        | (answer_input ? input_read_data : 32'd0);
      end
    end
  end

  // response beats
  assign header_word = {request_opcode | RSP_FLAG, request_index, 5'd0, request_error, 8'd0};

  always_comb begin
    if (header_due) begin
      response_next = header_word;
    end else if (data_due) begin
      response_next = response_value;
    end else begin
      response_next = {16'd0, response_fcs};
    end
  end

  dsc_crc16 u_crc_response (
    .clk    (clk),
    .enable (header_due | data_due),
    .start  (header_due),
    .data   (response_next),
    .fcs    (response_fcs)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_sof <= 1'b0;
      rsp_eof <= 1'b0;
    end else begin
      rsp_valid <= header_due | data_due | fcs_due;
      rsp_sof <= header_due;
      rsp_eof <= fcs_due;
    end
  end

  always_ff @(posedge clk) begin
    if (header_due | data_due | fcs_due) begin
      rsp_data <= response_next;
    end
  end

endmodule
