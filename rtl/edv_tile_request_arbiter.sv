// Round-robin arbiter for the slots' word requests
module edv_tile_request_arbiter (
  input  logic           clk,
  input  logic           reset,
  input  logic [7:0]     pending,
  input  logic [7:0][7:0] row,
  input  logic [7:0][1:0] word,
  input  logic           ack,
  output logic [7:0]     grant,
  output logic           request_valid,
  output logic [7:0]     request_row,
  output logic [1:0]     request_word,
  output logic [2:0]     request_slot
);

  logic [2:0] pointer;
  logic       load;
  logic       found;
  logic [2:0] winner;

  // The req_* register loads while it is empty or in the cycle in which
  // req_ack is high, so one request can leave every two cycles.
  assign load = !request_valid || ack;

  // first pending slot at or after the pointer
  always_comb begin
    found = 1'b0;
    winner = pointer;
    for (int offset = 0; offset < 8; offset++) begin
      if (!found && pending[pointer + offset[2:0]]) begin
        found = 1'b1;
        winner = pointer + offset[2:0];
      end
    end
  end

  always_comb begin
    grant = '0;
    if (load && found)
      grant[winner] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      request_valid <= 1'b0;
      request_row <= '0;
      request_word <= '0;
      request_slot <= '0;
    end else if (load) begin
      request_valid <= found;
      if (found) begin
        pointer <= winner + 3'd1;
        request_row <= row[winner];
        request_word <= word[winner];
        request_slot <= winner;
      end
    end
  end

endmodule
