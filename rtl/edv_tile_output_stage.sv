// Checkpoint buffer, result register and the gather output register.
// Stage 7 reserves the buffer (or the result register) before the pass that
// fills it enters the ring, and the pass fills it when it leaves stage 7
// (checkpoint) or reaches stage 0 (result). A full checkpoint buffer goes to
// the gather register ahead of the result, so a candidate's checkpoint always
// leaves the tile before its result record.
module edv_tile_output_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // checkpoint buffer
  input  logic         checkpoint_reserve,
  input  logic [3:0]   checkpoint_reserve_row,
  input  logic         checkpoint_write,
  input  logic [127:0] checkpoint_pv,
  input  logic [127:0] checkpoint_mv,
  output logic         checkpoint_free,

  // result register
  input  logic         result_reserve,
  input  logic [15:0]  result_tag,
  input  logic [5:0]   result_segment,
  input  logic         result_set,
  input  logic         result_checkpoint,
  input  logic [3:0]   result_row,
  input  logic         result_write,
  input  logic [7:0]   result_score,
  input  logic [7:0]   result_column,
  output logic         result_free,

  // gather port
  input  logic         gather_ack,
  output logic         gather_valid,
  output logic         gather_kind,
  output logic [3:0]   gather_row,
  output logic [255:0] gather_data,

  output logic         busy
);

  logic               buffer_reserved;
  logic               buffer_full;
  logic [3:0]         buffer_row;
  logic [255:0]       buffer_data;
  logic               buffer_clk;

  logic               record_reserved;
  logic               record_full;
  logic [15:0]        record_tag;
  logic [5:0]         record_segment;
  logic               record_set;
  logic               record_checkpoint;
  logic [3:0]         record_row;
  logic [7:0]         record_score;
  logic [7:0]         record_column;
  logic [63:0]        record;

  logic               load;
  logic               take_buffer;
  logic               take_record;
  logic               output_clk;

  assign checkpoint_free = !buffer_reserved && !buffer_full;
  assign result_free = !record_reserved && !record_full;
  assign busy = buffer_reserved || buffer_full || record_reserved || record_full || gather_valid;

  // checkpoint buffer
  edv_clock_gate buffer_gate (
    .clk         (clk),
    .enable      (checkpoint_write | reset),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (reset)
      buffer_data <= '0;
    else
      buffer_data <= {checkpoint_mv, checkpoint_pv};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_reserved <= 1'b0;
      buffer_full <= 1'b0;
      buffer_row <= '0;
    end else begin
      if (checkpoint_reserve) begin
        buffer_reserved <= 1'b1;
        buffer_row <= checkpoint_reserve_row;
      end
      if (checkpoint_write) begin
        buffer_reserved <= 1'b0;
        buffer_full <= 1'b1;
      end
      if (take_buffer)
        buffer_full <= 1'b0;
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (reset) begin
      record_reserved <= 1'b0;
      record_full <= 1'b0;
      record_tag <= '0;
      record_segment <= '0;
      record_set <= 1'b0;
      record_checkpoint <= 1'b0;
      record_row <= '0;
      record_score <= '0;
      record_column <= '0;
    end else begin
      if (result_reserve) begin
        record_reserved <= 1'b1;
        record_tag <= result_tag;
        record_segment <= result_segment;
        record_set <= result_set;
        record_checkpoint <= result_checkpoint;
        record_row <= result_checkpoint ? result_row : 4'd0;
      end
      if (result_write) begin
        record_reserved <= 1'b0;
        record_full <= 1'b1;
        record_score <= result_score;
        record_column <= result_column;
      end
      if (take_record)
        record_full <= 1'b0;
    end
  end

  assign record = {20'd0, record_row, record_set, record_checkpoint, record_segment,
                   record_column, record_score, record_tag};

  // gather register, checkpoint first
  assign load = !gather_valid || gather_ack;
  assign take_buffer = load && buffer_full;
  assign take_record = load && record_full && !buffer_full;

  edv_clock_gate output_gate (
    .clk         (clk),
    .enable      (take_buffer | take_record | reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset)
      gather_data <= '0;
    else if (take_buffer)
      gather_data <= buffer_data;
    else
      gather_data <= {192'd0, record};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_valid <= 1'b0;
      gather_kind <= 1'b0;
      gather_row <= '0;
    end else if (load) begin
      gather_valid <= take_buffer || take_record;
      gather_kind <= take_record;
      gather_row <= take_buffer ? buffer_row : 4'd0;
    end
  end

  // reservation rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(checkpoint_reserve && !checkpoint_free))
        else $error("checkpoint buffer reserved twice");
      assert (!(checkpoint_write && !buffer_reserved))
        else $error("checkpoint written without a reservation");
      assert (!(result_reserve && !result_free))
        else $error("result register reserved twice");
      assert (!(result_write && !record_reserved))
        else $error("result written without a reservation");
    end
  end

endmodule
