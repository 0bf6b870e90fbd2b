module lfx_field_select (
  input  logic [31:0]      slot_active,
  input  logic [36*32-1:0] slot_tags,
  input  logic [31:0]      slot_use,
  output logic [7:0]       found,
  output logic [95:0]      capture_start,
  output logic [95:0]      capture_end
);

  for (genvar f = 0; f < 8; f++) begin : g_field
    logic [3:0]  valid;
    logic [11:0] ms [4];
    logic [11:0] cs [4];
    logic [11:0] ce [4];
    logic [3:0]  select;

    for (genvar k = 0; k < 4; k++) begin : g_slot
      assign valid[k] = slot_active[4*f + k] & slot_use[4*f + k];
      assign ms[k] = slot_tags[36*(4*f + k) + 24 +: 12];
      assign cs[k] = slot_tags[36*(4*f + k) + 12 +: 12];
      assign ce[k] = slot_tags[36*(4*f + k) +: 12];
    end

    // smallest match start wins, the lower slot on a tie
    for (genvar k = 0; k < 4; k++) begin : g_select
      logic [3:0] beaten;

      for (genvar j = 0; j < 4; j++) begin : g_other
        if (j < k) begin : g_lower
          assign beaten[j] = valid[j] & (ms[j] <= ms[k]);
        end else if (j > k) begin : g_higher
          assign beaten[j] = valid[j] & (ms[j] < ms[k]);
        end else begin : g_same
          assign beaten[j] = 1'b0;
        end
      end

      assign select[k] = valid[k] & ~|beaten;
    end

    assign found[f] = |valid;
    assign capture_start[12*f +: 12] = {12{select[0]}} & cs[0]
                                     | {12{select[1]}} & cs[1]
                                     | {12{select[2]}} & cs[2]
                                     | {12{select[3]}} & cs[3];
    assign capture_end[12*f +: 12] = {12{select[0]}} & ce[0]
                                   | {12{select[1]}} & ce[1]
                                   | {12{select[2]}} & ce[2]
                                   | {12{select[3]}} & ce[3];
  end

endmodule
