// Four-state reset check of the edv_tile netlist's control outputs
`timescale 1ns/10ps

module four_state_tile_tb;

  localparam real PERIOD = 10.0;
  localparam int MAX_ERRORS = 20;

  int reset_cycles = 16;
  int idle_cycles = 400;

  logic clk = 1'b0;
  logic tile_reset = 1'b1;
  wire req_valid;
  wire [7:0] req_row;
  wire [1:0] req_word;
  wire [2:0] req_slot;
  wire gather_valid;
  wire gather_kind;
  wire [3:0] gather_row;
  wire [255:0] gather_data;
  wire [18:0] scan_out;

  // Idle tile, enabled, at the reset checkpoint column
  edv_tile dut (
    .clk(clk),
    .tile_reset(tile_reset),
    .tile_enable(1'b1),
    .cfg_checkpoint(6'd24),
    .feed_valid(1'b0),
    .feed_kind(2'd0),
    .feed_slot(3'd0),
    .feed_index(2'd0),
    .feed_data(128'd0),
    .free_valid(1'b0),
    .free_row(4'd0),
    .req_valid(req_valid),
    .req_row(req_row),
    .req_word(req_word),
    .req_slot(req_slot),
    .req_ack(1'b0),
    .gather_valid(gather_valid),
    .gather_kind(gather_kind),
    .gather_row(gather_row),
    .gather_data(gather_data),
    .gather_ack(1'b0),
    .scan_en(1'b0),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input string name, input logic value, input int cycle);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= MAX_ERRORS) $display("cycle %0d after release: %s is %b", cycle, name, value);
    end
  endtask

  logic unknown_at_start;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    // Every flop must start unknown, or the check below proves nothing.
    #(PERIOD / 4) unknown_at_start = $isunknown({req_valid, gather_valid, gather_kind});
    repeat (reset_cycles) @(posedge clk);
    #(PERIOD / 4) tile_reset = 1'b0;

    // Sample at the falling edge, after every flop has settled
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge clk);
      check("req_valid", req_valid, cycle);
      check("gather_valid", gather_valid, cycle);
      check("gather_kind", gather_kind, cycle);
    end

    $display("unknown data output bits at the end: req_row/word/slot %0d, gather_row %0d, gather_data %0d",
             $countbits({req_row, req_word, req_slot}, 1'bx, 1'bz), $countbits(gather_row, 1'bx, 1'bz),
             $countbits(gather_data, 1'bx, 1'bz));
    if (!unknown_at_start)
      $display("FOUR-STATE FAIL: edv_tile, control outputs known before the first clock edge");
    else if (errors == 0 && checks == 3 * idle_cycles)
      $display("FOUR-STATE PASS: edv_tile, %0d reset cycles, %0d samples over %0d cycles", reset_cycles, checks,
               idle_cycles);
    else
      $display("FOUR-STATE FAIL: edv_tile, %0d unknown of %0d samples", errors, checks);
    $finish;
  end

endmodule
