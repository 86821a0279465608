// Eight-stage Myers ring of the tile. One pass enters through the s7 registers
// every cycle and comes back to stage 7 eight cycles later. Column c of a pass
// takes stages 2c (bits 63:0) and 2c + 1 (bits 127:64, with the registered
// carry and bit 63 of Ph and Mh), and its score step is applied two stages
// later. Every stage also selects the Eq half that the next stage needs, and a
// hold pass carries its state round unchanged.
module edv_tile_datapath (
  input  logic                   clk,
  input  logic [7:0]             stage_reset,
  input  logic                   test_enable,
  input  logic [1:0][3:0][127:0] masks,
  input  logic [2:0]             ring_slot,

  // next pass of the slot in stage 7
  input  logic                   enter_valid,
  input  logic                   enter_hold,
  input  logic                   enter_entry,
  input  logic                   enter_capture,
  input  logic                   enter_checkpoint,
  input  logic [5:0]             enter_pass,
  input  logic                   enter_set,
  input  logic [11:0]            enter_bases,

  // pass in stage 6, with the index of the slot's next pass
  output logic                   coming_valid,
  output logic [5:0]             coming_index,

  // pass leaving stage 7
  output logic                   finish_valid,
  output logic                   finish_hold,
  output logic [5:0]             finish_pass,
  output logic                   finish_checkpoint,
  output logic [127:0]           checkpoint_pv,
  output logic [127:0]           checkpoint_mv,

  // result capture in stage 0
  output logic                   result_write,
  output logic [7:0]             result_score,
  output logic [7:0]             result_column,

  output logic                   busy
);

  localparam logic [7:0] START_SCORE = 8'd128;
  localparam logic [7:0] START_BEST = 8'd255;

  // One score step on {score, best, best column}. The best only moves on a
  // strictly lower score, which keeps the lowest column on a tie.
  function automatic logic [23:0] score_step(logic [23:0] state, logic ph, logic mh, logic [7:0] column);
    logic [7:0] score;
    score = state[23:16] + {7'd0, ph} - {7'd0, mh};
    if (score < state[15:8])
      return {score, score, column};
    return {score, state[15:0]};
  endfunction

  // one-hot mask select, none for base N
  function automatic logic [7:0] mask_choice(logic [2:0] base, logic set);
    logic [7:0] choice;
    choice = '0;
    if (!base[2])
      choice[{set, base[1:0]}] = 1'b1;
    return choice;
  endfunction

  // hold passes keep the half they would have computed
  function automatic logic [63:0] keep_if_held(logic [7:0] hold, logic [63:0] held, logic [63:0] computed);
    logic [63:0] result;
    for (int group = 0; group < 8; group++)
      result[8*group +: 8] = hold[group] ? held[8*group +: 8] : computed[8*group +: 8];
    return result;
  endfunction

  logic [1:0][3:0][63:0] mask_low;
  logic [1:0][3:0][63:0] mask_high;

  for (genvar set = 0; set < 2; set++) begin : g_mask_set
    for (genvar base = 0; base < 4; base++) begin : g_mask_base
      assign mask_low[set][base] = masks[set][base][63:0];
      assign mask_high[set][base] = masks[set][base][127:64];
    end
  end

  // stage registers
  logic             s0_valid;
  logic             s1_valid;
  logic             s2_valid;
  logic             s3_valid;
  logic             s4_valid;
  logic             s5_valid;
  logic             s6_valid;
  logic             s7_valid;

  logic [7:0]       s0_hold;
  logic [7:0]       s1_hold;
  logic [7:0]       s2_hold;
  logic [7:0]       s3_hold;
  logic [7:0]       s4_hold;
  logic [7:0]       s5_hold;
  logic [7:0]       s6_hold;
  logic [7:0]       s7_hold;

  logic             s7_set;
  logic             s0_set;
  logic             s1_set;
  logic             s2_set;
  logic             s3_set;
  logic             s4_set;

  logic [2:0]       s7_base1;
  logic [2:0]       s7_base2;
  logic [2:0]       s7_base3;
  logic [2:0]       s0_base1;
  logic [2:0]       s0_base2;
  logic [2:0]       s0_base3;
  logic [2:0]       s1_base2;
  logic [2:0]       s1_base3;
  logic [2:0]       s2_base2;
  logic [2:0]       s2_base3;
  logic [2:0]       s3_base3;
  logic [2:0]       s4_base3;

  logic [3:0][7:0]  s7_select;
  logic [3:0][7:0]  s0_select;
  logic [3:0][7:0]  s1_select;
  logic [3:0][7:0]  s2_select;
  logic [3:0][7:0]  s3_select;
  logic [3:0][7:0]  s4_select;
  logic [3:0][7:0]  s5_select;

  logic [5:0]       s0_pass;
  logic [5:0]       s1_pass;
  logic [5:0]       s2_pass;
  logic [5:0]       s3_pass;
  logic [5:0]       s4_pass;
  logic [5:0]       s5_pass;
  logic [5:0]       s6_pass;
  logic [5:0]       s7_pass;

  logic [7:0]       s0_score;
  logic [7:0]       s1_score;
  logic [7:0]       s2_score;
  logic [7:0]       s3_score;
  logic [7:0]       s4_score;
  logic [7:0]       s5_score;
  logic [7:0]       s6_score;
  logic [7:0]       s7_score;

  logic [7:0]       s0_best;
  logic [7:0]       s1_best;
  logic [7:0]       s2_best;
  logic [7:0]       s3_best;
  logic [7:0]       s4_best;
  logic [7:0]       s5_best;
  logic [7:0]       s6_best;
  logic [7:0]       s7_best;

  logic [7:0]       s0_best_column;
  logic [7:0]       s1_best_column;
  logic [7:0]       s2_best_column;
  logic [7:0]       s3_best_column;
  logic [7:0]       s4_best_column;
  logic [7:0]       s5_best_column;
  logic [7:0]       s6_best_column;
  logic [7:0]       s7_best_column;

  logic [63:0]      s0_pv_low;
  logic [63:0]      s0_pv_high;
  logic [63:0]      s0_mv_low;
  logic [63:0]      s0_mv_high;
  logic [63:0]      s1_pv_low;
  logic [63:0]      s1_pv_high;
  logic [63:0]      s1_mv_low;
  logic [63:0]      s1_mv_high;
  logic [63:0]      s2_pv_low;
  logic [63:0]      s2_pv_high;
  logic [63:0]      s2_mv_low;
  logic [63:0]      s2_mv_high;
  logic [63:0]      s3_pv_low;
  logic [63:0]      s3_pv_high;
  logic [63:0]      s3_mv_low;
  logic [63:0]      s3_mv_high;
  logic [63:0]      s4_pv_low;
  logic [63:0]      s4_pv_high;
  logic [63:0]      s4_mv_low;
  logic [63:0]      s4_mv_high;
  logic [63:0]      s5_pv_low;
  logic [63:0]      s5_pv_high;
  logic [63:0]      s5_mv_low;
  logic [63:0]      s5_mv_high;
  logic [63:0]      s6_pv_low;
  logic [63:0]      s6_pv_high;
  logic [63:0]      s6_mv_low;
  logic [63:0]      s6_mv_high;
  logic [63:0]      s7_pv_low;
  logic [63:0]      s7_pv_high;
  logic [63:0]      s7_mv_low;
  logic [63:0]      s7_mv_high;

  logic [63:0]      s0_eq;
  logic [63:0]      s1_eq;
  logic [63:0]      s2_eq;
  logic [63:0]      s3_eq;
  logic [63:0]      s4_eq;
  logic [63:0]      s5_eq;
  logic [63:0]      s6_eq;
  logic [63:0]      s7_eq;

  logic             s0_carry;
  logic             s0_ph_top;
  logic             s0_mh_top;
  logic             s2_carry;
  logic             s2_ph_top;
  logic             s2_mh_top;
  logic             s4_carry;
  logic             s4_ph_top;
  logic             s4_mh_top;
  logic             s6_carry;
  logic             s6_ph_top;
  logic             s6_mh_top;

  logic             s1_ph_last;
  logic             s1_mh_last;
  logic             s3_ph_last;
  logic             s3_mh_last;
  logic             s5_ph_last;
  logic             s5_mh_last;
  logic             s7_ph_last;
  logic             s7_mh_last;

  logic             s0_checkpoint;
  logic             s1_checkpoint;
  logic             s2_checkpoint;
  logic             s3_checkpoint;
  logic             s4_checkpoint;
  logic             s5_checkpoint;
  logic             s6_checkpoint;
  logic             s7_checkpoint;

  logic             s7_entry;
  logic             s7_capture;
  logic             s7_pending;

  // pass identity, for the ring assertions only
  logic [2:0]       s0_slot;
  logic [2:0]       s1_slot;
  logic [2:0]       s2_slot;
  logic [2:0]       s3_slot;
  logic [2:0]       s4_slot;
  logic [2:0]       s5_slot;
  logic [2:0]       s6_slot;
  logic [2:0]       s7_slot;
  logic [3:0]       s0_stamp;
  logic [3:0]       s1_stamp;
  logic [3:0]       s2_stamp;
  logic [3:0]       s3_stamp;
  logic [3:0]       s4_stamp;
  logic [3:0]       s5_stamp;
  logic [3:0]       s6_stamp;
  logic [3:0]       s7_stamp;

  logic [3:0]       stamp;
  logic [7:0][3:0]  entered_stamp;

  // stage clock gates, opened by the valid pass entering each stage
  logic [7:0] stage_clk;
  logic [7:0] stage_enable;

  assign stage_enable = {s6_valid, s5_valid, s4_valid, s3_valid, s2_valid, s1_valid, s0_valid, s7_valid};

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage_gate
    logic gate_enable;

    // stage 7 loads the pass that enters
    assign gate_enable = stage == 7 ? enter_valid : stage_enable[stage];

    edv_clock_gate stage_gate (
      .clk         (clk),
      .enable      (gate_enable | stage_reset[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // slot valid, not gated
  always_ff @(posedge clk) begin
    if (stage_reset[7]) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s0_valid <= s7_valid && (s7_entry || !s7_capture);
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= enter_valid;
    end
  end

  assign busy = s0_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid;

  // replicated holds and mask selects
  edv_tile_replica #(.WIDTH(1), .COPIES(8)) s0_hold_replica (.clk(stage_clk[0]), .reset(stage_reset[0]), .d({8{s7_hold[0]}}), .q(s0_hold));
  edv_tile_replica #(.WIDTH(1), .COPIES(8)) s1_hold_replica (.clk(stage_clk[1]), .reset(stage_reset[1]), .d(s0_hold), .q(s1_hold));
  edv_tile_replica #(.WIDTH(1), .COPIES(8)) s2_hold_replica (.clk(stage_clk[2]), .reset(stage_reset[2]), .d(s1_hold), .q(s2_hold));
  edv_tile_replica #(.WIDTH(1), .COPIES(8)) s3_hold_replica (.clk(stage_clk[3]), .reset(stage_reset[3]), .d(s2_hold), .q(s3_hold));
  edv_tile_replica #(.WIDTH(1), .COPIES(8)) s4_hold_replica (.clk(stage_clk[4]), .reset(stage_reset[4]), .d(s3_hold), .q(s4_hold));
  edv_tile_replica #(.WIDTH(1), .COPIES(8)) s5_hold_replica (.clk(stage_clk[5]), .reset(stage_reset[5]), .d(s4_hold), .q(s5_hold));
  edv_tile_replica #(.WIDTH(1), .COPIES(8)) s6_hold_replica (.clk(stage_clk[6]), .reset(stage_reset[6]), .d(s5_hold), .q(s6_hold));
  edv_tile_replica #(.WIDTH(1), .COPIES(8)) s7_hold_replica (.clk(stage_clk[7]), .reset(stage_reset[7]), .d({8{enter_hold}}), .q(s7_hold));

  edv_tile_replica #(.WIDTH(8), .COPIES(4)) s7_select_replica (.clk(stage_clk[7]), .reset(stage_reset[7]), .d({4{mask_choice(enter_bases[2:0], enter_set)}}), .q(s7_select));
  edv_tile_replica #(.WIDTH(8), .COPIES(4)) s0_select_replica (.clk(stage_clk[0]), .reset(stage_reset[0]), .d({4{mask_choice(s7_base1, s7_set)}}), .q(s0_select));
  edv_tile_replica #(.WIDTH(8), .COPIES(4)) s1_select_replica (.clk(stage_clk[1]), .reset(stage_reset[1]), .d({4{mask_choice(s0_base1, s0_set)}}), .q(s1_select));
  edv_tile_replica #(.WIDTH(8), .COPIES(4)) s2_select_replica (.clk(stage_clk[2]), .reset(stage_reset[2]), .d({4{mask_choice(s1_base2, s1_set)}}), .q(s2_select));
  edv_tile_replica #(.WIDTH(8), .COPIES(4)) s3_select_replica (.clk(stage_clk[3]), .reset(stage_reset[3]), .d({4{mask_choice(s2_base2, s2_set)}}), .q(s3_select));
  edv_tile_replica #(.WIDTH(8), .COPIES(4)) s4_select_replica (.clk(stage_clk[4]), .reset(stage_reset[4]), .d({4{mask_choice(s3_base3, s3_set)}}), .q(s4_select));
  edv_tile_replica #(.WIDTH(8), .COPIES(4)) s5_select_replica (.clk(stage_clk[5]), .reset(stage_reset[5]), .d({4{mask_choice(s4_base3, s4_set)}}), .q(s5_select));

  // stage 0, column 3 score of the previous pass, result capture, column 0 low
  logic [63:0] stage0_pv;
  logic [63:0] stage0_mv;
  logic        stage0_carry;
  logic        stage0_ph_top;
  logic        stage0_mh_top;
  logic [63:0] stage0_eq;
  logic [23:0] stage0_state;

  edv_tile_column_half column0_low (
    .pv        (s7_pv_low),
    .mv        (s7_mv_low),
    .eq        (s7_eq),
    .carry_in  (1'b0),
    .ph_in     (1'b0),
    .mh_in     (1'b0),
    .pv_next   (stage0_pv),
    .mv_next   (stage0_mv),
    .carry_out (stage0_carry),
    .ph_top    (stage0_ph_top),
    .mh_top    (stage0_mh_top)
  );

  edv_tile_mask_select column0_high_eq (
    .masks  (mask_high),
    .select (s7_select),
    .eq     (stage0_eq)
  );

  assign stage0_state = s7_pending
    ? score_step({s7_score, s7_best, s7_best_column}, s7_ph_last, s7_mh_last, {s7_pass, 2'b00})
    : {s7_score, s7_best, s7_best_column};

  assign result_write = s7_valid && s7_capture;
  assign result_score = stage0_state[15:8];
  assign result_column = stage0_state[7:0];

  always_ff @(posedge stage_clk[0]) begin
    if (stage_reset[0]) begin
      s0_pass <= '0;
      s0_score <= '0;
      s0_best <= '0;
      s0_best_column <= '0;
      s0_pv_low <= '0;
      s0_pv_high <= '0;
      s0_mv_low <= '0;
      s0_mv_high <= '0;
      s0_eq <= '0;
      s0_carry <= 1'b0;
      s0_ph_top <= 1'b0;
      s0_mh_top <= 1'b0;
      s0_checkpoint <= 1'b0;
      s0_base2 <= '0;
      s0_base1 <= '0;
      s0_set <= 1'b0;
      s0_base3 <= '0;
      s0_slot <= '0;
      s0_stamp <= '0;
    end else begin
      // A new candidate starts its score here, after the old one has been captured.
      if (s7_entry) begin
        s0_pass <= '0;
        s0_score <= START_SCORE;
        s0_best <= START_BEST;
        s0_best_column <= '0;
      end else begin
        s0_pass <= s7_pass;
        {s0_score, s0_best, s0_best_column} <= stage0_state;
      end
      s0_pv_low <= keep_if_held(s7_hold, s7_pv_low, stage0_pv);
      s0_mv_low <= keep_if_held(s7_hold, s7_mv_low, stage0_mv);
      s0_pv_high <= s7_pv_high;
      s0_mv_high <= s7_mv_high;
      s0_eq <= stage0_eq;
      s0_carry <= stage0_carry;
      s0_ph_top <= stage0_ph_top;
      s0_mh_top <= stage0_mh_top;
      s0_checkpoint <= s7_checkpoint;
      s0_base2 <= s7_base2;
      s0_base1 <= s7_base1;
      s0_set <= s7_set;
      s0_base3 <= s7_base3;
      s0_slot <= s7_slot;
      s0_stamp <= s7_stamp;
    end
  end

  // stage 1, column 0 high
  logic [63:0] stage1_pv;
  logic [63:0] stage1_mv;
  logic        stage1_ph_last;
  logic        stage1_mh_last;
  logic        stage1_carry_unused;
  logic [63:0] stage1_eq;

  edv_tile_column_half column0_high (
    .pv        (s0_pv_high),
    .mv        (s0_mv_high),
    .eq        (s0_eq),
    .carry_in  (s0_carry),
    .ph_in     (s0_ph_top),
    .mh_in     (s0_mh_top),
    .pv_next   (stage1_pv),
    .mv_next   (stage1_mv),
    .carry_out (stage1_carry_unused),
    .ph_top    (stage1_ph_last),
    .mh_top    (stage1_mh_last)
  );

  edv_tile_mask_select column1_low_eq (
    .masks  (mask_low),
    .select (s0_select),
    .eq     (stage1_eq)
  );

  always_ff @(posedge stage_clk[1]) begin
    if (stage_reset[1]) begin
      s1_pass <= '0;
      s1_score <= '0;
      s1_best <= '0;
      s1_best_column <= '0;
      s1_pv_low <= '0;
      s1_pv_high <= '0;
      s1_mv_low <= '0;
      s1_mv_high <= '0;
      s1_eq <= '0;
      s1_ph_last <= 1'b0;
      s1_mh_last <= 1'b0;
      s1_checkpoint <= 1'b0;
      s1_base2 <= '0;
      s1_set <= 1'b0;
      s1_base3 <= '0;
      s1_slot <= '0;
      s1_stamp <= '0;
    end else begin
      s1_pass <= s0_pass;
      s1_score <= s0_score;
      s1_best <= s0_best;
      s1_best_column <= s0_best_column;
      s1_pv_low <= s0_pv_low;
      s1_mv_low <= s0_mv_low;
      s1_pv_high <= keep_if_held(s0_hold, s0_pv_high, stage1_pv);
      s1_mv_high <= keep_if_held(s0_hold, s0_mv_high, stage1_mv);
      s1_eq <= stage1_eq;
      s1_ph_last <= stage1_ph_last;
      s1_mh_last <= stage1_mh_last;
      s1_checkpoint <= s0_checkpoint;
      s1_base2 <= s0_base2;
      s1_set <= s0_set;
      s1_base3 <= s0_base3;
      s1_slot <= s0_slot;
      s1_stamp <= s0_stamp;
    end
  end

  // stage 2, column 1 low and column 0 score
  logic [63:0] stage2_pv;
  logic [63:0] stage2_mv;
  logic        stage2_carry;
  logic        stage2_ph_top;
  logic        stage2_mh_top;
  logic [63:0] stage2_eq;
  logic [23:0] stage2_state;

  edv_tile_column_half column1_low (
    .pv        (s1_pv_low),
    .mv        (s1_mv_low),
    .eq        (s1_eq),
    .carry_in  (1'b0),
    .ph_in     (1'b0),
    .mh_in     (1'b0),
    .pv_next   (stage2_pv),
    .mv_next   (stage2_mv),
    .carry_out (stage2_carry),
    .ph_top    (stage2_ph_top),
    .mh_top    (stage2_mh_top)
  );

  edv_tile_mask_select column1_high_eq (
    .masks  (mask_high),
    .select (s1_select),
    .eq     (stage2_eq)
  );

  assign stage2_state = s1_hold[0]
    ? {s1_score, s1_best, s1_best_column}
    : score_step({s1_score, s1_best, s1_best_column}, s1_ph_last, s1_mh_last, {s1_pass, 2'b01});

  always_ff @(posedge stage_clk[2]) begin
    if (stage_reset[2]) begin
      s2_pass <= '0;
      s2_score <= '0;
      s2_best <= '0;
      s2_best_column <= '0;
      s2_pv_low <= '0;
      s2_pv_high <= '0;
      s2_mv_low <= '0;
      s2_mv_high <= '0;
      s2_eq <= '0;
      s2_carry <= 1'b0;
      s2_ph_top <= 1'b0;
      s2_mh_top <= 1'b0;
      s2_checkpoint <= 1'b0;
      s2_base3 <= '0;
      s2_base2 <= '0;
      s2_set <= 1'b0;
      s2_slot <= '0;
      s2_stamp <= '0;
    end else begin
      s2_pass <= s1_pass;
      {s2_score, s2_best, s2_best_column} <= stage2_state;
      s2_pv_low <= keep_if_held(s1_hold, s1_pv_low, stage2_pv);
      s2_mv_low <= keep_if_held(s1_hold, s1_mv_low, stage2_mv);
      s2_pv_high <= s1_pv_high;
      s2_mv_high <= s1_mv_high;
      s2_eq <= stage2_eq;
      s2_carry <= stage2_carry;
      s2_ph_top <= stage2_ph_top;
      s2_mh_top <= stage2_mh_top;
      s2_checkpoint <= s1_checkpoint;
      s2_base3 <= s1_base3;
      s2_base2 <= s1_base2;
      s2_set <= s1_set;
      s2_slot <= s1_slot;
      s2_stamp <= s1_stamp;
    end
  end

  // stage 3, column 1 high
  logic [63:0] stage3_pv;
  logic [63:0] stage3_mv;
  logic        stage3_ph_last;
  logic        stage3_mh_last;
  logic        stage3_carry_unused;
  logic [63:0] stage3_eq;

  edv_tile_column_half column1_high (
    .pv        (s2_pv_high),
    .mv        (s2_mv_high),
    .eq        (s2_eq),
    .carry_in  (s2_carry),
    .ph_in     (s2_ph_top),
    .mh_in     (s2_mh_top),
    .pv_next   (stage3_pv),
    .mv_next   (stage3_mv),
    .carry_out (stage3_carry_unused),
    .ph_top    (stage3_ph_last),
    .mh_top    (stage3_mh_last)
  );

  edv_tile_mask_select column2_low_eq (
    .masks  (mask_low),
    .select (s2_select),
    .eq     (stage3_eq)
  );

  always_ff @(posedge stage_clk[3]) begin
    if (stage_reset[3]) begin
      s3_pass <= '0;
      s3_score <= '0;
      s3_best <= '0;
      s3_best_column <= '0;
      s3_pv_low <= '0;
      s3_pv_high <= '0;
      s3_mv_low <= '0;
      s3_mv_high <= '0;
      s3_eq <= '0;
      s3_ph_last <= 1'b0;
      s3_mh_last <= 1'b0;
      s3_checkpoint <= 1'b0;
      s3_base3 <= '0;
      s3_set <= 1'b0;
      s3_slot <= '0;
      s3_stamp <= '0;
    end else begin
      s3_pass <= s2_pass;
      s3_score <= s2_score;
      s3_best <= s2_best;
      s3_best_column <= s2_best_column;
      s3_pv_low <= s2_pv_low;
      s3_mv_low <= s2_mv_low;
      s3_pv_high <= keep_if_held(s2_hold, s2_pv_high, stage3_pv);
      s3_mv_high <= keep_if_held(s2_hold, s2_mv_high, stage3_mv);
      s3_eq <= stage3_eq;
      s3_ph_last <= stage3_ph_last;
      s3_mh_last <= stage3_mh_last;
      s3_checkpoint <= s2_checkpoint;
      s3_base3 <= s2_base3;
      s3_set <= s2_set;
      s3_slot <= s2_slot;
      s3_stamp <= s2_stamp;
    end
  end

  // stage 4, column 2 low and column 1 score
  logic [63:0] stage4_pv;
  logic [63:0] stage4_mv;
  logic        stage4_carry;
  logic        stage4_ph_top;
  logic        stage4_mh_top;
  logic [63:0] stage4_eq;
  logic [23:0] stage4_state;

  edv_tile_column_half column2_low (
    .pv        (s3_pv_low),
    .mv        (s3_mv_low),
    .eq        (s3_eq),
    .carry_in  (1'b0),
    .ph_in     (1'b0),
    .mh_in     (1'b0),
    .pv_next   (stage4_pv),
    .mv_next   (stage4_mv),
    .carry_out (stage4_carry),
    .ph_top    (stage4_ph_top),
    .mh_top    (stage4_mh_top)
  );

  edv_tile_mask_select column2_high_eq (
    .masks  (mask_high),
    .select (s3_select),
    .eq     (stage4_eq)
  );

  assign stage4_state = s3_hold[0]
    ? {s3_score, s3_best, s3_best_column}
    : score_step({s3_score, s3_best, s3_best_column}, s3_ph_last, s3_mh_last, {s3_pass, 2'b10});

  always_ff @(posedge stage_clk[4]) begin
    if (stage_reset[4]) begin
      s4_pass <= '0;
      s4_score <= '0;
      s4_best <= '0;
      s4_best_column <= '0;
      s4_pv_low <= '0;
      s4_pv_high <= '0;
      s4_mv_low <= '0;
      s4_mv_high <= '0;
      s4_eq <= '0;
      s4_carry <= 1'b0;
      s4_ph_top <= 1'b0;
      s4_mh_top <= 1'b0;
      s4_checkpoint <= 1'b0;
      s4_base3 <= '0;
      s4_set <= 1'b0;
      s4_slot <= '0;
      s4_stamp <= '0;
    end else begin
      s4_pass <= s3_pass;
      {s4_score, s4_best, s4_best_column} <= stage4_state;
      s4_pv_low <= keep_if_held(s3_hold, s3_pv_low, stage4_pv);
      s4_mv_low <= keep_if_held(s3_hold, s3_mv_low, stage4_mv);
      s4_pv_high <= s3_pv_high;
      s4_mv_high <= s3_mv_high;
      s4_eq <= stage4_eq;
      s4_carry <= stage4_carry;
      s4_ph_top <= stage4_ph_top;
      s4_mh_top <= stage4_mh_top;
      s4_checkpoint <= s3_checkpoint;
      s4_base3 <= s3_base3;
      s4_set <= s3_set;
      s4_slot <= s3_slot;
      s4_stamp <= s3_stamp;
    end
  end

  // stage 5, column 2 high
  logic [63:0] stage5_pv;
  logic [63:0] stage5_mv;
  logic        stage5_ph_last;
  logic        stage5_mh_last;
  logic        stage5_carry_unused;
  logic [63:0] stage5_eq;

  edv_tile_column_half column2_high (
    .pv        (s4_pv_high),
    .mv        (s4_mv_high),
    .eq        (s4_eq),
    .carry_in  (s4_carry),
    .ph_in     (s4_ph_top),
    .mh_in     (s4_mh_top),
    .pv_next   (stage5_pv),
    .mv_next   (stage5_mv),
    .carry_out (stage5_carry_unused),
    .ph_top    (stage5_ph_last),
    .mh_top    (stage5_mh_last)
  );

  edv_tile_mask_select column3_low_eq (
    .masks  (mask_low),
    .select (s4_select),
    .eq     (stage5_eq)
  );

  always_ff @(posedge stage_clk[5]) begin
    if (stage_reset[5]) begin
      s5_pass <= '0;
      s5_score <= '0;
      s5_best <= '0;
      s5_best_column <= '0;
      s5_pv_low <= '0;
      s5_pv_high <= '0;
      s5_mv_low <= '0;
      s5_mv_high <= '0;
      s5_eq <= '0;
      s5_ph_last <= 1'b0;
      s5_mh_last <= 1'b0;
      s5_checkpoint <= 1'b0;
      s5_slot <= '0;
      s5_stamp <= '0;
    end else begin
      s5_pass <= s4_pass;
      s5_score <= s4_score;
      s5_best <= s4_best;
      s5_best_column <= s4_best_column;
      s5_pv_low <= s4_pv_low;
      s5_mv_low <= s4_mv_low;
      s5_pv_high <= keep_if_held(s4_hold, s4_pv_high, stage5_pv);
      s5_mv_high <= keep_if_held(s4_hold, s4_mv_high, stage5_mv);
      s5_eq <= stage5_eq;
      s5_ph_last <= stage5_ph_last;
      s5_mh_last <= stage5_mh_last;
      s5_checkpoint <= s4_checkpoint;
      s5_slot <= s4_slot;
      s5_stamp <= s4_stamp;
    end
  end

  // stage 6, column 3 low and column 2 score
  logic [63:0] stage6_pv;
  logic [63:0] stage6_mv;
  logic        stage6_carry;
  logic        stage6_ph_top;
  logic        stage6_mh_top;
  logic [63:0] stage6_eq;
  logic [23:0] stage6_state;

  edv_tile_column_half column3_low (
    .pv        (s5_pv_low),
    .mv        (s5_mv_low),
    .eq        (s5_eq),
    .carry_in  (1'b0),
    .ph_in     (1'b0),
    .mh_in     (1'b0),
    .pv_next   (stage6_pv),
    .mv_next   (stage6_mv),
    .carry_out (stage6_carry),
    .ph_top    (stage6_ph_top),
    .mh_top    (stage6_mh_top)
  );

  edv_tile_mask_select column3_high_eq (
    .masks  (mask_high),
    .select (s5_select),
    .eq     (stage6_eq)
  );

  assign stage6_state = s5_hold[0]
    ? {s5_score, s5_best, s5_best_column}
    : score_step({s5_score, s5_best, s5_best_column}, s5_ph_last, s5_mh_last, {s5_pass, 2'b11});

  always_ff @(posedge stage_clk[6]) begin
    if (stage_reset[6]) begin
      s6_pass <= '0;
      s6_score <= '0;
      s6_best <= '0;
      s6_best_column <= '0;
      s6_pv_low <= '0;
      s6_pv_high <= '0;
      s6_mv_low <= '0;
      s6_mv_high <= '0;
      s6_eq <= '0;
      s6_carry <= 1'b0;
      s6_ph_top <= 1'b0;
      s6_mh_top <= 1'b0;
      s6_checkpoint <= 1'b0;
      s6_slot <= '0;
      s6_stamp <= '0;
    end else begin
      s6_pass <= s5_pass;
      {s6_score, s6_best, s6_best_column} <= stage6_state;
      s6_pv_low <= keep_if_held(s5_hold, s5_pv_low, stage6_pv);
      s6_mv_low <= keep_if_held(s5_hold, s5_mv_low, stage6_mv);
      s6_pv_high <= s5_pv_high;
      s6_mv_high <= s5_mv_high;
      s6_eq <= stage6_eq;
      s6_carry <= stage6_carry;
      s6_ph_top <= stage6_ph_top;
      s6_mh_top <= stage6_mh_top;
      s6_checkpoint <= s5_checkpoint;
      s6_slot <= s5_slot;
      s6_stamp <= s5_stamp;
    end
  end

  assign coming_valid = s5_valid;
  assign coming_index = s5_hold[0] ? s5_pass : s5_pass + 6'd1;

  // stage 7, column 3 high, then the slot's next pass enters
  logic [63:0] stage7_pv;
  logic [63:0] stage7_mv;
  logic [63:0] stage7_pv_high;
  logic [63:0] stage7_mv_high;
  logic        stage7_ph_last;
  logic        stage7_mh_last;
  logic        stage7_carry_unused;
  logic [63:0] stage7_eq;

  edv_tile_column_half column3_high (
    .pv        (s6_pv_high),
    .mv        (s6_mv_high),
    .eq        (s6_eq),
    .carry_in  (s6_carry),
    .ph_in     (s6_ph_top),
    .mh_in     (s6_mh_top),
    .pv_next   (stage7_pv),
    .mv_next   (stage7_mv),
    .carry_out (stage7_carry_unused),
    .ph_top    (stage7_ph_last),
    .mh_top    (stage7_mh_last)
  );

  edv_tile_mask_select column0_low_eq (
    .masks  (mask_low),
    .select ({4{mask_choice(enter_bases[2:0], enter_set)}}),
    .eq     (stage7_eq)
  );

  assign stage7_pv_high = keep_if_held(s6_hold, s6_pv_high, stage7_pv);
  assign stage7_mv_high = keep_if_held(s6_hold, s6_mv_high, stage7_mv);

  assign finish_valid = s6_valid;
  assign finish_hold = s6_hold[0];
  assign finish_pass = s6_pass;
  assign finish_checkpoint = s6_checkpoint;
  assign checkpoint_pv = {stage7_pv_high, s6_pv_low};
  assign checkpoint_mv = {stage7_mv_high, s6_mv_low};

  always_ff @(posedge stage_clk[7]) begin
    if (stage_reset[7]) begin
      s7_pass <= '0;
      s7_score <= '0;
      s7_best <= '0;
      s7_best_column <= '0;
      s7_pv_low <= '0;
      s7_pv_high <= '0;
      s7_mv_low <= '0;
      s7_mv_high <= '0;
      s7_eq <= '0;
      s7_ph_last <= 1'b0;
      s7_mh_last <= 1'b0;
      s7_checkpoint <= 1'b0;
      s7_entry <= 1'b0;
      s7_capture <= 1'b0;
      s7_pending <= 1'b0;
      s7_base1 <= '0;
      s7_base2 <= '0;
      s7_base3 <= '0;
      s7_set <= 1'b0;
      s7_slot <= '0;
      s7_stamp <= '0;
    end else begin
      s7_pass <= enter_pass;
      s7_score <= s6_score;
      s7_best <= s6_best;
      s7_best_column <= s6_best_column;
      s7_pv_low <= enter_entry ? '1 : s6_pv_low;
      s7_mv_low <= enter_entry ? '0 : s6_mv_low;
      s7_pv_high <= enter_entry ? '1 : stage7_pv_high;
      s7_mv_high <= enter_entry ? '0 : stage7_mv_high;
      s7_eq <= stage7_eq;
      s7_ph_last <= stage7_ph_last;
      s7_mh_last <= stage7_mh_last;
      s7_checkpoint <= enter_checkpoint;
      s7_entry <= enter_entry;
      s7_capture <= enter_capture;
      s7_pending <= s6_valid && !s6_hold[0];
      s7_base1 <= enter_bases[5:3];
      s7_base2 <= enter_bases[8:6];
      s7_base3 <= enter_bases[11:9];
      s7_set <= enter_set;
      s7_slot <= ring_slot;
      s7_stamp <= stamp;
    end
  end

  // Ring latency checks. A pass must come back to stage 7 with its own slot
  // number exactly eight cycles after it entered.
  always_ff @(posedge clk) begin
    if (stage_reset[0]) begin
      stamp <= '0;
      entered_stamp <= '0;
    end else begin
      stamp <= stamp + 4'd1;
      if (enter_valid)
        entered_stamp[ring_slot] <= stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_reset[0]) begin
      if (s7_valid) begin
        assert (s7_slot == ring_slot - 3'd1 && s7_stamp == stamp - 4'd1)
          else $error("stage 0 holds slot %0d, not the pass that left stage 7", s7_slot);
      end
      if (s6_valid) begin
        assert (s6_slot == ring_slot)
          else $error("slot %0d reached stage 7 in the turn of slot %0d", s6_slot, ring_slot);
        assert (stamp - s6_stamp == 4'd8 && s6_stamp == entered_stamp[ring_slot])
          else $error("pass of slot %0d came back after %0d cycles", s6_slot, stamp - s6_stamp);
      end
    end
  end

endmodule
