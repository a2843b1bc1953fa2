// Register file

module vaf_regfile #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  // Request from the AHB slave, hclk domain
  input  logic              request,
  input  logic              core_ready_seen,
  input  logic [9:0]        request_address,
  input  logic              request_write,
  input  logic [31:0]       request_write_data,

  // Response to the AHB slave
  output logic              acknowledge,
  output logic              refusal,
  output logic              core_ready,
  output logic [31:0]       response_data,

  // Committed descriptor table
  output logic [15:0][47:0] desc_base,
  output logic [15:0][15:0] desc_stride,
  output logic [15:0][15:0] desc_offset,
  output logic [15:0][3:0]  desc_type,
  output logic [15:0][1:0]  desc_count,
  output logic [15:0]       desc_enable,
  output logic              commit_pending,
  input  logic              commit_take,

  // Invalidate command
  output logic              inv_pending,
  input  logic              inv_go,

  // Status
  input  logic              units_idle,
  input  logic              fill_error,

  // MBIST
  output logic              mbist_start,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic [8:0]        mbist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h5641_4600 + 32'(LANES);

  logic              request_seen;
  logic              ready_echo;
  logic [1:0]        quiet_cycles;
  logic              accept;
  logic              decode;
  logic              access;
  logic              write_access;
  logic [9:0]        access_address;
  logic              access_write;
  logic [31:0]       access_write_data;

  logic [15:0][3:0]  word_hit;
  logic [4:0]        register_hit;
  logic              control_write;
  logic              status_write;
  logic              write_refused;
  logic [15:0][3:0]  word_write;
  logic [31:0]       read_value;

  logic [15:0]       pending;

  logic              idle;
  logic              mbist_requested;
  logic              mbist_done_sticky;
  logic              mbist_refused_sticky;
  logic              fill_error_sticky;
  logic              mbist_pass;
  logic [7:0]        status;

  // Synchronize the request and the ready echo
  vaf_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(request_seen)
  );

  vaf_sync #(
    .RESET_VALUE(1'b0)
  ) u_ready_echo_sync (
    .clk(clk),
    .rst(1'b0),
    .d(core_ready_seen),
    .q(ready_echo)
  );

  // Become ready after reset
  // Wait until the AHB side has seen this side down and the request has stayed
  // low for four cycles, so that a request raised before it saw the reset is
  // answered there with ERROR and never performed here.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      quiet_cycles <= 2'd0;
    end else if (!core_ready) begin
      if (ready_echo || request_seen) begin
        quiet_cycles <= 2'd0;
      end else if (quiet_cycles == 2'd3) begin
        core_ready <= 1'b1;
      end else begin
        quiet_cycles <= quiet_cycles + 2'd1;
      end
    end
  end

  // Copy the request into the core
  assign accept = core_ready && request_seen && !acknowledge && !refusal && !decode && !access;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_address <= request_address;
      access_write <= request_write;
      access_write_data <= request_write_data;
    end
  end

  // Decode, perform, then answer
  always_ff @(posedge clk) begin
    if (rst) begin
      decode <= 1'b0;
      access <= 1'b0;
      write_access <= 1'b0;
      acknowledge <= 1'b0;
      refusal <= 1'b0;
    end else begin
      decode <= accept;
      access <= decode;
      write_access <= decode && access_write;
      if (access) begin
        acknowledge <= !write_refused;
        refusal <= write_refused;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
        refusal <= 1'b0;
      end
    end
  end

  // Register one-hot word selects
  // Decoding one cycle ahead keeps the wide read multiplexer and the clock-gate
  // enables to a single AND-OR level behind flip-flops.
  always_ff @(posedge clk) begin
    if (decode) begin
      for (int d = 0; d < 16; d++) begin
        for (int w = 0; w < 4; w++) begin
          word_hit[d][w] <= access_address == {4'b0001, 4'(d), 2'(w)};
        end
      end
      for (int r = 0; r < 5; r++) begin
        register_hit[r] <= access_address == 10'(r);
      end
    end
  end

  // Qualify the writes
  assign control_write = write_access && register_hit[1];
  assign status_write = write_access && register_hit[2];

  always_comb begin
    write_refused = 1'b0;
    for (int d = 0; d < 16; d++) begin
      if ((word_hit[d] != 4'b0) && pending[d]) begin
        write_refused = access_write;
      end
      for (int w = 0; w < 4; w++) begin
        word_write[d][w] = write_access && word_hit[d][w] && !pending[d];
      end
    end
  end

  // Store the descriptors
  for (genvar d = 0; d < 16; d++) begin : g_descriptor
    logic        base_low_clock;
    logic        base_high_clock;
    logic        stride_clock;
    logic        format_clock;
    logic        commit_clock;
    logic [31:0] staged_base_low;
    logic [15:0] staged_base_high;
    logic [15:0] staged_stride;
    logic [15:0] staged_offset;
    logic [3:0]  staged_type;
    logic [1:0]  staged_count;
    logic        staged_enable;
    logic [47:0] base;
    logic [15:0] stride;
    logic [15:0] offset;
    logic [3:0]  format_type;
    logic [1:0]  count;
    logic        enable;

    vaf_clock_gate u_base_low_gate (
      .clk(clk),
      .enable(rst || word_write[d][0]),
      .test_enable(test_enable),
      .gated_clk(base_low_clock)
    );

    vaf_clock_gate u_base_high_gate (
      .clk(clk),
      .enable(rst || word_write[d][1]),
      .test_enable(test_enable),
      .gated_clk(base_high_clock)
    );

    vaf_clock_gate u_stride_gate (
      .clk(clk),
      .enable(rst || word_write[d][2]),
      .test_enable(test_enable),
      .gated_clk(stride_clock)
    );

    vaf_clock_gate u_format_gate (
      .clk(clk),
      .enable(rst || word_write[d][3]),
      .test_enable(test_enable),
      .gated_clk(format_clock)
    );

    vaf_clock_gate u_commit_gate (
      .clk(clk),
      .enable(rst || (commit_take && pending[d])),
      .test_enable(test_enable),
      .gated_clk(commit_clock)
    );

    // Write the staging copy
    always_ff @(posedge base_low_clock) begin
      if (rst) begin
        staged_base_low <= '0;
      end else begin
        staged_base_low <= access_write_data;
      end
    end

    always_ff @(posedge base_high_clock) begin
      if (rst) begin
        staged_base_high <= '0;
      end else begin
        staged_base_high <= access_write_data[15:0];
      end
    end

    always_ff @(posedge stride_clock) begin
      if (rst) begin
        staged_stride <= '0;
        staged_offset <= '0;
      end else begin
        staged_stride <= access_write_data[15:0];
        staged_offset <= access_write_data[31:16];
      end
    end

    always_ff @(posedge format_clock) begin
      if (rst) begin
        staged_type <= '0;
        staged_count <= '0;
        staged_enable <= 1'b0;
      end else begin
        staged_type <= access_write_data[3:0];
        staged_count <= access_write_data[5:4];
        staged_enable <= access_write_data[8];
      end
    end

    // Commit into the table
    always_ff @(posedge commit_clock) begin
      if (rst) begin
        base <= '0;
        stride <= '0;
        offset <= '0;
        format_type <= '0;
        count <= '0;
        enable <= 1'b0;
      end else begin
        base <= {staged_base_high, staged_base_low};
        stride <= staged_stride;
        offset <= staged_offset;
        format_type <= staged_type;
        count <= staged_count;
        enable <= staged_enable;
      end
    end

    assign desc_base[d] = base;
    assign desc_stride[d] = stride;
    assign desc_offset[d] = offset;
    assign desc_type[d] = format_type;
    assign desc_count[d] = count;
    assign desc_enable[d] = enable;

    // Mark the commit pending
    always_ff @(posedge clk) begin
      if (rst) begin
        pending[d] <= 1'b0;
      end else if (word_write[d][3]) begin
        pending[d] <= 1'b1;
      end else if (commit_take) begin
        pending[d] <= 1'b0;
      end
    end
  end

  assign commit_pending = |pending;

  // Request an invalidation
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_pending <= 1'b0;
    end else if (control_write && access_write_data[0]) begin
      inv_pending <= 1'b1;
    end else if (inv_go) begin
      inv_pending <= 1'b0;
    end
  end

  // Start MBIST or refuse it
  // The start is combinational so that the controller raises its busy flag at
  // the edge of this idle check, and no index is accepted after it.
  assign idle = units_idle && !mbist_busy;
  assign mbist_requested = control_write && access_write_data[1];
  assign mbist_start = mbist_requested && idle;

  // Keep the sticky status bits
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done_sticky <= 1'b0;
    end else if (mbist_done) begin
      mbist_done_sticky <= 1'b1;
    end else if (mbist_start || (status_write && access_write_data[4])) begin
      mbist_done_sticky <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_refused_sticky <= 1'b0;
    end else if (mbist_requested && !idle) begin
      mbist_refused_sticky <= 1'b1;
    end else if (status_write && access_write_data[6]) begin
      mbist_refused_sticky <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_error_sticky <= 1'b0;
    end else if (fill_error) begin
      fill_error_sticky <= 1'b1;
    end else if (status_write && access_write_data[7]) begin
      fill_error_sticky <= 1'b0;
    end
  end

  assign mbist_pass = mbist_done_sticky && (mbist_fail == 9'b0);
  assign status = {fill_error_sticky, mbist_refused_sticky, mbist_pass, mbist_done_sticky,
                   mbist_busy, commit_pending, inv_pending, idle};

  // Select the read data
  always_comb begin
    read_value = '0;
    for (int d = 0; d < 16; d++) begin
      read_value |= {32{word_hit[d][0]}} & desc_base[d][31:0];
      read_value |= {32{word_hit[d][1]}} & {16'b0, desc_base[d][47:32]};
      read_value |= {32{word_hit[d][2]}} & {desc_offset[d], desc_stride[d]};
      read_value |= {32{word_hit[d][3]}} & {23'b0, desc_enable[d], 2'b0, desc_count[d], desc_type[d]};
    end
    read_value |= {32{register_hit[0]}} & ID_VALUE;
    read_value |= {32{register_hit[2]}} & {24'b0, status};
    read_value |= {32{register_hit[3]}} & {23'b0, mbist_fail};
    read_value |= {32{register_hit[4]}} & {16'b0, pending};
  end

  // Hold the response for the AHB side
  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= read_value;
    end
  end

endmodule
