// Mutant 108: the running sums' segment index loaded on every word but a segment's first, in
// place of its first. The replica below holds that register beside the design's.
module sweep_index_check
  import dsc_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic             scan_en,
  input logic             running_clk,
  input logic             terms_segment_first,
  input logic [2:0]       terms_segment,
  input logic             segment_store,
  input logic [2:0]       segment_index,
  input logic [7:1][6:0]  work_boundary,
  input logic             issuing,
  input logic [5:0]       return_valid,
  input logic             bins_valid,
  input logic             sums_valid,
  input logic             products_valid,
  input logic             terms_valid,
  input logic             start_clear,
  input logic             start_read,
  input logic             start_read_clear
);

  logic [2:0] mutant_index;

  always_ff @(posedge running_clk) begin
    if (!terms_segment_first) begin
      mutant_index <= terms_segment;
    end
  end

  // The clock toggles at every step of the solver's global clock.
  (* gclk *) logic global_clock;
  logic previous_clk = 1'b0;

  always_ff @(posedge global_clock) begin
    previous_clk <= clk;
  end

  always_comb begin
    assume (clk != previous_clk);
  end

  // The run starts in reset, both registers alike, and stays in functional mode.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
      assume (mutant_index == segment_index);
    end
  end

  // The sequencer starts a sweep only when the last one has left the pipeline, and keeps the
  // boundaries still while a sweep issues commands or words are on their way to the segment
  // decode. The block task proves both as assertions.
  logic            sweep_busy;
  logic            decode_busy;
  logic [7:1][6:0] previous_boundary;
  logic            previous_decode_busy;
  logic            previous_rst;

  assign decode_busy = issuing | (|return_valid) | bins_valid;
  assign sweep_busy = decode_busy | sums_valid | products_valid | terms_valid;

  always_ff @(posedge clk) begin
    previous_boundary <= work_boundary;
    previous_decode_busy <= decode_busy;
    previous_rst <= rst;
  end

`ifdef BLOCK
  always_comb begin
    if (started & !rst) begin
      assert (!((start_clear | start_read | start_read_clear) & sweep_busy));
    end
    if (started & !previous_rst & previous_decode_busy) begin
      assert (work_boundary == previous_boundary);
    end
  end
`elsif NO_CONTRACT
  // Without the sequencer's part, a restart in mid-sweep must show a difference.
`else
  always_comb begin
    if (started & !rst) begin
      assume (!((start_clear | start_read | start_read_clear) & sweep_busy));
    end
    if (started & !previous_rst & previous_decode_busy) begin
      assume (work_boundary == previous_boundary);
    end
  end
`endif

  // a stored segment is reachable, so the assertion below is not vacuous
`ifdef REACH
  always_comb begin
    cover (started & segment_store);
  end
`endif

  // the thresholding engine reads the index only with segment_store
`ifndef BLOCK
  always_comb begin
    if (segment_store) begin
      assert (mutant_index == segment_index);
    end
  end
`endif

endmodule

bind dsc_sweep sweep_index_check u_sweep_index_check (.*);
