// Reference-level marginal, 64 entries of 23 bits, each behind its own clock gate
module dsc_marginal (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             write,
  input  logic [5:0]       write_index,
  input  logic [22:0]      write_value,

  input  logic [3:0]       read_row,
  output logic [3:0][22:0] read_entries
);

  logic [63:0][22:0] entry;

  for (genvar index = 0; index < 64; index++) begin : g_entry
    logic        entry_clk;
    logic [22:0] value;

    dsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (write_index == 6'(index))),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_value;
    end

    assign entry[index] = value;
  end

  // four consecutive levels per row
  for (genvar column = 0; column < 4; column++) begin : g_read
    assign read_entries[column] = entry[{read_row, column[1:0]}];
  end

endmodule
