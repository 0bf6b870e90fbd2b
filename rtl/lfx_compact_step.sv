module lfx_compact_step #(
  parameter int Step = 0
) (
  input  logic [271:0] lanes_in,
  output logic [271:0] lanes_out
);

  // a lane is {valid, shift[3:0], start, column[2:0], data[7:0]}
  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic [16:0] here;
    logic        stay;

    assign here = lanes_in[17*l +: 17];
    assign stay = here[16] && !here[12 + Step];

    if (l + (1 << Step) < 16) begin : g_above
      logic [16:0] above;
      logic        from_above;

      assign above = lanes_in[17*(l + (1 << Step)) +: 17];
      assign from_above = above[16] && above[12 + Step];
      assign lanes_out[17*l +: 17] = from_above ? above : {stay, here[15:0]};
    end else begin : g_edge
      assign lanes_out[17*l +: 17] = {stay, here[15:0]};
    end
  end

endmodule
