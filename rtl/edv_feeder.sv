// Quadrant feeder, which carries one word a cycle from the centre to the tiles
// of one quadrant. The centre register takes a mask word, the bank word read
// for this quadrant, or else the waiting assignment, and the channel stages
// copy it outwards, one stage for every two tile columns. Each stage also
// carries a checkpoint row release and the configuration, and each tile
// decodes its own valid bits from the stage in front of its column.
module edv_feeder #(
  parameter int QUADRANT   = 0,
  parameter int TILE_COUNT = 4,
  parameter int STAGES     = 2
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [3:0]              word_valid,
  input  logic [7:0]              word_quadrant,
  input  logic [7:0]              word_local,
  input  logic [11:0]             word_slot,
  input  logic [511:0]            word_data,

  input  logic                    mask_valid,
  input  logic [1:0]              mask_local,
  input  logic                    mask_set,
  input  logic [1:0]              mask_index,
  input  logic [127:0]            mask_data,

  input  logic                    message_valid,
  input  logic [1:0]              message_local,
  input  logic [8:0]              message_assignment,

  input  logic                    free_valid,
  input  logic [1:0]              free_local,
  input  logic [3:0]              free_row,

  input  logic [5:0]              cfg_checkpoint,
  input  logic [TILE_COUNT-1:0]   cfg_enable,

  output logic [TILE_COUNT-1:0]   tile_feed_valid,
  output logic [TILE_COUNT*2-1:0] tile_feed_kind,
  output logic [TILE_COUNT*3-1:0] tile_feed_slot,
  output logic [TILE_COUNT*2-1:0] tile_feed_index,
  output logic [TILE_COUNT*128-1:0] tile_feed_data,
  output logic [TILE_COUNT-1:0]   tile_free_valid,
  output logic [TILE_COUNT*4-1:0] tile_free_row,
  output logic [TILE_COUNT-1:0]   tile_enable,
  output logic [TILE_COUNT*6-1:0] tile_checkpoint
);

  // Centre word. Each source is an AND-OR term with the reset folded in, so
  // the register needs no hold or reset mux.
  logic [3:0]   hit;
  logic         bank_valid;
  logic         take_mask;
  logic         take_message;
  logic [1:0]   centre_local;
  logic [1:0]   centre_kind;
  logic [2:0]   centre_slot;
  logic [1:0]   centre_index;
  logic [127:0] centre_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hit[b] = word_valid[b] && (word_quadrant[b*2 +: 2] == 2'(QUADRANT)) && !reset;
    end
    bank_valid = hit != '0;
    take_mask = mask_valid && !reset;
    take_message = message_valid && !bank_valid && !mask_valid && !reset;
    centre_local = ({2{take_mask}} & mask_local) | ({2{take_message}} & message_local);
    centre_kind = {take_message, take_mask};
    centre_slot = {2'b00, take_mask && mask_set};
    centre_index = {2{take_mask}} & mask_index;
    centre_data = ({128{take_mask}} & mask_data) | ({128{take_message}} & {119'd0, message_assignment});
    for (int b = 0; b < 4; b++) begin
      centre_local = centre_local | ({2{hit[b]}} & word_local[b*2 +: 2]);
      centre_slot = centre_slot | ({3{hit[b]}} & word_slot[b*3 +: 3]);
      centre_index = centre_index | ({2{hit[b]}} & 2'(b));
      centre_data = centre_data | ({128{hit[b]}} & word_data[b*128 +: 128]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((hit & (hit - 4'd1)) == '0);
      assert (!(mask_valid && bank_valid));
    end
  end

  // Channel stages, stage 0 at the centre
  logic [STAGES-1:0]         stage_valid;
  logic [STAGES*2-1:0]       stage_local;
  logic [STAGES*2-1:0]       stage_kind;
  logic [STAGES*3-1:0]       stage_slot;
  logic [STAGES*2-1:0]       stage_index;
  logic [STAGES*128-1:0]     stage_data;
  logic [STAGES-1:0]         stage_free_valid;
  logic [STAGES*2-1:0]       stage_free_local;
  logic [STAGES*4-1:0]       stage_free_row;
  logic [STAGES*6-1:0]       stage_checkpoint;
  logic [STAGES*TILE_COUNT-1:0] stage_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[0] <= 1'b0;
      stage_local[1:0] <= '0;
      stage_kind[1:0] <= '0;
      stage_slot[2:0] <= '0;
      stage_index[1:0] <= '0;
      stage_data[127:0] <= '0;
      stage_free_valid[0] <= 1'b0;
      stage_free_local[1:0] <= '0;
      stage_free_row[3:0] <= '0;
      stage_checkpoint[5:0] <= '0;
      stage_enable[TILE_COUNT-1:0] <= '0;
    end else begin
      stage_valid[0] <= mask_valid || bank_valid || message_valid;
      stage_local[1:0] <= centre_local;
      stage_kind[1:0] <= centre_kind;
      stage_slot[2:0] <= centre_slot;
      stage_index[1:0] <= centre_index;
      stage_data[127:0] <= centre_data;
      stage_free_valid[0] <= free_valid;
      stage_free_local[1:0] <= free_local;
      stage_free_row[3:0] <= free_row;
      stage_checkpoint[5:0] <= cfg_checkpoint;
      stage_enable[TILE_COUNT-1:0] <= cfg_enable;
    end

    // The channel stages copy the centre register, which is zero during
    // reset, so they clear a cycle later without a reset term of their own.
    for (int j = 1; j < STAGES; j++) begin
      stage_valid[j] <= stage_valid[j-1];
      stage_local[j*2 +: 2] <= stage_local[(j-1)*2 +: 2];
      stage_kind[j*2 +: 2] <= stage_kind[(j-1)*2 +: 2];
      stage_slot[j*3 +: 3] <= stage_slot[(j-1)*3 +: 3];
      stage_index[j*2 +: 2] <= stage_index[(j-1)*2 +: 2];
      stage_data[j*128 +: 128] <= stage_data[(j-1)*128 +: 128];
      stage_free_valid[j] <= stage_free_valid[j-1];
      stage_free_local[j*2 +: 2] <= stage_free_local[(j-1)*2 +: 2];
      stage_free_row[j*4 +: 4] <= stage_free_row[(j-1)*4 +: 4];
      stage_checkpoint[j*6 +: 6] <= stage_checkpoint[(j-1)*6 +: 6];
      stage_enable[j*TILE_COUNT +: TILE_COUNT] <= stage_enable[(j-1)*TILE_COUNT +: TILE_COUNT];
    end
  end

  // Tile taps, column c from stage c / 2
  always_comb begin
    for (int c = 0; c < TILE_COUNT; c++) begin
      tile_feed_valid[c] = stage_valid[c/2] && (stage_local[(c/2)*2 +: 2] == 2'(c));
      tile_feed_kind[c*2 +: 2] = stage_kind[(c/2)*2 +: 2];
      tile_feed_slot[c*3 +: 3] = stage_slot[(c/2)*3 +: 3];
      tile_feed_index[c*2 +: 2] = stage_index[(c/2)*2 +: 2];
      tile_feed_data[c*128 +: 128] = stage_data[(c/2)*128 +: 128];
      tile_free_valid[c] = stage_free_valid[c/2] && (stage_free_local[(c/2)*2 +: 2] == 2'(c));
      tile_free_row[c*4 +: 4] = stage_free_row[(c/2)*4 +: 4];
      tile_enable[c] = stage_enable[(c/2)*TILE_COUNT + c];
      tile_checkpoint[c*6 +: 6] = stage_checkpoint[(c/2)*6 +: 6];
    end
  end

endmodule
