// West port registers, pass-1 acceptance, histogram updates and the pass-2 and packet streams
module dsc_input
  import dsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // west pins
  input  logic             px_in_valid,
  input  logic [1:0]       px_in_pass,
  input  logic             px_in_sof,
  input  logic             px_in_eof,
  input  logic [7:0]       px_in_ref0,
  input  logic [7:0]       px_in_test0,
  input  logic [7:0]       px_in_ref1,
  input  logic [7:0]       px_in_test1,

  // histogram mode
  input  logic [1:0]       mode_lane_enable,
  input  logic             mode_spare,

  // sequencer
  input  logic             clear_done,
  input  logic             turnaround_done,
  output logic             p1_eof_accepted,
  output logic             frame_invalid,

  // histogram updates, one per lane
  output logic [1:0]       upd_valid,
  output logic [1:0][11:0] upd_bin,

  // pass-2 stream
  output logic             p2_valid,
  output logic             p2_sof,
  output logic             p2_eof,
  output logic [7:0]       p2_ref0,
  output logic [7:0]       p2_test0,
  output logic [7:0]       p2_ref1,
  output logic [7:0]       p2_test1,

  // packet stream
  output logic             pkt_valid,
  output logic             pkt_sof,
  output logic             pkt_eof,
  output logic [31:0]      pkt_data,

  // status events
  output logic             ev_drop_busy,
  output logic             ev_drop_orphan,
  output logic             ev_restart,

  // register read port
  input  logic             reg_read,
  input  logic [7:0]       reg_read_index,
  output logic [31:0]      input_read_data
);

  localparam logic [23:0] FULL_SCALE_MAX = 24'hFF_FFFF;

  // port registers
  logic        port_valid;
  logic [1:0]  port_pass;
  logic        port_sof;
  logic        port_eof;
  logic [7:0]  port_ref0;
  logic [7:0]  port_test0;
  logic [7:0]  port_ref1;
  logic [7:0]  port_test1;

  // west copies of signals from the die centre
  logic [1:0]  mode_lane_west;
  logic        mode_spare_west;
  logic        clear_done_west;
  logic        turnaround_done_west;

  // acceptance state
  logic        clear_busy;
  logic        turnaround_busy;
  logic        pass_open;
  logic [1:0]  lane_enable;
  (* keep = "true" *) logic spare_enable;

  // beat decode
  logic        pass1_beat;
  logic        busy;
  logic        drop_busy;
  logic        orphan;
  logic        restart;
  logic        open_pass;
  logic        accept;
  logic        close_pass;
  logic [1:0]  lane_enable_now;
  logic [1:0]  full_scale;

  // full-scale count
  logic [1:0]  full_scale_step;
  logic        full_scale_open;
  logic        full_scale_close;
  logic [23:0] full_scale_running;
  logic [24:0] full_scale_sum;
  logic [23:0] full_scale_next;
  logic [23:0] full_scale_count;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= px_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_pass <= px_in_pass;
    port_sof <= px_in_sof;
    port_eof <= px_in_eof;
    port_ref0 <= px_in_ref0;
    port_test0 <= px_in_test0;
    port_ref1 <= px_in_ref1;
    port_test1 <= px_in_test1;
  end

  // centre signals registered at the west end
  always_ff @(posedge clk) begin
    mode_lane_west <= mode_lane_enable;
    mode_spare_west <= mode_spare;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done_west <= 1'b0;
      turnaround_done_west <= 1'b0;
    end else begin
      clear_done_west <= clear_done;
      turnaround_done_west <= turnaround_done;
    end
  end

  // beat decode
  assign pass1_beat = port_valid & (port_pass == PASS_ONE);
  assign busy = clear_busy | turnaround_busy;
  assign drop_busy = pass1_beat & busy;
  assign orphan = pass1_beat & ~busy & ~pass_open & ~port_sof;
  assign restart = pass1_beat & ~busy & pass_open & port_sof;
  assign open_pass = pass1_beat & ~busy & ~pass_open & port_sof;
  assign accept = pass1_beat & ~busy & (pass_open | port_sof);
  assign close_pass = accept & port_eof;

  assign lane_enable_now = open_pass ? mode_lane_west : lane_enable;
  assign full_scale[0] = (&port_ref0[7:2]) | (&port_test0[7:2]);
  assign full_scale[1] = (&port_ref1[7:2]) | (&port_test1[7:2]);

  // acceptance state
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
    end else if (clear_done_west) begin
      clear_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turnaround_busy <= 1'b0;
    end else if (close_pass) begin
      turnaround_busy <= 1'b1;
    end else if (turnaround_done_west) begin
      turnaround_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_open <= 1'b0;
    end else if (close_pass) begin
      pass_open <= 1'b0;
    end else if (open_pass) begin
      pass_open <= 1'b1;
    end
  end

  // A restart marks the frame invalid, and the mark stays until the next pass opens, so the
  // sequencer can read it while the eof pulse is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_invalid <= 1'b0;
    end else if (open_pass) begin
      frame_invalid <= 1'b0;
    end else if (restart) begin
      frame_invalid <= 1'b1;
    end
  end

  // MODE copies of the pass. The spare copy has no reader until the full-scale skip is added.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= MODE_RESET[1:0];
      spare_enable <= MODE_RESET[2];
    end else if (open_pass) begin
      lane_enable <= mode_lane_west;
      spare_enable <= mode_spare_west;
    end
  end

  // histogram updates
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 2'b00;
    end else begin
      upd_valid <= {2{accept}} & lane_enable_now;
    end
  end

  always_ff @(posedge clk) begin
    upd_bin[0] <= {port_ref0[7:2], port_test0[7:2]};
    upd_bin[1] <= {port_ref1[7:2], port_test1[7:2]};
  end

  // sequencer and status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_eof_accepted <= 1'b0;
      ev_drop_busy <= 1'b0;
      ev_drop_orphan <= 1'b0;
      ev_restart <= 1'b0;
    end else begin
      p1_eof_accepted <= close_pass;
      ev_drop_busy <= drop_busy;
      ev_drop_orphan <= orphan;
      ev_restart <= restart;
    end
  end

  // pass-2 and packet streams
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      pkt_valid <= 1'b0;
    end else begin
      p2_valid <= port_valid & (port_pass == PASS_TWO);
      pkt_valid <= port_valid & (port_pass == PASS_PACKET);
    end
  end

  always_ff @(posedge clk) begin
    p2_sof <= port_sof;
    p2_eof <= port_eof;
    p2_ref0 <= port_ref0;
    p2_test0 <= port_test0;
    p2_ref1 <= port_ref1;
    p2_test1 <= port_test1;
    pkt_sof <= port_sof;
    pkt_eof <= port_eof;
    pkt_data <= {port_ref0, port_test0, port_ref1, port_test1};
  end

  // full-scale pairs, counted one cycle behind the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      full_scale_step <= 2'b00;
      full_scale_open <= 1'b0;
      full_scale_close <= 1'b0;
    end else begin
      full_scale_step <= {2{accept}} & full_scale;
      full_scale_open <= open_pass;
      full_scale_close <= close_pass;
    end
  end

  assign full_scale_sum = {1'b0, full_scale_open ? 24'd0 : full_scale_running}
                        + {24'd0, full_scale_step[0]}
                        + {24'd0, full_scale_step[1]};
  assign full_scale_next = full_scale_sum[24] ? FULL_SCALE_MAX : full_scale_sum[23:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      full_scale_running <= 24'd0;
      full_scale_count <= 24'd0;
    end else begin
      full_scale_running <= full_scale_next;
      if (full_scale_close) begin
        full_scale_count <= full_scale_next;
      end
    end
  end

  // register read, loaded at the read edge
  always_ff @(posedge clk) begin
    if (reg_read) begin
      if (reg_read_index == REG_FULL_SCALE_COUNT) begin
        input_read_data <= {8'd0, full_scale_count};
      end else begin
        input_read_data <= {27'd0, pass_open, 4'd0};
      end
    end
  end

endmodule
