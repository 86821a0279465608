// Slot control beside the ring. Each slot keeps the header fields of its
// candidate, the bound next candidate, the state of its next word and its
// one word request. Stage 7 finishes the pass of one slot a cycle and chooses
// that slot's next pass (entry, continue, hold or idle) after checking and
// reserving word, checkpoint and result room. Reference words are taken in any
// cycle, and a word the window does not reach is consumed for its header byte.
module edv_tile_control (
  input  logic            clk,
  input  logic            reset,
  input  logic [5:0]      cfg_checkpoint,

  // reference word from the feeder
  input  logic            word_valid,
  input  logic [2:0]      word_slot,
  input  logic [1:0]      word_number,
  input  logic [7:0]      word_header,
  output logic [7:0]      next_write,

  // candidate queue
  input  logic            queue_ready,
  input  logic [7:0]      queue_row,
  input  logic            queue_set,
  output logic            queue_pop,

  // word requests
  output logic [7:0]      request_pending,
  output logic [7:0][7:0] request_row,
  output logic [7:0][1:0] request_word,
  input  logic [7:0]      request_grant,

  // word buffers, with the bases of the slot whose turn is next
  output logic [2:0]      ring_slot,
  input  logic [11:0]     next_bases,
  input  logic [11:0]     current_bases,
  input  logic [5:0]      next_length,
  output logic [7:0]      current_advance,
  output logic            current_from_next,

  // pass in stage 6, with the index of the slot's next pass
  input  logic            coming_valid,
  input  logic [5:0]      coming_index,

  // pass leaving stage 7
  input  logic            finish_valid,
  input  logic            finish_hold,
  input  logic [5:0]      finish_pass,
  input  logic            finish_checkpoint,

  // pass entering the ring
  output logic            enter_valid,
  output logic            enter_hold,
  output logic            enter_entry,
  output logic            enter_capture,
  output logic            enter_checkpoint,
  output logic [5:0]      enter_pass,
  output logic            enter_set,
  output logic [11:0]     enter_bases,

  // checkpoint rows and buffers
  input  logic            free_valid,
  input  logic [3:0]      free_row,
  input  logic            checkpoint_free,
  output logic            checkpoint_reserve,
  output logic [3:0]      checkpoint_reserve_row,
  output logic            checkpoint_write,

  // result register
  input  logic            result_free,
  output logic            result_reserve,
  output logic [15:0]     result_tag,
  output logic [5:0]      result_segment,
  output logic            result_set,
  output logic            result_checkpoint,
  output logic [3:0]      result_row,

  output logic            busy
);

  // per-slot state
  logic [7:0][5:0]  length;
  logic [7:0][5:0]  segment;
  logic [7:0][15:0] tag;
  logic [7:0][7:0]  reference_row;
  logic [7:0]       set;
  logic [7:0]       header_done;
  logic [7:0]       next_full;
  logic [7:0]       bound_valid;
  logic [7:0]       bound_set;
  logic [7:0]       checkpoint_taken;
  logic [7:0][3:0]  checkpoint_row;
  logic [7:0]       request_outstanding;

  logic [15:0]      free_rows;
  logic [5:0]       checkpoint_pass;

  // copies of the slot number in stage 7: word buffers, state reads, state
  // writes, result fields and the reads made in stage 6
  logic [4:0][2:0]  ring_turn;
  logic [2:0]       turn_read;
  logic [2:0]       turn_write;
  logic [2:0]       turn_result;

  edv_tile_replica #(.WIDTH(3), .COPIES(5)) ring_turn_replica (
    .clk   (clk),
    .reset (reset),
    .d     ({ring_turn[4] + 3'd1, ring_turn[3] + 3'd1, ring_turn[2] + 3'd1, ring_turn[1] + 3'd1, ring_turn[0] + 3'd1}),
    .q     (ring_turn)
  );

  assign ring_slot = ring_turn[0];
  assign turn_read = ring_turn[1];
  assign turn_write = ring_turn[2];
  assign turn_result = ring_turn[3];

  // Stage 7 reads the slot's state and pass index, which are known a cycle
  // earlier, so they are read and checked in stage 6 for the slot whose turn
  // is next. Only a word arriving in that cycle can change that slot's state,
  // and it is added to the reads.
  logic [2:0]       turn_coming;
  logic             coming_word;
  logic             coming_finished;
  logic             coming_continuing;
  logic             coming_swap_due;
  logic             word_fills;

  assign turn_coming = ring_turn[4] + 3'd1;

  // The window reaches word k only when it is longer than 10k passes. Any
  // other word is consumed for its header byte.
  assign word_fills = word_number == 2'd0 || length[word_slot] > 6'd10 * {4'd0, word_number};

  assign coming_word = word_valid && word_slot == turn_coming;
  assign coming_finished = coming_valid && coming_index == length[turn_coming];
  assign coming_continuing = coming_valid && !coming_finished;
  assign coming_swap_due = coming_index == 6'd10 || coming_index == 6'd20 || coming_index == 6'd30;

  logic             s6_finished;
  logic             s6_continuing;
  logic             s6_swap_due;
  logic             s6_checkpoint_due;
  logic             s6_set;
  logic             s6_bound_set;
  logic             s6_bound_valid;
  logic             s6_next_full;
  logic             s6_header_done;
  logic [11:0]      s6_next_bases;
  logic [11:0]      s6_current_bases;
  logic [1:0]       s6_keep_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_finished <= 1'b0;
      s6_continuing <= 1'b0;
      s6_swap_due <= 1'b0;
      s6_checkpoint_due <= 1'b0;
      s6_set <= 1'b0;
      s6_bound_set <= 1'b0;
      s6_bound_valid <= 1'b0;
      s6_next_full <= 1'b0;
      s6_header_done <= 1'b0;
      s6_next_bases <= '0;
      s6_current_bases <= '0;
    end else begin
      s6_finished <= coming_finished;
      s6_continuing <= coming_continuing;
      s6_swap_due <= coming_swap_due;
      s6_checkpoint_due <= coming_index == cfg_checkpoint - 6'd1;
      s6_set <= set[turn_coming];
      s6_bound_set <= bound_set[turn_coming];
      s6_bound_valid <= bound_valid[turn_coming];
      s6_next_full <= next_full[turn_coming] || (coming_word && word_fills);
      s6_header_done <= header_done[turn_coming] || (coming_word && word_number == 2'd3);
      s6_next_bases <= next_bases;
      s6_current_bases <= current_bases;
    end
  end

  // word choice, one copy for the base fetch and one for the word buffers
  edv_tile_replica #(.WIDTH(1), .COPIES(2)) s6_keep_word_replica (
    .clk   (clk),
    .reset (reset),
    .d     ({2{coming_continuing && !coming_swap_due}}),
    .q     (s6_keep_word)
  );

  // stage 7 choice for the slot in ring_slot
  logic [5:0]       next_index;
  logic             first_checkpoint;
  logic             checkpoint_room;
  logic             capture;
  logic             entry;
  logic             advance;
  logic             take_candidate;
  logic             fetch_next;
  logic [3:0]       allocated_row;
  logic [1:0]       swap_request_word;

  assign next_index = finish_hold ? finish_pass : finish_pass + 6'd1;
  assign first_checkpoint = checkpoint_pass == 6'd0;
  assign checkpoint_room = |free_rows && checkpoint_free;

  assign capture = s6_finished && s6_header_done && result_free;
  assign entry = (!finish_valid || capture) && s6_bound_valid && s6_next_full
    && (!first_checkpoint || checkpoint_room);
  assign advance = s6_continuing && (!s6_swap_due || s6_next_full)
    && (!s6_checkpoint_due || checkpoint_room);

  // The swap that moves word 3 in frees the next word in the same turn, so the
  // next candidate can be taken then and its word 0 gets the whole word time.
  assign take_candidate = queue_ready && !s6_bound_valid
    && (!s6_next_full || (advance && next_index == 6'd30))
    && !request_pending[turn_read] && !request_outstanding[turn_read]
    && (!finish_valid || s6_header_done);

  assign enter_valid = finish_valid || entry;
  assign enter_hold = !(entry || advance);
  assign enter_entry = entry;
  assign enter_capture = capture;
  assign enter_checkpoint = entry ? first_checkpoint : advance && s6_checkpoint_due;
  assign enter_pass = next_index;

  // A pass that does not continue can only turn into an entry, and an entry
  // starts from the next word. This choice does not wait for the room checks.
  assign fetch_next = !s6_keep_word[0];
  assign enter_bases = fetch_next ? s6_next_bases : s6_current_bases;
  assign current_from_next = !s6_keep_word[1];
  assign enter_set = s6_continuing ? s6_set : s6_bound_set;

  assign swap_request_word = next_index == 6'd10 ? 2'd2 : 2'd3;

  // lowest free row
  always_comb begin
    allocated_row = '0;
    for (int index = 15; index >= 0; index--) begin
      if (free_rows[index])
        allocated_row = index[3:0];
    end
  end

  assign checkpoint_reserve = enter_checkpoint;
  assign checkpoint_reserve_row = allocated_row;
  assign checkpoint_write = finish_valid && finish_checkpoint;

  assign result_reserve = capture;
  assign result_tag = tag[turn_result];
  assign result_segment = segment[turn_result];
  assign result_set = set[turn_result];
  assign result_checkpoint = checkpoint_taken[turn_result];
  assign result_row = checkpoint_row[turn_result];

  assign queue_pop = take_candidate;

  // word buffer controls
  always_comb begin
    next_write = '0;
    current_advance = '0;
    if (word_valid)
      next_write[word_slot] = 1'b1;
    if (entry || advance)
      current_advance[turn_write] = 1'b1;
  end

  // The reference row moves to the bound candidate only after word 3 of the
  // current one has arrived, so it always names the row being requested.
  assign request_row = reference_row;

  // slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      length <= '0;
      segment <= '0;
      tag <= '0;
      reference_row <= '0;
      set <= '0;
      header_done <= '0;
      next_full <= '0;
      bound_valid <= '0;
      bound_set <= '0;
      checkpoint_taken <= '0;
      checkpoint_row <= '0;
      request_pending <= '0;
      request_outstanding <= '0;
      request_word <= '0;
    end else begin
      // requests leaving through the arbiter
      for (int slot = 0; slot < 8; slot++) begin
        if (request_grant[slot]) begin
          request_pending[slot] <= 1'b0;
          request_outstanding[slot] <= 1'b1;
        end
      end

      // arriving word
      if (word_valid) begin
        request_outstanding[word_slot] <= 1'b0;
        case (word_number)
          2'd1: segment[word_slot] <= word_header[5:0];
          2'd2: tag[word_slot][7:0] <= word_header;
          2'd3: tag[word_slot][15:8] <= word_header;
          default: ;
        endcase
        if (word_number == 2'd3)
          header_done[word_slot] <= 1'b1;
        if (word_fills) begin
          next_full[word_slot] <= 1'b1;
        end else if (word_number != 2'd3) begin
          request_pending[word_slot] <= 1'b1;
          request_word[word_slot] <= word_number + 2'd1;
        end
      end

      // stage 7
      if (entry) begin
        length[turn_write] <= next_length;
        set[turn_write] <= bound_set[turn_write];
        bound_valid[turn_write] <= 1'b0;
        header_done[turn_write] <= 1'b0;
        checkpoint_taken[turn_write] <= 1'b0;
        next_full[turn_write] <= 1'b0;
        request_pending[turn_write] <= 1'b1;
        request_word[turn_write] <= 2'd1;
      end

      if (advance && s6_swap_due) begin
        next_full[turn_write] <= 1'b0;
        if (next_index != 6'd30) begin
          request_pending[turn_write] <= 1'b1;
          request_word[turn_write] <= swap_request_word;
        end
      end

      if (enter_checkpoint) begin
        checkpoint_taken[turn_write] <= 1'b1;
        checkpoint_row[turn_write] <= allocated_row;
      end

      if (take_candidate) begin
        bound_valid[turn_write] <= 1'b1;
        reference_row[turn_write] <= queue_row;
        bound_set[turn_write] <= queue_set;
        request_pending[turn_write] <= 1'b1;
        request_word[turn_write] <= 2'd0;
      end
    end
  end

  // free rows and checkpoint pass
  always_ff @(posedge clk) begin
    if (reset) begin
      free_rows <= '1;
      checkpoint_pass <= '0;
    end else begin
      checkpoint_pass <= cfg_checkpoint - 6'd1;
      if (enter_checkpoint)
        free_rows[allocated_row] <= 1'b0;
      if (free_valid)
        free_rows[free_row] <= 1'b1;
    end
  end

  assign busy = |request_pending || |request_outstanding || |bound_valid || |next_full || !(&free_rows);

  // request and row rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (word_valid) begin
        assert (request_outstanding[word_slot] && request_word[word_slot] == word_number)
          else $error("word %0d for slot %0d was not requested", word_number, word_slot);
      end
      if (entry || (advance && s6_swap_due && next_index != 6'd30) || take_candidate) begin
        assert (!request_pending[turn_write] && !request_outstanding[turn_write])
          else $error("slot %0d requests a word while one is open", turn_write);
      end
      if (free_valid) begin
        assert (!free_rows[free_row])
          else $error("checkpoint row %0d returned while free", free_row);
      end
      assert (ring_turn[1] == ring_turn[0] && ring_turn[2] == ring_turn[0] && ring_turn[3] == ring_turn[0]
          && ring_turn[4] == ring_turn[0])
        else $error("copies of the ring turn differ");
      // state and index checks read in stage 6
      assert (s6_bound_valid == bound_valid[turn_read] && s6_next_full == next_full[turn_read]
          && s6_header_done == header_done[turn_read])
        else $error("slot %0d: state read in stage 6 differs", turn_read);
      assert (s6_set == set[turn_read] && s6_bound_set == bound_set[turn_read])
        else $error("slot %0d: sets read in stage 6 differ", turn_read);
      assert (s6_finished == (finish_valid && next_index == length[turn_read])
          && s6_continuing == (finish_valid && !s6_finished))
        else $error("slot %0d: final pass check made in stage 6 differs", turn_read);
      assert (s6_keep_word[0] == s6_keep_word[1] && s6_keep_word[0] == (s6_continuing && !s6_swap_due))
        else $error("copies of the word choice differ");
      if (s6_continuing) begin
        assert (s6_swap_due == (next_index == 6'd10 || next_index == 6'd20 || next_index == 6'd30)
            && s6_checkpoint_due == (next_index == checkpoint_pass))
          else $error("slot %0d: pass index checks made in stage 6 differ", turn_read);
      end
      if (enter_checkpoint) begin
        assert (checkpoint_room)
          else $error("checkpoint reserved without room");
      end
    end
  end

endmodule
