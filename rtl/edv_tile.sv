// Hardened Myers bit-vector tile of the verifier cluster. Eight slots share an
// eight-stage ring that advances one candidate by four reference columns a
// cycle. Inputs are registered on the free clock, the core runs behind a
// tile-level clock gate, and requests and gather items leave from registers.
module edv_tile (
  input  logic         clk,
  input  logic         tile_reset,
  input  logic         tile_enable,
  input  logic [5:0]   cfg_checkpoint,
  input  logic         feed_valid,
  input  logic [1:0]   feed_kind,
  input  logic [2:0]   feed_slot,
  input  logic [1:0]   feed_index,
  input  logic [127:0] feed_data,
  input  logic         free_valid,
  input  logic [3:0]   free_row,
  output logic         req_valid,
  output logic [7:0]   req_row,
  output logic [1:0]   req_word,
  output logic [2:0]   req_slot,
  input  logic         req_ack,
  output logic         gather_valid,
  output logic         gather_kind,
  output logic [3:0]   gather_row,
  output logic [255:0] gather_data,
  input  logic         gather_ack,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  localparam logic [1:0] FEED_WORD = 2'd0;
  localparam logic [1:0] FEED_MASK = 2'd1;
  localparam logic [1:0] FEED_CANDIDATE = 2'd2;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset pipeline, second stage copied per block and per ring stage
  logic        reset_first;
  logic [11:0] reset_copy;
  logic        reset_inputs;
  logic        reset_buffers;
  logic        reset_slots;
  logic        reset_output;
  logic [7:0]  reset_stages;

  always_ff @(posedge clk) begin
    reset_first <= tile_reset;
  end

  for (genvar copy = 0; copy < 12; copy++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_copy[copy] <= reset_first;
    end
  end

  assign reset_inputs = reset_copy[0];
  assign reset_buffers = reset_copy[1];
  assign reset_slots = reset_copy[2];
  assign reset_output = reset_copy[3];
  assign reset_stages = reset_copy[11:4];

  // input registers on the free clock
  logic         tile_enable_q;
  logic [5:0]   cfg_checkpoint_q;
  logic         feed_valid_q;
  logic [1:0]   feed_kind_q;
  logic [2:0]   feed_slot_q;
  logic [1:0]   feed_index_q;
  logic [127:0] feed_data_q;
  logic         free_valid_q;
  logic [3:0]   free_row_q;

  always_ff @(posedge clk) begin
    if (reset_inputs) begin
      tile_enable_q <= 1'b0;
      cfg_checkpoint_q <= '0;
      feed_valid_q <= 1'b0;
      feed_kind_q <= '0;
      feed_slot_q <= '0;
      feed_index_q <= '0;
      feed_data_q <= '0;
      free_valid_q <= 1'b0;
      free_row_q <= '0;
    end else begin
      tile_enable_q <= tile_enable;
      cfg_checkpoint_q <= cfg_checkpoint;
      feed_valid_q <= feed_valid;
      feed_kind_q <= feed_kind;
      feed_slot_q <= feed_slot;
      feed_index_q <= feed_index;
      feed_data_q <= feed_data;
      free_valid_q <= free_valid;
      free_row_q <= free_row;
    end
  end

  // tile clock gate
  logic core_clk;
  logic core_enable;
  logic datapath_busy;
  logic control_busy;
  logic queue_ready;
  logic output_busy;

  assign core_enable = reset_inputs || tile_enable_q || feed_valid_q || free_valid_q
    || datapath_busy || control_busy || queue_ready || req_valid || output_busy;

  edv_clock_gate core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // feeder words
  logic word_valid;
  logic mask_write;
  logic candidate_push;

  assign word_valid = feed_valid_q && feed_kind_q == FEED_WORD;
  assign mask_write = feed_valid_q && feed_kind_q == FEED_MASK;
  assign candidate_push = feed_valid_q && feed_kind_q == FEED_CANDIDATE;

  // mask store
  logic [1:0][3:0][127:0] masks;

  edv_tile_mask_store mask_store (
    .clk         (core_clk),
    .reset       (reset_buffers),
    .test_enable (scan_en),
    .write       (mask_write),
    .write_set   (feed_slot_q[0]),
    .write_base  (feed_index_q),
    .write_data  (feed_data_q),
    .masks       (masks)
  );

  // candidate queue
  logic       queue_pop;
  logic [7:0] queue_row;
  logic       queue_set;

  edv_tile_candidate_queue candidate_queue (
    .clk      (core_clk),
    .reset    (reset_slots),
    .push     (candidate_push),
    .push_row (feed_data_q[7:0]),
    .push_set (feed_data_q[8]),
    .pop      (queue_pop),
    .ready    (queue_ready),
    .head_row (queue_row),
    .head_set (queue_set)
  );

  // slot word buffers
  logic [2:0]  ring_slot;
  logic [7:0]  next_write;
  logic [7:0]  current_advance;
  logic        current_from_next;
  logic [11:0] next_bases;
  logic [11:0] current_bases;
  logic [5:0]  next_length;

  edv_tile_word_buffers word_buffers (
    .clk               (core_clk),
    .reset             (reset_buffers),
    .test_enable       (scan_en),
    .word_data         (feed_data_q[127:2]),
    .next_write        (next_write),
    .current_advance   (current_advance),
    .current_from_next (current_from_next),
    .fetch_slot        (ring_slot),
    .next_bases        (next_bases),
    .current_bases     (current_bases),
    .next_length       (next_length)
  );

  // slot control
  logic [7:0]      request_pending;
  logic [7:0][7:0] request_row;
  logic [7:0][1:0] request_word;
  logic [7:0]      request_grant;

  logic            coming_valid;
  logic [5:0]      coming_index;
  logic            finish_valid;
  logic            finish_hold;
  logic [5:0]      finish_pass;
  logic            finish_checkpoint;
  logic            enter_valid;
  logic            enter_hold;
  logic            enter_entry;
  logic            enter_capture;
  logic            enter_checkpoint;
  logic [5:0]      enter_pass;
  logic            enter_set;
  logic [11:0]     enter_bases;

  logic            checkpoint_free;
  logic            checkpoint_reserve;
  logic [3:0]      checkpoint_reserve_row;
  logic            checkpoint_write;
  logic [127:0]    checkpoint_pv;
  logic [127:0]    checkpoint_mv;

  logic            result_free;
  logic            result_reserve;
  logic [15:0]     result_tag;
  logic [5:0]      result_segment;
  logic            result_set;
  logic            result_checkpoint;
  logic [3:0]      result_row;
  logic            result_write;
  logic [7:0]      result_score;
  logic [7:0]      result_column;

  edv_tile_control control (
    .clk                       (core_clk),
    .reset                     (reset_slots),
    .cfg_checkpoint            (cfg_checkpoint_q),
    .word_valid                (word_valid),
    .word_slot                 (feed_slot_q),
    .word_number               (feed_index_q),
    .word_header               (feed_data_q[7:0]),
    .next_write                (next_write),
    .queue_ready               (queue_ready),
    .queue_row                 (queue_row),
    .queue_set                 (queue_set),
    .queue_pop                 (queue_pop),
    .request_pending           (request_pending),
    .request_row               (request_row),
    .request_word              (request_word),
    .request_grant             (request_grant),
    .ring_slot                 (ring_slot),
    .next_bases                (next_bases),
    .current_bases             (current_bases),
    .next_length               (next_length),
    .current_advance           (current_advance),
    .current_from_next         (current_from_next),
    .coming_valid              (coming_valid),
    .coming_index              (coming_index),
    .finish_valid              (finish_valid),
    .finish_hold               (finish_hold),
    .finish_pass               (finish_pass),
    .finish_checkpoint         (finish_checkpoint),
    .enter_valid               (enter_valid),
    .enter_hold                (enter_hold),
    .enter_entry               (enter_entry),
    .enter_capture             (enter_capture),
    .enter_checkpoint          (enter_checkpoint),
    .enter_pass                (enter_pass),
    .enter_set                 (enter_set),
    .enter_bases               (enter_bases),
    .free_valid                (free_valid_q),
    .free_row                  (free_row_q),
    .checkpoint_free           (checkpoint_free),
    .checkpoint_reserve        (checkpoint_reserve),
    .checkpoint_reserve_row    (checkpoint_reserve_row),
    .checkpoint_write          (checkpoint_write),
    .result_free               (result_free),
    .result_reserve            (result_reserve),
    .result_tag                (result_tag),
    .result_segment            (result_segment),
    .result_set                (result_set),
    .result_checkpoint         (result_checkpoint),
    .result_row                (result_row),
    .busy                      (control_busy)
  );

  // ring
  edv_tile_datapath datapath (
    .clk               (core_clk),
    .stage_reset       (reset_stages),
    .test_enable       (scan_en),
    .masks             (masks),
    .ring_slot         (ring_slot),
    .enter_valid       (enter_valid),
    .enter_hold        (enter_hold),
    .enter_entry       (enter_entry),
    .enter_capture     (enter_capture),
    .enter_checkpoint  (enter_checkpoint),
    .enter_pass        (enter_pass),
    .enter_set         (enter_set),
    .enter_bases       (enter_bases),
    .coming_valid      (coming_valid),
    .coming_index      (coming_index),
    .finish_valid      (finish_valid),
    .finish_hold       (finish_hold),
    .finish_pass       (finish_pass),
    .finish_checkpoint (finish_checkpoint),
    .checkpoint_pv     (checkpoint_pv),
    .checkpoint_mv     (checkpoint_mv),
    .result_write      (result_write),
    .result_score      (result_score),
    .result_column     (result_column),
    .busy              (datapath_busy)
  );

  // word requests
  // The handshake needs req_ack and gather_ack in the cycle they are high, so
  // they drive the load enables of the output registers without an input register.
  edv_tile_request_arbiter request_arbiter (
    .clk           (core_clk),
    .reset         (reset_slots),
    .pending       (request_pending),
    .row           (request_row),
    .word          (request_word),
    .ack           (req_ack),
    .grant         (request_grant),
    .request_valid (req_valid),
    .request_row   (req_row),
    .request_word  (req_word),
    .request_slot  (req_slot)
  );

  // checkpoints, results and the gather register
  edv_tile_output_stage output_stage (
    .clk                       (core_clk),
    .reset                     (reset_output),
    .test_enable               (scan_en),
    .checkpoint_reserve        (checkpoint_reserve),
    .checkpoint_reserve_row    (checkpoint_reserve_row),
    .checkpoint_write          (checkpoint_write),
    .checkpoint_pv             (checkpoint_pv),
    .checkpoint_mv             (checkpoint_mv),
    .checkpoint_free           (checkpoint_free),
    .result_reserve            (result_reserve),
    .result_tag                (result_tag),
    .result_segment            (result_segment),
    .result_set                (result_set),
    .result_checkpoint         (result_checkpoint),
    .result_row                (result_row),
    .result_write              (result_write),
    .result_score              (result_score),
    .result_column             (result_column),
    .result_free               (result_free),
    .gather_ack                (gather_ack),
    .gather_valid              (gather_valid),
    .gather_kind               (gather_kind),
    .gather_row                (gather_row),
    .gather_data               (gather_data),
    .busy                      (output_busy)
  );

endmodule
