// Descriptor sequencer

module vaf_sequencer #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    head_valid,
  input  logic [31:0]             head_index,
  input  logic [15:0]             head_tag,
  output logic                    head_pop,
  input  logic                    queue_idle,
  input  logic [15:0][47:0]       desc_base,
  input  logic [15:0][15:0]       desc_stride,
  input  logic [15:0][15:0]       desc_offset,
  input  logic [15:0][3:0]        desc_type,
  input  logic [15:0][1:0]        desc_count,
  input  logic [15:0]             desc_enable,
  input  logic                    commit_pending,
  output logic                    commit_take,
  input  logic                    inv_pending,
  input  logic                    coal_empty,
  output logic                    inv_go,
  output logic                    tag_push,
  output logic [15:0]             tag_data,
  input  logic                    tag_full,
  input  logic                    coal_stall,
  output logic                    gen_valid,
  output logic                    gen_last,
  output logic                    stage_hold,
  output logic [31:0]             sequence_index,
  output logic [LANES-1:0]        sequence_lane_valid,
  output logic [LANES-1:0][47:0]  sequence_base,
  output logic [LANES-1:0][15:0]  sequence_stride,
  output logic [LANES-1:0][15:0]  sequence_offset,
  output logic [LANES-1:0][3:0]   sequence_type,
  output logic [LANES-1:0][1:0]   sequence_count,
  output logic [LANES-1:0][3:0]   sequence_attr,
  output logic                    front_empty,
  output logic                    front_idle
);

  logic                   vertex_active;
  logic [15:0]            remaining;
  logic                   sequence_valid;
  logic                   sequence_last;
  logic                   compress_valid;
  logic                   compress_last;
  logic                   address_valid;
  logic                   address_last;
  logic                   held_valid;
  logic                   held_last;
  logic                   advance;
  logic                   start;
  logic                   dispatch;
  logic                   last;
  logic [LANES:0][15:0]   candidates;
  logic [LANES-1:0][15:0] pick;
  logic [LANES-1:0][15:0] select;
  logic [LANES-1:0]       lane_found;
  logic [LANES-1:0][47:0] lane_base;
  logic [LANES-1:0][15:0] lane_stride;
  logic [LANES-1:0][15:0] lane_offset;
  logic [LANES-1:0][3:0]  lane_type;
  logic [LANES-1:0][1:0]  lane_count;
  logic [LANES-1:0][3:0]  lane_attr;

  // Hold stages behind the skid
  // coal_stall loads only the skid flag below, and stages 1 to 3 hold on that flag one cycle
  // later. This keeps the late stall off the wide registers.
  assign stage_hold = held_valid;
  assign advance = ~held_valid;

  // Pick the lowest remaining descriptors
  assign candidates[0] = vertex_active ? remaining : desc_enable;

  for (genvar l = 0; l < LANES; l++) begin : g_pick
    assign pick[l] = candidates[l] & (~candidates[l] + 16'd1);
    assign lane_found[l] = |candidates[l];
    assign candidates[l+1] = candidates[l] & ~pick[l];
  end

  assign last = ~|candidates[LANES];

  // Decide what enters this cycle
  // No vertex starts while a commit or an invalidation waits, so both land between vertices.
  assign start = advance & head_valid & ~vertex_active & ~commit_pending & ~inv_pending & ~tag_full;
  assign dispatch = start | (advance & vertex_active);
  assign head_pop = dispatch & last;

  // Push the vertex tag
  assign tag_push = start;
  assign tag_data = head_tag;

  // Take commits and invalidation between vertices
  assign commit_take = commit_pending & ~vertex_active;
  assign inv_go = inv_pending & ~vertex_active & front_empty & coal_empty;

  // Track the open vertex
  always_ff @(posedge clk) begin
    if (rst) begin
      vertex_active <= 1'b0;
      remaining <= '0;
    end else if (dispatch) begin
      vertex_active <= ~last;
      remaining <= candidates[LANES];
    end
  end

  // Select the descriptor fields
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      select[l] = pick[l] & {16{dispatch}};
      lane_base[l] = '0;
      lane_stride[l] = '0;
      lane_offset[l] = '0;
      lane_type[l] = '0;
      lane_count[l] = '0;
      lane_attr[l] = '0;
      for (int d = 0; d < 16; d++) begin
        lane_base[l] = lane_base[l] | (desc_base[d] & {48{select[l][d]}});
        lane_stride[l] = lane_stride[l] | (desc_stride[d] & {16{select[l][d]}});
        lane_offset[l] = lane_offset[l] | (desc_offset[d] & {16{select[l][d]}});
        lane_type[l] = lane_type[l] | (desc_type[d] & {4{select[l][d]}});
        lane_count[l] = lane_count[l] | (desc_count[d] & {2{select[l][d]}});
        lane_attr[l] = lane_attr[l] | (4'(d) & {4{select[l][d]}});
      end
    end
  end

  // Register the sequence stage
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_valid <= 1'b0;
      sequence_last <= 1'b0;
      sequence_lane_valid <= '0;
    end else if (advance) begin
      sequence_valid <= dispatch;
      sequence_last <= dispatch & last;
      sequence_lane_valid <= lane_found & {LANES{dispatch}};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sequence_index <= head_index;
      sequence_base <= lane_base;
      sequence_stride <= lane_stride;
      sequence_offset <= lane_offset;
      sequence_type <= lane_type;
      sequence_count <= lane_count;
      sequence_attr <= lane_attr;
    end
  end

  // Follow the entry through the generators
  always_ff @(posedge clk) begin
    if (rst) begin
      compress_valid <= 1'b0;
      compress_last <= 1'b0;
      address_valid <= 1'b0;
      address_last <= 1'b0;
      held_last <= 1'b0;
    end else if (advance) begin
      compress_valid <= sequence_valid;
      compress_last <= sequence_last;
      address_valid <= compress_valid;
      address_last <= compress_last;
      held_last <= address_last;
    end
  end

  // Keep the entry that the coalescer did not take
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= gen_valid & coal_stall;
    end
  end

  // Present the entry
  assign gen_valid = held_valid | address_valid;
  assign gen_last = held_valid ? held_last : address_last;

  // Report empty stages
  assign front_empty = ~(sequence_valid | compress_valid | address_valid | held_valid);
  assign front_idle = queue_idle & ~vertex_active & front_empty;

endmodule
