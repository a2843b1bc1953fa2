// Vertex attribute fetch

module vaf #(
  parameter int LANES = 2
) (
  // Core clock and reset
  input  logic                 clk,
  input  logic                 rst_n,

  // Index input
  input  logic                 idx_valid,
  input  logic [31:0]          idx_index,
  input  logic [15:0]          idx_tag,
  output logic                 idx_ready,

  // Line request
  output logic                 req_valid,
  output logic [40:0]          req_line,
  output logic [5:0]           req_slot,
  input  logic                 req_ready,

  // Fill return
  input  logic                 fill_valid,
  input  logic [5:0]           fill_slot,
  input  logic                 fill_beat,
  input  logic [511:0]         fill_data,
  output logic                 fill_ready,

  // Shader input
  output logic                 shd_valid,
  output logic [LANES*128-1:0] shd_data,
  output logic [LANES-1:0]     shd_lane_valid,
  output logic [LANES*4-1:0]   shd_attr,
  output logic [15:0]          shd_tag,
  output logic                 shd_last,
  input  logic                 shd_ready,

  // Fabric clock and reset
  input  logic                 hclk,
  input  logic                 hresetn,

  // AHB-Lite slave
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,

  // Scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  // Chains are stitched after placement, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  localparam int LOOKUPS = LANES * 2;

  // Resets and test
  logic                          rst;
  logic                          port_en;
  logic                          hrst;
  logic                          hport_en;
  logic                          test_enable;

  // Register crossing
  logic                          request;
  logic                          core_ready_seen;
  logic [9:0]                    request_address;
  logic                          request_write;
  logic [31:0]                   request_write_data;
  logic                          acknowledge;
  logic                          refusal;
  logic                          core_ready;
  logic [31:0]                   response_data;

  // Descriptor table and commands
  logic [15:0][47:0]             desc_base;
  logic [15:0][15:0]             desc_stride;
  logic [15:0][15:0]             desc_offset;
  logic [15:0][3:0]              desc_type;
  logic [15:0][1:0]              desc_count;
  logic [15:0]                   desc_enable;
  logic                          commit_pending;
  logic                          commit_take;
  logic                          inv_pending;
  logic                          inv_go;

  // Index queue and sequencer
  logic                          head_valid;
  logic [31:0]                   head_index;
  logic [15:0]                   head_tag;
  logic                          head_pop;
  logic                          queue_idle;
  logic                          tag_push;
  logic [15:0]                   tag_data;
  logic                          tag_full;
  logic                          stage_hold;
  logic [31:0]                   sequence_index;
  logic [LANES-1:0]              sequence_lane_valid;
  logic [LANES-1:0][47:0]        sequence_base;
  logic [LANES-1:0][15:0]        sequence_stride;
  logic [LANES-1:0][15:0]        sequence_offset;
  logic [LANES-1:0][3:0]         sequence_type;
  logic [LANES-1:0][1:0]         sequence_count;
  logic [LANES-1:0][3:0]         sequence_attr;
  // The idle term already holds front_empty
  /* verilator lint_off UNUSEDSIGNAL */
  logic                          front_empty;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          front_idle;

  // Generated addresses
  logic                          gen_valid;
  logic                          gen_last;
  logic [LANES-1:0]              gen_lane_valid;
  logic [LANES-1:0][47:0]        gen_addr;
  logic [LANES-1:0][3:0]         gen_type;
  logic [LANES-1:0][1:0]         gen_count;
  logic [LANES-1:0][3:0]         gen_attr;
  logic                          coal_stall;
  logic                          coal_empty;

  // Coalescer, tracker and request queue
  logic                          entry_valid;
  logic [63:0]                   entry;
  logic                          queue_full;
  logic [LOOKUPS-1:0]            request_valid;
  logic [LOOKUPS-1:0][40:0]      request_line;
  logic [LOOKUPS-1:0][5:0]       request_slot;
  logic [3:0]                    request_room;
  logic                          request_empty;
  logic [2:0]                    pool_count;
  logic [LOOKUPS-1:0][5:0]       pool_slot;
  logic [2:0]                    take_count;
  logic [LOOKUPS-1:0]            leave_valid;
  logic [LOOKUPS-1:0][5:0]       leave_slot;
  logic [LOOKUPS-1:0]            raise_valid;
  logic [LOOKUPS-1:0][5:0]       raise_slot;
  logic [LOOKUPS-1:0]            fall_valid;
  logic [LOOKUPS-1:0][5:0]       fall_slot;
  logic [63:0]                   filled;
  logic                          no_fill_awaited;
  logic                          fill_error;

  // Fill path and line buffer
  logic                          fill_check_valid;
  logic [5:0]                    fill_check_slot;
  logic                          fill_check_beat;
  logic                          fill_accept;
  logic                          bank_write_enable;
  logic [6:0]                    bank_write_row;
  logic [7:0][63:0]              bank_write_data;
  logic [7:0]                    bank_read_enable;
  logic [7:0][6:0]               bank_read_row;
  logic [7:0][63:0]              bank_rdata;

  // Pending queue and release
  logic                          pending_head_valid;
  logic [63:0]                   pending_head_entry;
  logic                          pending_head_pop;
  logic                          pending_next_valid;
  logic [63:0]                   pending_next_entry;
  logic                          queue_empty;
  logic                          credits_full;
  logic                          credit_return;
  logic                          rd_valid;
  logic                          rd_final;
  logic                          rd_last;
  logic [LANES-1:0]              rd_lane_valid;
  logic [LANES-1:0][2:0]         rd_take;
  logic [LANES-1:0][2:0][2:0]    rd_bank;
  logic [LANES-1:0][2:0]         rd_byte;
  logic [LANES-1:0][3:0]         rd_type;
  logic [LANES-1:0][1:0]         rd_count;
  logic [LANES-1:0][3:0]         rd_attr;

  // Rotators, converters and output
  logic [LANES-1:0]              rot_valid;
  logic [LANES-1:0]              rot_last;
  logic [LANES-1:0]              rot_lane_valid;
  logic [LANES-1:0][10:0]        rot_format;
  logic [LANES-1:0][3:0]         rot_present;
  logic [LANES-1:0][3:0]         rot_attr;
  logic [LANES-1:0][127:0]       rot_bytes;
  // Every lane carries the same valid and last, and the output stage takes lane 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]              conv_valid;
  logic [LANES-1:0]              conv_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]              conv_lane_valid;
  logic [LANES-1:0][3:0]         conv_attr;
  logic [LANES-1:0][127:0]       conv_data;
  logic                          tag_pop;
  logic [15:0]                   tag_head;

  // MBIST
  logic                          units_idle;
  logic                          mbist_start;
  logic                          mbist_busy;
  logic                          mbist_done;
  logic [8:0]                    mbist_fail;
  logic                          mbist_select;
  logic                          mbist_read_enable;
  logic [6:0]                    mbist_read_row;
  logic                          mbist_write_enable;
  logic [6:0]                    mbist_write_row;
  logic [63:0]                   mbist_write_data;
  logic                          mbist_queue_read_enable;
  logic                          mbist_queue_write_enable;
  logic [63:0]                   mbist_queue_read_data;

  // Stop elaboration above two lanes
  if (LANES > 2) begin : g_lanes_check
    vaf_lanes_above_two_not_built u_lanes_above_two_not_built ();
  end

  // Reset both domains
  vaf_reset_ctrl u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .port_en(port_en)
  );

  vaf_reset_ctrl u_fabric_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .rst(hrst),
    .port_en(hport_en)
  );

  // Enable clock gates in test
  assign test_enable = scan_en || scan_mode;
  assign scan_out = '0;

  // Serve AHB on hclk
  vaf_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hrst(hrst),
    .port_en(hport_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .core_ready_seen(core_ready_seen),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .refusal(refusal),
    .core_ready(core_ready),
    .response_data(response_data)
  );

  // Gather the idle status
  assign units_idle = front_idle && coal_empty && queue_empty && request_empty && no_fill_awaited
                      && credits_full;

  // Hold the registers on clk
  vaf_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .request(request),
    .core_ready_seen(core_ready_seen),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .refusal(refusal),
    .core_ready(core_ready),
    .response_data(response_data),
    .desc_base(desc_base),
    .desc_stride(desc_stride),
    .desc_offset(desc_offset),
    .desc_type(desc_type),
    .desc_count(desc_count),
    .desc_enable(desc_enable),
    .commit_pending(commit_pending),
    .commit_take(commit_take),
    .inv_pending(inv_pending),
    .inv_go(inv_go),
    .units_idle(units_idle),
    .fill_error(fill_error),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Queue the indices
  vaf_index_queue u_index_queue (
    .clk(clk),
    .rst(rst),
    .port_en(port_en),
    .mbist_busy(mbist_busy),
    .idx_valid(idx_valid),
    .idx_index(idx_index),
    .idx_tag(idx_tag),
    .idx_ready(idx_ready),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_tag(head_tag),
    .head_pop(head_pop),
    .queue_idle(queue_idle)
  );

  // Walk the descriptors
  vaf_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_tag(head_tag),
    .head_pop(head_pop),
    .queue_idle(queue_idle),
    .desc_base(desc_base),
    .desc_stride(desc_stride),
    .desc_offset(desc_offset),
    .desc_type(desc_type),
    .desc_count(desc_count),
    .desc_enable(desc_enable),
    .commit_pending(commit_pending),
    .commit_take(commit_take),
    .inv_pending(inv_pending),
    .coal_empty(coal_empty),
    .inv_go(inv_go),
    .tag_push(tag_push),
    .tag_data(tag_data),
    .tag_full(tag_full),
    .coal_stall(coal_stall),
    .gen_valid(gen_valid),
    .gen_last(gen_last),
    .stage_hold(stage_hold),
    .sequence_index(sequence_index),
    .sequence_lane_valid(sequence_lane_valid),
    .sequence_base(sequence_base),
    .sequence_stride(sequence_stride),
    .sequence_offset(sequence_offset),
    .sequence_type(sequence_type),
    .sequence_count(sequence_count),
    .sequence_attr(sequence_attr),
    .front_empty(front_empty),
    .front_idle(front_idle)
  );

  // Generate one address per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_front
    vaf_addr_gen u_addr_gen (
      .clk(clk),
      .rst(rst),
      .stage_hold(stage_hold),
      .index(sequence_index),
      .lane_valid(sequence_lane_valid[lane]),
      .base(sequence_base[lane]),
      .stride(sequence_stride[lane]),
      .offset(sequence_offset[lane]),
      .lane_type(sequence_type[lane]),
      .lane_attr(sequence_attr[lane]),
      .lane_count(sequence_count[lane]),
      .gen_lane_valid(gen_lane_valid[lane]),
      .gen_addr(gen_addr[lane]),
      .gen_type(gen_type[lane]),
      .gen_count(gen_count[lane]),
      .gen_attr(gen_attr[lane])
    );
  end

  // Coalesce lines and allocate slots
  vaf_coalescer #(
    .LANES(LANES)
  ) u_coalescer (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .gen_valid(gen_valid),
    .gen_last(gen_last),
    .gen_lane_valid(gen_lane_valid),
    .gen_addr(gen_addr),
    .gen_type(gen_type),
    .gen_count(gen_count),
    .gen_attr(gen_attr),
    .coal_stall(coal_stall),
    .coal_empty(coal_empty),
    .inv_go(inv_go),
    .mbist_clear(mbist_done),
    .entry_valid(entry_valid),
    .entry(entry),
    .queue_full(queue_full),
    .request_valid(request_valid),
    .request_line(request_line),
    .request_slot(request_slot),
    .request_room(request_room),
    .pool_count(pool_count),
    .pool_slot(pool_slot),
    .take_count(take_count),
    .leave_valid(leave_valid),
    .leave_slot(leave_slot),
    .raise_valid(raise_valid),
    .raise_slot(raise_slot)
  );

  vaf_slot_tracker #(
    .LANES(LANES)
  ) u_slot_tracker (
    .clk(clk),
    .rst(rst),
    .pool_count(pool_count),
    .pool_slot(pool_slot),
    .take_count(take_count),
    .leave_valid(leave_valid),
    .leave_slot(leave_slot),
    .raise_valid(raise_valid),
    .raise_slot(raise_slot),
    .fall_valid(fall_valid),
    .fall_slot(fall_slot),
    .fill_check_valid(fill_check_valid),
    .fill_check_slot(fill_check_slot),
    .fill_check_beat(fill_check_beat),
    .fill_accept(fill_accept),
    .fill_error(fill_error),
    .filled(filled),
    .inv_go(inv_go),
    .mbist_clear(mbist_done),
    .no_fill_awaited(no_fill_awaited)
  );

  // Send line requests
  vaf_request_queue #(
    .LANES(LANES)
  ) u_request_queue (
    .clk(clk),
    .rst(rst),
    .port_en(port_en),
    .request_valid(request_valid),
    .request_line(request_line),
    .request_slot(request_slot),
    .request_room(request_room),
    .req_valid(req_valid),
    .req_line(req_line),
    .req_slot(req_slot),
    .req_ready(req_ready),
    .request_empty(request_empty)
  );

  // Take fill beats
  vaf_fill_stage u_fill_stage (
    .clk(clk),
    .rst(rst),
    .port_en(port_en),
    .test_enable(test_enable),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .fill_check_valid(fill_check_valid),
    .fill_check_slot(fill_check_slot),
    .fill_check_beat(fill_check_beat),
    .fill_accept(fill_accept),
    .bank_write_enable(bank_write_enable),
    .bank_write_row(bank_write_row),
    .bank_write_data(bank_write_data)
  );

  vaf_line_buffer u_line_buffer (
    .clk(clk),
    .bank_write_enable(bank_write_enable),
    .bank_write_row(bank_write_row),
    .bank_write_data(bank_write_data),
    .bank_read_enable(bank_read_enable),
    .bank_read_row(bank_read_row),
    .bank_rdata(bank_rdata),
    .mbist_select(mbist_select),
    .mbist_read_enable(mbist_read_enable),
    .mbist_read_row(mbist_read_row),
    .mbist_write_enable(mbist_write_enable),
    .mbist_write_row(mbist_write_row),
    .mbist_write_data(mbist_write_data)
  );

  // Queue the reads in order
  vaf_pending_queue u_pending_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .entry_valid(entry_valid),
    .entry(entry),
    .queue_full(queue_full),
    .head_valid(pending_head_valid),
    .head_entry(pending_head_entry),
    .head_pop(pending_head_pop),
    .next_valid(pending_next_valid),
    .next_entry(pending_next_entry),
    .queue_empty(queue_empty),
    .mbist_select(mbist_select),
    .mbist_read_enable(mbist_queue_read_enable),
    .mbist_read_row(mbist_read_row[5:0]),
    .mbist_write_enable(mbist_queue_write_enable),
    .mbist_write_row(mbist_write_row[5:0]),
    .mbist_write_data(mbist_write_data),
    .mbist_read_data(mbist_queue_read_data)
  );

  // Release the head and read the banks
  vaf_release #(
    .LANES(LANES)
  ) u_release (
    .clk(clk),
    .rst(rst),
    .head_valid(pending_head_valid),
    .head_entry(pending_head_entry),
    .head_pop(pending_head_pop),
    .next_valid(pending_next_valid),
    .next_entry(pending_next_entry),
    .filled(filled),
    .fall_valid(fall_valid),
    .fall_slot(fall_slot),
    .bank_read_enable(bank_read_enable),
    .bank_read_row(bank_read_row),
    .credit_return(credit_return),
    .rd_valid(rd_valid),
    .rd_final(rd_final),
    .rd_last(rd_last),
    .rd_lane_valid(rd_lane_valid),
    .rd_take(rd_take),
    .rd_bank(rd_bank),
    .rd_byte(rd_byte),
    .rd_type(rd_type),
    .rd_count(rd_count),
    .rd_attr(rd_attr),
    .credits_full(credits_full)
  );

  // Rotate and convert each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_back
    vaf_rotator u_rotator (
      .clk(clk),
      .rst(rst),
      .test_enable(test_enable),
      .rd_valid(rd_valid),
      .rd_final(rd_final),
      .rd_last(rd_last),
      .rd_lane_valid(rd_lane_valid[lane]),
      .rd_take(rd_take[lane]),
      .rd_bank(rd_bank[lane]),
      .rd_byte(rd_byte[lane]),
      .rd_type(rd_type[lane]),
      .rd_count(rd_count[lane]),
      .rd_attr(rd_attr[lane]),
      .bank_rdata(bank_rdata),
      .rot_valid(rot_valid[lane]),
      .rot_last(rot_last[lane]),
      .rot_lane_valid(rot_lane_valid[lane]),
      .rot_format(rot_format[lane]),
      .rot_present(rot_present[lane]),
      .rot_attr(rot_attr[lane]),
      .rot_bytes(rot_bytes[lane])
    );

    vaf_format_convert u_convert (
      .clk(clk),
      .rst(rst),
      .test_enable(test_enable),
      .rot_valid(rot_valid[lane]),
      .rot_last(rot_last[lane]),
      .rot_lane_valid(rot_lane_valid[lane]),
      .rot_format(rot_format[lane]),
      .rot_present(rot_present[lane]),
      .rot_attr(rot_attr[lane]),
      .rot_bytes(rot_bytes[lane]),
      .conv_valid(conv_valid[lane]),
      .conv_last(conv_last[lane]),
      .conv_lane_valid(conv_lane_valid[lane]),
      .conv_attr(conv_attr[lane]),
      .conv_data(conv_data[lane])
    );
  end

  // Present the attributes
  vaf_output_stage #(
    .LANES(LANES)
  ) u_output_stage (
    .clk(clk),
    .rst(rst),
    .port_en(port_en),
    .test_enable(test_enable),
    .conv_valid(conv_valid[0]),
    .conv_last(conv_last[0]),
    .conv_lane_valid(conv_lane_valid),
    .conv_attr(conv_attr),
    .conv_data(conv_data),
    .tag_head(tag_head),
    .shd_valid(shd_valid),
    .shd_data(shd_data),
    .shd_lane_valid(shd_lane_valid),
    .shd_attr(shd_attr),
    .shd_tag(shd_tag),
    .shd_last(shd_last),
    .shd_ready(shd_ready),
    .credit_return(credit_return),
    .tag_pop(tag_pop)
  );

  vaf_tag_fifo u_tag_fifo (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .tag_push(tag_push),
    .tag_data(tag_data),
    .tag_full(tag_full),
    .tag_pop(tag_pop),
    .tag_head(tag_head)
  );

  // Test the memories
  vaf_mbist u_mbist (
    .clk(clk),
    .rst(rst),
    .start(mbist_start),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .select(mbist_select),
    .read_enable(mbist_read_enable),
    .read_row(mbist_read_row),
    .write_enable(mbist_write_enable),
    .write_row(mbist_write_row),
    .write_data(mbist_write_data),
    .queue_read_enable(mbist_queue_read_enable),
    .queue_write_enable(mbist_queue_write_enable),
    .bank_rdata(bank_rdata),
    .queue_rdata(mbist_queue_read_data)
  );

endmodule
