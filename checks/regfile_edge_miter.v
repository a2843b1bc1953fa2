// Register file against its copy with one inverted gate clock

module vaf_regfile_edge_miter (
  input         clk,
  input         rst,
  input         request,
  input         core_ready_seen,
  input  [9:0]  request_address,
  input         request_write,
  input  [31:0] request_write_data,
  input         commit_take,
  input         inv_go,
  input         units_idle,
  input         fill_error,
  input         mbist_busy,
  input         mbist_done,
  input  [8:0]  mbist_fail
);

  wire [5:0]   design_flags;
  wire [5:0]   copy_flags;
  wire [31:0]  design_response;
  wire [31:0]  copy_response;
  wire [767:0] design_base;
  wire [767:0] copy_base;
  wire [255:0] design_stride;
  wire [255:0] copy_stride;
  wire [255:0] design_offset;
  wire [255:0] copy_offset;
  wire [63:0]  design_type;
  wire [63:0]  copy_type;
  wire [31:0]  design_count;
  wire [31:0]  copy_count;
  wire [15:0]  design_enable;
  wire [15:0]  copy_enable;

  // Hold the clock gates' test enable low, as in func and mbist
  vaf_regfile u_design (
    .clk(clk), .rst(rst), .test_enable(1'b0),
    .request(request), .core_ready_seen(core_ready_seen), .request_address(request_address),
    .request_write(request_write), .request_write_data(request_write_data),
    .acknowledge(design_flags[0]), .refusal(design_flags[1]), .core_ready(design_flags[2]),
    .response_data(design_response),
    .desc_base(design_base), .desc_stride(design_stride), .desc_offset(design_offset),
    .desc_type(design_type), .desc_count(design_count), .desc_enable(design_enable),
    .commit_pending(design_flags[3]), .commit_take(commit_take),
    .inv_pending(design_flags[4]), .inv_go(inv_go),
    .units_idle(units_idle), .fill_error(fill_error),
    .mbist_start(design_flags[5]), .mbist_busy(mbist_busy), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
  );

  vaf_regfile_copy u_copy (
    .clk(clk), .rst(rst), .test_enable(1'b0),
    .request(request), .core_ready_seen(core_ready_seen), .request_address(request_address),
    .request_write(request_write), .request_write_data(request_write_data),
    .acknowledge(copy_flags[0]), .refusal(copy_flags[1]), .core_ready(copy_flags[2]),
    .response_data(copy_response),
    .desc_base(copy_base), .desc_stride(copy_stride), .desc_offset(copy_offset),
    .desc_type(copy_type), .desc_count(copy_count), .desc_enable(copy_enable),
    .commit_pending(copy_flags[3]), .commit_take(commit_take),
    .inv_pending(copy_flags[4]), .inv_go(inv_go),
    .units_idle(units_idle), .fill_error(fill_error),
    .mbist_start(copy_flags[5]), .mbist_busy(mbist_busy), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
  );

  // Keep the core-clock inputs steady between rising edges
  // The request, address and write data come from the fabric clock, so they may change at any step.
  reg        started;
  reg        last_clk;
  reg [15:0] last_core_inputs;

  initial started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    last_clk <= clk;
    last_core_inputs <= {rst, commit_take, inv_go, units_idle, fill_error, mbist_busy, mbist_done, mbist_fail};
  end

  always @* begin
    if (started && !(clk && !last_clk)) begin
      assume ({rst, commit_take, inv_go, units_idle, fill_error, mbist_busy, mbist_done, mbist_fail} ==
              last_core_inputs);
    end
  end

  // Compare every output at every step
  always @* begin
    assert (design_flags == copy_flags);
    assert (design_response == copy_response);
    assert (design_base == copy_base);
    assert (design_stride == copy_stride);
    assert (design_offset == copy_offset);
    assert (design_type == copy_type);
    assert (design_count == copy_count);
    assert (design_enable == copy_enable);
  end

endmodule
