module lfx_classifier (
  input  logic [1023:0] class_table,
  input  logic [7:0]    byte_value,
  output logic [3:0]    byte_class
);

  assign byte_class = class_table[4 * byte_value +: 4];

endmodule
