// Pass-2 classifier of one lane.
// The first stage finds the segment of the reference level, picks that segment's thresholds and
// forms the residual. The second stage compares the residual with both thresholds and saturates the
// excess. An unclassified beat gets segment 0 and thresholds that can never be crossed.
module dsc_classify (
  input  logic                   clk,

  input  logic [7:0]             in_ref,
  input  logic [7:0]             in_test,

  input  logic [7:1][6:0]        active_boundary,
  input  logic [7:0][8:0]        active_lower,
  input  logic [7:0][8:0]        active_upper,
  input  logic                   cls_enable,

  output logic [7:0]             out_ref,
  output logic [7:0]             out_test,
  output logic [2:0]             out_seg,
  output logic                   out_flag,
  output logic [7:0]             out_excess
);

  localparam logic signed [8:0] LOWER_NEVER = -9'sd256;
  localparam logic signed [8:0] UPPER_NEVER = 9'sd255;

  logic [5:0]         level;
  logic [8:0]         at_or_above;
  logic [7:0]         segment_hit;
  logic [2:0]         segment;
  logic signed [8:0]  segment_lower;
  logic signed [8:0]  segment_upper;
  logic signed [8:0]  residual;

  // stage 1 registers
  logic [7:0]         stage_ref;
  logic [7:0]         stage_test;
  logic [2:0]         stage_seg;
  logic signed [8:0]  stage_residual;
  logic signed [8:0]  stage_lower;
  logic signed [8:0]  stage_upper;

  logic signed [9:0]  below_by;
  logic signed [9:0]  above_by;
  logic               below;
  logic               above;
  logic [9:0]         distance;
  logic [7:0]         excess;

  // segment of the reference level
  assign level = in_ref[7:2];

  assign at_or_above[0] = 1'b1;
  assign at_or_above[8] = 1'b0;

  for (genvar boundary = 1; boundary < 8; boundary++) begin : g_boundary
    assign at_or_above[boundary] = {1'b0, level} >= active_boundary[boundary];
  end

  always_comb begin
    segment = 3'd0;
    for (int boundary = 1; boundary < 8; boundary++) begin
      segment = segment + {2'd0, at_or_above[boundary]};
    end
  end

  // The boundaries are in ascending order, so the compares form a thermometer code. Its edge picks
  // the thresholds directly, without waiting for the segment count, which shortens the path from
  // the set selected at a pass-2 sof.
  for (genvar index = 0; index < 8; index++) begin : g_hit
    assign segment_hit[index] = at_or_above[index] & ~at_or_above[index + 1];
  end

  always_comb begin
    segment_lower = 9'sd0;
    segment_upper = 9'sd0;
    for (int index = 0; index < 8; index++) begin
      segment_lower = segment_lower | (active_lower[index] & {9{segment_hit[index]}});
      segment_upper = segment_upper | (active_upper[index] & {9{segment_hit[index]}});
    end
  end

  assign residual = {1'b0, in_test} - {1'b0, in_ref};

  // stage 1
  always_ff @(posedge clk) begin
    stage_ref <= in_ref;
    stage_test <= in_test;
    stage_residual <= residual;
    if (cls_enable) begin
      stage_seg <= segment;
      stage_lower <= segment_lower;
      stage_upper <= segment_upper;
    end else begin
      stage_seg <= 3'd0;
      stage_lower <= LOWER_NEVER;
      stage_upper <= UPPER_NEVER;
    end
  end

  // distances beyond each threshold
  assign below_by = {stage_lower[8], stage_lower} - {stage_residual[8], stage_residual};
  assign above_by = {stage_residual[8], stage_residual} - {stage_upper[8], stage_upper};
  assign below = below_by > 10'sd0;
  assign above = above_by > 10'sd0;

  always_comb begin
    if (below) begin
      distance = below_by;
    end else if (above) begin
      distance = above_by;
    end else begin
      distance = 10'd0;
    end
  end

  assign excess = (distance[9:8] != 2'd0) ? 8'd255 : distance[7:0];

  // stage 2
  always_ff @(posedge clk) begin
    out_ref <= stage_ref;
    out_test <= stage_test;
    out_seg <= stage_seg;
    out_flag <= below | above;
    out_excess <= excess;
  end

endmodule
