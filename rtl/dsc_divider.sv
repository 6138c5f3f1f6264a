// Sequential restoring divider, one quotient bit per cycle
module dsc_divider (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [48:0] dividend,
  input  logic [29:0] divisor,
  input  logic [4:0]  quotient_bits,

  output logic [19:0] quotient,
  output logic        remainder_nonzero,
  output logic        done
);

  // The caller aligns the dividend so that its quotient bits come in from bit 19 down and
  // dividend[48:20] is below the divisor. After quotient_bits steps the quotient is in the low
  // bits of the shift register. A zero divisor gives all ones, which is defined but never used.

  logic        busy;
  logic [4:0]  steps_left;
  logic [29:0] divisor_held;
  logic [29:0] remainder;
  logic [19:0] shift;
  logic [30:0] trial;
  logic [29:0] difference;
  logic        borrow;
  logic        fits;

  assign trial = {remainder, shift[19]};
  // A trial with bit 30 set is above any divisor, so the subtraction needs only 30 bits and its
  // borrow serves as the compare.
  assign {borrow, difference} = {1'b0, trial[29:0]} - {1'b0, divisor_held};
  assign fits = trial[30] | ~borrow;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_left <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      steps_left <= quotient_bits;
    end else if (busy) begin
      steps_left <= steps_left - 5'd1;
      if (steps_left == 5'd1) begin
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
      divisor_held <= divisor;
      remainder <= {1'b0, dividend[48:20]};
      shift <= dividend[19:0];
    end else if (busy) begin
      if (fits) begin
        remainder <= difference;
      end else begin
        remainder <= trial[29:0];
      end
      shift <= {shift[18:0], fits};
    end
  end

  assign quotient = shift;
  assign remainder_nonzero = remainder != 30'd0;

endmodule
