// Sweep of both histogram copies: commands, marginal build and per-segment sums
module dsc_sweep
  import dsc_pkg::*;
#(
  parameter int SWEEP_WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // sequencer
  input  logic             start_clear,
  input  logic             start_read,
  input  logic             start_read_clear,
  output logic             sweep_done,
  input  logic [7:1][6:0]  work_boundary,

  // commands to both lane feeds
  output logic             cmd_valid,
  output logic [1:0]       cmd_op,
  output logic [8:0]       cmd_addr,
  output logic [3:0]       cmd_bank_mask,

  // merged bins of the four macro columns
  input  logic [3:0][16:0] bin_lo,
  input  logic [3:0][16:0] bin_hi,

  // marginal write port
  output logic             marginal_write,
  output logic [5:0]       marginal_index,
  output logic [22:0]      marginal_value,

  // statistics of the segment that has just ended
  output logic             segment_store,
  output logic [2:0]       segment_index,
  output logic [29:0]      segment_count,
  output logic [35:0]      segment_sum,
  output logic [40:0]      segment_square
);

  // At width 4 each word is read as two halves, banks 0 and 1 first.
  localparam int STEP_BITS = (SWEEP_WIDTH == 4) ? 10 : 9;
  localparam int HALF_BITS = STEP_BITS - 9;
  localparam int POSITION_BITS = STEP_BITS - 6;
  localparam logic [STEP_BITS-1:0] STEP_LAST = '1;
  localparam logic [8:0] CLEAR_LAST = '1;

  // Commands leave the command register at edge x and their merged bins are in the column merge
  // registers after edge x + 1 + SWEEP_DATA_LATENCY.
  localparam int RETURN_DELAY = 1 + SWEEP_DATA_LATENCY;

  // address generator
  logic                 issuing;
  logic [1:0]           issue_op;
  logic [STEP_BITS-1:0] issue_step;
  logic                 issue_end;
  logic                 return_read_clear;
  logic [RETURN_DELAY:0] return_valid;

  // stage 1: bins at the die centre
  logic                 bins_clk;
  logic [SWEEP_WIDTH-1:0][16:0] word_bins;
  logic [SWEEP_WIDTH-1:0][16:0] word_bins_in;
  logic                 bins_valid;
  logic [STEP_BITS-1:0] bins_step;
  logic [STEP_BITS-1:0] data_step;

  // stage 2: weighted sums of the word
  logic                 sums_clk;
  logic [19:0]          count_sum;
  logic [21:0]          first_moment;
  logic [24:0]          second_moment;
  logic signed [6:0]    offset;
  logic [11:0]          offset_square;
  logic [5:0]           sums_level;
  logic [2:0]           sums_segment;
  logic                 sums_valid;
  logic                 sums_level_first;
  logic                 sums_level_last;
  logic                 sums_segment_first;
  logic                 sums_sweep_first;
  logic                 sums_sweep_last;
  logic [5:0]           bins_level;
  logic [POSITION_BITS-1:0] bins_position;
  logic [5:0]           bins_test;
  logic [2:0]           bins_segment;
  logic                 bins_segment_first;
  logic signed [6:0]    bins_offset;
  logic [11:0]          offset_product;
  logic [19:0]          count_total;
  logic [21:0]          first_total;
  logic [24:0]          second_total;

  // stage 3: products
  logic                 products_clk;
  logic signed [27:0]   offset_count;
  logic signed [29:0]   offset_first;
  logic [31:0]          square_count;
  logic [19:0]          products_count;
  logic [21:0]          products_first;
  logic [24:0]          products_second;
  logic [2:0]           products_segment;
  logic                 products_valid;
  logic                 products_segment_first;
  logic                 products_sweep_first;
  logic                 products_sweep_last;
  logic                 marginal_clk;
  logic [22:0]          level_sum;
  logic [22:0]          level_sum_next;

  // stage 4: contributions of the word
  logic                 terms_clk;
  logic [19:0]          term_count;
  logic signed [28:0]   term_sum;
  logic [32:0]          term_square;
  logic signed [32:0]   square_terms;
  logic [2:0]           terms_segment;
  logic                 terms_valid;
  logic                 terms_segment_first;
  logic                 terms_sweep_last;

  // stage 5: running sums of the segment
  logic                 running_clk;

  // address generator
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (start_clear | start_read | start_read_clear) begin
      issuing <= 1'b1;
    end else if (issue_end) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_clear) begin
      issue_op <= CMD_CLEAR;
    end else if (start_read) begin
      issue_op <= CMD_READ;
    end else if (start_read_clear) begin
      issue_op <= CMD_READ_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    if (start_clear | start_read | start_read_clear) begin
      issue_step <= '0;
    end else if (issuing) begin
      issue_step <= issue_step + 1'b1;
    end
  end

  // The initial clear writes whole words, so it takes 512 steps at either width.
  assign issue_end = (issue_op == CMD_CLEAR) ? (issue_step[8:0] == CLEAR_LAST) : (issue_step == STEP_LAST);

  // command register
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op <= issue_op;
    if ((SWEEP_WIDTH == 4) & (issue_op != CMD_CLEAR)) begin
      cmd_addr <= issue_step[STEP_BITS-1:HALF_BITS];
      cmd_bank_mask <= issue_step[0] ? 4'b1100 : 4'b0011;
    end else begin
      cmd_addr <= issue_step[8:0];
      cmd_bank_mask <= 4'b1111;
    end
  end

  // read commands in flight towards the merge registers
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_DELAY-1:0], issuing & (issue_op != CMD_CLEAR)};
    end
  end

  always_ff @(posedge clk) begin
    if (start_read | start_read_clear) begin
      return_read_clear <= start_read_clear;
    end
  end

  // The returning words come in the order they were read, so a second counter names them.
  always_ff @(posedge clk) begin
    if (start_read | start_read_clear) begin
      data_step <= '0;
    end else if (return_valid[RETURN_DELAY]) begin
      data_step <= data_step + 1'b1;
    end
  end

  // bins of this step in test-level order
  if (SWEEP_WIDTH == 4) begin : g_half
    for (genvar column = 0; column < 2; column++) begin : g_column
      assign word_bins_in[2*column] = data_step[0] ? bin_lo[column+2] : bin_lo[column];
      assign word_bins_in[2*column+1] = data_step[0] ? bin_hi[column+2] : bin_hi[column];
    end
  end else begin : g_whole
    for (genvar column = 0; column < 4; column++) begin : g_column
      assign word_bins_in[2*column] = bin_lo[column];
      assign word_bins_in[2*column+1] = bin_hi[column];
    end
  end

  // stage 1
  dsc_clock_gate u_gate_bins (
    .clk       (clk),
    .enable    (return_valid[RETURN_DELAY]),
    .scan_en   (scan_en),
    .clk_gated (bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    word_bins <= word_bins_in;
    bins_step <= data_step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bins_valid <= 1'b0;
    end else begin
      bins_valid <= return_valid[RETURN_DELAY];
    end
  end

  // word position: level, residual of the first bin, segment
  assign bins_level = bins_step[STEP_BITS-1:POSITION_BITS];
  assign bins_position = bins_step[POSITION_BITS-1:0];
  assign bins_test = {bins_position, {(6-POSITION_BITS){1'b0}}};
  assign bins_offset = $signed({1'b0, bins_test}) - $signed({1'b0, bins_level});

  always_comb begin
    bins_segment = 3'd0;
    bins_segment_first = bins_level == 6'd0;
    for (int boundary = 1; boundary < 8; boundary++) begin
      if (work_boundary[boundary] <= {1'b0, bins_level}) begin
        bins_segment = bins_segment + 3'd1;
      end
      if (work_boundary[boundary] == {1'b0, bins_level}) begin
        bins_segment_first = 1'b1;
      end
    end
  end

  // stage 2
  dsc_clock_gate u_gate_sums (
    .clk       (clk),
    .enable    (bins_valid),
    .scan_en   (scan_en),
    .clk_gated (sums_clk)
  );

  always_comb begin
    count_total = '0;
    first_total = '0;
    second_total = '0;
    for (int bin = 0; bin < SWEEP_WIDTH; bin++) begin
      count_total = count_total + 20'(word_bins[bin]);
      first_total = first_total + 22'(word_bins[bin]) * 22'(bin);
      second_total = second_total + 25'(word_bins[bin]) * 25'(bin * bin);
    end
  end

  assign offset_product = 12'(bins_offset * bins_offset);

  always_ff @(posedge sums_clk) begin
    count_sum <= count_total;
    first_moment <= first_total;
    second_moment <= second_total;
    offset <= bins_offset;
    offset_square <= offset_product;
    sums_level <= bins_level;
    sums_segment <= bins_segment;
    sums_level_first <= bins_position == '0;
    sums_level_last <= bins_position == '1;
    sums_segment_first <= bins_segment_first & (bins_position == '0);
    sums_sweep_first <= bins_step == '0;
    sums_sweep_last <= bins_step == STEP_LAST;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= bins_valid;
    end
  end

  // stage 3
  dsc_clock_gate u_gate_products (
    .clk       (clk),
    .enable    (sums_valid & return_read_clear),
    .scan_en   (scan_en),
    .clk_gated (products_clk)
  );

  always_ff @(posedge products_clk) begin
    offset_count <= offset * $signed({1'b0, count_sum});
    offset_first <= offset * $signed({1'b0, first_moment});
    square_count <= offset_square * count_sum;
    products_count <= count_sum;
    products_first <= first_moment;
    products_second <= second_moment;
    products_segment <= sums_segment;
    products_segment_first <= sums_segment_first;
    products_sweep_first <= sums_sweep_first;
    products_sweep_last <= sums_sweep_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      products_valid <= 1'b0;
    end else begin
      products_valid <= sums_valid & return_read_clear;
    end
  end

  // marginal build in sweep A
  dsc_clock_gate u_gate_marginal (
    .clk       (clk),
    .enable    (sums_valid & ~return_read_clear),
    .scan_en   (scan_en),
    .clk_gated (marginal_clk)
  );

  assign level_sum_next = (sums_level_first ? 23'd0 : level_sum) + 23'(count_sum);

  // The write value has its own register, so that the 64 entries do not load the sum's loop.
  always_ff @(posedge marginal_clk) begin
    level_sum <= level_sum_next;
    marginal_value <= level_sum_next;
    marginal_index <= sums_level;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marginal_write <= 1'b0;
    end else begin
      marginal_write <= sums_valid & ~return_read_clear & sums_level_last;
    end
  end

  // stage 4
  dsc_clock_gate u_gate_terms (
    .clk       (clk),
    .enable    (products_valid),
    .scan_en   (scan_en),
    .clk_gated (terms_clk)
  );

  assign square_terms = $signed({1'b0, square_count}) + (33'(offset_first) <<< 1) + $signed({8'd0, products_second});

  always_ff @(posedge terms_clk) begin
    term_count <= products_count;
    term_sum <= 29'(offset_count) + $signed({7'd0, products_first});
    term_square <= square_terms;
    terms_segment <= products_segment;
    terms_segment_first <= products_segment_first;
    terms_sweep_last <= products_sweep_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= products_valid;
    end
  end

  // stage 5
  dsc_clock_gate u_gate_running (
    .clk       (clk),
    .enable    (terms_valid),
    .scan_en   (scan_en),
    .clk_gated (running_clk)
  );

  always_ff @(posedge running_clk) begin
    if (terms_segment_first) begin
      segment_count <= 30'(term_count);
      segment_sum <= 36'(term_sum);
      segment_square <= 41'(term_square);
      segment_index <= terms_segment;
    end else begin
      segment_count <= segment_count + 30'(term_count);
      segment_sum <= segment_sum + 36'(term_sum);
      segment_square <= segment_square + 41'(term_square);
    end
  end

  // The running sums hold a whole segment in the cycle before the next segment's first word is
  // added, and in the cycle after the last word of the sweep. Sweep A ends once the last marginal
  // entry is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_store <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      segment_store <= (products_valid & products_segment_first & ~products_sweep_first)
                     | (terms_valid & terms_sweep_last);
      sweep_done <= (marginal_write & (marginal_index == 6'd63)) | (terms_valid & terms_sweep_last);
    end
  end

endmodule
