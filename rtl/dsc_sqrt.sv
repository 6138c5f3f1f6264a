// Sequential restoring square root of a 20-bit value, one root bit per cycle
module dsc_sqrt (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [19:0] radicand,

  output logic [9:0]  root,
  output logic        done
);

  logic        busy;
  logic [3:0]  steps_left;
  logic [19:0] pairs;
  logic [11:0] remainder;
  logic [13:0] widened;
  logic [11:0] trial;
  logic [11:0] difference;
  logic        borrow;
  logic        fits;

  // next two radicand bits against 4 x root + 1
  assign widened = {remainder, pairs[19:18]};
  assign trial = {root, 2'b01};
  assign {borrow, difference} = {1'b0, widened[11:0]} - {1'b0, trial};
  assign fits = (widened[13:12] != 2'b00) | ~borrow;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_left <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      steps_left <= 4'd10;
    end else if (busy) begin
      steps_left <= steps_left - 4'd1;
      if (steps_left == 4'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (start) begin
      pairs <= radicand;
      remainder <= 12'd0;
      root <= 10'd0;
    end else if (busy) begin
      if (fits) begin
        remainder <= difference;
      end else begin
        remainder <= widened[11:0];
      end
      pairs <= {pairs[17:0], 2'b00};
      root <= {root[8:0], fits};
    end
  end

endmodule
