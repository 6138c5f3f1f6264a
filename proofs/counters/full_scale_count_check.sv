// Properties of the full-scale pair count, bound into dsc_input
module full_scale_count_check
  import dsc_pkg::*;
#(
  parameter logic [23:0] LIMIT = 24'hFF_FFFF
) (
  input logic        clk,
  input logic        rst,
  input logic        accept,
  input logic        open_pass,
  input logic        close_pass,
  input logic [7:0]  port_ref0,
  input logic [7:0]  port_test0,
  input logic [7:0]  port_ref1,
  input logic [7:0]  port_test1,
  input logic [1:0]  full_scale_step,
  input logic        full_scale_open,
  input logic        full_scale_close,
  input logic [23:0] full_scale_running,
  input logic [23:0] full_scale_count,
  input logic        reg_read,
  input logic [7:0]  reg_read_index,
  input logic [31:0] input_read_data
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
  logic [1:0]  previous_pairs;
  logic        previous_open;
  logic        previous_close;
  logic [23:0] previous_running;
  logic [23:0] previous_count;
  logic        previous_read;
  logic [1:0]  level_63;
  logic [24:0] sum;
  logic [23:0] running_expected;

  assign level_63[0] = (port_ref0[7:2] == 6'd63) | (port_test0[7:2] == 6'd63);
  assign level_63[1] = (port_ref1[7:2] == 6'd63) | (port_test1[7:2] == 6'd63);

  always_ff @(posedge clk) begin
    previous_rst <= rst;
    previous_pairs <= {2{accept}} & level_63;
    previous_open <= open_pass;
    previous_close <= close_pass;
    previous_running <= full_scale_running;
    previous_count <= full_scale_count;
    previous_read <= reg_read & (reg_read_index == REG_FULL_SCALE_COUNT);
  end

  // pairs of the beat accepted one cycle earlier, with a level of 63
  always_comb begin
    if (started & !previous_rst) begin
      assert (full_scale_step == previous_pairs);
      assert (full_scale_open == previous_open);
      assert (full_scale_close == previous_close);
    end
  end

  // running count: restarts at the pass's sof, adds each step, saturates at the limit
  assign sum = {1'b0, full_scale_open ? 24'd0 : full_scale_running}
             + 25'(full_scale_step[0]) + 25'(full_scale_step[1]);
  assign running_expected = (sum > {1'b0, LIMIT}) ? LIMIT : sum[23:0];

  logic [23:0] previous_expected;
  logic        previous_restart;
  logic        previous_load;

  always_ff @(posedge clk) begin
    previous_expected <= running_expected;
    previous_restart <= full_scale_open;
    previous_load <= full_scale_close;
  end

  always_comb begin
    if (started) begin
      assert (full_scale_running <= LIMIT);
      assert (full_scale_count <= LIMIT);
      if (previous_rst) begin
        assert (full_scale_running == 24'd0);
        assert (full_scale_count == 24'd0);
      end else begin
        assert (full_scale_running == previous_expected);

        // never wraps: within a pass the count never falls, and at the limit it stays there
        if (!previous_restart) begin
          assert (full_scale_running >= previous_running);
          if (previous_running == LIMIT) begin
            assert (full_scale_running == LIMIT);
          end
        end

        // loaded at the accepted eof, held otherwise
        if (previous_load) begin
          assert (full_scale_count == full_scale_running);
        end else begin
          assert (full_scale_count == previous_count);
        end
      end
    end
  end

  // register read, one edge after the read
  always_comb begin
    if (started & previous_read) begin
      assert (input_read_data == {8'd0, previous_count});
    end
  end

endmodule

bind dsc_input full_scale_count_check #(.LIMIT(`FULL_SCALE_LIMIT)) u_full_scale_count_check (.*);
