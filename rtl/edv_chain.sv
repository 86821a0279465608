// Request or gather chain for one side of the cluster, a line of registers
// with one place for each tile column that moves towards the centre every
// cycle and never stalls. A tile inserts its item only into a place whose
// upstream neighbour is empty, so the upstream item goes first, and the north
// and south tile of a column take turns. A single item waits for the centre's
// open flag (for a request, its bank's flag). A checkpoint goes as two parts
// in consecutive cycles, sampled while the tile holds it, and is acked after
// the second.
module edv_chain #(
  parameter int PLACES      = 4,
  parameter int WIDTH       = 13,
  parameter int NORTH_TILES = 4,
  parameter int SOUTH_TILES = 4,
  parameter int NORTH_FIRST = 0,
  parameter int SOUTH_FIRST = 4,
  parameter bit DOUBLE      = 1'b0,
  parameter bit PHASE       = 1'b0,
  parameter bit HELD_OPEN   = 1'b0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [PLACES-1:0]       north_open,
  input  logic [PLACES-1:0]       south_open,

  input  logic [PLACES-1:0]       north_valid,
  input  logic [PLACES-1:0]       north_double,
  input  logic [PLACES*WIDTH-1:0] north_first,
  input  logic [PLACES*WIDTH-1:0] north_second,
  output logic [PLACES-1:0]       north_ack,

  input  logic [PLACES-1:0]       south_valid,
  input  logic [PLACES-1:0]       south_double,
  input  logic [PLACES*WIDTH-1:0] south_first,
  input  logic [PLACES*WIDTH-1:0] south_second,
  output logic [PLACES-1:0]       south_ack,

  output logic                    out_valid,
  output logic [3:0]              out_tile,
  output logic [WIDTH-1:0]        out_item
);

  logic [PLACES-1:0]       place_valid;
  logic [PLACES*4-1:0]     place_tile;
  logic [PLACES*WIDTH-1:0] place_item;
  logic [PLACES-1:0]       place_phase;
  logic [PLACES-1:0]       south_first_turn;
  logic [PLACES-1:0]       second_pending;
  logic [PLACES-1:0]       second_north;

  logic [PLACES-1:0] upstream_valid;
  logic [PLACES-1:0] north_double_item;
  logic [PLACES-1:0] south_double_item;
  logic [PLACES-1:0] north_single;
  logic [PLACES-1:0] south_single;
  logic [PLACES-1:0] single_insert;
  logic [PLACES-1:0] north_allowed;
  logic [PLACES-1:0] south_allowed;
  logic [PLACES-1:0] north_take;
  logic [PLACES-1:0] south_take;
  logic [PLACES-1:0] insert;

  // Open flags
  logic [PLACES-1:0] place_north_open;
  logic [PLACES-1:0] place_south_open;

  if (HELD_OPEN) begin : gen_held_open
    // The flags are registered again at every place, a cycle late, and the
    // centre's open rule allows for that. Each flop is kept so that synthesis
    // does not merge them back into one flag with a long net.
    for (genvar c = 0; c < PLACES; c++) begin : gen_place
      (* keep *)
      always_ff @(posedge clk) begin
        place_north_open[c] <= north_open[c] && !reset;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        place_south_open[c] <= south_open[c] && !reset;
      end
    end
  end else begin : gen_open
    assign place_north_open = north_open;
    assign place_south_open = south_open;
  end

  // Insertion choice. Checkpoints start only in cycles that bring them to the
  // centre on one parity of the cycle count, opposite for the two chains of a
  // pair. A double item starts only when the place upstream is not inserting.
  // Neighbouring places are always in opposite phases, so in a cycle where a
  // place may start a double item its upstream neighbour can insert only a
  // single item or a second part, and single_insert gives that without the
  // neighbour's own double choice. No path runs through more than two places.
  always_comb begin
    for (int c = 0; c < PLACES; c++) begin
      upstream_valid[c] = (c < PLACES - 1) ? place_valid[(c + 1) % PLACES] : 1'b0;
      north_double_item[c] = DOUBLE && north_double[c];
      south_double_item[c] = DOUBLE && south_double[c];
      north_single[c] = (c < NORTH_TILES) && north_valid[c] && !north_ack[c] && !north_double_item[c] &&
                        place_north_open[c];
      south_single[c] = (c < SOUTH_TILES) && south_valid[c] && !south_ack[c] && !south_double_item[c] &&
                        place_south_open[c];
      single_insert[c] = second_pending[c] ||
                         (!upstream_valid[c] && (north_single[c] || south_single[c]));
    end

    for (int c = 0; c < PLACES; c++) begin
      logic free_behind;
      logic start_double;
      free_behind = (c < PLACES - 2) ? !place_valid[(c + 2) % PLACES] : 1'b1;
      if (c < PLACES - 1) begin
        free_behind = free_behind && !single_insert[(c + 1) % PLACES];
      end
      start_double = place_phase[c] == PHASE && free_behind;

      north_allowed[c] = north_single[c] ||
                         ((c < NORTH_TILES) && north_valid[c] && !north_ack[c] && north_double_item[c] && start_double);
      south_allowed[c] = south_single[c] ||
                         ((c < SOUTH_TILES) && south_valid[c] && !south_ack[c] && south_double_item[c] && start_double);

      north_take[c] = !upstream_valid[c] && !second_pending[c] && north_allowed[c] &&
                      (!south_allowed[c] || !south_first_turn[c]);
      south_take[c] = !upstream_valid[c] && !second_pending[c] && south_allowed[c] &&
                      (!north_allowed[c] || south_first_turn[c]);
      insert[c] = north_take[c] || south_take[c] || second_pending[c];
    end
  end

  // Place contents. The reset is folded into the AND-OR terms, so a place
  // clears without a mux of its own.
  logic [PLACES*WIDTH-1:0] item_next;
  logic [PLACES*4-1:0]     tile_next;

  always_comb begin
    for (int c = 0; c < PLACES; c++) begin
      logic second_from_north;
      logic second_from_south;
      second_from_north = second_pending[c] && second_north[c] && !reset;
      second_from_south = second_pending[c] && !second_north[c] && !reset;
      item_next[c*WIDTH +: WIDTH] = ({WIDTH{north_take[c] && !reset}} & north_first[c*WIDTH +: WIDTH]) |
                                    ({WIDTH{south_take[c] && !reset}} & south_first[c*WIDTH +: WIDTH]) |
                                    ({WIDTH{second_from_north}} & north_second[c*WIDTH +: WIDTH]) |
                                    ({WIDTH{second_from_south}} & south_second[c*WIDTH +: WIDTH]);
      tile_next[c*4 +: 4] = ({4{(north_take[c] || second_from_north) && !reset}} & 4'(NORTH_FIRST + c)) |
                            ({4{(south_take[c] || second_from_south) && !reset}} & 4'(SOUTH_FIRST + c));
      if (c < PLACES - 1) begin
        item_next[c*WIDTH +: WIDTH] = item_next[c*WIDTH +: WIDTH] |
                                      ({WIDTH{upstream_valid[c] && !reset}} & place_item[((c + 1) % PLACES)*WIDTH +: WIDTH]);
        tile_next[c*4 +: 4] = tile_next[c*4 +: 4] |
                              ({4{upstream_valid[c] && !reset}} & place_tile[((c + 1) % PLACES)*4 +: 4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    place_item <= item_next;
    place_tile <= tile_next;
  end

  // Places, acks and turns
  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid <= '0;
      north_ack <= '0;
      south_ack <= '0;
      south_first_turn <= '0;
      second_pending <= '0;
      second_north <= '0;
      for (int c = 0; c < PLACES; c++) begin
        place_phase[c] <= c[0];
      end
    end else begin
      for (int c = 0; c < PLACES; c++) begin
        place_phase[c] <= !place_phase[c];
        place_valid[c] <= upstream_valid[c] || insert[c];
        second_pending[c] <= (north_take[c] && north_double_item[c]) || (south_take[c] && south_double_item[c]);
        second_north[c] <= north_take[c];
        north_ack[c] <= (north_take[c] && !north_double_item[c]) || (second_pending[c] && second_north[c]);
        south_ack[c] <= (south_take[c] && !south_double_item[c]) || (second_pending[c] && !second_north[c]);

        if (north_take[c]) begin
          south_first_turn[c] <= 1'b1;
        end else if (south_take[c]) begin
          south_first_turn[c] <= 1'b0;
        end

        assert (!(second_pending[c] && upstream_valid[c]));
      end
    end
  end

  assign out_valid = place_valid[0];
  assign out_tile = place_tile[3:0];
  assign out_item = place_item[WIDTH-1:0];

endmodule
