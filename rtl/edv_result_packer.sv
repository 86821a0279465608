// Result packer, which judges tile results and writes result packets. Each
// record is judged against the threshold, reported back to the parser and
// dispatcher, and written into the next quarter of the result beat in its
// FIFO entry once the FIFO has room for every beat the record adds. A packet
// closes with four records, or after 16 cycles without one, and is followed
// by a checkpoint beat for each drained row, whose row then goes back to its
// tile (at once for a result outside the threshold).
module edv_result_packer (
  input  logic         clk,
  input  logic         reset,

  input  logic         record_valid,
  input  logic [47:0]  record,
  output logic         record_pop,

  input  logic [7:0]   cfg_threshold,
  input  logic [7:0]   cfg_checkpoint,
  input  logic [14:0]  drop_count,

  output logic         judged,
  output logic [3:0]   judged_tile,
  output logic         judged_set,
  output logic         free_valid,
  output logic [3:0]   free_tile,
  output logic [3:0]   free_row,

  output logic         drain_valid,
  output logic [7:0]   drain_row,
  input  logic         drain_accept,
  input  logic [255:0] drain_data,

  output logic [3:0]   fifo_quarters,
  output logic [2:0]   fifo_offset,
  output logic [255:0] fifo_data,
  output logic         fifo_advance,
  output logic         fifo_last,
  input  logic [4:0]   fifo_free,
  input  logic         fifo_hold,
  output logic         packet_busy
);

  localparam int IDLE_LIMIT = 16;

  // Tile record fields
  logic [15:0] record_tag;
  logic [7:0]  record_score;
  logic [7:0]  record_end;
  logic [5:0]  record_segment;
  logic        record_checkpoint;
  logic        record_set;
  logic [3:0]  record_row;
  logic [3:0]  record_tile;
  logic        in_threshold;
  logic        drain;
  logic [63:0] formatted;

  always_comb begin
    record_tag = record[15:0];
    record_score = record[23:16];
    record_end = record[31:24];
    record_segment = record[37:32];
    record_checkpoint = record[38];
    record_set = record[39];
    record_row = record[43:40];
    record_tile = record[47:44];
    in_threshold = record_score <= cfg_threshold;
    drain = in_threshold && record_checkpoint;
    formatted = {1'b1, drop_count, drain ? cfg_checkpoint : 8'd0, drain, in_threshold,
                 record_segment, record_end, record_score, record_tag};
  end

  // Open packet. It collects records while the last packet drains, in the
  // entry after the beats still to come.
  logic [2:0]  slot_count;
  logic [3:0]  slot_drain;
  logic [7:0]  slot_row [4];
  logic [4:0]  idle;

  // Drain stage
  logic [3:0]  out_drain;
  logic [7:0]  out_row [4];
  logic        data_pending;
  logic        data_last;
  logic [1:0]  out_first;

  logic        draining;
  logic [2:0]  ahead;
  logic [4:0]  reserved;
  logic        room;
  logic        close;
  logic        drain_free;
  logic        take;

  always_comb begin
    draining = (out_drain != '0) || data_pending;
    ahead = 3'(out_drain[0]) + 3'(out_drain[1]) + 3'(out_drain[2]) + 3'(out_drain[3]);
    packet_busy = (slot_count != '0) || draining;
    // beats still owed to the FIFO, and what this record would add
    reserved = 5'(ahead) + 5'(data_pending) + 5'(slot_count != '0) +
               5'(slot_drain[0]) + 5'(slot_drain[1]) + 5'(slot_drain[2]) + 5'(slot_drain[3]);
    room = fifo_free >= reserved + 5'(slot_count == '0) + 5'(drain);
    close = ((slot_count == 3'd4) || (slot_count != '0 && idle == 5'(IDLE_LIMIT))) && !draining;

    out_first = '0;
    for (int r = 3; r >= 0; r--) begin
      if (out_drain[r]) begin
        out_first = 2'(r);
      end
    end
    drain_valid = out_drain != '0;
    drain_row = out_row[out_first];
    drain_free = drain_accept;

    take = record_valid && !close && slot_count != 3'd4 && room && (slot_count != '0 || !fifo_hold) &&
           !data_pending && !(record_checkpoint && !in_threshold && drain_free);
    record_pop = take;
  end

  // FIFO writes: a record into its quarter, zero into the unused quarters at
  // close, and whole checkpoint beats after their reads. A record waits for a
  // cycle without a checkpoint beat, and a packet closes only after the last
  // one has drained, so they never fall in one cycle.
  always_comb begin
    fifo_quarters = '0;
    fifo_offset = take ? ahead : 3'd0;
    fifo_advance = close || data_pending;
    fifo_last = close ? (slot_drain == '0) : data_last;
    if (take) begin
      fifo_quarters[slot_count[1:0]] = 1'b1;
    end
    if (close) begin
      fifo_quarters = ~((4'b0001 << slot_count) - 4'b0001);
    end
    if (data_pending) begin
      fifo_quarters = 4'b1111;
    end
    fifo_data = ({256{take}} & {4{formatted}}) | ({256{data_pending}} & drain_data);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int r = 0; r < 4; r++) begin
        slot_row[r] <= '0;
        out_row[r] <= '0;
      end
      slot_count <= '0;
      slot_drain <= '0;
      idle <= '0;
      out_drain <= '0;
      data_pending <= 1'b0;
      data_last <= 1'b0;
      judged <= 1'b0;
      judged_tile <= '0;
      judged_set <= 1'b0;
      free_valid <= 1'b0;
      free_tile <= '0;
      free_row <= '0;
    end else begin
      // Judgment
      judged <= take;
      judged_tile <= record_tile;
      judged_set <= record_set;

      if (close) begin
        for (int r = 0; r < 4; r++) begin
          out_row[r] <= slot_row[r];
        end
        out_drain <= slot_drain;
        slot_drain <= '0;
        slot_count <= '0;
        idle <= '0;
      end else if (take) begin
        slot_row[slot_count[1:0]] <= {record_tile, record_row};
        slot_drain[slot_count[1:0]] <= drain;
        slot_count <= slot_count + 3'd1;
        idle <= '0;
      end else if (slot_count != '0 && idle != 5'(IDLE_LIMIT)) begin
        idle <= idle + 5'd1;
      end

      // Drain reads
      if (drain_accept) begin
        out_drain[out_first] <= 1'b0;
      end
      data_pending <= drain_accept;
      data_last <= (out_drain & ~(4'b0001 << out_first)) == '0;

      // Row release, a drained row first
      free_valid <= drain_free || (take && record_checkpoint && !in_threshold);
      free_tile <= drain_free ? out_row[out_first][7:4] : record_tile;
      free_row <= drain_free ? out_row[out_first][3:0] : record_row;
    end
  end

endmodule
