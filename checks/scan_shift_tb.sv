// Scan shift through every chain of the netlist, chain lengths from the flow's chain list
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD_NS = 40.0;

  // Bits compared at each scan output once the chain is full. A chain of the wrong length
  // matches a random pattern over this many bits with a chance of 2^-512.
  localparam int CHECKED_BITS = 512;
  localparam int MAX_LENGTH = 1 << 16;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        rst_n = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  logic        px_in_valid = 1'b0;
  logic [1:0]  px_in_pass = 2'b00;
  logic        px_in_sof = 1'b0;
  logic        px_in_eof = 1'b0;
  logic [7:0]  px_in_ref0 = 8'h00;
  logic [7:0]  px_in_test0 = 8'h00;
  logic [7:0]  px_in_ref1 = 8'h00;
  logic [7:0]  px_in_test1 = 8'h00;
  wire  [7:0]  scan_out;

  pembroke_dsc dut (
    .clk         (clk),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .scan_in     (scan_in),
    .px_in_valid (px_in_valid),
    .px_in_pass  (px_in_pass),
    .px_in_sof   (px_in_sof),
    .px_in_eof   (px_in_eof),
    .px_in_ref0  (px_in_ref0),
    .px_in_test0 (px_in_test0),
    .px_in_ref1  (px_in_ref1),
    .px_in_test1 (px_in_test1),
    .scan_out    (scan_out)
  );

  int    lengths [CHAINS];
  int    longest;
  int    cycles;
  bit    pattern [CHAINS][$];
  int    first_error [CHAINS];
  int    errors [CHAINS];
  int    unknown [CHAINS];
  int    failed;
  string chain_file;

  // chain list: a line "chain INDEX LENGTH scan_in[INDEX] scan_out[INDEX]" per chain
  task automatic read_chains();
    int    handle;
    int    index;
    int    length;
    string line;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no chain list (+chains=FILE)");
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", chain_file);
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "chain %d %d", index, length) == 2) begin
        if (index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH) begin
          $fatal(1, "SCAN FAIL: %s: bad line: %s", chain_file, line);
        end
        lengths[index] = length;
      end
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $fatal(1, "SCAN FAIL: %s lists no chain %0d", chain_file, chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
  endtask

  // scan_clk at its own period, clk held low throughout
  always #(SCAN_PERIOD_NS / 2) scan_clk = !scan_clk;

  initial begin
    int seed;
    read_chains();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = longest + CHECKED_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(1'($urandom()));
      end
      first_error[chain] = -1;
    end

    // Each cycle drives scan_in at the falling edge and reads scan_out just before the next
    // rising edge. A bit entered in cycle c leaves a chain of length L in cycle c + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - lengths[chain];
        if (entered >= 0 && cycle < lengths[chain] + CHECKED_BITS) begin
          if (scan_out[chain] !== pattern[chain][entered]) begin
            errors[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end
            if (first_error[chain] < 0) begin
              first_error[chain] = entered;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits shifted through intact", chain, lengths[chain], CHECKED_BITS);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), first at bit %0d", chain,
                 lengths[chain], errors[chain], CHECKED_BITS, unknown[chain], first_error[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains broken or of another length than %s lists", failed, CHAINS,
               chain_file);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d cycles of scan_clk", CHAINS, cycles);
    $finish;
  end

endmodule
