// AHB-Lite register slave

module vaf_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst,
  input  logic        port_en,

  // Bus
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Request to the core
  output logic        request,
  output logic        core_ready_seen,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,

  // Response from the core, clk domain
  input  logic        acknowledge,
  input  logic        refusal,
  input  logic        core_ready,
  input  logic [31:0] response_data
);

  logic       address_phase;
  logic [9:0] phase_address;
  logic       phase_write;
  logic       pending;
  logic       size_error;
  logic       reset_seen;
  logic       acknowledge_seen;
  logic       refusal_seen;
  logic       answered;
  logic       serving;
  logic       start;
  logic       refuse;
  logic       finish;
  logic       error_start;
  logic       okay_done;

  // Synchronize the core handshake
  vaf_sync #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  vaf_sync #(
    .RESET_VALUE(1'b0)
  ) u_refusal_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(refusal),
    .q(refusal_seen)
  );

  vaf_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_ready_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(core_ready),
    .q(core_ready_seen)
  );

  // Capture the address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      phase_address <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
      size_error <= (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
    end
  end

  // Track the data phase
  // The flag clears on raw hresetn only. An address phase in the first cycle
  // after release is then kept while the engine below waits for the port enable.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
    end else if (address_phase) begin
      pending <= 1'b1;
    end else if (ahb_hreadyout) begin
      pending <= 1'b0;
    end
  end

  // Hold the engine through reset
  // The port enable falls two edges after raw hresetn, and this flag blocks the
  // engine in between.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen <= 1'b0;
    end else if (hrst) begin
      reset_seen <= 1'b1;
    end
  end

  // Decide the data phase
  // A refused write comes back on its own handshake line and synchronizer, which
  // keeps the response kind out of the data crossing.
  assign answered = acknowledge_seen || refusal_seen;
  assign serving = pending && !ahb_hreadyout && !ahb_hresp && reset_seen && port_en;
  assign start = serving && !request && !size_error && core_ready_seen && !answered;
  assign refuse = serving && !request && (size_error || !core_ready_seen);
  assign finish = serving && request && answered;
  assign error_start = refuse || (finish && !acknowledge_seen);
  assign okay_done = finish && acknowledge_seen;

  // Raise and drop the request
  // A fabric reset leaves the handshake running until the core answers or is
  // seen in reset. The core then never copies holding registers that a new
  // access has overwritten, and an access cut off here still completes there.
  always_ff @(posedge hclk) begin
    if (start) begin
      request <= 1'b1;
    end else if (answered || !core_ready_seen) begin
      request <= 1'b0;
    end
  end

  // Load the holding registers
  always_ff @(posedge hclk) begin
    if (start) begin
      request_address <= phase_address;
      request_write <= phase_write;
      request_write_data <= ahb_hwdata;
    end
  end

  // Drive the response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
    end else if (address_phase) begin
      ahb_hreadyout <= 1'b0;
    end else if (okay_done || ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hresp <= 1'b0;
    end else if (error_start) begin
      ahb_hresp <= 1'b1;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (okay_done) begin
      ahb_hrdata <= response_data;
    end
  end

endmodule
