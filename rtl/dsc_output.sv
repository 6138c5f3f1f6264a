// East port registers; outputs hold their last beat while valid is low and through reset
module dsc_output (
  input  logic        clk,
  input  logic        rst,

  // pass-2 result beat
  input  logic        beat_valid,
  input  logic        beat_sof,
  input  logic        beat_eof,
  input  logic [7:0]  beat_ref0,
  input  logic [7:0]  beat_test0,
  input  logic [2:0]  beat_seg0,
  input  logic        beat_flag0,
  input  logic [7:0]  beat_excess0,
  input  logic [7:0]  beat_ref1,
  input  logic [7:0]  beat_test1,
  input  logic [2:0]  beat_seg1,
  input  logic        beat_flag1,
  input  logic [7:0]  beat_excess1,

  // response beat
  input  logic        response_valid,
  input  logic        response_sof,
  input  logic        response_eof,
  input  logic [31:0] response_data,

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
  output logic [31:0] rsp_data
);

  logic pixel_load;
  logic response_load;

  // The data loads are held off in reset because the valid bits entering here still carry the
  // beat in flight at the edge where reset takes hold.
  assign pixel_load = beat_valid & ~rst;
  assign response_load = response_valid & ~rst;

  // pixel result marks
  always_ff @(posedge clk) begin
    if (rst) begin
      px_out_valid <= 1'b0;
      px_out_sof <= 1'b0;
      px_out_eof <= 1'b0;
    end else begin
      px_out_valid <= beat_valid;
      if (beat_valid) begin
        px_out_sof <= beat_sof;
        px_out_eof <= beat_eof;
      end
    end
  end

  // pixel result data
  always_ff @(posedge clk) begin
    if (pixel_load) begin
      px_out_ref0 <= beat_ref0;
      px_out_test0 <= beat_test0;
      px_out_seg0 <= beat_seg0;
      px_out_flag0 <= beat_flag0;
      px_out_excess0 <= beat_excess0;
      px_out_ref1 <= beat_ref1;
      px_out_test1 <= beat_test1;
      px_out_seg1 <= beat_seg1;
      px_out_flag1 <= beat_flag1;
      px_out_excess1 <= beat_excess1;
    end
  end

  // response marks
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_sof <= 1'b0;
      rsp_eof <= 1'b0;
    end else begin
      rsp_valid <= response_valid;
      if (response_valid) begin
        rsp_sof <= response_sof;
        rsp_eof <= response_eof;
      end
    end
  end

  // response data
  always_ff @(posedge clk) begin
    if (response_load) begin
      rsp_data <= response_data;
    end
  end

endmodule
