// Mask queue with the segment mask builder, the row states and the two 64x256
// memories. The builder holds beat 0 of a segment and, with beat 1, decodes
// the 128 query bases into the A, C, G and T match masks of the segment's row
// (A and C in the first memory, G and T in the second). Each row is free, open
// or closing, and the dispatcher reads one mask word at a time, retrying when
// the parser's write takes the same cycle.
module edv_mask_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         hold_valid,
  input  logic [5:0]   hold_segment,
  input  logic [239:0] hold_query,
  input  logic         write_valid,
  input  logic [143:0] write_bases,
  output logic [63:0]  row_free,
  output logic [63:0]  row_open,
  output logic         stale_valid,
  output logic [5:0]   stale_index,

  input  logic         close_valid,
  input  logic [5:0]   close_index,
  input  logic         release_valid,
  input  logic [5:0]   release_index,

  input  logic         read_valid,
  input  logic [5:0]   read_index,
  input  logic [1:0]   read_word,
  output logic         read_accept,
  output logic [127:0] read_data
);

  // Beat 0 of the segment
  logic [5:0]   hold_index;
  logic [239:0] hold_bases;
  logic         hold_clk;

  edv_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The gate is open during reset and the parser's head beat is then zero,
  // so the hold register clears through its input.
  always_ff @(posedge hold_clk) begin
    hold_index <= hold_segment;
    hold_bases <= hold_query;
  end

  // Mask decode
  logic [383:0] bases;
  logic [127:0] mask_a;
  logic [127:0] mask_c;
  logic [127:0] mask_g;
  logic [127:0] mask_t;

  always_comb begin
    bases = {write_bases, hold_bases};
    for (int i = 0; i < 128; i++) begin
      mask_a[i] = bases[3*i +: 3] == 3'd0;
      mask_c[i] = bases[3*i +: 3] == 3'd1;
      mask_g[i] = bases[3*i +: 3] == 3'd2;
      mask_t[i] = bases[3*i +: 3] == 3'd3;
    end
  end

  // Row states, closing is neither free nor open
  always_ff @(posedge clk) begin
    if (reset) begin
      row_free <= '1;
      row_open <= '0;
      stale_valid <= 1'b0;
      stale_index <= '0;
    end else begin
      if (write_valid) begin
        row_free[hold_index] <= 1'b0;
        row_open[hold_index] <= 1'b1;
      end
      if (close_valid) begin
        row_open[close_index] <= 1'b0;
      end
      if (release_valid) begin
        row_free[release_index] <= 1'b1;
      end
      stale_valid <= write_valid;
      stale_index <= hold_index;
    end
  end

  // Memories
  logic [1:0]   read_enable;
  logic [1:0]   data_word;
  logic [255:0] ram_ac;
  logic [255:0] ram_gt;

  assign read_accept = read_valid && !write_valid;

  always_comb begin
    read_enable[0] = read_accept && !read_word[1];
    read_enable[1] = read_accept && read_word[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_word <= '0;
    end else if (read_accept) begin
      data_word <= read_word;
    end
  end

  edv_sram_64x256 u_sram_ac (
    .rd_out  (ram_ac),
    .addr_in (write_valid ? hold_index : read_index),
    .we_in   (write_valid),
    .wd_in   ({mask_c, mask_a}),
    .clk     (clk),
    .ce_in   (write_valid || read_enable[0])
  );

  edv_sram_64x256 u_sram_gt (
    .rd_out  (ram_gt),
    .addr_in (write_valid ? hold_index : read_index),
    .we_in   (write_valid),
    .wd_in   ({mask_t, mask_g}),
    .clk     (clk),
    .ce_in   (write_valid || read_enable[1])
  );

  always_comb begin
    case (data_word)
      2'd0: read_data = ram_ac[127:0];
      2'd1: read_data = ram_ac[255:128];
      2'd2: read_data = ram_gt[127:0];
      default: read_data = ram_gt[255:128];
    endcase
  end

endmodule
