// Shader port output stage

module vaf_output_stage #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          port_en,
  input  logic                          test_enable,
  input  logic                          conv_valid,
  input  logic                          conv_last,
  input  logic [LANES-1:0]              conv_lane_valid,
  input  logic [LANES-1:0][3:0]         conv_attr,
  input  logic [LANES-1:0][127:0]       conv_data,
  input  logic [15:0]                   tag_head,
  output logic                          shd_valid,
  output logic [LANES*128-1:0]          shd_data,
  output logic [LANES-1:0]              shd_lane_valid,
  output logic [LANES*4-1:0]            shd_attr,
  output logic [15:0]                   shd_tag,
  output logic                          shd_last,
  input  logic                          shd_ready,
  output logic                          credit_return,
  output logic                          tag_pop
);

  // The head register and five rows hold six entries, one for each credit of the release logic.
  localparam int ROWS = 5;

  typedef struct packed {
    logic                    last;
    logic [LANES-1:0]        lane_valid;
    logic [LANES-1:0][3:0]   attr;
    logic [LANES-1:0][127:0] data;
  } entry_t;

  entry_t           incoming;
  entry_t           row_entry [8];
  logic [ROWS-1:0]  row_clk;
  logic [2:0]       write_row;
  logic [2:0]       read_row;
  logic [2:0]       row_count;
  logic [2:0]       write_row_next;
  logic [2:0]       read_row_next;
  logic             rows_empty;
  logic             head_valid;
  logic             head_free;
  logic             head_load;
  logic             head_clk;
  logic             row_write;
  logic             row_read;
  logic             transfer;
  entry_t           head_next;
  logic [LANES-1:0][127:0] head_data;
  logic [LANES-1:0][3:0]   head_attr;

  // Gather the incoming entry
  // The converters already clear the data and attr of invalid lanes.
  assign incoming.last = conv_last;
  assign incoming.lane_valid = conv_lane_valid;
  assign incoming.attr = conv_attr;
  assign incoming.data = conv_data;

  // Gate the port with port_en
  // This closes the port one edge before the logic enters reset and opens it one edge after the logic leaves
  // reset, which a register with port_en folded in could not do.
  assign shd_valid = head_valid & port_en;

  // Transfer and FIFO control
  assign transfer = shd_valid & shd_ready;
  assign rows_empty = row_count == 3'd0;
  assign head_free = !head_valid | transfer;
  assign head_load = head_free & (!rows_empty | conv_valid);
  assign row_read = head_free & !rows_empty;
  assign row_write = conv_valid & !(head_free & rows_empty);

  // Step the pointers
  assign write_row_next = (write_row == 3'(ROWS - 1)) ? 3'd0 : write_row + 3'd1;
  assign read_row_next = (read_row == 3'(ROWS - 1)) ? 3'd0 : read_row + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= 3'd0;
      read_row <= 3'd0;
      row_count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      if (row_write) begin
        write_row <= write_row_next;
      end
      if (row_read) begin
        read_row <= read_row_next;
      end
      if (row_write & !row_read) begin
        row_count <= row_count + 3'd1;
      end else if (row_read & !row_write) begin
        row_count <= row_count - 3'd1;
      end
      if (head_free) begin
        head_valid <= head_load;
      end
    end
  end

  // Storage rows
  // Every incoming entry is written at the write row, which is free or is being copied into the head at that
  // edge. Only the pointer depends on the transfer, so the late shd_ready stays off the row clock gates.
  for (genvar r = 0; r < ROWS; r++) begin : g_row

    entry_t stored;

    vaf_clock_gate u_row_gate (
      .clk(clk),
      .enable(conv_valid & (write_row == 3'(r))),
      .test_enable(test_enable),
      .gated_clk(row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      stored <= incoming;
    end

    assign row_entry[r] = stored;

  end

  // Pad the read select to eight inputs
  // The places past the last row are never addressed.
  for (genvar r = ROWS; r < 8; r++) begin : g_pad
    assign row_entry[r] = '0;
  end

  // Head register
  assign head_next = rows_empty ? incoming : row_entry[read_row];

  vaf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next.data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shd_last <= 1'b0;
      shd_lane_valid <= '0;
      head_attr <= '0;
    end else if (head_load) begin
      shd_last <= head_next.last;
      shd_lane_valid <= head_next.lane_valid;
      head_attr <= head_next.attr;
    end
  end

  assign shd_data = head_data;
  assign shd_attr = head_attr;
  assign shd_tag = tag_head;

  // Return credits and pop tags
  assign tag_pop = transfer & shd_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= transfer;
    end
  end

endmodule
