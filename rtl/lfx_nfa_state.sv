module lfx_nfa_state (
  input  logic        prev_enable,
  input  logic        self_enable,
  input  logic        skip_enable,
  input  logic        entry_enable,
  input  logic        capture_open,
  input  logic        capture_in,
  input  logic        reach,
  input  logic [11:0] offset,
  input  logic [11:0] offset_next,

  input  logic        prev_active,
  input  logic        self_active,
  input  logic        skip_active,
  input  logic [35:0] prev_tags,
  input  logic [35:0] self_tags,
  input  logic [35:0] skip_tags,

  // order of the skip and previous states' tags, from the state before
  input  logic [4:0]  skip_prev_order,

  output logic        next_active,
  output logic [35:0] next_tags,
  output logic [4:0]  prev_self_order
);

  // tags are {ms, cs, ce}, each order vector is {ms <, ms ==, cs >, cs ==, ce >}
  logic [11:0] prev_ms;
  logic [11:0] prev_cs;
  logic [11:0] prev_ce;
  logic [11:0] self_ms;
  logic [11:0] self_cs;
  logic [11:0] self_ce;
  logic [11:0] skip_ms;
  logic [11:0] skip_cs;
  logic [11:0] skip_ce;

  assign prev_ms = prev_tags[35:24];
  assign prev_cs = prev_tags[23:12];
  assign prev_ce = prev_tags[11:0];
  assign self_ms = self_tags[35:24];
  assign self_cs = self_tags[23:12];
  assign self_ce = self_tags[11:0];
  assign skip_ms = skip_tags[35:24];
  assign skip_cs = skip_tags[23:12];
  assign skip_ce = skip_tags[11:0];

  // raw field comparisons
  logic ms_equal;
  logic cs_equal;
  logic prev_ms_less;
  logic prev_cs_more;
  logic self_ms_less;
  logic self_cs_more;
  logic self_ce_more;

  assign ms_equal = prev_ms == self_ms;
  assign cs_equal = prev_cs == self_cs;
  assign prev_ms_less = prev_ms < self_ms;
  assign prev_cs_more = prev_cs > self_cs;
  assign self_ms_less = ~prev_ms_less & ~ms_equal;
  assign self_cs_more = ~prev_cs_more & ~cs_equal;
  assign self_ce_more = self_ce > prev_ce;

  assign prev_self_order[4] = prev_ms_less;
  assign prev_self_order[3] = ms_equal;
  assign prev_self_order[2] = prev_cs_more;
  assign prev_self_order[1] = cs_equal;
  assign prev_self_order[0] = prev_ce > self_ce;

  logic [4:0] skip_self_order;

  assign skip_self_order[4] = skip_ms < self_ms;
  assign skip_self_order[3] = skip_ms == self_ms;
  assign skip_self_order[2] = skip_cs > self_cs;
  assign skip_self_order[1] = skip_cs == self_cs;
  assign skip_self_order[0] = skip_ce > self_ce;

  // candidate order after capture actions
  // An opened capture gets the current offset, which is larger than every
  // stored offset, so the actions only force the field comparisons.
  logic self_beats_prev;
  logic skip_beats_prev;
  logic skip_beats_self;

  assign self_beats_prev = self_ms_less
                         | ms_equal & ~capture_open & (self_cs_more | cs_equal & ~capture_in & self_ce_more);
  assign skip_beats_prev = skip_prev_order[4]
                         | skip_prev_order[3] & (~capture_open & skip_prev_order[2]
                                                 | (capture_open | skip_prev_order[1]) & ~capture_in & skip_prev_order[0]);
  assign skip_beats_self = skip_self_order[4]
                         | skip_self_order[3] & (capture_open | skip_self_order[2]
                                                 | skip_self_order[1] & ~capture_in & skip_self_order[0]);

  // candidates and the best of them
  logic prev_valid;
  logic self_valid;
  logic skip_valid;
  logic prev_select;
  logic self_select;
  logic skip_select;
  logic entry_select;

  assign prev_valid = prev_enable & prev_active;
  assign self_valid = self_enable & self_active;
  assign skip_valid = skip_enable & skip_active;

  assign prev_select = prev_valid & ~(self_valid & self_beats_prev) & ~(skip_valid & skip_beats_prev);
  assign self_select = self_valid & ~(prev_valid & ~self_beats_prev) & ~(skip_valid & skip_beats_self);
  assign skip_select = skip_valid & ~(prev_valid & ~skip_beats_prev) & ~(self_valid & ~skip_beats_self);
  assign entry_select = entry_enable & ~prev_valid & ~self_valid & ~skip_valid;

  assign next_active = reach & (prev_valid | self_valid | skip_valid | entry_enable);

  // tags of the selected candidate
  logic [11:0] next_ms;
  logic [11:0] next_cs;
  logic [11:0] next_ce;

  assign next_ms = {12{prev_select}} & prev_ms
                 | {12{self_select}} & self_ms
                 | {12{skip_select}} & skip_ms
                 | {12{entry_select}} & offset;
  assign next_cs = {12{prev_select & ~capture_open}} & prev_cs
                 | {12{self_select}} & self_cs
                 | {12{skip_select & ~capture_open}} & skip_cs
                 | {12{capture_open & ~self_select}} & offset;
  assign next_ce = {12{~capture_in & prev_select}} & prev_ce
                 | {12{~capture_in & self_select}} & self_ce
                 | {12{~capture_in & skip_select}} & skip_ce
                 | {12{capture_in}} & offset_next;

  assign next_tags = {next_ms, next_cs, next_ce};

endmodule
