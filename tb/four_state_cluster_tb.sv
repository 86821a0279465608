// Four-state reset check of the edv_cluster netlist's control outputs
`timescale 1ns/10ps

module four_state_cluster_tb;

  localparam real PERIOD = 10.0;
  localparam real FABRIC_PERIOD = 13.0;
  localparam int SCAN_CHAINS = 276;
  localparam int MAX_ERRORS = 20;

  int reset_cycles = 16;
  int idle_cycles = 400;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic res_tready = 1'b0;
  wire job_tready;
  wire [255:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  wire [SCAN_CHAINS-1:0] scan_out;

  // Idle job port, scan off
  edv_cluster dut (
    .clk(clk),
    .fabric_clk(fabric_clk),
    .rst_n(rst_n),
    .fabric_rst_n(fabric_rst_n),
    .job_tdata(256'd0),
    .job_tvalid(1'b0),
    .job_tlast(1'b0),
    .job_tready(job_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(res_tready),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = !clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  int errors = 0;
  int checks = 0;
  int ready_cycle = -1;
  logic unknown_at_start;
  logic compute_released = 1'b0;
  logic fabric_released = 1'b0;
  int clk_done = 0;
  int fabric_done = 0;

  task automatic check(input string name, input logic value, input string clock, input int cycle);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= MAX_ERRORS) $display("%s cycle %0d after release: %s is %b", clock, cycle, name, value);
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    // Every flop must start unknown, or the checks below prove nothing.
    #(PERIOD / 4) unknown_at_start = $isunknown({res_tvalid, res_tlast});
  end

  // Compute domain
  initial begin
    repeat (reset_cycles) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    compute_released = 1'b1;
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge clk);
      check("job_tready", job_tready, "clk", cycle);
      if (job_tready === 1'b1 && ready_cycle < 0) ready_cycle = cycle;
    end
    clk_done = 1;
  end

  // Fabric domain, sink stalled then ready
  initial begin
    repeat (reset_cycles) @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4) fabric_rst_n = 1'b1;
    fabric_released = 1'b1;
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge fabric_clk);
      check("res_tvalid", res_tvalid, "fabric_clk", cycle);
      check("res_tlast", res_tlast, "fabric_clk", cycle);
      if (cycle == idle_cycles / 2) res_tready = 1'b1;
    end
    fabric_done = 1;
  end

  initial begin
    wait (clk_done && fabric_done);
    $display("job_tready rose %0d clk cycles after release", ready_cycle);
    $display("unknown res_tdata bits at the end: %0d", $countbits(res_tdata, 1'bx, 1'bz));
    if (!unknown_at_start)
      $display("FOUR-STATE FAIL: edv_cluster, control outputs known before the first clock edge");
    else if (ready_cycle < 0)
      $display("FOUR-STATE FAIL: edv_cluster, job_tready never rose");
    else if (errors == 0 && checks == 3 * idle_cycles)
      $display("FOUR-STATE PASS: edv_cluster, %0d reset cycles, %0d samples over %0d cycles of each clock",
               reset_cycles, checks, idle_cycles);
    else
      $display("FOUR-STATE FAIL: edv_cluster, %0d unknown of %0d samples", errors, checks);
    $finish;
  end

endmodule
