module lfx_reach #(
  parameter int NFA_STATES = 48
) (
  input  logic [16*NFA_STATES-1:0] reach_table,
  input  logic [NFA_STATES-1:0]    close_mask,
  input  logic [3:0]               byte_class,
  input  logic                     byte_step,
  input  logic                     close_step,
  output logic [NFA_STATES-1:0]    reach
);

  logic [NFA_STATES-1:0] class_reach;

  assign class_reach = reach_table[NFA_STATES * byte_class +: NFA_STATES];

  // a step that is neither a byte nor the close holds every state
  always_comb begin
    if (byte_step) begin
      reach = class_reach;
    end else if (close_step) begin
      reach = close_mask;
    end else begin
      reach = '1;
    end
  end

endmodule
