// Pending read queue

module vaf_pending_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        entry_valid,
  input  logic [63:0] entry,
  output logic        queue_full,
  output logic        head_valid,
  output logic [63:0] head_entry,
  input  logic        head_pop,
  output logic        next_valid,
  output logic [63:0] next_entry,
  output logic        queue_empty,
  input  logic        mbist_select,
  input  logic        mbist_read_enable,
  input  logic [5:0]  mbist_read_row,
  input  logic        mbist_write_enable,
  input  logic [5:0]  mbist_write_row,
  input  logic [63:0] mbist_write_data,
  output logic [63:0] mbist_read_data
);

  logic [2:0][63:0] prefetch_entry;
  logic [2:0]       prefetch_clk;
  logic [1:0]       prefetch_read;
  logic [1:0]       prefetch_write;
  logic [1:0]       prefetch_count;
  logic             in_flight;
  logic [6:0]       stored_count;
  logic [5:0]       stored_read;
  logic [5:0]       stored_write;
  logic [63:0]      macro_data;

  logic             head_open;
  logic             push_direct;
  logic             push_store;
  logic             arrive;
  logic [63:0]      arrive_entry;
  logic             from_prefetch;
  logic             read_issue;

  // Bypass the macro when empty
  assign push_direct = entry_valid && (stored_count == 7'd0) && !in_flight && (prefetch_count != 2'd3);
  assign push_store = entry_valid && !push_direct;

  // Take one arrival per cycle
  assign arrive = in_flight || push_direct;
  assign arrive_entry = in_flight ? macro_data : entry;

  // Load the head from a prefetch row
  // Every entry passes one prefetch row, so the release logic can plan the next head's bank reads from flip-flops.
  assign head_open = head_pop || !head_valid;
  assign from_prefetch = head_open && (prefetch_count != 2'd0);
  assign next_valid = prefetch_count != 2'd0;

  always_comb begin
    case (prefetch_read)
      2'd1: next_entry = prefetch_entry[1];
      2'd2: next_entry = prefetch_entry[2];
      default: next_entry = prefetch_entry[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (from_prefetch) begin
      head_entry <= next_entry;
    end
  end

  // Write arrivals into prefetch rows
  for (genvar i = 0; i < 3; i++) begin : g_prefetch
    logic [63:0] row_entry;

    vaf_clock_gate u_row_gate (
      .clk(clk),
      .enable(arrive && (prefetch_write == 2'(i))),
      .test_enable(test_enable),
      .gated_clk(prefetch_clk[i])
    );

    always_ff @(posedge prefetch_clk[i]) begin
      row_entry <= arrive_entry;
    end

    assign prefetch_entry[i] = row_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_read <= '0;
      prefetch_write <= '0;
      prefetch_count <= '0;
    end else begin
      if (from_prefetch) begin
        prefetch_read <= (prefetch_read == 2'd2) ? 2'd0 : prefetch_read + 2'd1;
      end
      if (arrive) begin
        prefetch_write <= (prefetch_write == 2'd2) ? 2'd0 : prefetch_write + 2'd1;
      end
      prefetch_count <= prefetch_count + {1'b0, arrive} - {1'b0, from_prefetch};
    end
  end

  // Read ahead into free rows
  assign read_issue = (stored_count != 7'd0) && ({1'b0, prefetch_count} + {2'b00, in_flight} <= 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
      stored_count <= '0;
      stored_read <= '0;
      stored_write <= '0;
    end else begin
      in_flight <= read_issue;
      stored_count <= stored_count + {6'd0, push_store} - {6'd0, read_issue};
      if (read_issue) begin
        stored_read <= stored_read + 6'd1;
      end
      if (push_store) begin
        stored_write <= stored_write + 6'd1;
      end
    end
  end

  vaf_sram_64x64 u_queue_macro (
    .clk(clk),
    .read_enable(read_issue),
    .read_row(stored_read),
    .read_data(macro_data),
    .write_enable(push_store),
    .write_row(stored_write),
    .write_data(entry),
    .mbist_select(mbist_select),
    .mbist_read_enable(mbist_read_enable),
    .mbist_read_row(mbist_read_row),
    .mbist_write_enable(mbist_write_enable),
    .mbist_write_row(mbist_write_row),
    .mbist_write_data(mbist_write_data)
  );

  assign mbist_read_data = macro_data;

  // Report the queue state
  assign queue_full = stored_count[6];
  assign queue_empty = !head_valid && (prefetch_count == 2'd0) && !in_flight && (stored_count == 7'd0);

  // Check the macro and prefetch limits
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(read_issue && push_store && (stored_read == stored_write)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push_store && queue_full));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(arrive && (prefetch_count == 2'd3)));

endmodule
