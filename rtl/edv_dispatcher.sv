// Dispatcher, which deals queued candidates to tiles in runs of one segment.
// Candidates wait in a 32-entry queue beside a small queue of groups of
// consecutive candidates of one segment. A run of eight is dealt while the
// head group holds at least 16, or the rest of a closed group as one run, and
// it goes to a tile that holds its masks in a set with room, or else to the
// next enabled tile with an empty set. A set has room while the run would
// leave it at most eight candidates not yet judged, or when it is empty.
module edv_dispatcher #(
  parameter int TILES = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [TILES-1:0] tile_enable,

  input  logic             push_valid,
  input  logic [7:0]       push_row,
  input  logic [5:0]       push_segment,
  input  logic             push_last,
  input  logic             close_groups,
  output logic             push_ready,
  output logic             push_ready_next,

  input  logic             stale_valid,
  input  logic [5:0]       stale_index,
  input  logic             done_valid,
  input  logic [3:0]       done_tile,
  input  logic             done_set,

  output logic             mask_read_valid,
  output logic [5:0]       mask_read_index,
  output logic [1:0]       mask_read_word,
  input  logic             mask_read_accept,
  output logic             release_valid,
  output logic [5:0]       release_index,

  output logic [3:0]       mask_tile,
  output logic             mask_valid,
  output logic             mask_set,
  output logic [1:0]       mask_index,

  input  logic             message_taken,
  output logic             message_valid,
  output logic [3:0]       message_tile,
  output logic [8:0]       message_assignment
);

  localparam int LIMIT = 24;
  localparam int SET_LIMIT = 8;
  localparam int GROUPS = 4;

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_MATCH  = 3'd1;
  localparam logic [2:0] STATE_PICK   = 3'd2;
  localparam logic [2:0] STATE_MASK   = 3'd3;
  localparam logic [2:0] STATE_ASSIGN = 3'd4;

  logic [2:0] state;

  // Candidate queue
  logic [7:0]  candidate_row [32];
  logic [4:0]  candidate_head;
  logic [4:0]  candidate_tail;
  logic [5:0]  candidate_count;
  logic        candidate_pop;

  for (genvar e = 0; e < 32; e++) begin : gen_candidate
    logic       entry_clk;
    logic [7:0] row;

    edv_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push_valid && candidate_tail == 5'(e)) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= {8{!reset}} & push_row;
    end

    assign candidate_row[e] = row;
  end

  // Group queue
  logic [5:0]        group_segment [GROUPS];
  logic [5:0]        group_size [GROUPS];
  logic [GROUPS-1:0] group_closed;
  logic [GROUPS-1:0] group_last;
  logic [1:0]        group_head;
  logic [1:0]        group_tail;
  logic [2:0]        group_count;
  logic [1:0]        group_newest;
  logic              newest_open;
  logic              append;
  logic              create;
  logic              deal;
  logic              deal_final;
  logic [5:0]        deal_length;
  logic [5:0]        head_size;
  logic [5:0]        newest_size;

  always_comb begin
    group_newest = group_tail - 2'd1;
    newest_open = (group_count != '0) && !group_closed[group_newest];
    append = push_valid && newest_open && (group_segment[group_newest] == push_segment);
    create = push_valid && !append;

    deal = (state == STATE_IDLE) && (group_count != '0) &&
           ((group_size[group_head] >= 6'd16) || group_closed[group_head]);
    deal_final = group_size[group_head] < 6'd16;
    deal_length = deal_final ? group_size[group_head] : 6'd8;

    head_size = group_size[group_head] - deal_length + 6'(append && group_newest == group_head);
    newest_size = group_size[group_newest] + 6'd1;

    push_ready_next = (candidate_count + 6'(push_valid) - 6'(candidate_pop) < 6'd32) &&
                      (group_count + 3'(create) - 3'(deal && deal_final) < 3'(GROUPS));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_head <= '0;
      candidate_tail <= '0;
      candidate_count <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_segment[g] <= '0;
        group_size[g] <= '0;
      end
      group_closed <= '0;
      group_last <= '0;
      group_head <= '0;
      group_tail <= '0;
      group_count <= '0;
      push_ready <= 1'b1;
    end else begin
      if (push_valid) begin
        candidate_tail <= candidate_tail + 5'd1;
      end
      if (candidate_pop) begin
        candidate_head <= candidate_head + 5'd1;
      end
      candidate_count <= candidate_count + 6'(push_valid) - 6'(candidate_pop);

      // A configuration waiting at the barrier closes every group, so each
      // one is dealt whole. The segment itself stays open.
      if (close_groups) begin
        group_closed <= '1;
      end

      // A new group closes the one before it
      if (create) begin
        group_segment[group_tail] <= push_segment;
        group_size[group_tail] <= 6'd1;
        group_closed[group_tail] <= push_last;
        group_last[group_tail] <= push_last;
        group_tail <= group_tail + 2'd1;
        if (group_count != '0) begin
          group_closed[group_newest] <= 1'b1;
        end
      end
      if (append) begin
        group_closed[group_newest] <= push_last;
        group_last[group_newest] <= push_last;
      end
      // When the head is also the newest group, head_size includes the
      // append, and the later assignment wins.
      if (append) begin
        group_size[group_newest] <= newest_size;
      end
      if (deal) begin
        group_size[group_head] <= head_size;
      end
      if (deal && deal_final) begin
        group_head <= group_head + 2'd1;
      end
      group_count <= group_count + 3'(create) - 3'(deal && deal_final);

      push_ready <= push_ready_next;
    end
  end

  // Tile and set state, set s of tile t at index 2 * t + s. For each tile and
  // mask set we keep the segment held and the candidates dealt but not yet
  // judged.
  logic [2*TILES-1:0] held_valid;
  logic [5:0]         held_segment [2*TILES];
  logic [4:0]         outstanding [2*TILES];

  // Current run
  logic [5:0] run_segment;
  logic [3:0] run_length;
  logic       run_release;
  logic [3:0] run_dealt;
  logic [3:0] run_tile;
  logic       run_set;
  logic       run_load;
  logic       commit;
  logic [3:0] last_tile;

  // One comparator for each set serves the match and the stale clear. A
  // stale clear that comes in the match cycle waits one cycle, which is safe
  // because no run of the new segment can reach the match that soon.
  logic       stale_pending;
  logic [5:0] stale_pending_index;
  logic       stale_now;
  logic [5:0] stale_segment;
  logic [5:0] compare_segment;
  logic [2*TILES-1:0] same_segment;

  always_comb begin
    stale_now = (stale_valid || stale_pending) && state != STATE_MATCH;
    stale_segment = stale_pending ? stale_pending_index : stale_index;
    compare_segment = (state == STATE_MATCH) ? run_segment : stale_segment;
    for (int i = 0; i < 2 * TILES; i++) begin
      same_segment[i] = held_segment[i] == compare_segment;
    end
  end

  // Candidate tiles, registered in the match state
  logic [TILES-1:0] hold_ok;
  logic [TILES-1:0] hold_set;
  logic [TILES-1:0] free_ok;
  logic [TILES-1:0] free_set;
  logic [TILES-1:0] hold_ok_next;
  logic [TILES-1:0] hold_set_next;
  logic [TILES-1:0] free_ok_next;
  logic [TILES-1:0] free_set_next;
  logic [5:0]       room_limit;
  logic [4:0]       set_room_limit;

  always_comb begin
    room_limit = 6'(LIMIT) - 6'(run_length);
    set_room_limit = (run_length < 4'(SET_LIMIT)) ? 5'(SET_LIMIT) - 5'(run_length) : '0;
    for (int t = 0; t < TILES; t++) begin
      logic [1:0] holds;
      logic [1:0] empty;
      logic       room;
      for (int s = 0; s < 2; s++) begin
        empty[s] = outstanding[2*t+s] == '0;
        holds[s] = held_valid[2*t+s] && same_segment[2*t+s] && (outstanding[2*t+s] <= set_room_limit);
      end
      room = 6'(outstanding[2*t]) + 6'(outstanding[2*t+1]) <= room_limit;
      hold_ok_next[t] = tile_enable[t] && room && (holds != '0);
      hold_set_next[t] = !holds[0];
      free_ok_next[t] = tile_enable[t] && room && (empty != '0);
      // With both sets empty, keep the masks that are still valid
      free_set_next[t] = (empty[0] && empty[1]) ? (held_valid[2*t] && !held_valid[2*t+1]) : !empty[0];
    end
  end

  // Round-robin pick: the first candidate above the last tile chosen, else
  // the first one from tile 0.
  function automatic logic [15:0] first_one(input logic [15:0] value);
    logic [15:0] below;
    below = '0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | value[i-1];
    end
    return value & ~below;
  endfunction

  logic             use_hold;
  logic [15:0]      pick_vector;
  logic [15:0]      above_last;
  logic [15:0]      pick_one_hot;
  logic [3:0]       pick_tile;
  logic             pick_set;
  logic             pick;

  always_comb begin
    use_hold = hold_ok != '0;
    pick_vector = 16'(use_hold ? hold_ok : free_ok);
    above_last = ~((16'd2 << last_tile) - 16'd1);
    if ((pick_vector & above_last) != '0) begin
      pick_one_hot = first_one(pick_vector & above_last);
    end else begin
      pick_one_hot = first_one(pick_vector);
    end
    pick_tile = '0;
    for (int t = 0; t < 16; t++) begin
      if (pick_one_hot[t]) begin
        pick_tile = pick_tile | 4'(t);
      end
    end
    pick_set = |(pick_one_hot & 16'(use_hold ? hold_set : free_set));
    pick = (state == STATE_PICK) && (pick_vector != '0);
  end

  // Mask reads and assignments. Mask words go from the mask memory straight to
  // the feeder, whose bank reads they hold off. Mask reads start only once an
  // earlier assignment has left, so words to one tile stay in order.
  logic [1:0] mask_word;
  logic       message_free;
  logic       send_assign;
  logic       run_done;

  always_comb begin
    message_free = !message_valid || message_taken;
    mask_read_valid = state == STATE_MASK && !message_valid;
    mask_read_index = run_segment;
    mask_read_word = mask_word;
    send_assign = state == STATE_ASSIGN && message_free;
    candidate_pop = send_assign;
    run_done = send_assign && (run_dealt == run_length - 4'd1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      run_segment <= '0;
      run_length <= '0;
      run_release <= 1'b0;
      run_dealt <= '0;
      run_tile <= '0;
      run_set <= 1'b0;
      last_tile <= 4'(TILES - 1);
      hold_ok <= '0;
      hold_set <= '0;
      free_ok <= '0;
      free_set <= '0;
      mask_word <= '0;
      release_valid <= 1'b0;
      release_index <= '0;
      run_load <= 1'b0;
      mask_valid <= 1'b0;
      mask_index <= '0;
      commit <= 1'b0;
      stale_pending <= 1'b0;
      stale_pending_index <= '0;
    end else begin
      release_valid <= run_done && run_release;
      release_index <= run_segment;
      mask_valid <= mask_read_accept;
      mask_index <= mask_word;
      commit <= pick;
      stale_pending <= stale_valid && state == STATE_MATCH;
      stale_pending_index <= stale_index;

      case (state)
        STATE_IDLE: begin
          if (deal) begin
            run_segment <= group_segment[group_head];
            run_length <= deal_length[3:0];
            run_release <= deal_final && group_last[group_head];
            state <= STATE_MATCH;
          end
        end
        STATE_MATCH: begin
          hold_ok <= hold_ok_next;
          hold_set <= hold_set_next;
          free_ok <= free_ok_next;
          free_set <= free_set_next;
          state <= STATE_PICK;
        end
        STATE_PICK: begin
          if (pick) begin
            run_tile <= pick_tile;
            run_set <= pick_set;
            run_load <= !use_hold;
            run_dealt <= '0;
            last_tile <= pick_tile;
            mask_word <= '0;
            state <= use_hold ? STATE_ASSIGN : STATE_MASK;
          end else begin
            state <= STATE_MATCH;
          end
        end
        STATE_MASK: begin
          if (mask_read_accept) begin
            mask_word <= mask_word + 2'd1;
            if (mask_word == 2'd3) begin
              state <= STATE_ASSIGN;
            end
          end
        end
        default: begin
          if (send_assign) begin
            run_dealt <= run_dealt + 4'd1;
          end
          if (run_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Held segments and outstanding counts, a cycle after the pick
  logic [2*TILES-1:0] chosen;
  logic [2*TILES-1:0] finished;
  logic [4:0]         chosen_count;
  logic [4:0]         finished_count;

  always_comb begin
    for (int i = 0; i < 2 * TILES; i++) begin
      chosen[i] = commit && run_tile == 4'(i/2) && run_set == i[0];
      finished[i] = done_valid && done_tile == 4'(i/2) && done_set == i[0];
    end
    chosen_count = outstanding[{run_tile, run_set}] + 5'(run_length) - 5'((chosen & finished) != '0);
    finished_count = outstanding[{done_tile, done_set}] - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
      for (int i = 0; i < 2 * TILES; i++) begin
        held_segment[i] <= '0;
        outstanding[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2 * TILES; i++) begin
        if (chosen[i]) begin
          outstanding[i] <= chosen_count;
        end else if (finished[i]) begin
          outstanding[i] <= finished_count;
        end
        if (chosen[i] && run_load) begin
          held_valid[i] <= 1'b1;
          held_segment[i] <= run_segment;
        end else if (stale_now && same_segment[i]) begin
          held_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Mask word target
  assign mask_tile = run_tile;
  assign mask_set = run_set;

  // Message register for assignments. An assignment is held there until its
  // feeder takes it in a cycle without a bank word.
  always_ff @(posedge clk) begin
    if (reset) begin
      message_valid <= 1'b0;
      message_tile <= '0;
      message_assignment <= '0;
    end else if (send_assign) begin
      message_valid <= 1'b1;
      message_tile <= run_tile;
      message_assignment <= {run_set, candidate_row[candidate_head]};
    end else if (message_taken) begin
      message_valid <= 1'b0;
    end
  end

endmodule
