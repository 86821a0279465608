// Reference word buffers of the eight slots
module edv_tile_word_buffers (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [125:0] word_data,
  input  logic [7:0]   next_write,
  input  logic [7:0]   current_advance,
  input  logic         current_from_next,
  input  logic [2:0]   fetch_slot,
  output logic [11:0]  next_bases,
  output logic [11:0]  current_bases,
  output logic [5:0]   next_length
);

  logic [7:0][119:0] next_words;
  logic [7:0][5:0]   next_lengths;
  logic [7:0][119:0] current_words;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic         next_clk;
    logic         current_clk;
    logic [119:0] next_word;
    logic [5:0]   next_word_length;
    logic [119:0] current_word;

    edv_clock_gate next_gate (
      .clk         (clk),
      .enable      (next_write[slot] | reset),
      .test_enable (test_enable),
      .gated_clk   (next_clk)
    );

    edv_clock_gate current_gate (
      .clk         (clk),
      .enable      (current_advance[slot] | reset),
      .test_enable (test_enable),
      .gated_clk   (current_clk)
    );

    // The next word takes an arriving word, its bases and the length bits of
    // its header byte.
    always_ff @(posedge next_clk) begin
      if (reset) begin
        next_word <= '0;
        next_word_length <= '0;
      end else begin
        next_word <= word_data[125:6];
        next_word_length <= word_data[5:0];
      end
    end

    // In a pass that advances, the current word either takes the next word
    // (word swap) or shifts down by four bases. The bases of a slot's next
    // pass are therefore always its low twelve bits.
    always_ff @(posedge current_clk) begin
      if (reset)
        current_word <= '0;
      else if (current_from_next)
        current_word <= {12'd0, next_word[119:12]};
      else
        current_word <= {12'd0, current_word[119:12]};
    end

    assign next_words[slot] = next_word;
    assign next_lengths[slot] = next_word_length;
    assign current_words[slot] = current_word;
  end

  // Bases of the slot whose turn is next, which the control registers in
  // stage 6. A word arriving for that slot now is passed on directly.
  logic [2:0] coming_slot;

  assign coming_slot = fetch_slot + 3'd1;
  assign next_bases = next_write[coming_slot] ? word_data[17:6] : next_words[coming_slot][11:0];
  assign current_bases = current_words[coming_slot][11:0];

  // length of the slot in stage 7
  assign next_length = next_lengths[fetch_slot];

endmodule
