// Queue of 16 candidate assignments (reference row, mask set) awaiting a slot
module edv_tile_candidate_queue (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic [7:0] push_row,
  input  logic       push_set,
  input  logic       pop,
  output logic       ready,
  output logic [7:0] head_row,
  output logic       head_set
);

  logic [15:0][8:0] entries;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;

  always_ff @(posedge clk) begin
    if (reset) begin
      entries <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        entries[write_pointer] <= {push_set, push_row};
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      if (push && !pop)
        count <= count + 5'd1;
      else if (pop && !push)
        count <= count - 5'd1;
    end
  end

  assign ready = count != 5'd0;
  assign head_row = entries[read_pointer][7:0];
  assign head_set = entries[read_pointer][8];

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count == 5'd16))
        else $error("candidate queue overflow");
      assert (!(pop && count == 5'd0))
        else $error("candidate queue pop while empty");
    end
  end

endmodule
