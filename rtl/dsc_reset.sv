// Reset port register and one registered stage per region
module dsc_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_west,
  output logic rst_row0,
  output logic rst_row1,
  output logic rst_centre,
  output logic rst_east
);

  logic rst_n_port;

  // port register at the pin
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  // The five region registers hold the same value on purpose. Each is placed in its own
  // region, so synthesis must keep them apart.
  always_ff @(posedge clk) begin
    rst_west <= ~rst_n_port;
    rst_row0 <= ~rst_n_port;
    rst_row1 <= ~rst_n_port;
    rst_centre <= ~rst_n_port;
    rst_east <= ~rst_n_port;
  end

endmodule
