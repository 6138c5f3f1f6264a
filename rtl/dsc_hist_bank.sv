// One histogram bank: a 512x32 macro holding two 16-bit counts per word, and its
// read-modify-write loop. An update reads its word through port 1 at edge k, the read
// register captures the word at k+1, and the saturated count is written through port 0 at
// k+2. Updates of the same word one or two cycles apart take the word from a two-entry
// forwarding shift register, whose selects are decided one cycle ahead and registered.
module dsc_hist_bank
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [8:0]  cmd_addr,
  input  logic        cmd_half,

  output logic [31:0] sweep_word,
  output logic        sat_event
);

  // word sources of the modify stage, one-hot select positions
  localparam int SOURCE_READ_LOW = 0;
  localparam int SOURCE_READ_HIGH = 1;
  localparam int SOURCE_NEAR_COUNT = 2;
  localparam int SOURCE_NEAR_OTHER = 3;
  localparam int SOURCE_FAR_COUNT = 4;
  localparam int SOURCE_FAR_OTHER = 5;

  // command decode
  logic cmd_update;
  logic cmd_read;
  logic cmd_write;
  logic cmd_clear;
  logic match_near;
  logic match_far;
  logic read_enable;

  // fetch stage: the macro reads the word
  logic       fetch_update;
  logic       fetch_read;
  logic       fetch_write;
  logic       fetch_clear;
  logic [8:0] fetch_addr;
  logic       fetch_half;
  logic       fetch_match_near;
  logic       fetch_match_far;
  logic       fetch_same_near;
  logic       fetch_same_far;
  logic       fetch_from_read;
  logic       fetch_from_far;
  logic [5:0] select_count_next;

  // modify stage: the read register holds the word
  logic        modify_update;
  logic        modify_read;
  logic        modify_write;
  logic [8:0]  modify_addr;
  logic        modify_half;
  logic [3:0]  modify_mask;
  logic [5:0]  select_count;
  logic [31:0] read_data;
  logic [31:0] read_word;
  logic [15:0] count_in;
  logic [15:0] other_in;
  logic [15:0] carry;
  logic        count_full;
  (* keep = "true" *) logic saturated;
  logic [15:0] count_out;

  // forwarding entries, one and two cycles old, kept as {count, other half}
  logic [15:0] near_count;
  logic [15:0] near_other;
  logic [15:0] far_count;
  logic [15:0] far_other;

  // command decode
  assign cmd_update = cmd_valid & (cmd_op == CMD_UPDATE);
  assign cmd_read = cmd_valid & ((cmd_op == CMD_READ) | (cmd_op == CMD_READ_CLEAR));
  assign cmd_write = cmd_valid & (cmd_op != CMD_READ);
  assign cmd_clear = (cmd_op == CMD_CLEAR) | (cmd_op == CMD_READ_CLEAR);

  // Word matches against the two commands ahead, which sit in the fetch and modify stages.
  // Only an update there can match, so nothing is forwarded out of a clear or across reset.
  assign match_near = fetch_update & (cmd_addr == fetch_addr);
  assign match_far = modify_update & (cmd_addr == modify_addr);

  // The macro captures the far update's write at the same edge as this read, and such a
  // read returns an undefined word, so we skip it and take the word from the far entry.
  assign read_enable = cmd_read | (cmd_update & ~match_far);

  // fetch stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_update <= 1'b0;
      fetch_read <= 1'b0;
      fetch_write <= 1'b0;
    end else begin
      fetch_update <= cmd_update;
      fetch_read <= cmd_read;
      fetch_write <= cmd_write;
    end
  end

  // fetch stage data
  always_ff @(posedge clk) begin
    fetch_clear <= cmd_clear;
    fetch_addr <= cmd_addr;
    fetch_half <= cmd_half;
    fetch_match_near <= match_near;
    fetch_match_far <= match_far;
    fetch_same_near <= cmd_half == fetch_half;
    fetch_same_far <= cmd_half == modify_half;
  end

  // forwarding selects for the modify stage
  assign fetch_from_read = ~fetch_match_near & ~fetch_match_far;
  assign fetch_from_far = ~fetch_match_near & fetch_match_far;

  assign select_count_next[SOURCE_READ_LOW] = fetch_update & fetch_from_read & ~fetch_half;
  assign select_count_next[SOURCE_READ_HIGH] = fetch_update & fetch_from_read & fetch_half;
  assign select_count_next[SOURCE_NEAR_COUNT] = fetch_update & fetch_match_near & fetch_same_near;
  assign select_count_next[SOURCE_NEAR_OTHER] = fetch_update & fetch_match_near & ~fetch_same_near;
  assign select_count_next[SOURCE_FAR_COUNT] = fetch_update & fetch_from_far & fetch_same_far;
  assign select_count_next[SOURCE_FAR_OTHER] = fetch_update & fetch_from_far & ~fetch_same_far;

  // modify stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      modify_update <= 1'b0;
      modify_read <= 1'b0;
      modify_write <= 1'b0;
      select_count <= '0;
    end else begin
      modify_update <= fetch_update;
      modify_read <= fetch_read;
      modify_write <= fetch_write;
      select_count <= select_count_next;
    end
  end

  // modify stage data
  always_ff @(posedge clk) begin
    modify_addr <= fetch_addr;
    modify_half <= fetch_half;
    read_word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (fetch_clear) begin
      modify_mask <= 4'b1111;
    end else if (fetch_half) begin
      modify_mask <= 4'b1100;
    end else begin
      modify_mask <= 4'b0011;
    end
  end

  // word select
  assign count_in = ({16{select_count[SOURCE_READ_LOW]}} & read_word[15:0])
                  | ({16{select_count[SOURCE_READ_HIGH]}} & read_word[31:16])
                  | ({16{select_count[SOURCE_NEAR_COUNT]}} & near_count)
                  | ({16{select_count[SOURCE_NEAR_OTHER]}} & near_other)
                  | ({16{select_count[SOURCE_FAR_COUNT]}} & far_count)
                  | ({16{select_count[SOURCE_FAR_OTHER]}} & far_other);

  // The other half comes from the same source word, so its selects are those of the count
  // with the halves swapped.
  assign other_in = ({16{select_count[SOURCE_READ_HIGH]}} & read_word[15:0])
                  | ({16{select_count[SOURCE_READ_LOW]}} & read_word[31:16])
                  | ({16{select_count[SOURCE_NEAR_OTHER]}} & near_count)
                  | ({16{select_count[SOURCE_NEAR_COUNT]}} & near_other)
                  | ({16{select_count[SOURCE_FAR_OTHER]}} & far_count)
                  | ({16{select_count[SOURCE_FAR_COUNT]}} & far_other);

  // Saturating increment. Each carry is a flat AND of the bits below, so the depth stays at
  // two or three gates. A clear selects no source and has no carry in, so its count is zero.
  assign carry[0] = modify_update;
  for (genvar position = 1; position < 16; position++) begin : g_carry
    assign carry[position] = &count_in[position-1:0];
  end

  assign count_full = &count_in;
  assign count_out = (count_in ^ carry) | {16{count_full}};

  // forwarding shift register
  always_ff @(posedge clk) begin
    near_count <= count_out;
    near_other <= other_in;
    far_count <= near_count;
    far_other <= near_other;
  end

  // Saturation event, only an update selects a source. The register is kept although nothing
  // reads it yet, so that the sticky STATUS flag of a later metal change can take it here.
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= 1'b0;
    end else begin
      saturated <= count_full;
    end
  end

  assign sat_event = saturated;

  // sweep read
  assign sweep_word = read_word;

  dsc_sram_512x32 u_memory (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (modify_write),
    .write_addr   (modify_addr),
    .write_mask   (modify_mask),
    .write_data   ({count_out, count_out}),
    .read_enable  (read_enable),
    .read_addr    (cmd_addr),
    .read_data    (read_data)
  );

endmodule
