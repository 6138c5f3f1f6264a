// Sum of copy 0 and copy 1 for the two bins of one macro column word
module dsc_column_merge (
  input  logic        clk,

  input  logic [31:0] word0,
  input  logic [31:0] word1,

  output logic [16:0] bin_lo,
  output logic [16:0] bin_hi
);

  always_ff @(posedge clk) begin
    bin_lo <= {1'b0, word0[15:0]} + {1'b0, word1[15:0]};
    bin_hi <= {1'b0, word0[31:16]} + {1'b0, word1[31:16]};
  end

endmodule
