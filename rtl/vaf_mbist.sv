// MBIST controller

module vaf_mbist (
  input  logic             clk,
  input  logic             rst,

  // Control
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [8:0]       fail,

  // Macro access, common to all nine wrappers
  output logic             select,
  output logic             read_enable,
  output logic [6:0]       read_row,
  output logic             write_enable,
  output logic [6:0]       write_row,
  output logic [63:0]      write_data,
  output logic             queue_read_enable,
  output logic             queue_write_enable,

  // Read data
  input  logic [7:0][63:0] bank_rdata,
  input  logic [63:0]      queue_rdata
);

  typedef enum logic [1:0] {
    STOPPED,
    LEAD,
    MARCH,
    TRAIL
  } phase_t;

  phase_t     phase;
  logic       settled;
  logic       finishing;
  logic       operating;
  logic       operation_read;
  logic [2:0] element;
  logic [6:0] row;

  logic       element_reads;
  logic       element_writes;
  logic       element_descends;
  logic       element_read_value;
  logic       element_write_value;
  logic       last_row;
  logic       last_element;

  logic       checking;
  logic       checking_queue;
  logic       expected_value;

  // Describe the March C- elements
  // Element 0 writes 0 upward, 1 and 2 read and write upward, 3 and 4 read and
  // write downward, and 5 reads 0 upward.
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign element_descends = (element == 3'd3) || (element == 3'd4);
  assign element_read_value = (element == 3'd2) || (element == 3'd4);
  assign element_write_value = (element == 3'd1) || (element == 3'd3);
  assign last_row = element_descends ? (row == 7'd0) : (row == 7'd127);
  assign last_element = element == 3'd5;

  // Sequence the run
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= STOPPED;
      busy <= 1'b0;
      select <= 1'b0;
      settled <= 1'b0;
      finishing <= 1'b0;
      operating <= 1'b0;
      operation_read <= 1'b0;
      element <= 3'd0;
      row <= 7'd0;
    end else begin
      finishing <= 1'b0;
      case (phase)
        STOPPED: begin
          if (finishing) begin
            busy <= 1'b0;
          end
          if (start) begin
            phase <= LEAD;
            busy <= 1'b1;
            select <= 1'b1;
            settled <= 1'b0;
          end
        end

        LEAD: begin
          settled <= 1'b1;
          if (settled) begin
            phase <= MARCH;
            operating <= 1'b1;
            operation_read <= 1'b0;
            element <= 3'd0;
            row <= 7'd0;
          end
        end

        MARCH: begin
          if (operation_read && element_writes) begin
            operation_read <= 1'b0;
          end else if (!last_row) begin
            operation_read <= element_reads;
            row <= element_descends ? row - 7'd1 : row + 7'd1;
          end else if (!last_element) begin
            element <= element + 3'd1;
            operation_read <= 1'b1;
            row <= ((element == 3'd2) || (element == 3'd3)) ? 7'd127 : 7'd0;
          end else begin
            phase <= TRAIL;
            operating <= 1'b0;
            settled <= 1'b0;
          end
        end

        default: begin
          settled <= 1'b1;
          if (settled) begin
            phase <= STOPPED;
            select <= 1'b0;
            finishing <= 1'b1;
          end
        end
      endcase
    end
  end

  assign done = finishing;

  // Drive the macros
  assign read_enable = operating && operation_read;
  assign write_enable = operating && !operation_read;
  assign read_row = row;
  assign write_row = row;
  assign write_data = {64{element_write_value}};
  assign queue_read_enable = read_enable && !row[6];
  assign queue_write_enable = write_enable && !row[6];

  // Compare one cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b0;
      checking_queue <= 1'b0;
      expected_value <= 1'b0;
    end else begin
      checking <= read_enable;
      checking_queue <= queue_read_enable;
      expected_value <= element_read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (checking && (bank_rdata[bank] != {64{expected_value}})) begin
          fail[bank] <= 1'b1;
        end
      end
      if (checking_queue && (queue_rdata != {64{expected_value}})) begin
        fail[8] <= 1'b1;
      end
    end
  end

  // Check the select sequence
  // Case analysis holds the select constant in each mode and leaves its edges
  // untimed, which is why they stay two idle cycles away from every macro
  // access. A core reset aborts a run and drops the select at once, and is exempt.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (read_enable || write_enable) |-> select);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ($past(select, 2) && !$past(select, 3))
      |-> (read_enable || write_enable) && !$past(read_enable || write_enable, 1)
          && !$past(read_enable || write_enable, 2));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!select && $past(select) && !$past(rst))
      |-> !$past(read_enable || write_enable, 1) && !$past(read_enable || write_enable, 2)
          && $past(read_enable || write_enable, 3) && $past(select, 3));

endmodule
