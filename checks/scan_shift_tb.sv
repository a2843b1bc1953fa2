// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WALK_CYCLES = 40;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 5.0;

  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [31:0] chain_table [0:2 * CHAINS - 1];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit stream [CHAINS][];
  int errors [CHAINS];
  int longest;
  int cycles;
  int seed;

  // Tie every functional input low
  vaf dut (
    .clk(clock),
    .hclk(clock),
    .rst_n(1'b0),
    .hresetn(1'b0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .idx_valid(1'b0),
    .idx_index(32'd0),
    .idx_tag(16'd0),
    .idx_ready(),
    .req_valid(),
    .req_line(),
    .req_slot(),
    .req_ready(1'b0),
    .fill_valid(1'b0),
    .fill_slot(6'd0),
    .fill_beat(1'b0),
    .fill_data(512'd0),
    .fill_ready(),
    .shd_valid(),
    .shd_data(),
    .shd_lane_valid(),
    .shd_attr(),
    .shd_tag(),
    .shd_last(),
    .shd_ready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp()
  );

  initial begin
    // Load lengths and inversions of the chains
    string table_file;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_table[2 * chain];
      inverted[chain] = chain_table[2 * chain + 1][0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d has no usable length in %s", chain, table_file);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // Build a walking one, then a random pattern as long as the longest chain
    // The one sits at a different offset in each chain, so that two chains
    // joined or swapped are told apart.
    cycles = WALK_CYCLES + 2 * longest + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < WALK_CYCLES) stream[chain][cycle] = (cycle == chain + 4);
        else stream[chain][cycle] = $urandom(seed * 7919 + chain * 104729 + cycle) % 2;
      end
      errors[chain] = 0;
    end
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles, seed %0d", CHAINS, longest, cycles, seed);

    // Shift and compare before every rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = stream[chain][cycle - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      #1.0 clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
      if (cycle % 500 == 0) $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    begin
      int failed_chains;
      failed_chains = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan shift: chain %2d length %0d %s (%0d mismatches, %0d compared, inverting %0d)",
                 chain, length[chain], errors[chain] ? "FAIL" : "PASS", errors[chain],
                 cycles - length[chain], inverted[chain]);
        if (errors[chain]) failed_chains++;
      end
      if (failed_chains) $error("scan shift: %0d chains failed", failed_chains);
      $display("scan shift: done");
    end
    $finish;
  end

endmodule
