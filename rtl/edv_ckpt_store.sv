// Checkpoint store where the two gather chains meet. A checkpoint arrives in
// two parts, and each half is written into row 16 * tile + local row of its
// own 256x128 memory (Pv in the first, Mv in the second) in the cycle it
// arrives. Because the chains deliver first parts on opposite cycle parities,
// each memory takes at most one write a cycle, and a write always wins over
// the packer's drain read. Result records wait in a queue for each chain,
// whose room sets that chain's open flag.
module edv_ckpt_store #(
  parameter int PLACES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   gather_valid,
  input  logic [7:0]   gather_tile,
  input  logic [267:0] gather_item,
  output logic [1:0]   gather_open,

  output logic         record_valid,
  output logic [47:0]  record,
  input  logic         record_pop,

  input  logic         drain_valid,
  input  logic [7:0]   drain_row,
  output logic         drain_accept,
  output logic [255:0] drain_data
);

  // Chain items: bit 133 kind (1 record), 132:129 local row, 128 second
  // part, 127:0 data. A checkpoint's first part carries Pv and its second
  // part Mv.
  logic [1:0]   record_arrival;
  logic [1:0]   first_arrival;
  logic [1:0]   second_arrival;
  logic [7:0]   arrival_row [2];
  logic [127:0] arrival_data [2];
  logic         pv_write;
  logic         mv_write;
  logic [7:0]   pv_row;
  logic [7:0]   mv_row;
  logic [127:0] pv_data;
  logic [127:0] mv_data;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [133:0] item;
      item = gather_item[x*134 +: 134];
      record_arrival[x] = gather_valid[x] && item[133];
      first_arrival[x] = gather_valid[x] && !item[133] && !item[128];
      second_arrival[x] = gather_valid[x] && !item[133] && item[128];
      arrival_row[x] = {gather_tile[x*4 +: 4], item[132:129]};
      arrival_data[x] = item[127:0];
    end
    pv_write = first_arrival != '0;
    mv_write = second_arrival != '0;
    pv_row = first_arrival[0] ? arrival_row[0] : arrival_row[1];
    mv_row = second_arrival[0] ? arrival_row[0] : arrival_row[1];
    pv_data = first_arrival[0] ? arrival_data[0] : arrival_data[1];
    mv_data = second_arrival[0] ? arrival_data[0] : arrival_data[1];
    drain_accept = drain_valid && !pv_write && !mv_write;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (first_arrival != 2'b11);
      assert (second_arrival != 2'b11);
    end
  end

  edv_sram_256x128 u_sram_pv (
    .rd_out  (drain_data[127:0]),
    .addr_in (pv_write ? pv_row : drain_row),
    .we_in   (pv_write),
    .wd_in   (pv_data),
    .clk     (clk),
    .ce_in   (pv_write || drain_accept)
  );

  edv_sram_256x128 u_sram_mv (
    .rd_out  (drain_data[255:128]),
    .addr_in (mv_write ? mv_row : drain_row),
    .we_in   (mv_write),
    .wd_in   (mv_data),
    .clk     (clk),
    .ce_in   (mv_write || drain_accept)
  );

  // Record queues, one for each chain, taken in turn. The chain registers
  // the open flag again at each place, so a record can still enter a cycle
  // after the flag falls. The flag therefore needs room for a full chain and
  // two arrivals, and a queue holds one record more to keep the same opening.
  localparam int DEPTH = 7;
  localparam int OPEN_ROOM = PLACES + 2;

  logic [47:0] record_in [2];
  logic [1:0]  record_push;
  logic [47:0] queue_front [2];
  logic [2:0]  queue_head [2];
  logic [2:0]  queue_tail [2];
  logic [3:0]  queue_count [2];
  logic [1:0]  record_pop_queue;
  logic        east_first;
  logic        from_east;

  always_comb begin
    record_push = record_arrival;
    for (int x = 0; x < 2; x++) begin
      record_in[x] = {48{!reset}} & {gather_tile[x*4 +: 4], gather_item[x*134 +: 44]};
    end
  end

  for (genvar x = 0; x < 2; x++) begin : gen_queue
    logic [47:0] entry [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      logic        entry_clk;
      logic [47:0] stored;

      edv_clock_gate u_gate (
        .clk         (clk),
        .enable      ((record_push[x] && queue_tail[x] == 3'(e)) || reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= record_in[x];
      end

      assign entry[e] = stored;
    end

    assign queue_front[x] = entry[queue_head[x]];
  end

  // Output register in front of the packer, so the packer judges a record
  // from flops. It refills from the queues, taking them in turn, whenever it
  // is empty or its record is taken.
  logic        refill;
  logic        take_west;
  logic        take_east;
  logic        output_clk;

  always_comb begin
    from_east = (queue_count[1] != '0) && (queue_count[0] == '0 || east_first);
    refill = (!record_valid || record_pop) && (queue_count[0] != '0 || queue_count[1] != '0);
    take_west = refill && !from_east;
    take_east = refill && from_east;
  end

  assign record_pop_queue = {take_east, take_west};

  edv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (refill || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    record <= ({48{take_west && !reset}} & queue_front[0]) | ({48{take_east && !reset}} & queue_front[1]);
  end

  // Room check for the open rule. A record can enter the chain only while
  // the places hold a set flag, a copy of gather_open one cycle old. Then the
  // whole chain may fill with records, and otherwise its far end empties by
  // a place each cycle. The queue plus that bound must never pass DEPTH.
  logic [1:0] places_open;
  logic [2:0] chain_records [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      places_open <= '0;
      chain_records[0] <= '0;
      chain_records[1] <= '0;
    end else begin
      places_open <= gather_open;
      for (int x = 0; x < 2; x++) begin
        logic [2:0] records_next;
        records_next = places_open[x] ? 3'(PLACES) : chain_records[x] - 3'(chain_records[x] != '0);
        chain_records[x] <= records_next;
        assert (queue_count[x] + 4'(record_push[x]) - 4'(record_pop_queue[x]) + 4'(records_next) <= 4'(DEPTH));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int x = 0; x < 2; x++) begin
        queue_head[x] <= '0;
        queue_tail[x] <= '0;
        queue_count[x] <= '0;
      end
      east_first <= 1'b0;
      record_valid <= 1'b0;
      gather_open <= '0;
    end else begin
      record_valid <= refill || (record_valid && !record_pop);
      for (int x = 0; x < 2; x++) begin
        logic [3:0] count_next;
        count_next = queue_count[x] + 4'(record_push[x]) - 4'(record_pop_queue[x]);
        if (record_push[x]) begin
          queue_tail[x] <= (queue_tail[x] == 3'(DEPTH - 1)) ? 3'd0 : queue_tail[x] + 3'd1;
        end
        if (record_pop_queue[x]) begin
          queue_head[x] <= (queue_head[x] == 3'(DEPTH - 1)) ? 3'd0 : queue_head[x] + 3'd1;
        end
        queue_count[x] <= count_next;
        gather_open[x] <= 4'(DEPTH) - count_next >= 4'(OPEN_ROOM);
        assert (count_next <= 4'(DEPTH));
      end
      if (refill) begin
        east_first <= !from_east;
      end
    end
  end

endmodule
