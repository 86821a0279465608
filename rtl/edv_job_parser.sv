// Job parser with its two-entry skid buffer and the cluster configuration.
// Beats wait in the skid buffer, so job_tready comes from a register, and a
// mode register moved only at packet ends tells a header beat from the rest.
// Packets that break a rule are dropped up to their job_tlast and counted
// once, and a configuration packet waits until every accepted candidate has
// been judged.
module edv_job_parser #(
  parameter int TILES = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             reset_done,
  input  logic             reset_n_sync,

  input  logic [255:0]     job_tdata,
  input  logic             job_tvalid,
  input  logic             job_tlast,
  output logic             job_tready,

  output logic [7:0]       cfg_threshold,
  output logic [7:0]       cfg_checkpoint,
  output logic [TILES-1:0] cfg_enable,
  output logic [14:0]      drop_count,
  input  logic             result_judged,

  input  logic [63:0]      row_free,
  input  logic [63:0]      row_open,
  output logic             segment_hold,
  output logic             segment_write,
  output logic [247:0]     head_beat,
  output logic             segment_close,
  output logic [5:0]       close_index,

  input  logic             alloc_valid,
  input  logic             alloc_next,
  input  logic [7:0]       alloc_row,
  output logic             alloc_take,
  output logic             release_valid,
  output logic [7:0]       release_row,
  output logic             reserve_low,
  output logic             reserve_high,
  output logic             write_valid,
  output logic             write_high,
  output logic [7:0]       write_row,
  output logic [255:0]     write_data,

  input  logic             dispatch_ready,
  input  logic             dispatch_ready_next,
  output logic             dispatch_push,
  output logic [7:0]       dispatch_row,
  output logic [5:0]       dispatch_segment,
  output logic             dispatch_last,
  output logic             barrier_wait
);

  logic [5:0] cfg_default_length;

  localparam logic [1:0] MODE_START     = 2'd0;
  localparam logic [1:0] MODE_DISCARD   = 2'd1;
  localparam logic [1:0] MODE_SEGMENT   = 2'd2;
  localparam logic [1:0] MODE_CANDIDATE = 2'd3;

  // Skid buffer
  logic [255:0] first_data;
  logic [255:0] second_data;
  logic         first_last;
  logic         second_last;
  logic [1:0]   entry_count;
  logic         ready;
  logic         accept;
  logic         pop;
  logic [1:0]   count_next;

  assign job_tready = ready && reset_done && reset_n_sync;
  assign accept = job_tvalid && job_tready;
  assign count_next = entry_count + 2'(accept) - 2'(pop);

  // Entries on gated clocks, the reset folded into the select terms
  logic       shift;
  logic [1:0] load;
  logic [1:0] entry_clk;

  assign shift = entry_count == 2'd2 && pop;
  assign load[0] = shift || (accept && (entry_count == 2'd0 || (entry_count == 2'd1 && pop)));
  assign load[1] = accept && entry_count == 2'd1 && !pop;

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    edv_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e] || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );
  end

  // With both entries full no beat is accepted, so the full count alone picks
  // the source and the pop decision only drives the gate.
  always_ff @(posedge entry_clk[0]) begin
    first_data <= ({256{entry_count == 2'd2 && !reset}} & second_data) |
                  ({256{entry_count != 2'd2 && !reset}} & job_tdata);
    first_last <= (entry_count == 2'd2 && !reset && second_last) ||
                  (entry_count != 2'd2 && !reset && job_tlast);
  end

  always_ff @(posedge entry_clk[1]) begin
    second_data <= {256{!reset}} & job_tdata;
    second_last <= !reset && job_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_count <= '0;
      ready <= 1'b1;
    end else begin
      entry_count <= count_next;
      ready <= count_next != 2'd2;
    end
  end

  // Header fields
  logic [255:0] beat;
  logic         head_valid;
  logic         head_last;
  logic [1:0]   head_type;
  logic [5:0]   head_length;
  logic [5:0]   head_segment;
  logic         config_ok;
  logic [TILES-1:0] config_mask;

  always_comb begin
    head_valid = entry_count != 2'd0;
    beat = first_data;
    head_beat = beat[247:0];
    head_last = first_last;
    head_type = beat[1:0];
    head_length = beat[7:2];
    head_segment = beat[133:128];
    config_mask = beat[24 +: TILES];
    config_ok = beat[15:10] != 6'd0 && beat[15:10] <= 6'd40 &&
                beat[17:16] == 2'd0 && beat[23:16] >= 8'd4 && beat[23:16] <= 8'd160 &&
                config_mask != '0;
  end

  // Packet decisions. After reset the parser discards beats up to the first
  // job_tlast without counting them.
  logic [1:0]  mode;
  logic [9:0]  inflight;
  logic [7:0]  candidate_row;
  logic [5:0]  candidate_segment;
  logic        candidate_last;

  logic        drop;
  logic        dropped;

  // A good configuration at the head waits for the in-flight count to reach
  // zero. The dispatcher closes its groups meanwhile, so the wait can't depend
  // on candidates that have not been sent.
  assign barrier_wait = head_valid && (mode == MODE_START) && (head_type == 2'd1) && head_last &&
                        config_ok && (inflight != '0);
  logic        apply_config;
  logic [1:0]  mode_next;

  // A good configuration is applied the cycle after its checks pass, from a
  // register. That keeps the field checks off the enables of the
  // configuration registers. The beat can't leave the head in between,
  // because nothing pops it and the in-flight count can't rise.
  logic        config_check;
  logic        config_ready;

  assign config_check = head_valid && (mode == MODE_START) && (head_type == 2'd1) && head_last &&
                        config_ok && (inflight == '0);

  always_comb begin
    pop = 1'b0;
    drop = 1'b0;
    apply_config = 1'b0;
    segment_hold = 1'b0;
    segment_write = 1'b0;
    segment_close = 1'b0;
    alloc_take = 1'b0;
    release_valid = 1'b0;
    write_valid = 1'b0;
    write_high = 1'b0;
    dispatch_push = 1'b0;
    mode_next = mode;

    if (head_valid) begin
      case (mode)
        MODE_START: begin
          case (head_type)
            2'd0: begin
              pop = 1'b1;
              if (!head_last) begin
                drop = 1'b1;
                mode_next = MODE_DISCARD;
              end
            end
            2'd1: begin
              if (config_ready) begin
                pop = 1'b1;
                apply_config = 1'b1;
              end else if (!head_last) begin
                pop = 1'b1;
                drop = 1'b1;
                mode_next = MODE_DISCARD;
              end else if (!config_ok) begin
                pop = 1'b1;
                drop = 1'b1;
              end
            end
            2'd2: begin
              if (head_last) begin
                pop = 1'b1;
                drop = 1'b1;
              end else if (row_free[beat[7:2]]) begin
                pop = 1'b1;
                segment_hold = 1'b1;
                mode_next = MODE_SEGMENT;
              end
            end
            default: begin
              if (head_last) begin
                pop = 1'b1;
                drop = 1'b1;
              end else if (head_length > 6'd40 || !row_open[head_segment]) begin
                pop = 1'b1;
                drop = 1'b1;
                mode_next = MODE_DISCARD;
              end else if (alloc_valid) begin
                pop = 1'b1;
                alloc_take = 1'b1;
                write_valid = 1'b1;
                mode_next = MODE_CANDIDATE;
              end
            end
          endcase
        end

        MODE_SEGMENT: begin
          pop = 1'b1;
          if (head_last) begin
            segment_write = 1'b1;
            mode_next = MODE_START;
          end else begin
            drop = 1'b1;
            mode_next = MODE_DISCARD;
          end
        end

        MODE_CANDIDATE: begin
          if (!head_last) begin
            pop = 1'b1;
            drop = 1'b1;
            release_valid = 1'b1;
            mode_next = MODE_DISCARD;
          end else if (dispatch_ready) begin
            pop = 1'b1;
            write_valid = 1'b1;
            write_high = 1'b1;
            dispatch_push = 1'b1;
            segment_close = candidate_last;
            mode_next = MODE_START;
          end
        end

        default: begin
          pop = 1'b1;
          if (head_last) begin
            mode_next = MODE_START;
          end
        end
      endcase
    end
  end

  // Bank reservation for the next cycle, from the beat that will then be at
  // the head, so a bank read never meets the parser's write. A beat that will
  // wait for a row or for dispatch room reserves nothing, because the reads
  // it would block are what frees rows and room.
  logic [1:0] next_type;
  logic       next_valid;

  always_comb begin
    next_valid = count_next != 2'd0;
    if (!load[0]) begin
      next_type = first_data[1:0];
    end else if (shift) begin
      next_type = second_data[1:0];
    end else begin
      next_type = job_tdata[1:0];
    end
  end

  // Bank write straight from the candidate beat, with a zero length resolved to
  // the default in header byte 0
  always_comb begin
    write_row = (mode == MODE_CANDIDATE) ? candidate_row : alloc_row;
    write_data = beat;
    if (mode != MODE_CANDIDATE) begin
      write_data[7:2] = (head_length == 6'd0) ? cfg_default_length : head_length;
    end
  end

  assign release_row = candidate_row;
  assign close_index = candidate_segment;
  assign dispatch_row = candidate_row;
  assign dispatch_segment = candidate_segment;
  assign dispatch_last = candidate_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_DISCARD;
      config_ready <= 1'b0;
      dropped <= 1'b0;
      reserve_low <= 1'b0;
      reserve_high <= 1'b0;
      inflight <= '0;
      drop_count <= '0;
      candidate_row <= '0;
      candidate_segment <= '0;
      candidate_last <= 1'b0;
      cfg_threshold <= 8'd16;
      cfg_default_length <= 6'd40;
      cfg_checkpoint <= 8'd96;
      cfg_enable <= '1;
    end else begin
      mode <= mode_next;
      config_ready <= config_check && !config_ready;
      assert (!config_ready || config_check);
      reserve_low <= next_valid && mode_next == MODE_START && next_type == 2'd3 && alloc_next;
      reserve_high <= next_valid && mode_next == MODE_CANDIDATE && dispatch_ready_next;
      inflight <= inflight + 10'(dispatch_push) - 10'(result_judged);
      // counted a cycle after the drop, off the decision path
      dropped <= drop;
      if (dropped) begin
        drop_count <= drop_count + 15'd1;
      end
      if (alloc_take) begin
        candidate_row <= alloc_row;
        candidate_segment <= head_segment;
        candidate_last <= beat[134];
      end
      if (apply_config) begin
        cfg_threshold <= beat[9:2];
        cfg_default_length <= beat[15:10];
        cfg_checkpoint <= beat[23:16];
        cfg_enable <= config_mask;
      end
    end
  end

endmodule
