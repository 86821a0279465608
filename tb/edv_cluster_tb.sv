// Self-checking testbench of edv_cluster, driven by the scripts in tests/cases/
`timescale 1ns/1ps

module edv_cluster_tb;

  localparam int SCAN_CHAINS = 276;
  localparam int TILES = (SCAN_CHAINS - 29) / 19;
  localparam int SCRIPT_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 5000;
  localparam int QUIET_CYCLES = 1000;
  // job_tready rises 8 edges after rst_n at the earliest, two for the reset synchronizer and one each for the
  // core reset register, the two channel stages, the two tile stages and the done register.
  localparam int READY_EDGES = 8;
  localparam int RESET_HOLD = 16;
  localparam real FABRIC_PERIOD = 1.25;
  localparam real SETTLE = 0.05;
  localparam real EDGE_CLEARANCE = 0.05;
  localparam real PORT_DELAY = 0.005;
  localparam logic [31:0] MAGIC = 32'hED5CA5E5;

  // Script operations
  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_BEAT = 8'd1;
  localparam logic [7:0] OP_IDLE = 8'd2;
  localparam logic [7:0] OP_RESET_COMPUTE = 8'd3;
  localparam logic [7:0] OP_RESET_FABRIC = 8'd4;
  localparam logic [7:0] OP_READY = 8'd5;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'd6;
  localparam logic [7:0] OP_MARK = 8'd7;
  localparam logic [7:0] OP_CHECK_ARRIVED = 8'd8;
  localparam logic [7:0] OP_HEADER = 8'd9;
  localparam logic [7:0] OP_CHECK_SPREAD = 8'd10;
  localparam logic [7:0] OP_CHECK_RATE = 8'd11;

  // Ports
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b1;
  logic [255:0] job_tdata = '0;
  logic job_tvalid = 1'b0;
  logic job_tlast = 1'b0;
  wire job_tready;
  wire [255:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  logic res_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  edv_cluster dut (
    .clk(clk),
    .fabric_clk(fabric_clk),
    .rst_n(rst_n),
    .fabric_rst_n(fabric_rst_n),
    .job_tdata(job_tdata),
    .job_tvalid(job_tvalid),
    .job_tlast(job_tlast),
    .job_tready(job_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(res_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cases
  logic [295:0] script [SCRIPT_DEPTH];
  logic [391:0] expected [EXPECT_DEPTH];
  int tag_slot [65536];
  bit arrived [EXPECT_DEPTH];
  int exposed [EXPECT_DEPTH];
  int allowance_of [64];
  int fabric_resets = 0;
  int compute_resets = 0;
  bit in_packet [EXPECT_DEPTH];
  int expected_count = 0;
  int script_length = 0;
  int watchdog_cycles = 0;
  bit measure = 1'b0;
  bit trace = 1'b0;
  string test_name = "";

  // Run state
  real clk_period = 0.938;
  longint cycle = 0;
  longint fabric_cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  int position = 0;
  bit source_waiting = 1'b0;
  bit checks_on = 1'b0;
  bit fabric_checks_on = 1'b0;
  int ready_mode = 0;
  int records_received = 0;
  longint link_beats = 0;
  longint link_refused = 0;
  int arrivals = 0;
  longint arrival_cycle [EXPECT_DEPTH];
  int arrival_bases [EXPECT_DEPTH];
  longint last_result_cycle = 0;
  int newest_epoch = 0;

  function automatic logic [7:0] entry_op(int index);
    return script[index][295:288];
  endfunction

  function automatic int entry_arg(int index);
    return int'(script[index][287:264]);
  endfunction

  function automatic int entry_position(int index);
    return int'(expected[index][383:360]);
  endfunction

  function automatic bit entry_optional(int index);
    return expected[index][384];
  endfunction

  function automatic int entry_epoch(int index);
    return int'(expected[index][391:385]);
  endfunction

  function automatic logic [63:0] entry_record(int index);
    return expected[index][319:256];
  endfunction

  function automatic logic [255:0] entry_checkpoint(int index);
    return expected[index][255:0];
  endfunction

  task automatic error(input string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.938;
      $display("no +period_ns given, using %0.3f ns", clk_period);
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;

  // Hold the design's assertions off until both resets have been applied and released once, because a
  // gate-level run holds unknown state before that.
  initial begin
    $assertoff;
    wait (rst_n === 1'b1 && fabric_rst_n === 1'b1);
    $asserton;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  task automatic clk_step();
    @(posedge clk);
    #(SETTLE);
  endtask

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(SETTLE);
  endtask

  // Loading
  task automatic load_cases();
    logic [255:0] header;
    for (int tag = 0; tag < 65536; tag++) tag_slot[tag] = -1;
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      arrived[index] = 1'b0;
      exposed[index] = 0;
      in_packet[index] = 1'b0;
      arrival_cycle[index] = 0;
      arrival_bases[index] = 0;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      error("no +test=NAME given");
      return;
    end
    $readmemh({"tests/cases/", test_name, ".jobs.hex"}, script);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
    header = script[0][255:0];
    expected_count = entry_arg(0);
    script_length = int'(header[119:96]);
    watchdog_cycles = int'(header[31:0]);
    measure = header[64];
    if (entry_op(0) !== OP_HEADER || header[63:32] !== MAGIC) begin
      error($sformatf("tests/cases/%s.jobs.hex has no valid header", test_name));
      return;
    end
    if (int'(header[87:80]) != TILES) error($sformatf("cases are for %0d tiles, the cluster has %0d", header[87:80], TILES));
    if (script_length > SCRIPT_DEPTH || expected_count > EXPECT_DEPTH) error("cases exceed the bench's memories");
    if (entry_op(script_length - 1) !== OP_END) error("script does not end with END");
    for (int index = 0; index < expected_count; index++) begin
      logic [15:0] tag = entry_record(index)[15:0];
      if (entry_record(index)[63] !== 1'b1) error($sformatf("expected entry %0d is not loaded", index));
      else if (tag_slot[tag] != -1) error($sformatf("tag %h expected twice", tag));
      else tag_slot[tag] = index;
    end
    $display("test %s: %0d script lines, %0d expected results, %0d tiles", test_name, script_length, expected_count, TILES);
  endtask

  // Job source
  function automatic logic [255:0] poison();
    // A valid-looking configuration, driven while job_tvalid is low
    return 256'(1) | (256'(1) << 10) | (256'(4) << 16) | (256'(1) << 24);
  endfunction

  task automatic idle_source();
    job_tvalid = 1'b0;
    job_tdata = poison();
    job_tlast = 1'b1;
  endtask

  bit compute_released = 1'b0;
  bit fabric_released = 1'b0;

  task automatic send_beat(input logic [255:0] data, input logic last, input int gap);
    logic ready_seen;
    longint offered;
    if (gap > 0) begin
      idle_source();
      repeat (gap) clk_step();
    end
    job_tvalid = 1'b1;
    job_tdata = data;
    job_tlast = last;
    source_waiting = 1'b1;
    offered = cycle + 1;
    forever begin
      ready_seen = job_tready;
      clk_step();
      if (ready_seen === 1'b1 && rst_n) break;
    end
    source_waiting = 1'b0;
    last_progress = cycle;
    if (compute_released) begin
      $display("compute reset %0d: first beat offered at cycle %0d, taken at cycle %0d", compute_resets, offered, cycle);
      compute_released = 1'b0;
    end
  endtask

  // Returns half a cycle after the release, so a beat that follows is offered at the first edge.
  task automatic compute_reset(input int hold);
    idle_source();
    #(0.3 * clk_period);
    rst_n = 1'b0;
    $display("compute reset %0d at cycle %0d for %0d cycles, %0d results in flight", compute_resets + 1, cycle + 1, hold,
             in_flight());
    compute_resets++;
    repeat (hold) clk_step();
    #(0.4 * clk_period);
    rst_n = 1'b1;
    compute_released = 1'b1;
    $display("compute reset %0d released before cycle %0d", compute_resets, cycle + 1);
  endtask

  function automatic real edge_distance(input real now, input real half_period);
    real phase = now - half_period * $floor(now / half_period);
    return (phase < half_period - phase) ? phase : half_period - phase;
  endfunction

  task automatic clear_of_edges();
    while (edge_distance($realtime, clk_period / 2.0) < EDGE_CLEARANCE ||
           edge_distance($realtime, FABRIC_PERIOD / 2.0) < EDGE_CLEARANCE) #(0.01);
  endtask

  task automatic fabric_reset(input int hold, input int allowance, input int sent, input bit on_beat);
    int exposed_now = 0;
    int waited = 0;
    fabric_step();
    while (on_beat && res_tvalid !== 1'b1) begin
      if (waited++ > STALL_LIMIT) begin
        error("no result beat on the port to reset under");
        break;
      end
      fabric_step();
    end
    if (on_beat) $display("fabric reset under a result beat, res_tready %0d", res_tready);

    // Assertion clear of every clock edge
    #(0.3 * FABRIC_PERIOD);
    clear_of_edges();
    fabric_rst_n = 1'b0;
    fabric_resets++;
    allowance_of[fabric_resets] = allowance;
    for (int index = 0; index < expected_count; index++)
      if (entry_position(index) < sent && !arrived[index] && !entry_optional(index) && exposed[index] == 0) begin
        exposed[index] = fabric_resets;
        exposed_now++;
      end
    $display("fabric reset %0d at cycle %0d (fabric cycle %0d) for %0d fabric cycles with %0d results outstanding, %s",
             fabric_resets, cycle, fabric_cycle + 1, hold, exposed_now, $sformatf("up to %0d may be lost", allowance));
    repeat (hold) fabric_step();
    #(0.45 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    fabric_released = 1'b1;
    $display("fabric reset %0d released before fabric cycle %0d, res_tready %0d", fabric_resets, fabric_cycle + 1,
             res_tready);
  endtask

  task automatic list_outstanding();
    int shown = 0;
    for (int index = 0; index < expected_count && shown < 5; index++)
      if (entry_position(index) < position && !arrived[index] && !entry_optional(index) && exposed[index] == 0) begin
        $display("  outstanding: tag %h, sent at script line %0d", entry_record(index)[15:0], entry_position(index));
        shown++;
      end
  endtask

  function automatic int in_flight();
    int count = 0;
    for (int index = 0; index < expected_count; index++)
      if (entry_position(index) < position && entry_epoch(index) == compute_resets && !arrived[index]) count++;
    return count;
  endfunction

  function automatic int outstanding(input int limit);
    int count = 0;
    for (int index = 0; index < expected_count; index++)
      if (entry_position(index) < limit && !arrived[index] && !entry_optional(index) && exposed[index] == 0) count++;
    return count;
  endfunction

  function automatic bit exposed_waiting();
    for (int index = 0; index < expected_count; index++)
      if (exposed[index] > 0 && !arrived[index]) return 1'b1;
    return 1'b0;
  endfunction

  // Results exposed to a fabric reset may be gone for good, so they are waited for only until the port is quiet.
  task automatic wait_results(input int timeout);
    longint start = cycle;
    source_waiting = 1'b1;
    while (outstanding(position) != 0) begin
      if (cycle - start > timeout) begin
        error($sformatf("time-out: %0d results still outstanding after %0d cycles", outstanding(position), timeout));
        list_outstanding();
        break;
      end
      repeat (16) clk_step();
    end
    source_waiting = 1'b0;
    $display("script line %0d: results in after %0d cycles, %0d allowed", position, cycle - start, timeout);
    start = cycle;
    while (exposed_waiting() && (cycle - last_result_cycle < QUIET_CYCLES || cycle - start < QUIET_CYCLES)) repeat (16) clk_step();
    last_progress = cycle;
  endtask

  task automatic run_script();
    int mark = 0;
    for (position = 1; position < script_length; position++) begin
      logic [7:0] op = entry_op(position);
      int arg = entry_arg(position);
      logic [255:0] data = script[position][255:0];
      if (op != OP_BEAT) idle_source();
      if ((op == OP_RESET_COMPUTE || op == OP_RESET_FABRIC) && arg < RESET_HOLD)
        error($sformatf("script line %0d holds a reset for %0d cycles, the interface asks for %0d", position, arg, RESET_HOLD));
      case (op)
        OP_BEAT: send_beat(data, script[position][256], arg);
        OP_IDLE: repeat (arg) clk_step();
        OP_RESET_COMPUTE: compute_reset(arg);
        OP_RESET_FABRIC:
          fork
            automatic int hold = arg;
            automatic int allowance = int'(data[15:0]);
            automatic int sent = position;
            automatic bit on_beat = script[position][256];
            fabric_reset(hold, allowance, sent, on_beat);
          join_none
        OP_READY: ready_mode = arg;
        OP_WAIT_RESULTS: wait_results(arg);
        OP_MARK: mark = records_received;
        OP_CHECK_ARRIVED:
          if (records_received - mark < arg)
            error($sformatf("%0d results arrived after the reset, at least %0d expected", records_received - mark, arg));
        OP_CHECK_SPREAD: check_spread(mark, arg);
        OP_CHECK_RATE: check_rate(arg);
        OP_END: break;
        default: error($sformatf("unknown script operation %0d at line %0d", op, position));
      endcase
    end
  endtask

  // Result sink
  int packet_beat = 0;
  int packet_checkpoints = 0;
  int packet_slot [4] = '{-1, -1, -1, -1};
  int checkpoint_slot [4] = '{-1, -1, -1, -1};
  bit packet_skip = 1'b0;
  longint packet_cycle = 0;
  logic [31:0] lfsr = 32'h1;

  function automatic logic next_ready();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    case (ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      2: return lfsr[0];
      3: return lfsr[1:0] == 2'b00;
      default: return lfsr[3:0] == 4'b0000;
    endcase
  endfunction

  task automatic drop_packet();
    for (int record = 0; record < 4; record++)
      if (packet_slot[record] >= 0) in_packet[packet_slot[record]] = 1'b0;
    packet_beat = 0;
    packet_checkpoints = 0;
    packet_skip = 1'b0;
    for (int record = 0; record < 4; record++) begin
      packet_slot[record] = -1;
      checkpoint_slot[record] = -1;
    end
  endtask

  task automatic check_record(input int record, input logic [63:0] got);
    int slot = tag_slot[got[15:0]];
    logic [63:0] want;
    int low, high;
    if (slot < 0) begin
      error($sformatf("record %0d has tag %h, which no accepted candidate carries", record, got[15:0]));
      return;
    end
    if (arrived[slot] || in_packet[slot]) begin
      error($sformatf("tag %h arrived twice", got[15:0]));
      return;
    end
    packet_slot[record] = slot;
    in_packet[slot] = 1'b1;
    // The result FIFO keeps its order, so work from before a compute reset never follows newer work
    if (entry_epoch(slot) < newest_epoch)
      error($sformatf("tag %h from before compute reset %0d arrived after results of later work", got[15:0], entry_epoch(slot) + 1));
    else newest_epoch = entry_epoch(slot);
    want = entry_record(slot);
    low = int'(expected[slot][359:344]);
    high = int'(expected[slot][343:328]);
    if (got[23:16] !== want[23:16]) error($sformatf("tag %h best score: expected %0d, got %0d", got[15:0], want[23:16], got[23:16]));
    else if (got[31:24] !== want[31:24]) error($sformatf("tag %h best end column: expected %0d, got %0d", got[15:0], want[31:24], got[31:24]));
    else if (got[37:32] !== want[37:32]) error($sformatf("tag %h segment index: expected %0d, got %0d", got[15:0], want[37:32], got[37:32]));
    else if (got[38] !== want[38]) error($sformatf("tag %h within threshold: expected %0d, got %0d", got[15:0], want[38], got[38]));
    else if (got[39] !== want[39]) error($sformatf("tag %h checkpoint follows: expected %0d, got %0d", got[15:0], want[39], got[39]));
    else if (got[47:40] !== want[47:40]) error($sformatf("tag %h checkpoint column: expected %0d, got %0d", got[15:0], want[47:40], got[47:40]));
    else if (int'(got[62:48]) < low || int'(got[62:48]) > high)
      error($sformatf("tag %h dropped-packet count: expected %0d to %0d, got %0d", got[15:0], low, high, got[62:48]));
  endtask

  task automatic result_beat(input logic [255:0] data, input logic last);
    bit ended = 1'b0;
    if (packet_skip) begin
      if (last) drop_packet();
      return;
    end
    if (packet_beat == 0) begin
      packet_cycle = cycle;
      for (int record = 0; record < 4; record++) begin
        logic [63:0] got = data[64 * record +: 64];
        if (!got[63]) begin
          if (got !== 64'h0) error($sformatf("unused record %0d is not all zero: %h", record, got));
        end else if (record > 0 && !data[64 * record - 1]) begin
          error($sformatf("record %0d is valid after an unused record", record));
        end else begin
          check_record(record, got);
          if (got[39]) checkpoint_slot[packet_checkpoints++] = record;
        end
      end
      if (!data[63]) error("result beat with no valid record");
      if (last != (packet_checkpoints == 0)) begin
        error($sformatf("result beat with %0d checkpoints to follow has tlast %0d", packet_checkpoints, last));
        if (!last) packet_skip = 1'b1;
      end
      ended = last;
    end else begin
      int record = checkpoint_slot[packet_beat - 1];
      int slot = packet_slot[record];
      if (slot >= 0 && data !== entry_checkpoint(slot))
        error($sformatf("tag %h checkpoint beat: expected Pv %h Mv %h, got Pv %h Mv %h", entry_record(slot)[15:0],
                        entry_checkpoint(slot)[127:0], entry_checkpoint(slot)[255:128], data[127:0], data[255:128]));
      if (last != (packet_beat == packet_checkpoints)) begin
        error($sformatf("checkpoint beat %0d of %0d has tlast %0d", packet_beat, packet_checkpoints, last));
        if (!last) packet_skip = 1'b1;
      end
      ended = last;
    end
    packet_beat++;
    if (ended) begin
      for (int record = 0; record < 4; record++) begin
        int slot = packet_slot[record];
        if (slot >= 0) begin
          arrived[slot] = 1'b1;
          arrival_cycle[arrivals] = packet_cycle;
          arrival_bases[arrivals] = int'(expected[slot][327:320]);
          arrivals++;
          records_received++;
        end
      end
      drop_packet();
    end
  endtask

  logic seen_valid = 1'b0;
  logic seen_ready = 1'b0;
  logic seen_last = 1'b0;
  logic [255:0] seen_data = '0;
  logic seen_reset = 1'b0;

  initial begin
    drop_packet();
    res_tready = 1'b0;
    repeat (2) fabric_step();
    forever begin
      fabric_step();
      if (!fabric_rst_n) begin
        if (fabric_checks_on && seen_reset && res_tvalid !== 1'b0) error("res_tvalid high during the fabric reset");
        if (packet_beat != 0 || packet_skip) $display("fabric reset cut a packet after %0d beats", packet_beat);
        drop_packet();
        seen_valid = 1'b0;
        seen_reset = 1'b1;
      end else begin
        seen_reset = 1'b0;
        if (fabric_checks_on) begin
          if ($isunknown(res_tvalid)) error("res_tvalid is unknown");
          if (seen_valid && !seen_ready && (res_tvalid !== 1'b1 || res_tdata !== seen_data || res_tlast !== seen_last))
            error("res_tvalid fell or res_tdata/res_tlast changed before res_tready");
          if (seen_valid && seen_ready) begin
            if (trace) $display("cycle %0d result beat %h last %0d", cycle, seen_data, seen_last);
            if (fabric_released) begin
              $display("fabric reset %0d: first result beat taken at fabric cycle %0d (cycle %0d)", fabric_resets,
                       fabric_cycle, cycle);
              fabric_released = 1'b0;
            end
            result_beat(seen_data, seen_last);
            last_progress = cycle;
            last_result_cycle = cycle;
          end
        end
        seen_valid = res_tvalid;
        seen_data = res_tdata;
        seen_last = res_tlast;
      end
      res_tready = next_ready();
      seen_ready = res_tready;
    end
  end

  // Result port during the fabric reset
  // res_tvalid must fall with fabric_rst_n itself, not at the next fabric_clk edge, so it is sampled just after
  // every assertion and just before every edge, where a beat taken would belong to a packet the reset discards.
  always @(negedge fabric_rst_n) begin
    #(PORT_DELAY);
    if (res_tvalid !== 1'b0) error($sformatf("res_tvalid %b just after fabric_rst_n fell", res_tvalid));
  end

  initial begin
    #(PORT_DELAY);
    if (res_tvalid !== 1'b0) error($sformatf("res_tvalid %b at power-up with fabric_rst_n low", res_tvalid));
    #(FABRIC_PERIOD / 2.0 - 2 * PORT_DELAY);
    forever begin
      if (!fabric_rst_n && res_tvalid !== 1'b0)
        error($sformatf("res_tvalid %b at a fabric_clk edge during the fabric reset, res_tready %b", res_tvalid, res_tready));
      #(FABRIC_PERIOD);
    end
  end

  // Protocol checks in the clk domain
  // Sampled at the falling edge, where the bench's own inputs and the registered outputs are both settled.
  logic source_held = 1'b0;
  logic [256:0] source_beat = '0;
  logic reset_seen = 1'b1;
  longint release_cycle = -1;

  initial begin
    repeat (2) @(negedge clk);
    forever begin
      @(negedge clk);
      if (checks_on) begin
        if (!rst_n && job_tready !== 1'b0) error("job_tready high during the compute reset");
        if (rst_n && $isunknown(job_tready)) error("job_tready is unknown");
        if (source_held && (job_tvalid !== 1'b1 || {job_tlast, job_tdata} !== source_beat)) error("bench job source broke AXI4-Stream");
        if (rst_n && reset_seen) release_cycle = cycle;
        if (rst_n && job_tready === 1'b1 && release_cycle >= 0) begin
          if (cycle - release_cycle < READY_EDGES)
            error($sformatf("job_tready rose %0d cycles after rst_n, before the reset can have left the tiles",
                            cycle - release_cycle));
          release_cycle = -1;
        end
      end
      reset_seen = !rst_n;
      if (rst_n && job_tvalid && job_tready) link_beats++;
      if (rst_n && job_tvalid && !job_tready) link_refused++;
      source_held = job_tvalid && !job_tready && rst_n;
      source_beat = {job_tlast, job_tdata};
      if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
        error($sformatf("watchdog: run not finished after %0d cycles, %0d results outstanding", watchdog_cycles,
                        outstanding(position)));
        list_outstanding();
        $display("BENCH FAIL");
        $finish;
      end
      if (source_waiting && cycle - last_progress > STALL_LIMIT) begin
        error($sformatf("time-out: no job beat taken and no result for %0d cycles at script line %0d, %0d results outstanding",
                        STALL_LIMIT, position, outstanding(position)));
        list_outstanding();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Throughput over the steady window
  task automatic steady_window(output real per_cycle);
    int first = arrivals / 4;
    int last = (3 * arrivals) / 4;
    longint cells = 0;
    longint cycles;
    per_cycle = -1.0;
    if (arrivals < 8) begin
      error("too few results for a throughput window");
      return;
    end
    for (int index = first + 1; index <= last; index++) cells += 128 * arrival_bases[index];
    cycles = arrival_cycle[last] - arrival_cycle[first];
    if (cycles <= 0) begin
      error("empty throughput window");
      return;
    end
    per_cycle = real'(cells) / real'(cycles);
    $display("steady window: results %0d to %0d of %0d, %0d cells in %0d cycles", first, last, arrivals, cells, cycles);
  endtask

  task automatic report_throughput();
    real per_cycle;
    steady_window(per_cycle);
    if (per_cycle < 0.0) return;
    $display("FIGURE cells_per_cycle %0.1f", per_cycle);
    $display("FIGURE cells_per_tile_cycle %0.1f", per_cycle / TILES);
  endtask

  // The workload figure stays with the workload run, so a check of its own prints under the test's name.
  task automatic check_rate(input int least);
    real per_cycle;
    steady_window(per_cycle);
    if (per_cycle < 0.0) return;
    $display("FIGURE %s_cells_per_tile_cycle %0.1f", test_name, per_cycle / TILES);
    if (per_cycle / TILES < real'(least))
      error($sformatf("%0.1f cells a tile a cycle over the steady window, at least %0d expected", per_cycle / TILES, least));
  endtask

  // Arrival spread since a mark
  task automatic check_spread(input int mark, input int most);
    longint spread;
    if (arrivals - mark < 2) begin
      error("too few results for an arrival spread");
      return;
    end
    spread = arrival_cycle[arrivals - 1] - arrival_cycle[mark];
    $display("results %0d to %0d arrived over %0d cycles, %0d allowed", mark, arrivals - 1, spread, most);
    if (spread > most) error($sformatf("results arrived over %0d cycles, at most %0d expected", spread, most));
  endtask

  // Final accounting
  task automatic finish_run();
    longint start = cycle;
    int missing = 0;
    int lost [64];
    int lost_all = 0;
    ready_mode = 0;
    wait_results(watchdog_cycles);
    while (cycle - last_result_cycle < QUIET_CYCLES || cycle - start < QUIET_CYCLES) clk_step();
    for (int reset = 0; reset < 64; reset++) lost[reset] = 0;
    for (int index = 0; index < expected_count; index++)
      if (!arrived[index] && !entry_optional(index)) begin
        if (exposed[index] > 0) begin
          lost[exposed[index]]++;
          if (trace) $display("lost to fabric reset %0d: tag %h", exposed[index], entry_record(index)[15:0]);
        end
        else begin
          missing++;
          if (missing <= 5) error($sformatf("result of tag %h never arrived", entry_record(index)[15:0]));
        end
      end
    if (missing > 0) error($sformatf("%0d results missing", missing));
    for (int reset = 1; reset <= fabric_resets; reset++) begin
      lost_all += lost[reset];
      $display("fabric reset %0d: %0d results lost, %0d allowed", reset, lost[reset], allowance_of[reset]);
      if (lost[reset] > allowance_of[reset])
        error($sformatf("fabric reset %0d lost %0d results, more than the result FIFO can hold (%0d)", reset, lost[reset],
                        allowance_of[reset]));
    end
    if (res_tvalid !== 1'b0 || packet_beat != 0) error("result port still busy at the end");
    $display("%0d of %0d results arrived, %0d optional, %0d lost to fabric resets", records_received, expected_count,
             expected_count - records_received - missing - lost_all, lost_all);
    $display("job link: %0d beats taken, %0d cycles offered and refused", link_beats, link_refused);
    if (measure) report_throughput();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // fabric_rst_n falls at time zero instead of starting low, because the kit's flop model takes its asynchronous
  // set and reset on an edge only.
  initial begin
    fabric_rst_n = 1'b0;
    idle_source();
    load_cases();
    // Both resets held for at least 16 edges of their own clocks
    repeat (4) @(posedge fabric_clk);
    checks_on = 1'b1;
    fabric_checks_on = 1'b1;
    repeat (12) clk_step();
    #(0.4 * clk_period);
    rst_n = 1'b1;
    repeat (3) fabric_step();
    #(0.2 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    clk_step();
    last_progress = cycle;
    if (errors == 0) begin
      run_script();
      finish_run();
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
