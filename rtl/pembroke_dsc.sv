// Pembroke-DSC die-to-die segment classifier, one sensor tap.
// Pass 1 builds a joint histogram of reference against test level in eight banks, the turnaround
// sweeps it into segment thresholds, and pass 2 classifies every pair on its way from the west to
// the east edge in five cycles. Configuration packets share the pixel stream.
module pembroke_dsc
  import dsc_pkg::*;
#(
  parameter int SWEEP_WIDTH = 8
) (
  // west edge
  input  logic        clk,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic [7:0]  scan_in,
  input  logic        px_in_valid,
  input  logic [1:0]  px_in_pass,
  input  logic        px_in_sof,
  input  logic        px_in_eof,
  input  logic [7:0]  px_in_ref0,
  input  logic [7:0]  px_in_test0,
  input  logic [7:0]  px_in_ref1,
  input  logic [7:0]  px_in_test1,

  // east edge
  output logic        px_out_valid,
  output logic        px_out_sof,
  output logic        px_out_eof,
  output logic [7:0]  px_out_ref0,
  output logic [7:0]  px_out_test0,
  output logic [2:0]  px_out_seg0,
  output logic        px_out_flag0,
  output logic [7:0]  px_out_excess0,
  output logic [7:0]  px_out_ref1,
  output logic [7:0]  px_out_test1,
  output logic [2:0]  px_out_seg1,
  output logic        px_out_flag1,
  output logic [7:0]  px_out_excess1,
  output logic        rsp_valid,
  output logic        rsp_sof,
  output logic        rsp_eof,
  output logic [31:0] rsp_data,
  output logic [7:0]  scan_out
);

  // clock and resets
  logic core_clk;
  logic rst_west;
  logic rst_row0;
  logic rst_row1;
  logic rst_centre;
  logic rst_east;

  // input stage
  logic [1:0]       upd_valid;
  logic [1:0][11:0] upd_bin;
  logic             p1_eof_accepted;
  logic             frame_invalid;
  logic             p2_valid;
  logic             p2_sof;
  logic             p2_eof;
  logic [7:0]       p2_ref0;
  logic [7:0]       p2_test0;
  logic [7:0]       p2_ref1;
  logic [7:0]       p2_test1;
  logic             pkt_valid;
  logic             pkt_sof;
  logic             pkt_eof;
  logic [31:0]      pkt_data;
  logic             ev_drop_busy;
  logic             ev_drop_orphan;
  logic             ev_restart;
  logic [31:0]      input_read_data;

  // sweep commands and bank commands
  logic             cmd_valid;
  logic [1:0]       cmd_op;
  logic [8:0]       cmd_addr;
  logic [3:0]       cmd_bank_mask;
  logic [3:0]       row0_valid;
  logic [3:0][1:0]  row0_op;
  logic [3:0][8:0]  row0_addr;
  logic [3:0]       row0_half;
  logic [3:0]       row1_valid;
  logic [3:0][1:0]  row1_op;
  logic [3:0][8:0]  row1_addr;
  logic [3:0]       row1_half;

  // bank read words, merged bins
  logic [3:0][31:0]  row0_word;
  logic [3:0][31:0]  row1_word;
  logic [3:0][16:0]  bin_lo;
  logic [3:0][16:0]  bin_hi;

  // sweep, marginal and sequencer
  logic             sweep_clear;
  logic             sweep_read;
  logic             sweep_read_clear;
  logic             sweep_done;
  logic [7:1][6:0]  work_boundary;
  logic             marginal_write;
  logic [5:0]       marginal_index;
  logic [22:0]      marginal_value;
  logic [3:0]       marginal_row;
  logic [3:0][22:0] marginal_entries;
  logic             segment_store;
  logic [2:0]       segment_index;
  logic [29:0]      segment_count;
  logic [35:0]      segment_sum;
  logic [40:0]      segment_square;
  logic             clear_done;
  logic             turnaround_done;
  logic             ev_unclassified;
  logic [31:0]      thresh_read_data;

  // active threshold set
  logic [7:1][6:0]  active_boundary;
  logic [7:0][8:0]  active_lower;
  logic [7:0][8:0]  active_upper;
  logic             cls_enable;

  // configuration
  logic             reg_read;
  logic [7:0]       reg_read_index;
  logic [1:0]       mode_lane_enable;
  logic             mode_spare;
  logic [7:0]       cfg_k;
  logic [3:0]       cfg_max_segments;
  logic [3:0]       cfg_max_iterations;
  logic [29:0]      cfg_min_count;
  logic             response_valid;
  logic             response_sof;
  logic             response_eof;
  logic [31:0]      response_data;

  // pass-2 path after the classifiers
  logic [1:0]       class_valid;
  logic [1:0]       class_sof;
  logic [1:0]       class_eof;
  logic [7:0]       class_ref0;
  logic [7:0]       class_test0;
  logic [2:0]       class_seg0;
  logic             class_flag0;
  logic [7:0]       class_excess0;
  logic [7:0]       class_ref1;
  logic [7:0]       class_test1;
  logic [2:0]       class_seg1;
  logic             class_flag1;
  logic [7:0]       class_excess1;
  logic             east_valid;
  logic             east_sof;
  logic             east_eof;
  logic [7:0]       east_ref0;
  logic [7:0]       east_test0;
  logic [2:0]       east_seg0;
  logic             east_flag0;
  logic [7:0]       east_excess0;
  logic [7:0]       east_ref1;
  logic [7:0]       east_test1;
  logic [2:0]       east_seg1;
  logic             east_flag1;
  logic [7:0]       east_excess1;

  // clock and reset
  dsc_clock_mux u_clock_mux (
    .clk      (clk),
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .clk_out  (core_clk)
  );

  dsc_reset u_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_west   (rst_west),
    .rst_row0   (rst_row0),
    .rst_row1   (rst_row1),
    .rst_centre (rst_centre),
    .rst_east   (rst_east)
  );

  // west port registers and input stage
  dsc_input u_input (
    .clk              (core_clk),
    .rst              (rst_west),
    .px_in_valid      (px_in_valid),
    .px_in_pass       (px_in_pass),
    .px_in_sof        (px_in_sof),
    .px_in_eof        (px_in_eof),
    .px_in_ref0       (px_in_ref0),
    .px_in_test0      (px_in_test0),
    .px_in_ref1       (px_in_ref1),
    .px_in_test1      (px_in_test1),
    .mode_lane_enable (mode_lane_enable),
    .mode_spare       (mode_spare),
    .clear_done       (clear_done),
    .turnaround_done  (turnaround_done),
    .p1_eof_accepted  (p1_eof_accepted),
    .frame_invalid    (frame_invalid),
    .upd_valid        (upd_valid),
    .upd_bin          (upd_bin),
    .p2_valid         (p2_valid),
    .p2_sof           (p2_sof),
    .p2_eof           (p2_eof),
    .p2_ref0          (p2_ref0),
    .p2_test0         (p2_test0),
    .p2_ref1          (p2_ref1),
    .p2_test1         (p2_test1),
    .pkt_valid        (pkt_valid),
    .pkt_sof          (pkt_sof),
    .pkt_eof          (pkt_eof),
    .pkt_data         (pkt_data),
    .ev_drop_busy     (ev_drop_busy),
    .ev_drop_orphan   (ev_drop_orphan),
    .ev_restart       (ev_restart),
    .reg_read         (reg_read),
    .reg_read_index   (reg_read_index),
    .input_read_data  (input_read_data)
  );

  // lane feeds, lane 0 to the north row and lane 1 to the south row
  dsc_lane_feed u_feed0 (
    .clk           (core_clk),
    .rst_head      (rst_west),
    .rst_tail      (rst_row0),
    .upd_valid     (upd_valid[0]),
    .upd_bin       (upd_bin[0]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_bank_mask (cmd_bank_mask),
    .bank_valid    (row0_valid),
    .bank_op       (row0_op),
    .bank_addr     (row0_addr),
    .bank_half     (row0_half)
  );

  dsc_lane_feed u_feed1 (
    .clk           (core_clk),
    .rst_head      (rst_west),
    .rst_tail      (rst_row1),
    .upd_valid     (upd_valid[1]),
    .upd_bin       (upd_bin[1]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_bank_mask (cmd_bank_mask),
    .bank_valid    (row1_valid),
    .bank_op       (row1_op),
    .bank_addr     (row1_addr),
    .bank_half     (row1_half)
  );

  // North row, copy 0. The saturation events stay inside the banks until the sticky flag is added,
  // and the sweep tracks its own read timing, so only the read words leave a bank.
  dsc_hist_bank u_bank_r0_c0 (
    .clk         (core_clk),
    .rst         (rst_row0),
    .scan_en     (scan_en),
    .cmd_valid   (row0_valid[0]),
    .cmd_op      (row0_op[0]),
    .cmd_addr    (row0_addr[0]),
    .cmd_half    (row0_half[0]),
    .sweep_word  (row0_word[0]),
    .sat_event   ()
  );

  dsc_hist_bank u_bank_r0_c1 (
    .clk         (core_clk),
    .rst         (rst_row0),
    .scan_en     (scan_en),
    .cmd_valid   (row0_valid[1]),
    .cmd_op      (row0_op[1]),
    .cmd_addr    (row0_addr[1]),
    .cmd_half    (row0_half[1]),
    .sweep_word  (row0_word[1]),
    .sat_event   ()
  );

  dsc_hist_bank u_bank_r0_c2 (
    .clk         (core_clk),
    .rst         (rst_row0),
    .scan_en     (scan_en),
    .cmd_valid   (row0_valid[2]),
    .cmd_op      (row0_op[2]),
    .cmd_addr    (row0_addr[2]),
    .cmd_half    (row0_half[2]),
    .sweep_word  (row0_word[2]),
    .sat_event   ()
  );

  dsc_hist_bank u_bank_r0_c3 (
    .clk         (core_clk),
    .rst         (rst_row0),
    .scan_en     (scan_en),
    .cmd_valid   (row0_valid[3]),
    .cmd_op      (row0_op[3]),
    .cmd_addr    (row0_addr[3]),
    .cmd_half    (row0_half[3]),
    .sweep_word  (row0_word[3]),
    .sat_event   ()
  );

  // south row, copy 1
  dsc_hist_bank u_bank_r1_c0 (
    .clk         (core_clk),
    .rst         (rst_row1),
    .scan_en     (scan_en),
    .cmd_valid   (row1_valid[0]),
    .cmd_op      (row1_op[0]),
    .cmd_addr    (row1_addr[0]),
    .cmd_half    (row1_half[0]),
    .sweep_word  (row1_word[0]),
    .sat_event   ()
  );

  dsc_hist_bank u_bank_r1_c1 (
    .clk         (core_clk),
    .rst         (rst_row1),
    .scan_en     (scan_en),
    .cmd_valid   (row1_valid[1]),
    .cmd_op      (row1_op[1]),
    .cmd_addr    (row1_addr[1]),
    .cmd_half    (row1_half[1]),
    .sweep_word  (row1_word[1]),
    .sat_event   ()
  );

  dsc_hist_bank u_bank_r1_c2 (
    .clk         (core_clk),
    .rst         (rst_row1),
    .scan_en     (scan_en),
    .cmd_valid   (row1_valid[2]),
    .cmd_op      (row1_op[2]),
    .cmd_addr    (row1_addr[2]),
    .cmd_half    (row1_half[2]),
    .sweep_word  (row1_word[2]),
    .sat_event   ()
  );

  dsc_hist_bank u_bank_r1_c3 (
    .clk         (core_clk),
    .rst         (rst_row1),
    .scan_en     (scan_en),
    .cmd_valid   (row1_valid[3]),
    .cmd_op      (row1_op[3]),
    .cmd_addr    (row1_addr[3]),
    .cmd_half    (row1_half[3]),
    .sweep_word  (row1_word[3]),
    .sat_event   ()
  );

  // column merges
  dsc_column_merge u_merge_c0 (
    .clk    (core_clk),
    .word0  (row0_word[0]),
    .word1  (row1_word[0]),
    .bin_lo (bin_lo[0]),
    .bin_hi (bin_hi[0])
  );

  dsc_column_merge u_merge_c1 (
    .clk    (core_clk),
    .word0  (row0_word[1]),
    .word1  (row1_word[1]),
    .bin_lo (bin_lo[1]),
    .bin_hi (bin_hi[1])
  );

  dsc_column_merge u_merge_c2 (
    .clk    (core_clk),
    .word0  (row0_word[2]),
    .word1  (row1_word[2]),
    .bin_lo (bin_lo[2]),
    .bin_hi (bin_hi[2])
  );

  dsc_column_merge u_merge_c3 (
    .clk    (core_clk),
    .word0  (row0_word[3]),
    .word1  (row1_word[3]),
    .bin_lo (bin_lo[3]),
    .bin_hi (bin_hi[3])
  );

  // sweep unit and marginal
  dsc_sweep #(
    .SWEEP_WIDTH (SWEEP_WIDTH)
  ) u_sweep (
    .clk              (core_clk),
    .rst              (rst_centre),
    .scan_en          (scan_en),
    .start_clear      (sweep_clear),
    .start_read       (sweep_read),
    .start_read_clear (sweep_read_clear),
    .sweep_done       (sweep_done),
    .work_boundary    (work_boundary),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_addr         (cmd_addr),
    .cmd_bank_mask    (cmd_bank_mask),
    .bin_lo           (bin_lo),
    .bin_hi           (bin_hi),
    .marginal_write   (marginal_write),
    .marginal_index   (marginal_index),
    .marginal_value   (marginal_value),
    .segment_store    (segment_store),
    .segment_index    (segment_index),
    .segment_count    (segment_count),
    .segment_sum      (segment_sum),
    .segment_square   (segment_square)
  );

  dsc_marginal u_marginal (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write        (marginal_write),
    .write_index  (marginal_index),
    .write_value  (marginal_value),
    .read_row     (marginal_row),
    .read_entries (marginal_entries)
  );

  // thresholding engine and frame sequencer
  dsc_thresh #(
    .SWEEP_WIDTH (SWEEP_WIDTH)
  ) u_thresh (
    .clk                (core_clk),
    .rst                (rst_centre),
    .scan_en            (scan_en),
    .p1_eof_accepted    (p1_eof_accepted),
    .frame_invalid      (frame_invalid),
    .clear_done         (clear_done),
    .turnaround_done    (turnaround_done),
    .p2_valid           (p2_valid),
    .p2_sof             (p2_sof),
    .p2_eof             (p2_eof),
    .cfg_k              (cfg_k),
    .cfg_max_segments   (cfg_max_segments),
    .cfg_max_iterations (cfg_max_iterations),
    .cfg_min_count      (cfg_min_count),
    .ev_unclassified    (ev_unclassified),
    .reg_read           (reg_read),
    .reg_read_index     (reg_read_index),
    .thresh_read_data   (thresh_read_data),
    .sweep_clear        (sweep_clear),
    .sweep_read         (sweep_read),
    .sweep_read_clear   (sweep_read_clear),
    .sweep_done         (sweep_done),
    .work_boundary      (work_boundary),
    .marginal_write     (marginal_write),
    .marginal_index     (marginal_index),
    .marginal_value     (marginal_value),
    .segment_store      (segment_store),
    .segment_index      (segment_index),
    .segment_count      (segment_count),
    .segment_sum        (segment_sum),
    .segment_square     (segment_square),
    .marginal_row       (marginal_row),
    .marginal_entries   (marginal_entries),
    .active_boundary    (active_boundary),
    .active_lower       (active_lower),
    .active_upper       (active_upper),
    .cls_enable         (cls_enable)
  );

  // pass-2 classifiers, fed by the input stage's repeater register at the die centre
  dsc_classify u_classify0 (
    .clk             (core_clk),
    .in_ref          (p2_ref0),
    .in_test         (p2_test0),
    .active_boundary (active_boundary),
    .active_lower    (active_lower),
    .active_upper    (active_upper),
    .cls_enable      (cls_enable),
    .out_ref         (class_ref0),
    .out_test        (class_test0),
    .out_seg         (class_seg0),
    .out_flag        (class_flag0),
    .out_excess      (class_excess0)
  );

  dsc_classify u_classify1 (
    .clk             (core_clk),
    .in_ref          (p2_ref1),
    .in_test         (p2_test1),
    .active_boundary (active_boundary),
    .active_lower    (active_lower),
    .active_upper    (active_upper),
    .cls_enable      (cls_enable),
    .out_ref         (class_ref1),
    .out_test        (class_test1),
    .out_seg         (class_seg1),
    .out_flag        (class_flag1),
    .out_excess      (class_excess1)
  );

  // beat marks alongside the two classifier stages
  always_ff @(posedge core_clk) begin
    if (rst_centre) begin
      class_valid <= 2'b00;
    end else begin
      class_valid <= {class_valid[0], p2_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    class_sof <= {class_sof[0], p2_sof};
    class_eof <= {class_eof[0], p2_eof};
  end

  // repeater towards the east edge
  always_ff @(posedge core_clk) begin
    if (rst_east) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= class_valid[1];
    end
  end

  always_ff @(posedge core_clk) begin
    east_sof <= class_sof[1];
    east_eof <= class_eof[1];
    east_ref0 <= class_ref0;
    east_test0 <= class_test0;
    east_seg0 <= class_seg0;
    east_flag0 <= class_flag0;
    east_excess0 <= class_excess0;
    east_ref1 <= class_ref1;
    east_test1 <= class_test1;
    east_seg1 <= class_seg1;
    east_flag1 <= class_flag1;
    east_excess1 <= class_excess1;
  end

  // configuration and responses
  dsc_config u_config (
    .clk                (core_clk),
    .rst                (rst_centre),
    .scan_en            (scan_en),
    .pkt_valid          (pkt_valid),
    .pkt_sof            (pkt_sof),
    .pkt_eof            (pkt_eof),
    .pkt_data           (pkt_data),
    .ev_drop_busy       (ev_drop_busy),
    .ev_drop_orphan     (ev_drop_orphan),
    .ev_restart         (ev_restart),
    .ev_unclassified    (ev_unclassified),
    .reg_read           (reg_read),
    .reg_read_index     (reg_read_index),
    .thresh_read_data   (thresh_read_data),
    .input_read_data    (input_read_data),
    .mode_lane_enable   (mode_lane_enable),
    .mode_spare         (mode_spare),
    .cfg_k              (cfg_k),
    .cfg_max_segments   (cfg_max_segments),
    .cfg_max_iterations (cfg_max_iterations),
    .cfg_min_count      (cfg_min_count),
    .rsp_valid          (response_valid),
    .rsp_sof            (response_sof),
    .rsp_eof            (response_eof),
    .rsp_data           (response_data)
  );

  // east port registers
  dsc_output u_output (
    .clk            (core_clk),
    .rst            (rst_east),
    .beat_valid     (east_valid),
    .beat_sof       (east_sof),
    .beat_eof       (east_eof),
    .beat_ref0      (east_ref0),
    .beat_test0     (east_test0),
    .beat_seg0      (east_seg0),
    .beat_flag0     (east_flag0),
    .beat_excess0   (east_excess0),
    .beat_ref1      (east_ref1),
    .beat_test1     (east_test1),
    .beat_seg1      (east_seg1),
    .beat_flag1     (east_flag1),
    .beat_excess1   (east_excess1),
    .response_valid (response_valid),
    .response_sof   (response_sof),
    .response_eof   (response_eof),
    .response_data  (response_data),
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
    .rsp_data       (rsp_data)
  );

  // The chains are stitched in the layout, which drives these pins from the last flop of each.
  assign scan_out = 8'd0;

endmodule
