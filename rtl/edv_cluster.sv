// BOWDEN-EDV verifier cluster with the centre units, the channel and the
// tiles. The parser fills the mask queue and the reference buffer and queues
// candidates for the dispatcher. Four quadrant feeders carry reference words,
// mask words and assignments out to the tiles, and two request chains and two
// gather chains bring word requests, checkpoints and result records back. The
// packer turns results into packets for the result FIFO, which crosses to
// fabric_clk.
module edv_cluster #(
  parameter int TILES = 13
) (
  input  logic                clk,
  input  logic                fabric_clk,
  input  logic                rst_n,
  input  logic                fabric_rst_n,

  input  logic [255:0]        job_tdata,
  input  logic                job_tvalid,
  input  logic                job_tlast,
  output logic                job_tready,

  output logic [255:0]        res_tdata,
  output logic                res_tvalid,
  output logic                res_tlast,
  input  logic                res_tready,

  input  logic                scan_en,
  input  logic [19*TILES+28:0] scan_in,
  output logic [19*TILES+28:0] scan_out
);

  // Quadrants, west-north, west-south, east-north and east-south, share the
  // tiles as evenly as they go, the first ones taking one more. Tiles are
  // numbered quadrant by quadrant, and by column from the centre outwards.
  localparam int QUAD = (TILES + 3) / 4;
  localparam int STAGES = (QUAD + 1) / 2;

  function automatic int quadrant_size(input int quadrant);
    return TILES / 4 + ((quadrant < TILES % 4) ? 1 : 0);
  endfunction

  function automatic int quadrant_first(input int quadrant);
    int first;
    first = 0;
    for (int q = 0; q < quadrant; q++) begin
      first += quadrant_size(q);
    end
    return first;
  endfunction

  // Quadrant and column of a tile number
  function automatic logic [3:0] place_of(input logic [3:0] tile);
    logic [3:0] place;
    place = '0;
    for (int q = 0; q < 4; q++) begin
      if (int'(tile) >= quadrant_first(q)) begin
        place = {2'(q), 2'(int'(tile) - quadrant_first(q))};
      end
    end
    return place;
  endfunction

  // Resets
  logic                core_reset_n;
  logic                core_reset;
  logic                fabric_reset_n;
  logic                fabric_reset;
  logic [STAGES+1:0]   done_stage;
  logic                reset_done;

  edv_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .sync_reset_n (core_reset_n)
  );

  edv_reset_sync u_fabric_reset_sync (
    .clk          (fabric_clk),
    .reset_n      (fabric_rst_n),
    .sync_reset_n (fabric_reset_n)
  );

  assign fabric_reset = !fabric_reset_n;

  always_ff @(posedge clk) begin
    core_reset <= !core_reset_n;
  end

  // The done chain is as long as the path to the farthest tile plus the two
  // stages inside the tile, so reset_done rises one cycle after that tile
  // leaves reset.
  edv_reset_pipe #(
    .DEPTH (STAGES + 2)
  ) u_done_pipe (
    .clk         (clk),
    .reset_in    (core_reset),
    .reset_stage (done_stage)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= !done_stage[STAGES+1];
    end
  end

  // Tile ports
  logic [TILES-1:0]       tile_reset;
  logic [TILES-1:0]       tile_enable;
  logic [TILES*6-1:0]     tile_checkpoint;
  logic [TILES-1:0]       tile_feed_valid;
  logic [TILES*2-1:0]     tile_feed_kind;
  logic [TILES*3-1:0]     tile_feed_slot;
  logic [TILES*2-1:0]     tile_feed_index;
  logic [TILES*128-1:0]   tile_feed_data;
  logic [TILES-1:0]       tile_free_valid;
  logic [TILES*4-1:0]     tile_free_row;
  logic [TILES-1:0]       tile_req_valid;
  logic [TILES*8-1:0]     tile_req_row;
  logic [TILES*2-1:0]     tile_req_word;
  logic [TILES*3-1:0]     tile_req_slot;
  logic [TILES-1:0]       tile_req_ack;
  logic [TILES-1:0]       tile_gather_valid;
  logic [TILES-1:0]       tile_gather_kind;
  logic [TILES*4-1:0]     tile_gather_row;
  logic [TILES*256-1:0]   tile_gather_data;
  logic [TILES-1:0]       tile_gather_ack;

  // Parser
  logic [7:0]       cfg_threshold;
  logic [7:0]       cfg_checkpoint;
  logic [TILES-1:0] cfg_enable;
  logic [14:0]      drop_count;
  logic [63:0]      row_free;
  logic [63:0]      row_open;
  logic             segment_hold;
  logic             segment_write;
  logic [247:0]     head_beat;
  logic             segment_close;
  logic [5:0]       close_index;
  logic             alloc_valid;
  logic             alloc_next;
  logic [7:0]       alloc_row;
  logic             alloc_take;
  logic             release_valid;
  logic [7:0]       release_row;
  logic             reserve_low;
  logic             reserve_high;
  logic             write_valid;
  logic             write_high;
  logic [7:0]       write_row;
  logic [255:0]     write_data;
  logic             push_ready;
  logic             push_ready_next;
  logic             push_valid;
  logic [7:0]       push_row;
  logic [5:0]       push_segment;
  logic             push_last;
  logic             barrier_wait;
  logic             judged;
  logic [3:0]       judged_tile;
  logic             judged_set;

  edv_job_parser #(
    .TILES (TILES)
  ) u_parser (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .reset_done          (reset_done),
    .reset_n_sync        (core_reset_n),
    .job_tdata           (job_tdata),
    .job_tvalid          (job_tvalid),
    .job_tlast           (job_tlast),
    .job_tready          (job_tready),
    .cfg_threshold       (cfg_threshold),
    .cfg_checkpoint      (cfg_checkpoint),
    .cfg_enable          (cfg_enable),
    .drop_count          (drop_count),
    .result_judged       (judged),
    .row_free            (row_free),
    .row_open            (row_open),
    .segment_hold        (segment_hold),
    .segment_write       (segment_write),
    .head_beat           (head_beat),
    .segment_close       (segment_close),
    .close_index         (close_index),
    .alloc_valid         (alloc_valid),
    .alloc_next          (alloc_next),
    .alloc_row           (alloc_row),
    .alloc_take          (alloc_take),
    .release_valid       (release_valid),
    .release_row         (release_row),
    .reserve_low         (reserve_low),
    .reserve_high        (reserve_high),
    .write_valid         (write_valid),
    .write_high          (write_high),
    .write_row           (write_row),
    .write_data          (write_data),
    .dispatch_ready      (push_ready),
    .dispatch_ready_next (push_ready_next),
    .dispatch_push       (push_valid),
    .dispatch_row        (push_row),
    .dispatch_segment    (push_segment),
    .dispatch_last       (push_last),
    .barrier_wait        (barrier_wait)
  );

  // Mask queue
  logic         stale_valid;
  logic [5:0]   stale_index;
  logic         mask_release_valid;
  logic [5:0]   mask_release_index;
  logic         mask_read_valid;
  logic [5:0]   mask_read_index;
  logic [1:0]   mask_read_word;
  logic         mask_read_accept;
  logic [127:0] mask_read_data;

  edv_mask_queue u_mask_queue (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .hold_valid    (segment_hold),
    .hold_segment  (head_beat[7:2]),
    .hold_query    (head_beat[247:8]),
    .write_valid   (segment_write),
    .write_bases   (head_beat[143:0]),
    .row_free      (row_free),
    .row_open      (row_open),
    .stale_valid   (stale_valid),
    .stale_index   (stale_index),
    .close_valid   (segment_close),
    .close_index   (close_index),
    .release_valid (mask_release_valid),
    .release_index (mask_release_index),
    .read_valid    (mask_read_valid),
    .read_index    (mask_read_index),
    .read_word     (mask_read_word),
    .read_accept   (mask_read_accept),
    .read_data     (mask_read_data)
  );

  // Dispatcher
  logic [3:0]   mask_tile;
  logic         mask_valid;
  logic         mask_set;
  logic [1:0]   mask_index;
  logic         message_taken;
  logic         message_valid;
  logic [3:0]   message_tile;
  logic [8:0]   message_assignment;
  logic [1:0]   mask_quadrant;
  logic [1:0]   mask_local;
  logic [1:0]   message_quadrant;
  logic [1:0]   message_local;
  logic [3:0]   quadrant_reserved;

  // A mask read keeps its quadrant free of bank words for the cycle in which
  // its word comes out of the mask memory.
  always_comb begin
    {mask_quadrant, mask_local} = place_of(mask_tile);
    {message_quadrant, message_local} = place_of(message_tile);
    quadrant_reserved = '0;
    quadrant_reserved[mask_quadrant] = mask_read_valid;
  end

  edv_dispatcher #(
    .TILES (TILES)
  ) u_dispatcher (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .tile_enable        (cfg_enable),
    .push_valid         (push_valid),
    .push_row           (push_row),
    .push_segment       (push_segment),
    .push_last          (push_last),
    .close_groups       (barrier_wait),
    .push_ready         (push_ready),
    .push_ready_next    (push_ready_next),
    .stale_valid        (stale_valid),
    .stale_index        (stale_index),
    .done_valid         (judged),
    .done_tile          (judged_tile),
    .done_set           (judged_set),
    .mask_read_valid    (mask_read_valid),
    .mask_read_index    (mask_read_index),
    .mask_read_word     (mask_read_word),
    .mask_read_accept   (mask_read_accept),
    .release_valid      (mask_release_valid),
    .release_index      (mask_release_index),
    .mask_tile          (mask_tile),
    .mask_valid         (mask_valid),
    .mask_set           (mask_set),
    .mask_index         (mask_index),
    .message_taken      (message_taken),
    .message_valid      (message_valid),
    .message_tile       (message_tile),
    .message_assignment (message_assignment)
  );

  // Request chains
  logic [7:0]   request_open;
  logic [1:0]   request_valid;
  logic [7:0]   request_tile;
  logic [25:0]  request_item;

  // Gather chains
  logic [1:0]   gather_open;
  logic [1:0]   gather_valid;
  logic [7:0]   gather_tile;
  logic [267:0] gather_item;

  for (genvar s = 0; s < 2; s++) begin : gen_side
    localparam int NORTH_FIRST = quadrant_first(2 * s);
    localparam int SOUTH_FIRST = quadrant_first(2 * s + 1);
    localparam int NORTH_TILES = quadrant_size(2 * s);
    localparam int SOUTH_TILES = quadrant_size(2 * s + 1);

    logic [QUAD-1:0]      north_req_open;
    logic [QUAD-1:0]      south_req_open;
    logic [QUAD-1:0]      north_req_valid;
    logic [QUAD*13-1:0]   north_req_item;
    logic [QUAD-1:0]      north_req_ack;
    logic [QUAD-1:0]      south_req_valid;
    logic [QUAD*13-1:0]   south_req_item;
    logic [QUAD-1:0]      south_req_ack;
    logic [QUAD-1:0]      north_gather_valid;
    logic [QUAD-1:0]      north_gather_double;
    logic [QUAD*134-1:0]  north_gather_first;
    logic [QUAD*134-1:0]  north_gather_second;
    logic [QUAD-1:0]      north_gather_ack;
    logic [QUAD-1:0]      south_gather_valid;
    logic [QUAD-1:0]      south_gather_double;
    logic [QUAD*134-1:0]  south_gather_first;
    logic [QUAD*134-1:0]  south_gather_second;
    logic [QUAD-1:0]      south_gather_ack;

    for (genvar c = 0; c < QUAD; c++) begin : gen_column
      if (c < NORTH_TILES) begin : gen_north
        assign north_req_valid[c] = tile_req_valid[NORTH_FIRST + c];
        assign north_req_item[c*13 +: 13] = {tile_req_row[(NORTH_FIRST + c)*8 +: 8],
                                             tile_req_word[(NORTH_FIRST + c)*2 +: 2],
                                             tile_req_slot[(NORTH_FIRST + c)*3 +: 3]};
        assign tile_req_ack[NORTH_FIRST + c] = north_req_ack[c];
        assign north_req_open[c] = request_open[s*4 + int'(tile_req_word[(NORTH_FIRST + c)*2 +: 2])];
        assign north_gather_valid[c] = tile_gather_valid[NORTH_FIRST + c];
        assign north_gather_double[c] = !tile_gather_kind[NORTH_FIRST + c];
        assign north_gather_first[c*134 +: 134] = {tile_gather_kind[NORTH_FIRST + c],
                                                   tile_gather_row[(NORTH_FIRST + c)*4 +: 4], 1'b0,
                                                   tile_gather_data[(NORTH_FIRST + c)*256 +: 128]};
        assign north_gather_second[c*134 +: 134] = {tile_gather_kind[NORTH_FIRST + c],
                                                    tile_gather_row[(NORTH_FIRST + c)*4 +: 4], 1'b1,
                                                    tile_gather_data[(NORTH_FIRST + c)*256 + 128 +: 128]};
        assign tile_gather_ack[NORTH_FIRST + c] = north_gather_ack[c];
      end else begin : gen_no_north
        logic unused_ack;
        assign unused_ack = north_req_ack[c] ^ north_gather_ack[c];
        assign north_req_open[c] = 1'b0;
        assign north_req_valid[c] = 1'b0;
        assign north_req_item[c*13 +: 13] = '0;
        assign north_gather_valid[c] = 1'b0;
        assign north_gather_double[c] = 1'b0;
        assign north_gather_first[c*134 +: 134] = '0;
        assign north_gather_second[c*134 +: 134] = '0;
      end

      if (c < SOUTH_TILES) begin : gen_south
        assign south_req_valid[c] = tile_req_valid[SOUTH_FIRST + c];
        assign south_req_item[c*13 +: 13] = {tile_req_row[(SOUTH_FIRST + c)*8 +: 8],
                                             tile_req_word[(SOUTH_FIRST + c)*2 +: 2],
                                             tile_req_slot[(SOUTH_FIRST + c)*3 +: 3]};
        assign tile_req_ack[SOUTH_FIRST + c] = south_req_ack[c];
        assign south_req_open[c] = request_open[s*4 + int'(tile_req_word[(SOUTH_FIRST + c)*2 +: 2])];
        assign south_gather_valid[c] = tile_gather_valid[SOUTH_FIRST + c];
        assign south_gather_double[c] = !tile_gather_kind[SOUTH_FIRST + c];
        assign south_gather_first[c*134 +: 134] = {tile_gather_kind[SOUTH_FIRST + c],
                                                   tile_gather_row[(SOUTH_FIRST + c)*4 +: 4], 1'b0,
                                                   tile_gather_data[(SOUTH_FIRST + c)*256 +: 128]};
        assign south_gather_second[c*134 +: 134] = {tile_gather_kind[SOUTH_FIRST + c],
                                                    tile_gather_row[(SOUTH_FIRST + c)*4 +: 4], 1'b1,
                                                    tile_gather_data[(SOUTH_FIRST + c)*256 + 128 +: 128]};
        assign tile_gather_ack[SOUTH_FIRST + c] = south_gather_ack[c];
      end else begin : gen_no_south
        logic unused_ack;
        assign unused_ack = south_req_ack[c] ^ south_gather_ack[c];
        assign south_req_open[c] = 1'b0;
        assign south_req_valid[c] = 1'b0;
        assign south_req_item[c*13 +: 13] = '0;
        assign south_gather_valid[c] = 1'b0;
        assign south_gather_double[c] = 1'b0;
        assign south_gather_first[c*134 +: 134] = '0;
        assign south_gather_second[c*134 +: 134] = '0;
      end
    end

    edv_chain #(
      .PLACES      (QUAD),
      .WIDTH       (13),
      .NORTH_TILES (NORTH_TILES),
      .SOUTH_TILES (SOUTH_TILES),
      .NORTH_FIRST (NORTH_FIRST),
      .SOUTH_FIRST (SOUTH_FIRST),
      .DOUBLE      (1'b0),
      .PHASE       (1'b0)
    ) u_request_chain (
      .clk          (clk),
      .reset        (core_reset),
      .north_open   (north_req_open),
      .south_open   (south_req_open),
      .north_valid  (north_req_valid),
      .north_double ('0),
      .north_first  (north_req_item),
      .north_second ('0),
      .north_ack    (north_req_ack),
      .south_valid  (south_req_valid),
      .south_double ('0),
      .south_first  (south_req_item),
      .south_second ('0),
      .south_ack    (south_req_ack),
      .out_valid    (request_valid[s]),
      .out_tile     (request_tile[s*4 +: 4]),
      .out_item     (request_item[s*13 +: 13])
    );

    // A checkpoint travels as two parts, Pv and then Mv. The west chain
    // delivers first parts on odd cycles and the east chain on even ones.
    edv_chain #(
      .PLACES      (QUAD),
      .WIDTH       (134),
      .NORTH_TILES (NORTH_TILES),
      .SOUTH_TILES (SOUTH_TILES),
      .NORTH_FIRST (NORTH_FIRST),
      .SOUTH_FIRST (SOUTH_FIRST),
      .DOUBLE      (1'b1),
      .PHASE       (s[0]),
      .HELD_OPEN   (1'b1)
    ) u_gather_chain (
      .clk          (clk),
      .reset        (core_reset),
      .north_open   ({QUAD{gather_open[s]}}),
      .south_open   ({QUAD{gather_open[s]}}),
      .north_valid  (north_gather_valid),
      .north_double (north_gather_double),
      .north_first  (north_gather_first),
      .north_second (north_gather_second),
      .north_ack    (north_gather_ack),
      .south_valid  (south_gather_valid),
      .south_double (south_gather_double),
      .south_first  (south_gather_first),
      .south_second (south_gather_second),
      .south_ack    (south_gather_ack),
      .out_valid    (gather_valid[s]),
      .out_tile     (gather_tile[s*4 +: 4]),
      .out_item     (gather_item[s*134 +: 134])
    );
  end

  // Reference buffer
  logic [3:0]   word_valid;
  logic [7:0]   word_quadrant;
  logic [7:0]   word_local;
  logic [11:0]  word_slot;
  logic [511:0] word_data;

  logic [5:0]   request_place;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [3:0] place;
      place = place_of(request_tile[x*4 +: 4]);
      request_place[x*3 +: 3] = place[2:0];
      assert (!request_valid[x] || place[3] == x[0]);
    end
  end

  edv_ref_buffer #(
    .PLACES (QUAD)
  ) u_ref_buffer (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_next        (alloc_next),
    .quadrant_reserved (quadrant_reserved),
    .alloc_row         (alloc_row),
    .alloc_take        (alloc_take),
    .release_valid     (release_valid),
    .release_row       (release_row),
    .reserve_low       (reserve_low),
    .reserve_high      (reserve_high),
    .write_valid       (write_valid),
    .write_high        (write_high),
    .write_row         (write_row),
    .write_data        (write_data),
    .request_valid     (request_valid),
    .request_place     (request_place),
    .request_item      (request_item),
    .request_open      (request_open),
    .word_valid        (word_valid),
    .word_quadrant     (word_quadrant),
    .word_local        (word_local),
    .word_slot         (word_slot),
    .word_data         (word_data)
  );

  // Checkpoint store and packer
  logic         record_valid;
  logic [47:0]  record;
  logic         record_pop;
  logic         drain_valid;
  logic [7:0]   drain_row;
  logic         drain_accept;
  logic [255:0] drain_data;
  logic         free_valid;
  logic [3:0]   free_tile;
  logic [3:0]   free_row;
  logic [3:0]   fifo_quarters;
  logic [2:0]   fifo_offset;
  logic [255:0] fifo_data;
  logic         fifo_advance;
  logic         fifo_last;
  logic [4:0]   fifo_free;
  logic         fifo_hold;
  logic         packet_busy;

  edv_ckpt_store #(
    .PLACES (QUAD)
  ) u_ckpt_store (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .gather_valid (gather_valid),
    .gather_tile  (gather_tile),
    .gather_item  (gather_item),
    .gather_open  (gather_open),
    .record_valid (record_valid),
    .record       (record),
    .record_pop   (record_pop),
    .drain_valid  (drain_valid),
    .drain_row    (drain_row),
    .drain_accept (drain_accept),
    .drain_data   (drain_data)
  );

  edv_result_packer u_packer (
    .clk            (clk),
    .reset          (core_reset),
    .record_valid   (record_valid),
    .record         (record),
    .record_pop     (record_pop),
    .cfg_threshold  (cfg_threshold),
    .cfg_checkpoint (cfg_checkpoint),
    .drop_count     (drop_count),
    .judged         (judged),
    .judged_tile    (judged_tile),
    .judged_set     (judged_set),
    .free_valid     (free_valid),
    .free_tile      (free_tile),
    .free_row       (free_row),
    .drain_valid    (drain_valid),
    .drain_row      (drain_row),
    .drain_accept   (drain_accept),
    .drain_data     (drain_data),
    .fifo_quarters  (fifo_quarters),
    .fifo_offset    (fifo_offset),
    .fifo_data      (fifo_data),
    .fifo_advance   (fifo_advance),
    .fifo_last      (fifo_last),
    .fifo_free      (fifo_free),
    .fifo_hold      (fifo_hold),
    .packet_busy    (packet_busy)
  );

  edv_result_fifo u_result_fifo (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .write_quarters (fifo_quarters),
    .write_offset   (fifo_offset),
    .write_data     (fifo_data),
    .write_advance  (fifo_advance),
    .write_last     (fifo_last),
    .write_busy     (packet_busy),
    .write_free     (fifo_free),
    .write_hold     (fifo_hold),
    .fabric_clk     (fabric_clk),
    .fabric_reset   (fabric_reset),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready)
  );

  // An assignment goes out in a cycle with no bank or mask word for its
  // quadrant
  always_comb begin
    message_taken = message_valid && !(mask_valid && mask_quadrant == message_quadrant);
    for (int b = 0; b < 4; b++) begin
      if (word_valid[b] && word_quadrant[b*2 +: 2] == message_quadrant) begin
        message_taken = 1'b0;
      end
    end
  end

  // Feeders and the reset pipeline, one for each quadrant
  logic [1:0] free_quadrant;
  logic [1:0] free_local;

  assign {free_quadrant, free_local} = place_of(free_tile);

  for (genvar q = 0; q < 4; q++) begin : gen_quadrant
    localparam int FIRST = quadrant_first(q);
    localparam int COUNT = quadrant_size(q);

    logic [STAGES-1:0] reset_stage;
    logic              unused_reset_stage;

    assign unused_reset_stage = ^reset_stage;

    edv_reset_pipe #(
      .DEPTH (STAGES)
    ) u_reset_pipe (
      .clk         (clk),
      .reset_in    (core_reset),
      .reset_stage (reset_stage)
    );

    for (genvar c = 0; c < COUNT; c++) begin : gen_column
      assign tile_reset[FIRST + c] = reset_stage[c/2];
    end

    edv_feeder #(
      .QUADRANT   (q),
      .TILE_COUNT (COUNT),
      .STAGES     (STAGES)
    ) u_feeder (
      .clk                (clk),
      .reset              (core_reset),
      .word_valid         (word_valid),
      .word_quadrant      (word_quadrant),
      .word_local         (word_local),
      .word_slot          (word_slot),
      .word_data          (word_data),
      .mask_valid         (mask_valid && mask_quadrant == 2'(q)),
      .mask_local         (mask_local),
      .mask_set           (mask_set),
      .mask_index         (mask_index),
      .mask_data          (mask_read_data),
      .message_valid      (message_valid && message_quadrant == 2'(q)),
      .message_local      (message_local),
      .message_assignment (message_assignment),
      .free_valid         (free_valid && free_quadrant == 2'(q)),
      .free_local         (free_local),
      .free_row           (free_row),
      .cfg_checkpoint     (cfg_checkpoint[7:2]),
      .cfg_enable         (cfg_enable[FIRST +: COUNT]),
      .tile_feed_valid    (tile_feed_valid[FIRST +: COUNT]),
      .tile_feed_kind     (tile_feed_kind[FIRST*2 +: COUNT*2]),
      .tile_feed_slot     (tile_feed_slot[FIRST*3 +: COUNT*3]),
      .tile_feed_index    (tile_feed_index[FIRST*2 +: COUNT*2]),
      .tile_feed_data     (tile_feed_data[FIRST*128 +: COUNT*128]),
      .tile_free_valid    (tile_free_valid[FIRST +: COUNT]),
      .tile_free_row      (tile_free_row[FIRST*4 +: COUNT*4]),
      .tile_enable        (tile_enable[FIRST +: COUNT]),
      .tile_checkpoint    (tile_checkpoint[FIRST*6 +: COUNT*6])
    );
  end

  // Tiles
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    edv_tile u_tile (
      .clk            (clk),
      .tile_reset     (tile_reset[t]),
      .tile_enable    (tile_enable[t]),
      .cfg_checkpoint (tile_checkpoint[t*6 +: 6]),
      .feed_valid     (tile_feed_valid[t]),
      .feed_kind      (tile_feed_kind[t*2 +: 2]),
      .feed_slot      (tile_feed_slot[t*3 +: 3]),
      .feed_index     (tile_feed_index[t*2 +: 2]),
      .feed_data      (tile_feed_data[t*128 +: 128]),
      .free_valid     (tile_free_valid[t]),
      .free_row       (tile_free_row[t*4 +: 4]),
      .req_valid      (tile_req_valid[t]),
      .req_row        (tile_req_row[t*8 +: 8]),
      .req_word       (tile_req_word[t*2 +: 2]),
      .req_slot       (tile_req_slot[t*3 +: 3]),
      .req_ack        (tile_req_ack[t]),
      .gather_valid   (tile_gather_valid[t]),
      .gather_kind    (tile_gather_kind[t]),
      .gather_row     (tile_gather_row[t*4 +: 4]),
      .gather_data    (tile_gather_data[t*256 +: 256]),
      .gather_ack     (tile_gather_ack[t]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[t*19 +: 19]),
      .scan_out       (scan_out[t*19 +: 19])
    );
  end

  // The cluster's own chains are stitched after synthesis
  logic unused_scan_in;

  assign scan_out[19*TILES +: 29] = '0;
  assign unused_scan_in = ^scan_in[19*TILES +: 29];

endmodule
