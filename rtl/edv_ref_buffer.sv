// Reference buffer of four 256x128 banks, holding one row per candidate. The
// parser writes beat 0 into banks 0 and 1 and beat 1 into banks 2 and 3,
// reserving the pair a cycle ahead, so a write never meets a read. A bank
// reads only when its word can go straight from the bank output into the
// feeder register in the next cycle. Rows come from a 256-bit free list and
// return when word 3 has been read or when the parser drops a candidate.
module edv_ref_buffer #(
  parameter int PLACES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  output logic         alloc_valid,
  output logic         alloc_next,
  output logic [7:0]   alloc_row,
  input  logic         alloc_take,
  input  logic         release_valid,
  input  logic [7:0]   release_row,

  input  logic         reserve_low,
  input  logic         reserve_high,
  input  logic         write_valid,
  input  logic         write_high,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  input  logic [3:0]   quadrant_reserved,

  input  logic [1:0]   request_valid,
  input  logic [5:0]   request_place,
  input  logic [25:0]  request_item,
  output logic [7:0]   request_open,

  output logic [3:0]   word_valid,
  output logic [7:0]   word_quadrant,
  output logic [7:0]   word_local,
  output logic [11:0]  word_slot,
  output logic [511:0] word_data
);

  localparam int DEPTH = 6;
  localparam int OPEN_ROOM = PLACES + 1;

  // Queue entry fields. The chain gives the side, so an entry keeps only
  // whether its tile is in the south quadrant of that side and its column.
  localparam int E_ROW = 0;
  localparam int E_SLOT = 8;
  localparam int E_LOCAL = 11;
  localparam int E_SOUTH = 13;
  localparam int E_WIDTH = 14;

  logic [3:0] bank_write;

  // Row returned by a dropped candidate, held for a cycle in which bank 3
  // does not free one
  logic       held_valid;
  logic [7:0] held_row;

  // Requests by chain, 0 west and 1 east, with the tile's south bit and column
  logic [E_WIDTH-1:0] entry_in [2];
  logic [1:0]         word_in [2];
  logic [3:0]         push [2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [2:0]  place;
      logic [12:0] item;
      place = request_place[x*3 +: 3];
      item = request_item[x*13 +: 13];
      word_in[x] = item[4:3];
      entry_in[x] = {E_WIDTH{!reset}} & {place, item[2:0], item[12:5]};
      for (int b = 0; b < 4; b++) begin
        push[x][b] = request_valid[x] && (word_in[x] == 2'(b));
      end
    end
  end

  // Word request queues for each chain and bank, entries on gated clocks.
  // Each chain and bank also has its own open flag.
  logic [E_WIDTH-1:0] queue_front [2][4];
  logic [2:0]         queue_head [2][4];
  logic [2:0]         queue_tail [2][4];
  logic [3:0]         queue_count [2][4];
  logic [3:0]         pop [2];

  for (genvar x = 0; x < 2; x++) begin : gen_chain
    for (genvar b = 0; b < 4; b++) begin : gen_bank
      logic [E_WIDTH-1:0] entry [DEPTH];

      for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
        logic               entry_clk;
        logic [E_WIDTH-1:0] stored;

        edv_clock_gate u_gate (
          .clk         (clk),
          .enable      ((push[x][b] && queue_tail[x][b] == 3'(e)) || reset),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored <= entry_in[x];
        end

        assign entry[e] = stored;
      end

      assign queue_front[x][b] = entry[queue_head[x][b]];
    end
  end

  // Order queues, one bit an entry, set when the request came by the east
  // chain
  logic [15:0] order [4];
  logic [3:0]  order_head [4];
  logic [4:0]  order_count [4];
  logic [3:0]  front_east;
  logic [E_WIDTH-1:0] front [4];
  logic [1:0]  front_quadrant [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      front_east[b] = order[b][order_head[b]];
      front[b] = front_east[b] ? queue_front[1][b] : queue_front[0][b];
      front_quadrant[b] = {front_east[b], front[b][E_SOUTH]};
    end
  end

  // Read issue, one bank a feeder, round robin over the banks
  logic [3:0] can_read;
  logic [1:0] last_bank [4];
  logic [3:0] grant [4];
  logic [3:0] issue;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_valid && (write_high == b[1]);
      can_read[b] = (order_count[b] != '0) && !(b[1] ? reserve_high : reserve_low) &&
                    !quadrant_reserved[front_quadrant[b]] && !(b == 3 && held_valid);
    end
    for (int q = 0; q < 4; q++) begin
      logic [3:0] wants;
      logic [7:0] doubled;
      for (int b = 0; b < 4; b++) begin
        wants[b] = can_read[b] && front_quadrant[b] == 2'(q);
      end
      // rotate so the bank after the last one granted comes first
      doubled = {wants, wants} >> (last_bank[q] + 2'd1);
      grant[q] = '0;
      for (int i = 3; i >= 0; i--) begin
        if (doubled[i]) begin
          grant[q] = 4'b0001 << 2'(last_bank[q] + 2'd1 + 2'(i));
        end
      end
    end
    issue = grant[0] | grant[1] | grant[2] | grant[3];
    for (int x = 0; x < 2; x++) begin
      for (int b = 0; b < 4; b++) begin
        pop[x][b] = issue[b] && (front_east[b] == x[0]);
      end
    end
  end

  // Queue pointers, order queues and the open flags
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((bank_write & issue) == '0);
    end
    if (reset) begin
      for (int b = 0; b < 4; b++) begin
        for (int x = 0; x < 2; x++) begin
          queue_head[x][b] <= '0;
          queue_tail[x][b] <= '0;
          queue_count[x][b] <= '0;
        end
        order[b] <= '0;
        order_head[b] <= '0;
        order_count[b] <= '0;
        last_bank[b] <= 2'd3;
      end
      request_open <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        for (int b = 0; b < 4; b++) begin
          logic [3:0] count_next;
          count_next = queue_count[x][b] + 4'(push[x][b]) - 4'(pop[x][b]);
          if (push[x][b]) begin
            queue_tail[x][b] <= (queue_tail[x][b] == 3'(DEPTH - 1)) ? 3'd0 : queue_tail[x][b] + 3'd1;
          end
          if (pop[x][b]) begin
            queue_head[x][b] <= (queue_head[x][b] == 3'(DEPTH - 1)) ? 3'd0 : queue_head[x][b] + 3'd1;
          end
          queue_count[x][b] <= count_next;
          request_open[x*4 + b] <= 4'(DEPTH) - count_next >= 4'(OPEN_ROOM);
        end
      end

      for (int b = 0; b < 4; b++) begin
        logic [3:0] tail;
        tail = order_head[b] + order_count[b][3:0];
        if (push[0][b]) begin
          order[b][tail] <= 1'b0;
        end
        if (push[1][b]) begin
          order[b][4'(tail + 4'(push[0][b]))] <= 1'b1;
        end
        if (issue[b]) begin
          order_head[b] <= order_head[b] + 4'd1;
        end
        order_count[b] <= order_count[b] + 5'(push[0][b]) + 5'(push[1][b]) - 5'(issue[b]);
        for (int q = 0; q < 4; q++) begin
          if (grant[q][b]) begin
            last_bank[q] <= 2'(b);
          end
        end
      end
    end
  end

  // Banks
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= '0;
      word_quadrant <= '0;
      word_local <= '0;
      word_slot <= '0;
    end else begin
      word_valid <= issue;
      for (int b = 0; b < 4; b++) begin
        word_quadrant[b*2 +: 2] <= front_quadrant[b];
        word_local[b*2 +: 2] <= front[b][E_LOCAL +: 2];
        word_slot[b*3 +: 3] <= front[b][E_SLOT +: 3];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    edv_sram_256x128 u_sram (
      .rd_out  (word_data[b*128 +: 128]),
      .addr_in (bank_write[b] ? write_row : front[b][E_ROW +: 8]),
      .we_in   (bank_write[b]),
      .wd_in   (write_data[(b % 2)*128 +: 128]),
      .clk     (clk),
      .ce_in   (bank_write[b] || issue[b])
    );
  end

  // Free list. The search picks the lowest group of 16 with a free row and
  // then the lowest free row in it. Only one row returns a cycle, so a dropped
  // candidate's row waits in the held register while bank 3 stands still.
  logic [255:0] free_map;
  logic [15:0]  group_any;
  logic [15:0]  group_first;
  logic [15:0]  group_bits;
  logic [15:0]  bit_first;
  logic [7:0]   lowest_row;
  logic         refill;
  logic         return_valid;
  logic [7:0]   return_row;

  function automatic logic [15:0] first_one(input logic [15:0] value);
    logic [15:0] below;
    below = '0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | value[i-1];
    end
    return value & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = free_map[g*16 +: 16] != '0;
    end
    group_first = first_one(group_any);
    for (int g = 0; g < 16; g++) begin
      group_bits = group_bits | ({16{group_first[g]}} & free_map[g*16 +: 16]);
    end
    bit_first = first_one(group_bits);
    lowest_row = {encode(group_first), encode(bit_first)};
    refill = (!alloc_valid || alloc_take) && (group_any != '0);
    alloc_next = refill || (alloc_valid && !alloc_take);

    return_valid = issue[3] || held_valid;
    return_row = held_valid ? held_row : front[3][E_ROW +: 8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      alloc_valid <= 1'b0;
      alloc_row <= '0;
      held_valid <= 1'b0;
      held_row <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        for (int i = 0; i < 16; i++) begin
          if (return_valid && return_row == 8'(16 * g + i)) begin
            free_map[16*g+i] <= 1'b1;
          end else if (refill && group_first[g] && bit_first[i]) begin
            free_map[16*g+i] <= 1'b0;
          end
        end
      end
      alloc_valid <= alloc_next;
      if (refill) begin
        alloc_row <= lowest_row;
      end
      held_valid <= release_valid;
      held_row <= release_row;
    end
  end

endmodule
