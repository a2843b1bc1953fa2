// Four-state control output testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real HCLK_HALF = 1.25;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_EDGES = 6;
  localparam int TIMEOUT_CYCLES = 400;
  localparam int WATCHDOG_NS = 20000;
  localparam logic [31:0] ID_VALUE = 32'h5641_4602;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic idx_valid = 1'b0;
  logic [31:0] idx_index = '0;
  logic [15:0] idx_tag = '0;
  logic idx_ready;
  logic req_valid;
  logic [40:0] req_line;
  logic [5:0] req_slot;
  logic req_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [5:0] fill_slot = '0;
  logic fill_beat = 1'b0;
  logic [511:0] fill_data = '0;
  logic fill_ready;
  logic shd_valid;
  logic [255:0] shd_data;
  logic [1:0] shd_lane_valid;
  logic [7:0] shd_attr;
  logic [15:0] shd_tag;
  logic shd_last;
  logic shd_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [15:0] scan_out;

  // Leave scan_out unchecked on a netlist
  // There it is the last flip-flop of each chain, which has no reset, so it stays unknown until data reaches it.
  bit scan_out_free = $test$plusargs("netlist");
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int core_edges = 0;
  int fabric_edges = 0;
  int unknowns = 0;
  int failures = 0;
  int requests = 0;
  int transfers = 0;
  int vertices = 0;

  vaf dut (
    .clk(clk),
    .rst_n(rst_n),
    .idx_valid(idx_valid),
    .idx_index(idx_index),
    .idx_tag(idx_tag),
    .idx_ready(idx_ready),
    .req_valid(req_valid),
    .req_line(req_line),
    .req_slot(req_slot),
    .req_ready(req_ready),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .shd_valid(shd_valid),
    .shd_data(shd_data),
    .shd_lane_valid(shd_lane_valid),
    .shd_attr(shd_attr),
    .shd_tag(shd_tag),
    .shd_last(shd_last),
    .shd_ready(shd_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #CLK_HALF clk = !clk;
  always #HCLK_HALF hclk = !hclk;

  // Report an unknown control output or payload
  function automatic void unknown(string clock_name, int edge_number, string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("four state: %s edge %0d: %s is %s", clock_name, edge_number, name, value);
    end
  endfunction

  // Check the core outputs at every clk edge
  always @(posedge clk) begin
    core_edges++;
    if (core_checking) begin
      if ($isunknown(idx_ready)) unknown("clk", core_edges, "idx_ready", $sformatf("%h", idx_ready));
      if ($isunknown(req_valid)) unknown("clk", core_edges, "req_valid", $sformatf("%h", req_valid));
      if ($isunknown(fill_ready)) unknown("clk", core_edges, "fill_ready", $sformatf("%h", fill_ready));
      if ($isunknown(shd_valid)) unknown("clk", core_edges, "shd_valid", $sformatf("%h", shd_valid));
      if ($isunknown(shd_last)) unknown("clk", core_edges, "shd_last", $sformatf("%h", shd_last));
      if ($isunknown(shd_lane_valid)) unknown("clk", core_edges, "shd_lane_valid", $sformatf("%h", shd_lane_valid));
      if (!scan_out_free && $isunknown(scan_out)) unknown("clk", core_edges, "scan_out", $sformatf("%h", scan_out));
      if (req_valid === 1'b1 && $isunknown({req_line, req_slot})) begin
        unknown("clk", core_edges, "req_line, req_slot", $sformatf("%h", {req_line, req_slot}));
      end
      if (shd_valid === 1'b1 && $isunknown({shd_tag, shd_attr, shd_data})) begin
        unknown("clk", core_edges, "shd_tag, shd_attr, shd_data", $sformatf("%h", {shd_tag, shd_attr, shd_data}));
      end
    end
  end

  // Check the AHB outputs at every hclk edge
  always @(posedge hclk) begin
    fabric_edges++;
    if (fabric_checking) begin
      if ($isunknown(ahb_hreadyout)) unknown("hclk", fabric_edges, "ahb_hreadyout", $sformatf("%h", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("hclk", fabric_edges, "ahb_hresp", $sformatf("%h", ahb_hresp));
    end
  end

  // Answer line requests in order, two beats each
  logic [5:0] request_slots [$];
  always @(posedge clk) begin
    if (req_valid === 1'b1 && req_ready) begin
      requests++;
      request_slots.push_back(req_slot);
    end
  end

  initial begin
    forever begin
      logic [5:0] slot;
      wait (request_slots.size() != 0);
      slot = request_slots.pop_front();
      repeat (6) @(posedge clk);
      for (int beat = 0; beat < 2; beat++) begin
        #0.1;
        fill_valid = 1'b1;
        fill_slot = slot;
        fill_beat = beat[0];
        for (int word = 0; word < 16; word++) fill_data[word * 32 +: 32] = $urandom;
        do @(negedge clk); while (fill_ready !== 1'b1);
        @(posedge clk);
      end
      #0.1;
      fill_valid = 1'b0;
    end
  end

  // Count shader transfers
  always @(posedge clk) begin
    if (shd_valid === 1'b1 && shd_ready) begin
      transfers++;
      if (shd_last === 1'b1) vertices++;
    end
  end

  // End a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $error("four state: FAIL, watchdog after %0d ns", WATCHDOG_NS);
    $finish;
  end

  // One AHB transfer, waiting for its data phase to end
  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                            output logic error);
    int waited;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $error("four state: AHB access to %h never completed", address);
        failures++;
        break;
      end
    end while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    @(posedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    ahb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      $error("four state: write of %h to %h answered with hresp %b", data, address, error);
      failures++;
    end
  endtask

  // Send one index and wait for its vertex
  task automatic send_index(logic [31:0] index, logic [15:0] tag);
    int expected;
    int waited;
    expected = vertices + 1;
    @(posedge clk);
    #0.1;
    idx_valid = 1'b1;
    idx_index = index;
    idx_tag = tag;
    do @(negedge clk); while (idx_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    idx_valid = 1'b0;
    waited = 0;
    while (vertices < expected && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (vertices < expected) begin
      $error("four state: no vertex for index %0d within %0d cycles", index, TIMEOUT_CYCLES);
      failures++;
    end else begin
      $display("four state: index %0d gave its vertex after %0d cycles", index, waited);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    // Hold both resets, then check from the edge at which they have acted
    $display("four state: resets asserted");
    if (scan_out_free) $display("four state: netlist run, scan_out not checked");
    repeat (SETTLE_EDGES) @(posedge clk);
    core_checking = 1'b1;
    repeat (SETTLE_EDGES) @(posedge hclk);
    fabric_checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge hclk);

    // Release the fabric reset at hclk and the core reset between clk edges
    #0.1;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("four state: resets released at %0t", $time);

    // Idle
    repeat (20) @(posedge clk);
    req_ready = 1'b1;
    shd_ready = 1'b1;
    $display("four state: idle done");

    // Read the ID register
    ahb_access(1'b0, 12'h000, 32'd0, data, error);
    if (error !== 1'b0 || data !== ID_VALUE) begin
      $error("four state: ID read gave %h with hresp %b", data, error);
      failures++;
    end
    $display("four state: ID %h", data);

    // Program descriptor 0 as four UNORM8 components and descriptor 1 as FP16 pairs
    ahb_write(12'h100, 32'h0040_0000);
    ahb_write(12'h104, 32'h0000_0000);
    ahb_write(12'h108, 32'h0000_0010);
    ahb_write(12'h10C, 32'h0000_0130);
    ahb_write(12'h110, 32'h0040_0400);
    ahb_write(12'h114, 32'h0000_0000);
    ahb_write(12'h118, 32'h0004_0008);
    ahb_write(12'h11C, 32'h0000_0118);
    $display("four state: descriptors written");

    // Miss, then hit on the same lines
    send_index(32'd3, 16'h00A5);
    send_index(32'd4, 16'h00A6);
    $display("four state: %0d line requests, %0d shader transfers, %0d vertices", requests, transfers, vertices);

    // Idle again
    repeat (40) @(posedge clk);

    if (requests == 0 || vertices != 2) begin
      $error("four state: traffic did not run (%0d requests, %0d vertices)", requests, vertices);
      failures++;
    end
    $display("four state: checked %0d clk and %0d hclk edges, %0d unknown values", core_edges, fabric_edges, unknowns);
    if (unknowns) $error("four state: FAIL, %0d unknown values on control outputs", unknowns);
    else if (failures) $error("four state: FAIL, %0d transfers went wrong", failures);
    else $display("four state: PASS");
    $finish;
  end

endmodule
