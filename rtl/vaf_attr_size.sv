// Attribute size in bytes

module vaf_attr_size (
  input  logic [3:0] attr_type,
  input  logic [1:0] attr_count,
  output logic [4:0] size
);

  logic [4:0] elements;

  assign elements = {3'b000, attr_count} + 5'd1;

  // Scale the element count by the element width
  always_comb begin
    if (attr_type == 4'd10) begin
      size = 5'd4;
    end else if (attr_type < 4'd4) begin
      size = elements;
    end else if (attr_type < 4'd9) begin
      size = elements << 1;
    end else begin
      size = elements << 2;
    end
  end

endmodule
