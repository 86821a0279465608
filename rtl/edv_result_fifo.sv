// Result FIFO between clk and fabric_clk. Sixteen entries of data and last
// are written on clk in 64-bit quarters, so the packer can place each record
// as it comes. They are read on fabric_clk while the read side's packet count
// differs from the Gray count that the write side publishes at each last
// beat. A fabric reset raises a realign request, which the write side answers
// between packets by clearing its pointers and published count.
module edv_result_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   write_quarters,
  input  logic [2:0]   write_offset,
  input  logic [255:0] write_data,
  input  logic         write_advance,
  input  logic         write_last,
  input  logic         write_busy,
  output logic [4:0]   write_free,
  output logic         write_hold,

  input  logic         fabric_clk,
  input  logic         fabric_reset,
  output logic [255:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] binary;
    binary[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    return binary;
  endfunction

  // Storage, not reset
  logic [255:0]     entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;

  // Write side
  logic [4:0] write_pointer;
  logic [4:0] published_pointer;
  logic [4:0] published_count;
  logic [4:0] published_gray;
  logic [4:0] read_gray_sync;
  logic       request_sync;
  logic       acknowledge;
  logic [1:0] settle;
  logic       realign;
  logic [4:0] pointer_next;
  logic [4:0] used;
  logic [3:0] write_entry;

  localparam logic [1:0] READ_REQUEST = 2'd0;
  localparam logic [1:0] READ_WAIT    = 2'd1;
  localparam logic [1:0] READ_RUN     = 2'd2;

  logic [1:0] read_state;
  logic       request;
  logic       acknowledge_sync;
  logic [4:0] count_gray_sync;
  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] read_count;
  logic [4:0] read_count_gray;
  logic [DEPTH-1:0] read_select;
  logic       output_valid;
  logic       available;
  logic       load;
  logic [255:0] read_data;
  logic       read_last;
  logic       output_clk;

  assign realign = request_sync && !write_busy;
  assign write_hold = request_sync;
  assign pointer_next = write_pointer + 5'(write_advance);
  assign write_entry = write_pointer[3:0] + 4'(write_offset);
  assign used = pointer_next - from_gray(read_gray_sync);

  // Entry quarters on gated clocks
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [255:0] data;
    logic         last;

    for (genvar q = 0; q < 4; q++) begin : gen_quarter
      logic        quarter_clk;
      logic [63:0] quarter;

      edv_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_quarters[q] && write_entry == 4'(e)),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        quarter <= write_data[q*64 +: 64];
      end

      assign data[q*64 +: 64] = quarter;
    end

    always_ff @(posedge clk) begin
      if (write_advance && write_pointer[3:0] == 4'(e)) begin
        last <= write_last;
      end
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  // Both crossing counts must step by exactly one Gray bit, so that a skewed
  // sample on the other side is either the old or the new count.
  function automatic logic one_bit_step(input logic [4:0] current, input logic [4:0] following);
    logic [4:0] flipped;
    flipped = current ^ following;
    return (flipped != '0) && ((flipped & (flipped - 5'd1)) == '0);
  endfunction

  always_ff @(posedge clk) begin
    if (!realign && write_advance && write_last) begin
      assert (one_bit_step(published_gray, to_gray(published_count + 5'd1)));
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset && load) begin
      assert (one_bit_step(read_gray, to_gray(read_pointer + 5'd1)));
    end
  end

  // The request register stands for the READ_REQUEST state.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset) begin
      assert (request == (read_state == READ_REQUEST));
    end
  end

  // The storage and the published state are left alone by the compute reset,
  // so packets already counted still leave. Only the realign handshake clears
  // the published state.
  always_ff @(posedge clk) begin
    if (realign) begin
      published_pointer <= '0;
      published_count <= '0;
      published_gray <= '0;
    end else if (write_advance && write_last) begin
      published_pointer <= pointer_next;
      published_count <= published_count + 5'd1;
      published_gray <= to_gray(published_count + 5'd1);
    end
  end

  // A compute reset sets the write pointer back to the last published entry
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= published_pointer;
      acknowledge <= 1'b0;
      settle <= '0;
      write_free <= '0;
    end else begin
      if (realign) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= pointer_next;
      end
      acknowledge <= realign || (acknowledge && request_sync);
      settle <= {settle[0], 1'b1};
      // The read pointer synchronizer restarts with the compute reset, so
      // the free count stays at zero until it has refilled.
      if (settle[1] && !realign) begin
        write_free <= 5'(DEPTH) - used;
      end else begin
        write_free <= '0;
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gen_read_sync
    edv_sync u_sync (
      .clk   (clk),
      .reset (reset),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  edv_sync u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_sync)
  );

  // Read side. The request is a register of its own, so that the
  // synchronizer takes a flop's output, not a decode of read_state.
  assign available = (read_state == READ_RUN) && (read_count_gray != count_gray_sync);
  assign load = available && (!output_valid || res_tready);

  // The port is gated by the reset synchronizer's output, which is asserted
  // asynchronously, so res_tvalid falls with fabric_rst_n and not at the next
  // fabric_clk edge.
  assign res_tvalid = output_valid && !fabric_reset;

  // One-hot entry select. The fabric reset clears the select terms, so the
  // output register loads zero while it is held in reset.
  always_comb begin
    read_data = '0;
    read_last = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_select[e] && !fabric_reset) begin
        read_data = read_data | entry_data[e];
        read_last = read_last | entry_last[e];
      end
    end
  end

  edv_clock_gate u_output_gate (
    .clk         (fabric_clk),
    .enable      (load || fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_tdata <= read_data;
    res_tlast <= read_last;
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      read_state <= READ_REQUEST;
      request <= 1'b1;
      read_pointer <= '0;
      read_gray <= '0;
      read_count <= '0;
      read_count_gray <= '0;
      read_select <= DEPTH'(1);
      output_valid <= 1'b0;
    end else begin
      case (read_state)
        READ_REQUEST: begin
          if (acknowledge_sync) begin
            read_state <= READ_WAIT;
            request <= 1'b0;
          end
        end
        READ_WAIT: begin
          if (!acknowledge_sync) begin
            read_state <= READ_RUN;
          end
        end
        default: begin
        end
      endcase

      if (load) begin
        output_valid <= 1'b1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        read_pointer <= read_pointer + 5'd1;
        read_gray <= to_gray(read_pointer + 5'd1);
        if (read_last) begin
          read_count <= read_count + 5'd1;
          read_count_gray <= to_gray(read_count + 5'd1);
        end
      end else if (res_tready) begin
        output_valid <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gen_count_sync
    edv_sync u_sync (
      .clk   (fabric_clk),
      .reset (fabric_reset),
      .d     (published_gray[i]),
      .q     (count_gray_sync[i])
    );
  end

  edv_sync u_acknowledge_sync (
    .clk   (fabric_clk),
    .reset (fabric_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

endmodule
