// Properties of the completed-turnaround count, bound into dsc_thresh
module frame_count_check
  import dsc_pkg::*;
#(
  parameter logic [15:0] LIMIT = 16'hFFFF
) (
  input logic        clk,
  input logic        rst,
  input logic        complete,
  input logic [15:0] frame_count,
  input logic        reg_read,
  input logic [7:0]  reg_read_index,
  input logic [31:0] thresh_read_data
);

  // The run starts in reset, as the block does.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // values of the previous cycle
  logic        previous_rst;
  logic        previous_complete;
  logic [15:0] previous_count;
  logic        previous_read;

  always_ff @(posedge clk) begin
    previous_rst <= rst;
    previous_complete <= complete;
    previous_count <= frame_count;
    previous_read <= reg_read & (reg_read_index == REG_FRAME_COUNT);
  end

  // one count for each completed turnaround, up to the limit and never past it
  always_comb begin
    if (started) begin
      assert (frame_count <= LIMIT);
      if (previous_rst) begin
        assert (frame_count == 16'd0);
      end else if (!previous_complete) begin
        assert (frame_count == previous_count);
      end else if (previous_count == LIMIT) begin
        assert (frame_count == LIMIT);
      end else begin
        assert (frame_count == previous_count + 16'd1);
      end
      if (!previous_rst) begin
        assert (frame_count >= previous_count);
      end
    end
  end

  // register read, one edge after the read
  always_comb begin
    if (started & previous_read) begin
      assert (thresh_read_data == {16'd0, previous_count});
    end
  end

endmodule

bind dsc_thresh frame_count_check #(.LIMIT(`FRAME_LIMIT)) u_frame_count_check (.*);
