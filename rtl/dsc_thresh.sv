// Thresholding engine and frame sequencer.
// After a pass-1 eof we drain the update pipelines, sweep the histogram into the marginal, split
// the reference levels by iterative thresholding, then sweep again to collect each segment's count
// and residual sums while the banks are cleared. The shared divider and square root turn those
// sums into thresholds, and the finished set becomes pending, to be made active by the next
// pass-2 sof.
module dsc_thresh
  import dsc_pkg::*;
#(
  parameter int SWEEP_WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // input stage
  input  logic             p1_eof_accepted,
  input  logic             frame_invalid,
  output logic             clear_done,
  output logic             turnaround_done,
  input  logic             p2_valid,
  input  logic             p2_sof,
  input  logic             p2_eof,

  // configuration
  input  logic [7:0]       cfg_k,
  input  logic [3:0]       cfg_max_segments,
  input  logic [3:0]       cfg_max_iterations,
  input  logic [29:0]      cfg_min_count,
  output logic             ev_unclassified,
  input  logic             reg_read,
  input  logic [7:0]       reg_read_index,
  output logic [31:0]      thresh_read_data,

  // sweep unit
  output logic             sweep_clear,
  output logic             sweep_read,
  output logic             sweep_read_clear,
  input  logic             sweep_done,
  output logic [7:1][6:0]  work_boundary,
  input  logic             marginal_write,
  input  logic [5:0]       marginal_index,
  input  logic [22:0]      marginal_value,
  input  logic             segment_store,
  input  logic [2:0]       segment_index,
  input  logic [29:0]      segment_count,
  input  logic [35:0]      segment_sum,
  input  logic [40:0]      segment_square,

  // marginal read port
  output logic [3:0]       marginal_row,
  input  logic [3:0][22:0] marginal_entries,

  // classifiers
  output logic [7:1][6:0]  active_boundary,
  output logic [7:0][8:0]  active_lower,
  output logic [7:0][8:0]  active_upper,
  output logic             cls_enable
);

  // Worst case of the turnaround at an iteration limit I, with every split running to the limit
  // and eight segments: 539 cycles up to the end of sweep A (1,051 at width 4), at most 10 + 200 I
  // of segmentation, 524 of sweep B (1,036) and 401 of thresholds. An iteration at level L takes
  // G + 4 + 20 x 2^(L-1) cycles, where G <= 16 is the group count of its first split. The clamps of
  // 11 and 6 therefore give at most 3,674 and 3,698 cycles.
  localparam logic [3:0] ITERATION_CLAMP = (SWEEP_WIDTH == 4) ? 4'(ITERATION_CLAMP_W4) : 4'(ITERATION_CLAMP_W8);

  // dsc_input clears its busy flag two edges after it sees clear_done, so the pulse is registered
  // at R + 528 for the first pass-1 beat to be taken at R + 530.
  localparam logic [11:0] CLEAR_PULSE_COUNT = 12'(CLEAR_WINDOW - 4);
  localparam logic [11:0] CLEAR_END_COUNT = 12'(CLEAR_WINDOW - 3);
  localparam logic [11:0] DRAIN_END_COUNT = 12'd15;

  localparam logic [4:0] MEAN_BITS = 5'd10;
  localparam logic [4:0] SQUARE_BITS = 5'd20;
  localparam logic [4:0] SPLIT_BITS = 5'd8;

  localparam logic [6:0] BOUNDARY_NONE = 7'd64;
  localparam logic [8:0] LOWER_NEVER = 9'h100;
  localparam logic [8:0] UPPER_NEVER = 9'h0FF;

  // sequencer states
  localparam logic [4:0] S_CLEAR = 5'd0;
  localparam logic [4:0] S_IDLE = 5'd1;
  localparam logic [4:0] S_DRAIN = 5'd2;
  localparam logic [4:0] S_SWEEP_A = 5'd3;
  localparam logic [4:0] S_LEVEL = 5'd4;
  localparam logic [4:0] S_ITERATE = 5'd5;
  localparam logic [4:0] S_WAIT = 5'd6;
  localparam logic [4:0] S_LOW = 5'd7;
  localparam logic [4:0] S_HIGH = 5'd8;
  localparam logic [4:0] S_TAKE = 5'd9;
  localparam logic [4:0] S_SWEEP_B = 5'd10;
  localparam logic [4:0] S_LOAD = 5'd11;
  localparam logic [4:0] S_MEAN = 5'd12;
  localparam logic [4:0] S_SQUARE = 5'd13;
  localparam logic [4:0] S_VARIANCE = 5'd14;
  localparam logic [4:0] S_ROOT = 5'd15;
  localparam logic [4:0] S_SPREAD = 5'd16;
  localparam logic [4:0] S_WRITE = 5'd17;
  localparam logic [4:0] S_DONE = 5'd18;

  // divider uses
  localparam logic [1:0] DIVIDE_SPLIT = 2'd0;
  localparam logic [1:0] DIVIDE_MEAN = 2'd1;
  localparam logic [1:0] DIVIDE_SQUARE = 2'd2;

  // sequencer
  logic [4:0]  state;
  logic [11:0] cycle_count;
  logic        frame_valid;
  logic        eof_seen;

  // shadow copies of the configuration
  logic        shadow_clk;
  logic [7:0]  k_factor;
  logic [3:0]  max_segments;
  logic [3:0]  iteration_limit;
  logic [29:0] min_count;
  logic [3:0]  max_segments_clamped;
  logic [3:0]  iteration_limit_clamped;

  // occupied levels of the marginal, seen as it is written
  logic        occupied_any;
  logic [5:0]  occupied_first;
  logic [5:0]  occupied_last;

  // segmentation: candidates of the level being split
  logic [1:0]       level;
  logic [3:0]       iteration;
  logic [2:0]       candidate_count;
  logic [3:0][5:0]  range_low;
  logic [3:0][5:0]  range_high;
  logic [3:0][5:0]  split_threshold;
  logic [3:0]       split_active;
  logic [3:0]       split_accept;
  logic [3:0]       split_ready;
  logic [3:0]       segment_total;

  // occupancy of each side of splits 0 and 1, for the candidates of the next level
  logic [1:0]       low_any;
  logic [1:0][5:0]  low_first;
  logic [1:0][5:0]  low_last;
  logic [1:0]       high_any;
  logic [1:0][5:0]  high_first;
  logic [1:0][5:0]  high_last;

  // candidates of the next level
  logic [2:0]       next_count;
  logic [3:0][5:0]  next_low;
  logic [3:0][5:0]  next_high;
  logic [3:0]       next_any;
  logic [3:0][5:0]  next_first;
  logic [3:0][5:0]  next_last;

  // divider schedule
  logic [1:0]  divide_split;
  logic [1:0]  take_index;
  logic [7:0]  quotient_low;
  logic        low_fits;
  logic        low_empty;
  logic        high_fits;
  logic        high_empty;

  // split update
  logic [8:0]  mean_sum;
  logic [5:0]  threshold_raw;
  logic [5:0]  threshold_new;
  logic [5:0]  range_top;
  logic        split_empty;
  logic        split_converged;
  logic        split_last;
  logic        split_ends;
  logic [3:0]  active_after;
  logic        later_found;
  logic [1:0]  later_split;
  logic        first_found;
  logic [1:0]  first_split;
  logic        take_now;
  logic [6:0]  cut;

  // scan pipeline
  logic        scan_clk;
  logic        issue_valid;
  logic [1:0]  issue_split;
  logic [3:0]  issue_group;
  logic        issue_first;
  logic        issue_last;
  logic [5:0]  issue_range_low;
  logic [5:0]  issue_range_high;
  logic [5:0]  issue_threshold;
  logic        scan_more;
  logic [1:0]  scan_next_split;

  logic        entries_valid;
  logic [1:0]  entries_split;
  logic [3:0]  entries_group;
  logic        entries_first;
  logic        entries_last;
  logic [3:0][22:0] entries;
  logic [3:0]  entries_low;
  logic [3:0]  entries_high;

  logic        sums_valid;
  logic [1:0]  sums_split;
  logic [3:0]  sums_group;
  logic        sums_first;
  logic        sums_last;
  logic [24:0] sums_count_low;
  logic [24:0] sums_count_high;
  logic [25:0] sums_weight_low;
  logic [25:0] sums_weight_high;
  logic [3:0]  sums_occupied_low;
  logic [3:0]  sums_occupied_high;

  logic        levels_valid;
  logic [1:0]  levels_split;
  logic        levels_first;
  logic        levels_last;
  logic [24:0] levels_count_low;
  logic [24:0] levels_count_high;
  logic [30:0] levels_sum_low;
  logic [30:0] levels_sum_high;
  logic        levels_any_low;
  logic        levels_any_high;
  logic [5:0]  levels_first_low;
  logic [5:0]  levels_first_high;
  logic [5:0]  levels_last_low;
  logic [5:0]  levels_last_high;

  logic [28:0] count_low;
  logic [28:0] count_high;
  logic [34:0] sum_low;
  logic [34:0] sum_high;
  logic        any_low;
  logic        any_high;
  logic [5:0]  first_low;
  logic [5:0]  first_high;
  logic [5:0]  last_low;
  logic [5:0]  last_high;
  logic [28:0] count_low_next;
  logic [28:0] count_high_next;
  logic [34:0] sum_low_next;
  logic [34:0] sum_high_next;
  logic        any_low_next;
  logic        any_high_next;
  logic [5:0]  first_low_next;
  logic [5:0]  first_high_next;
  logic [5:0]  last_low_next;
  logic [5:0]  last_high_next;
  logic        scan_store;

  // slots: split sides during segmentation, segment sums in sweep B, results after
  logic [7:0][29:0] slot_count;
  logic [7:0][35:0] slot_sum;
  logic [7:0][40:0] slot_square;
  logic [2:0]  read_index;
  logic [29:0] read_count;
  logic [35:0] read_sum;
  logic [40:0] read_square;
  logic [34:0] read_magnitude;
  logic [38:0] result_word;
  logic        result_write;

  // shared divider and square root
  logic        divide_start;
  logic [1:0]  divide_use;
  logic [48:0] dividend;
  logic [4:0]  quotient_bits;
  logic [19:0] quotient;
  logic        remainder_nonzero;
  logic        divide_done;
  logic        root_start;
  logic [19:0] variance;
  logic [9:0]  root;
  logic        root_done;

  // threshold step
  logic [2:0]         threshold_segment;
  logic               segment_empty;
  logic               mean_negative;
  logic signed [10:0] mean;
  logic [10:0]        mean_magnitude;
  logic [19:0]        mean_square;
  logic [19:0]        square_mean;
  logic [17:0]        spread;
  logic signed [19:0] reach_low;
  logic signed [19:0] reach_high;
  logic signed [13:0] lower_raw;
  logic signed [13:0] upper_raw;
  logic [8:0]         lower;
  logic [8:0]         upper;

  // latest set, the one that pending and the registers refer to
  logic               latest_clk;
  logic               complete;
  logic [7:1][6:0]    latest_boundary;
  logic [7:0][8:0]    latest_lower;
  logic [7:0][8:0]    latest_upper;
  logic [7:0][10:0]   latest_mean;
  logic [7:0][9:0]    latest_sigma;
  logic [3:0]         latest_count;

  // active set
  logic               active_clk;
  logic               activate;
  logic [7:1][6:0]    held_boundary;
  logic [7:0][8:0]    held_lower;
  logic [7:0][8:0]    held_upper;
  logic               pending;
  logic               active_valid;
  logic               classified_open;

  // counters
  logic [15:0] frame_count;
  logic [11:0] turnaround_length;

  // register read
  logic [31:0] read_value;
  logic [2:0]  read_segment;

  // masked sums of the four entries of a group
  function automatic logic [24:0] group_count(input logic [3:0][22:0] values, input logic [3:0] mask);
    group_count = 25'd0;
    for (int column = 0; column < 4; column++) begin
      if (mask[column]) begin
        group_count = group_count + 25'(values[column]);
      end
    end
  endfunction

  function automatic logic [25:0] group_weight(input logic [3:0][22:0] values, input logic [3:0] mask);
    group_weight = 26'd0;
    for (int column = 1; column < 4; column++) begin
      if (mask[column]) begin
        group_weight = group_weight + 26'(values[column]) * 26'(column);
      end
    end
  endfunction

  function automatic logic [1:0] lowest_set(input logic [3:0] bits);
    lowest_set = 2'd0;
    for (int column = 3; column >= 0; column--) begin
      if (bits[column]) begin
        lowest_set = 2'(column);
      end
    end
  endfunction

  function automatic logic [1:0] highest_set(input logic [3:0] bits);
    highest_set = 2'd0;
    for (int column = 0; column < 4; column++) begin
      if (bits[column]) begin
        highest_set = 2'(column);
      end
    end
  endfunction

  // sequencer
  assign eof_seen = (state == S_IDLE) & p1_eof_accepted;
  assign complete = state == S_DONE;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 12'd0;
    end else if (eof_seen) begin
      cycle_count <= 12'd2;
    end else if (state != S_IDLE) begin
      cycle_count <= cycle_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
    end else if (eof_seen) begin
      frame_valid <= ~frame_invalid;
    end
  end

  // shadow copies at the pass-1 eof
  dsc_clock_gate u_gate_shadow (
    .clk       (clk),
    .enable    (eof_seen),
    .scan_en   (scan_en),
    .clk_gated (shadow_clk)
  );

  assign max_segments_clamped = (cfg_max_segments == 4'd0) ? 4'd1 : (cfg_max_segments > 4'd8) ? 4'd8 : cfg_max_segments;
  assign iteration_limit_clamped = (cfg_max_iterations == 4'd0) ? 4'd1 : (cfg_max_iterations > ITERATION_CLAMP) ? ITERATION_CLAMP : cfg_max_iterations;

  always_ff @(posedge shadow_clk) begin
    k_factor <= cfg_k;
    max_segments <= max_segments_clamped;
    iteration_limit <= iteration_limit_clamped;
    min_count <= (cfg_min_count == 30'd0) ? 30'd1 : cfg_min_count;
  end

  // split update, decided when the high side's quotient is ready
  assign mean_sum = {1'b0, quotient_low} + {1'b0, quotient[7:0]};
  assign threshold_raw = 6'(mean_sum >> 3);
  assign range_top = range_high[divide_split] - 6'd1;

  always_comb begin
    if (threshold_raw < range_low[divide_split]) begin
      threshold_new = range_low[divide_split];
    end else if (threshold_raw > range_top) begin
      threshold_new = range_top;
    end else begin
      threshold_new = threshold_raw;
    end
  end

  assign split_empty = low_empty | high_empty;
  assign split_converged = threshold_new == split_threshold[divide_split];
  assign split_last = iteration == iteration_limit - 4'd1;
  assign split_ends = split_empty | split_converged | split_last;

  always_comb begin
    active_after = split_active;
    active_after[divide_split] = ~split_ends;
  end

  // the next active split after the one being divided, and the first of an iteration
  always_comb begin
    later_found = 1'b0;
    later_split = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (split_active[index] & (2'(index) > divide_split)) begin
        later_found = 1'b1;
        later_split = 2'(index);
      end
    end
  end

  always_comb begin
    first_found = 1'b0;
    first_split = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (split_active[index]) begin
        first_found = 1'b1;
        first_split = 2'(index);
      end
    end
  end

  // taking accepted splits in order, while segments are left
  assign take_now = split_accept[take_index] & (segment_total < max_segments);
  assign cut = {1'b0, split_threshold[take_index]} + 7'd1;

  // sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_CLEAR;
    end else begin
      case (state)
        S_CLEAR: begin
          if (cycle_count == CLEAR_END_COUNT) begin
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (p1_eof_accepted) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (cycle_count == DRAIN_END_COUNT) begin
            state <= S_SWEEP_A;
          end
        end
        S_SWEEP_A: begin
          if (sweep_done) begin
            state <= S_LEVEL;
          end
        end
        S_LEVEL: begin
          if ((segment_total >= max_segments) | (next_count == 3'd0)) begin
            state <= S_SWEEP_B;
          end else begin
            state <= S_ITERATE;
          end
        end
        S_ITERATE: begin
          if (first_found) begin
            state <= S_WAIT;
          end else begin
            state <= S_TAKE;
          end
        end
        S_WAIT: begin
          if (split_ready[divide_split]) begin
            state <= S_LOW;
          end
        end
        S_LOW: begin
          if (divide_done) begin
            state <= S_HIGH;
          end
        end
        S_HIGH: begin
          if (divide_done) begin
            if (later_found) begin
              state <= split_ready[later_split] ? S_LOW : S_WAIT;
            end else if (|active_after) begin
              state <= S_ITERATE;
            end else begin
              state <= S_TAKE;
            end
          end
        end
        S_TAKE: begin
          if (take_index == 2'(candidate_count - 3'd1)) begin
            state <= (level == 2'd3) ? S_SWEEP_B : S_LEVEL;
          end
        end
        S_SWEEP_B: begin
          if (sweep_done) begin
            state <= S_LOAD;
          end
        end
        S_LOAD: begin
          state <= (read_count == 30'd0) ? S_WRITE : S_MEAN;
        end
        S_MEAN: begin
          if (divide_done) begin
            state <= S_SQUARE;
          end
        end
        S_SQUARE: begin
          if (divide_done) begin
            state <= S_VARIANCE;
          end
        end
        S_VARIANCE: begin
          state <= S_ROOT;
        end
        S_ROOT: begin
          if (root_done) begin
            state <= S_SPREAD;
          end
        end
        S_SPREAD: begin
          state <= S_WRITE;
        end
        S_WRITE: begin
          if ({1'b0, threshold_segment} == segment_total - 4'd1) begin
            state <= S_DONE;
          end else begin
            state <= S_LOAD;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // pulses to the sweep unit and the input stage
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_clear <= 1'b0;
      sweep_read <= 1'b0;
      sweep_read_clear <= 1'b0;
      clear_done <= 1'b0;
      turnaround_done <= 1'b0;
    end else begin
      sweep_clear <= (state == S_CLEAR) & (cycle_count == 12'd0);
      sweep_read <= (state == S_DRAIN) & (cycle_count == DRAIN_END_COUNT);
      sweep_read_clear <= ((state == S_LEVEL) & ((segment_total >= max_segments) | (next_count == 3'd0)))
                        | ((state == S_TAKE) & (take_index == 2'(candidate_count - 3'd1)) & (level == 2'd3));
      clear_done <= (state == S_CLEAR) & (cycle_count == CLEAR_PULSE_COUNT);
      turnaround_done <= (state == S_WRITE) & ({1'b0, threshold_segment} == segment_total - 4'd1);
    end
  end

  // occupied range of the marginal
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied_any <= 1'b0;
    end else if (sweep_read) begin
      occupied_any <= 1'b0;
    end else if (marginal_write & (marginal_value != 23'd0)) begin
      occupied_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (marginal_write & (marginal_value != 23'd0)) begin
      if (~occupied_any) begin
        occupied_first <= marginal_index;
      end
      occupied_last <= marginal_index;
    end
  end

  // level and iteration counts
  always_ff @(posedge clk) begin
    if ((state == S_SWEEP_A) & sweep_done) begin
      level <= 2'd1;
    end else if ((state == S_TAKE) & (take_index == 2'(candidate_count - 3'd1))) begin
      level <= level + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_LEVEL) begin
      iteration <= 4'd0;
    end else if ((state == S_HIGH) & divide_done & ~later_found) begin
      iteration <= iteration + 4'd1;
    end
  end

  // candidates of a level, loaded from the list that the level before built
  always_ff @(posedge clk) begin
    if (rst) begin
      split_active <= 4'd0;
      split_accept <= 4'd0;
    end else if (state == S_LEVEL) begin
      for (int index = 0; index < 4; index++) begin
        split_active[index] <= (3'(index) < next_count) & next_any[index] & (next_first[index] != next_last[index]);
      end
      split_accept <= 4'd0;
    end else if ((state == S_HIGH) & divide_done) begin
      split_active[divide_split] <= ~split_ends;
      split_accept[divide_split] <= ~split_empty & split_ends & low_fits & high_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_LEVEL) begin
      candidate_count <= next_count;
      range_low <= next_low;
      range_high <= next_high;
      for (int index = 0; index < 4; index++) begin
        split_threshold[index] <= 6'(({1'b0, next_first[index]} + {1'b0, next_last[index]}) >> 1);
      end
    end else if ((state == S_HIGH) & divide_done & ~split_ends) begin
      split_threshold[divide_split] <= threshold_new;
    end
  end

  // next-level list: the whole range after sweep A, then the halves of each taken split
  always_ff @(posedge clk) begin
    if ((state == S_SWEEP_A) & sweep_done) begin
      next_count <= 3'd1;
      next_low[0] <= 6'd0;
      next_high[0] <= 6'd63;
      next_any[0] <= occupied_any;
      next_first[0] <= occupied_first;
      next_last[0] <= occupied_last;
    end else if (state == S_LEVEL) begin
      next_count <= 3'd0;
    end else if ((state == S_TAKE) & take_now & (level != 2'd3)) begin
      next_count <= next_count + 3'd2;
      next_low[next_count[1:0]] <= range_low[take_index];
      next_high[next_count[1:0]] <= split_threshold[take_index];
      next_any[next_count[1:0]] <= low_any[take_index[0]];
      next_first[next_count[1:0]] <= low_first[take_index[0]];
      next_last[next_count[1:0]] <= low_last[take_index[0]];
      next_low[next_count[1:0] + 2'd1] <= cut[5:0];
      next_high[next_count[1:0] + 2'd1] <= range_high[take_index];
      next_any[next_count[1:0] + 2'd1] <= high_any[take_index[0]];
      next_first[next_count[1:0] + 2'd1] <= high_first[take_index[0]];
      next_last[next_count[1:0] + 2'd1] <= high_last[take_index[0]];
    end
  end

  // segments and their boundaries, kept in order as cuts are taken
  always_ff @(posedge clk) begin
    if ((state == S_SWEEP_A) & sweep_done) begin
      segment_total <= 4'd1;
      work_boundary <= {7{BOUNDARY_NONE}};
    end else if ((state == S_TAKE) & take_now) begin
      segment_total <= segment_total + 4'd1;
      for (int index = 1; index < 8; index++) begin
        if (work_boundary[index] < cut) begin
          work_boundary[index] <= work_boundary[index];
        end else if ((index == 1) || (work_boundary[index-1] < cut)) begin
          work_boundary[index] <= cut;
        end else begin
          work_boundary[index] <= work_boundary[index-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_LEVEL) begin
      take_index <= 2'd0;
    end else if (state == S_TAKE) begin
      take_index <= take_index + 2'd1;
    end
  end

  // divider schedule of the splits
  always_ff @(posedge clk) begin
    if (state == S_ITERATE) begin
      divide_split <= first_split;
    end else if ((state == S_HIGH) & divide_done & later_found) begin
      divide_split <= later_split;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_LOW) & divide_done) begin
      quotient_low <= quotient[7:0];
    end
  end

  // Each side's count is checked against the minimum while the divider loads it.
  always_ff @(posedge clk) begin
    if (divide_start & (divide_use == DIVIDE_SPLIT)) begin
      if (read_index[0]) begin
        high_fits <= read_count >= min_count;
        high_empty <= read_count == 30'd0;
      end else begin
        low_fits <= read_count >= min_count;
        low_empty <= read_count == 30'd0;
      end
    end
  end

  // scan issue: the groups of four levels of each active split, one per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (state == S_ITERATE) begin
      issue_valid <= first_found;
    end else if (issue_valid & issue_last & ~scan_more) begin
      issue_valid <= 1'b0;
    end
  end

  always_comb begin
    scan_more = 1'b0;
    scan_next_split = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (split_active[index] & (2'(index) > issue_split)) begin
        scan_more = 1'b1;
        scan_next_split = 2'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_ITERATE) begin
      issue_split <= first_split;
      issue_group <= range_low[first_split][5:2];
      issue_first <= 1'b1;
    end else if (issue_valid) begin
      if (~issue_last) begin
        issue_group <= issue_group + 4'd1;
        issue_first <= 1'b0;
      end else begin
        issue_split <= scan_next_split;
        issue_group <= range_low[scan_next_split][5:2];
        issue_first <= 1'b1;
      end
    end
  end

  assign issue_range_low = range_low[issue_split];
  assign issue_range_high = range_high[issue_split];
  assign issue_threshold = split_threshold[issue_split];
  assign issue_last = issue_group == issue_range_high[5:2];
  assign marginal_row = issue_group;

  dsc_clock_gate u_gate_scan (
    .clk       (clk),
    .enable    (issue_valid | entries_valid | sums_valid | levels_valid),
    .scan_en   (scan_en),
    .clk_gated (scan_clk)
  );

  // scan stage 1: entries and the sides they belong to
  always_ff @(posedge clk) begin
    if (rst) begin
      entries_valid <= 1'b0;
      sums_valid <= 1'b0;
      levels_valid <= 1'b0;
    end else begin
      entries_valid <= issue_valid;
      sums_valid <= entries_valid;
      levels_valid <= sums_valid;
    end
  end

  always_ff @(posedge scan_clk) begin
    entries_split <= issue_split;
    entries_group <= issue_group;
    entries_first <= issue_first;
    entries_last <= issue_last;
    entries <= marginal_entries;
    for (int column = 0; column < 4; column++) begin
      entries_low[column] <= ({issue_group, 2'(column)} >= issue_range_low) & ({issue_group, 2'(column)} <= issue_threshold);
      entries_high[column] <= ({issue_group, 2'(column)} > issue_threshold) & ({issue_group, 2'(column)} <= issue_range_high);
    end
  end

  // scan stage 2: counts and level-weighted sums within the group
  always_ff @(posedge scan_clk) begin
    sums_split <= entries_split;
    sums_group <= entries_group;
    sums_first <= entries_first;
    sums_last <= entries_last;
    sums_count_low <= group_count(entries, entries_low);
    sums_count_high <= group_count(entries, entries_high);
    sums_weight_low <= group_weight(entries, entries_low);
    sums_weight_high <= group_weight(entries, entries_high);
    for (int column = 0; column < 4; column++) begin
      sums_occupied_low[column] <= entries_low[column] & (entries[column] != 23'd0);
      sums_occupied_high[column] <= entries_high[column] & (entries[column] != 23'd0);
    end
  end

  // scan stage 3: sums of level x count, and the occupied levels of each side
  always_ff @(posedge scan_clk) begin
    levels_split <= sums_split;
    levels_first <= sums_first;
    levels_last <= sums_last;
    levels_count_low <= sums_count_low;
    levels_count_high <= sums_count_high;
    levels_sum_low <= 31'({sums_group, 2'b00} * sums_count_low) + 31'(sums_weight_low);
    levels_sum_high <= 31'({sums_group, 2'b00} * sums_count_high) + 31'(sums_weight_high);
    levels_any_low <= |sums_occupied_low;
    levels_any_high <= |sums_occupied_high;
    levels_first_low <= {sums_group, lowest_set(sums_occupied_low)};
    levels_first_high <= {sums_group, lowest_set(sums_occupied_high)};
    levels_last_low <= {sums_group, highest_set(sums_occupied_low)};
    levels_last_high <= {sums_group, highest_set(sums_occupied_high)};
  end

  // scan stage 4: sums of the split so far
  assign count_low_next = (levels_first ? 29'd0 : count_low) + 29'(levels_count_low);
  assign count_high_next = (levels_first ? 29'd0 : count_high) + 29'(levels_count_high);
  assign sum_low_next = (levels_first ? 35'd0 : sum_low) + 35'(levels_sum_low);
  assign sum_high_next = (levels_first ? 35'd0 : sum_high) + 35'(levels_sum_high);
  assign any_low_next = (~levels_first & any_low) | levels_any_low;
  assign any_high_next = (~levels_first & any_high) | levels_any_high;
  assign first_low_next = (~levels_first & any_low) ? first_low : levels_first_low;
  assign first_high_next = (~levels_first & any_high) ? first_high : levels_first_high;
  assign last_low_next = levels_any_low ? levels_last_low : last_low;
  assign last_high_next = levels_any_high ? levels_last_high : last_high;
  assign scan_store = levels_valid & levels_last;

  always_ff @(posedge scan_clk) begin
    count_low <= count_low_next;
    count_high <= count_high_next;
    sum_low <= sum_low_next;
    sum_high <= sum_high_next;
    any_low <= any_low_next;
    any_high <= any_high_next;
    first_low <= first_low_next;
    first_high <= first_high_next;
    last_low <= last_low_next;
    last_high <= last_high_next;
  end

  always_ff @(posedge clk) begin
    if (scan_store & ~levels_split[1]) begin
      low_any[levels_split[0]] <= any_low_next;
      low_first[levels_split[0]] <= first_low_next;
      low_last[levels_split[0]] <= last_low_next;
      high_any[levels_split[0]] <= any_high_next;
      high_first[levels_split[0]] <= first_high_next;
      high_last[levels_split[0]] <= last_high_next;
    end
  end

  // A split is ready one edge before its sums reach the slots, because the divider loads them
  // one edge after it starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      split_ready <= 4'd0;
    end else if (state == S_ITERATE) begin
      split_ready <= 4'd0;
    end else if (sums_valid & sums_last) begin
      split_ready[sums_split] <= 1'b1;
    end
  end

  // slots
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        sums_clk;
    logic        result_clk;
    logic        sums_write;
    logic        scan_write;
    logic [29:0] count;
    logic [35:0] sum;
    logic [40:0] square;

    assign scan_write = scan_store & (levels_split == 2'(slot / 2));
    assign sums_write = (segment_store & (segment_index == 3'(slot))) | scan_write;

    dsc_clock_gate u_gate_sums (
      .clk       (clk),
      .enable    (sums_write),
      .scan_en   (scan_en),
      .clk_gated (sums_clk)
    );

    dsc_clock_gate u_gate_result (
      .clk       (clk),
      .enable    ((segment_store & (segment_index == 3'(slot))) | (result_write & (threshold_segment == 3'(slot)))),
      .scan_en   (scan_en),
      .clk_gated (result_clk)
    );

    always_ff @(posedge sums_clk) begin
      if (segment_store) begin
        count <= segment_count;
        sum <= segment_sum;
      end else if ((slot % 2) == 1) begin
        count <= 30'(count_high_next);
        sum <= 36'(sum_high_next);
      end else begin
        count <= 30'(count_low_next);
        sum <= 36'(sum_low_next);
      end
    end

    always_ff @(posedge result_clk) begin
      if (segment_store) begin
        square <= segment_square;
      end else begin
        square <= {2'b00, result_word};
      end
    end

    assign slot_count[slot] = count;
    assign slot_sum[slot] = sum;
    assign slot_square[slot] = square;
  end

  assign read_count = slot_count[read_index];
  assign read_sum = slot_sum[read_index];
  assign read_square = slot_square[read_index];
  assign read_magnitude = read_sum[35] ? 35'(-read_sum) : read_sum[34:0];

  // divider operands
  assign dividend = (divide_use == DIVIDE_SQUARE) ? {read_square, 8'd0} : {read_magnitude, 14'd0};

  always_comb begin
    case (divide_use)
      DIVIDE_MEAN: quotient_bits = MEAN_BITS;
      DIVIDE_SQUARE: quotient_bits = SQUARE_BITS;
      default: quotient_bits = SPLIT_BITS;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_start <= 1'b0;
      root_start <= 1'b0;
    end else begin
      divide_start <= ((state == S_WAIT) & split_ready[divide_split])
                    | ((state == S_LOW) & divide_done)
                    | ((state == S_HIGH) & divide_done & later_found & split_ready[later_split])
                    | ((state == S_LOAD) & (read_count != 30'd0))
                    | ((state == S_MEAN) & divide_done);
      root_start <= state == S_VARIANCE;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      S_WAIT: begin
        divide_use <= DIVIDE_SPLIT;
        read_index <= {divide_split, 1'b0};
      end
      S_LOW: begin
        read_index <= {divide_split, 1'b1};
      end
      S_HIGH: begin
        read_index <= {later_split, 1'b0};
      end
      S_SWEEP_B: begin
        read_index <= 3'd0;
      end
      S_LOAD: begin
        divide_use <= DIVIDE_MEAN;
      end
      S_MEAN: begin
        divide_use <= DIVIDE_SQUARE;
      end
      S_WRITE: begin
        read_index <= threshold_segment + 3'd1;
      end
      default: begin
      end
    endcase
  end

  dsc_divider u_divider (
    .clk               (clk),
    .rst               (rst),
    .start             (divide_start),
    .dividend          (dividend),
    .divisor           (read_count),
    .quotient_bits     (quotient_bits),
    .quotient          (quotient),
    .remainder_nonzero (remainder_nonzero),
    .done              (divide_done)
  );

  dsc_sqrt u_sqrt (
    .clk      (clk),
    .rst      (rst),
    .start    (root_start),
    .radicand (variance),
    .root     (root),
    .done     (root_done)
  );

  // threshold step
  always_ff @(posedge clk) begin
    if (state == S_SWEEP_B) begin
      threshold_segment <= 3'd0;
    end else if (state == S_WRITE) begin
      threshold_segment <= threshold_segment + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_LOAD) begin
      segment_empty <= read_count == 30'd0;
      mean_negative <= read_sum[35];
    end
  end

  assign mean_magnitude = {1'b0, quotient[9:0]} + {10'd0, mean_negative & remainder_nonzero};

  always_ff @(posedge clk) begin
    if ((state == S_MEAN) & divide_done) begin
      mean <= mean_negative ? -$signed(mean_magnitude) : $signed(mean_magnitude);
    end
  end

  always_ff @(posedge clk) begin
    mean_square <= 20'(mean * mean);
    if ((state == S_SQUARE) & divide_done) begin
      square_mean <= quotient;
    end
  end

  assign variance = (square_mean > mean_square) ? (square_mean - mean_square) : 20'd0;
  assign spread = k_factor * root;

  always_ff @(posedge clk) begin
    if (state == S_SPREAD) begin
      reach_low <= ($signed(20'(mean)) <<< 4) - $signed({2'b00, spread});
      reach_high <= ($signed(20'(mean)) <<< 4) + $signed({2'b00, spread});
    end
  end

  // lower = floor(reach / 64) - 3 and upper = ceil(reach / 64) + 3, in pixels
  assign lower_raw = 14'(reach_low >>> 6) - 14'sd3;
  assign upper_raw = 14'((reach_high + 20'sd63) >>> 6) + 14'sd3;
  assign lower = (lower_raw < -14'sd256) ? LOWER_NEVER : (lower_raw > 14'sd255) ? UPPER_NEVER : lower_raw[8:0];
  assign upper = (upper_raw < -14'sd256) ? LOWER_NEVER : (upper_raw > 14'sd255) ? UPPER_NEVER : upper_raw[8:0];

  assign result_write = state == S_WRITE;
  assign result_word = segment_empty ? {11'd0, 10'd0, LOWER_NEVER, UPPER_NEVER} : {mean, root, lower, upper};

  // latest set, loaded when a valid frame's turnaround completes
  dsc_clock_gate u_gate_latest (
    .clk       (clk),
    .enable    (rst | (complete & frame_valid)),
    .scan_en   (scan_en),
    .clk_gated (latest_clk)
  );

  always_ff @(posedge latest_clk) begin
    if (rst) begin
      latest_boundary <= {7{BOUNDARY_NONE}};
      latest_lower <= {8{LOWER_NEVER}};
      latest_upper <= {8{UPPER_NEVER}};
      latest_mean <= '0;
      latest_sigma <= '0;
      latest_count <= 4'd0;
    end else begin
      latest_boundary <= work_boundary;
      latest_count <= segment_total;
      for (int segment = 0; segment < 8; segment++) begin
        if (4'(segment) < segment_total) begin
          latest_lower[segment] <= slot_square[segment][17:9];
          latest_upper[segment] <= slot_square[segment][8:0];
          latest_mean[segment] <= slot_square[segment][38:28];
          latest_sigma[segment] <= slot_square[segment][27:18];
        end else begin
          latest_lower[segment] <= LOWER_NEVER;
          latest_upper[segment] <= UPPER_NEVER;
          latest_mean[segment] <= 11'd0;
          latest_sigma[segment] <= 10'd0;
        end
      end
    end
  end

  // pending and active sets
  assign activate = p2_valid & p2_sof & pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      active_valid <= 1'b0;
      classified_open <= 1'b0;
      ev_unclassified <= 1'b0;
    end else begin
      if (complete) begin
        pending <= frame_valid;
      end else if (activate) begin
        pending <= 1'b0;
      end
      if (activate) begin
        active_valid <= 1'b1;
      end
      if (p2_valid & p2_sof) begin
        classified_open <= pending & ~p2_eof;
      end else if (p2_valid & p2_eof) begin
        classified_open <= 1'b0;
      end
      ev_unclassified <= p2_valid & p2_sof & ~pending;
    end
  end

  dsc_clock_gate u_gate_active (
    .clk       (clk),
    .enable    (activate),
    .scan_en   (scan_en),
    .clk_gated (active_clk)
  );

  always_ff @(posedge active_clk) begin
    held_boundary <= latest_boundary;
    held_lower <= latest_lower;
    held_upper <= latest_upper;
  end

  // The sof beat that makes a set active is classified with it already, so it reads the latest
  // set directly.
  assign active_boundary = activate ? latest_boundary : held_boundary;
  assign active_lower = activate ? latest_lower : held_lower;
  assign active_upper = activate ? latest_upper : held_upper;
  assign cls_enable = p2_valid & (p2_sof ? pending : classified_open);

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 16'd0;
      turnaround_length <= 12'd0;
    end else if (complete) begin
      if (frame_count != 16'hFFFF) begin
        frame_count <= frame_count + 16'd1;
      end
      turnaround_length <= cycle_count + 12'd1;
    end
  end

  // register read, loaded at the read edge
  assign read_segment = reg_read_index[2:0];

  always_comb begin
    read_value = 32'd0;
    case (reg_read_index[7:3])
      5'h02: read_value = (read_segment == 3'd0) ? 32'd0 : {25'd0, latest_boundary[read_segment]};
      5'h04: read_value = {{23{latest_lower[read_segment][8]}}, latest_lower[read_segment]};
      5'h05: read_value = {{23{latest_upper[read_segment][8]}}, latest_upper[read_segment]};
      5'h06: read_value = {{21{latest_mean[read_segment][10]}}, latest_mean[read_segment]};
      5'h07: read_value = {22'd0, latest_sigma[read_segment]};
      default: begin
        case (reg_read_index)
          REG_FRAME_COUNT: read_value = {16'd0, frame_count};
          REG_TURNAROUND: read_value = {20'd0, turnaround_length};
          REG_STATE: read_value = {26'd0, classified_open, 1'b0, active_valid, pending, (state != S_CLEAR) & (state != S_IDLE), state == S_CLEAR};
          REG_SEG_COUNT: read_value = {28'd0, latest_count};
          default: read_value = 32'd0;
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reg_read) begin
      thresh_read_data <= read_value;
    end
  end

endmodule
