// Partition alone: residual forward register at its own ports

// The clock and watchdog delays follow +period_ns, so Verilator cannot see
// their value when it builds the bench.
/* verilator lint_off ZERODLY */

module partition_ports_tb;

  // Design ports
  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        strap_outer = 1'b0;
  logic [1:0]  strap_id = 2'd1;

  logic [31:0] s_smp_data = '0;
  logic        s_smp_valid = 1'b0;
  logic        s_smp_epoch = 1'b0;
  logic        s_smp_start = 1'b0;
  logic        s_smp_swap = 1'b0;
  logic        s_smp_reset = 1'b1;
  logic [31:0] o_smp_data;
  logic        o_smp_valid;
  logic        o_smp_epoch;
  logic        o_smp_start;
  logic        o_smp_swap;
  logic        o_smp_reset;

  logic        s_corr_valid = 1'b0;
  logic [23:0] s_corr_carrier = '0;
  logic [15:0] s_corr_code = '0;
  logic        o_corr_valid;
  logic [23:0] o_corr_carrier;
  logic [15:0] o_corr_code;

  logic        s_res_valid;
  logic        s_res_ok;
  logic [2:0]  s_res_lane;
  logic [4:0]  s_res_bin;
  logic [15:0] s_res_phase;
  logic        s_res_fwd_valid;
  logic        s_res_fwd_ok;
  logic [2:0]  s_res_fwd_lane;
  logic [4:0]  s_res_fwd_bin;
  logic [15:0] s_res_fwd_phase;
  logic        o_res_valid;
  logic        o_res_ok;
  logic [2:0]  o_res_lane;
  logic [4:0]  o_res_bin;
  logic [15:0] o_res_phase;

  logic        s_meas_valid;
  logic [63:0] s_meas_data;
  logic        s_meas_ready = 1'b1;
  logic        s_meas_fwd_valid;
  logic [63:0] s_meas_fwd_data;
  logic        s_meas_fwd_ready = 1'b1;
  logic        o_meas_valid = 1'b0;
  logic [63:0] o_meas_data = '0;
  logic        o_meas_ready;

  logic        s_cfg_req_valid = 1'b0;
  logic        s_cfg_req_write = 1'b0;
  logic [15:0] s_cfg_req_addr = '0;
  logic [31:0] s_cfg_req_wdata = '0;
  logic        o_cfg_req_valid;
  logic        o_cfg_req_write;
  logic [15:0] o_cfg_req_addr;
  logic [31:0] o_cfg_req_wdata;
  logic        s_cfg_resp_valid;
  logic        s_cfg_resp_error;
  logic [31:0] s_cfg_resp_rdata;
  logic        o_cfg_resp_valid = 1'b0;
  logic        o_cfg_resp_error = 1'b0;
  logic [31:0] o_cfg_resp_rdata = '0;

  tracking_partition dut (
    .clk              (clk),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .strap_outer      (strap_outer),
    .strap_id         (strap_id),
    .s_smp_data       (s_smp_data),
    .s_smp_valid      (s_smp_valid),
    .s_smp_epoch      (s_smp_epoch),
    .s_smp_start      (s_smp_start),
    .s_smp_swap       (s_smp_swap),
    .s_smp_reset      (s_smp_reset),
    .o_smp_data       (o_smp_data),
    .o_smp_valid      (o_smp_valid),
    .o_smp_epoch      (o_smp_epoch),
    .o_smp_start      (o_smp_start),
    .o_smp_swap       (o_smp_swap),
    .o_smp_reset      (o_smp_reset),
    .s_corr_valid     (s_corr_valid),
    .s_corr_carrier   (s_corr_carrier),
    .s_corr_code      (s_corr_code),
    .o_corr_valid     (o_corr_valid),
    .o_corr_carrier   (o_corr_carrier),
    .o_corr_code      (o_corr_code),
    .s_res_valid      (s_res_valid),
    .s_res_ok         (s_res_ok),
    .s_res_lane       (s_res_lane),
    .s_res_bin        (s_res_bin),
    .s_res_phase      (s_res_phase),
    .s_res_fwd_valid  (s_res_fwd_valid),
    .s_res_fwd_ok     (s_res_fwd_ok),
    .s_res_fwd_lane   (s_res_fwd_lane),
    .s_res_fwd_bin    (s_res_fwd_bin),
    .s_res_fwd_phase  (s_res_fwd_phase),
    .o_res_valid      (o_res_valid),
    .o_res_ok         (o_res_ok),
    .o_res_lane       (o_res_lane),
    .o_res_bin        (o_res_bin),
    .o_res_phase      (o_res_phase),
    .s_meas_valid     (s_meas_valid),
    .s_meas_data      (s_meas_data),
    .s_meas_ready     (s_meas_ready),
    .s_meas_fwd_valid (s_meas_fwd_valid),
    .s_meas_fwd_data  (s_meas_fwd_data),
    .s_meas_fwd_ready (s_meas_fwd_ready),
    .o_meas_valid     (o_meas_valid),
    .o_meas_data      (o_meas_data),
    .o_meas_ready     (o_meas_ready),
    .s_cfg_req_valid  (s_cfg_req_valid),
    .s_cfg_req_write  (s_cfg_req_write),
    .s_cfg_req_addr   (s_cfg_req_addr),
    .s_cfg_req_wdata  (s_cfg_req_wdata),
    .o_cfg_req_valid  (o_cfg_req_valid),
    .o_cfg_req_write  (o_cfg_req_write),
    .o_cfg_req_addr   (o_cfg_req_addr),
    .o_cfg_req_wdata  (o_cfg_req_wdata),
    .s_cfg_resp_valid (s_cfg_resp_valid),
    .s_cfg_resp_error (s_cfg_resp_error),
    .s_cfg_resp_rdata (s_cfg_resp_rdata),
    .o_cfg_resp_valid (o_cfg_resp_valid),
    .o_cfg_resp_error (o_cfg_resp_error),
    .o_cfg_resp_rdata (o_cfg_resp_rdata)
  );

  // Residual buses, 26 bits
  typedef struct packed {
    logic        valid;
    logic        ok;
    logic [2:0]  lane;
    logic [4:0]  bin;
    logic [15:0] phase;
  } residual_t;

  residual_t outer_residual = '0;
  residual_t forwarded;

  assign {o_res_valid, o_res_ok, o_res_lane, o_res_bin, o_res_phase} = outer_residual;
  assign forwarded = {s_res_fwd_valid, s_res_fwd_ok, s_res_fwd_lane, s_res_fwd_bin, s_res_fwd_phase};

  localparam int RESET_CYCLES   = 20;
  localparam int TRAFFIC_CYCLES = 4000;
  localparam int REPORT_LIMIT   = 8;

  // Run settings
  string test_name = "";
  int    error_count = 0;
  int    mismatch_count = 0;
  bit    run_finished = 1'b0;

  // Clock and cycle count
  longint cycle_count = 0;

  function automatic real clock_period_ns();
    real period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  initial begin
    realtime half_period;
    half_period = clock_period_ns() * 0.5ns;
    forever begin
      #(half_period);
      clk = 1'b1;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle_count <= cycle_count + 1;

  // Design assertions are switched on when s_smp_reset falls, because a
  // random start state may break them before the reset reaches the lanes.
  initial begin : assertion_gate
    $assertoff;
    @(negedge s_smp_reset);
    $asserton;
  end

  // Verdict

  task automatic finish_run();
    if (run_finished) return;
    run_finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("NOTE: %0d error(s) in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_error(input string message);
    if (run_finished) return;
    error_count++;
    $display("ERROR: cycle %0d: %s", cycle_count, message);
  endtask

  initial begin : watchdog
    longint limit;
    limit = 20_000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(limit * clock_period_ns() * 1.0ns);
    report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    finish_run();
  end

  // Residual forward
  //
  // Inputs are driven and outputs compared on the falling edge of clk. The
  // outputs then show the rising edge just past, which sampled the residual
  // driven on the falling edge before it.

  function automatic string describe(input residual_t residual);
    return $sformatf("valid %b ok %b lane %0d bin %0d phase %04h",
                     residual.valid, residual.ok, residual.lane, residual.bin, residual.phase);
  endfunction

  function automatic string differing(input residual_t seen, input residual_t expected);
    string names = "";
    if (seen.valid !== expected.valid) names = {names, " valid"};
    if (seen.ok !== expected.ok) names = {names, " ok"};
    if (seen.lane !== expected.lane) names = {names, " lane"};
    if (seen.bin !== expected.bin) names = {names, " bin"};
    if (seen.phase !== expected.phase) names = {names, " phase"};
    return names;
  endfunction

  task automatic check_forward(input residual_t expected);
    if (forwarded === expected) return;
    mismatch_count++;
    if (mismatch_count <= REPORT_LIMIT)
      report_error($sformatf("s_res_fwd_* differ in%s: they hold %s, o_res_* held %s one cycle earlier",
                             differing(forwarded, expected), describe(forwarded), describe(expected)));
    else
      error_count++;
  endtask

  task automatic test_residual_forward();
    longint    release_edge;
    longint    leave_edge;
    residual_t expected;
    residual_t next;
    residual_t rose = '0;
    residual_t fell = '0;
    int        valid_cycles = 0;

    // Reset
    repeat (RESET_CYCLES) @(negedge clk);
    s_smp_reset = 1'b0;
    release_edge = cycle_count + 1;

    // An inner partition leaves reset on the third edge that samples
    // s_smp_reset low. The check starts one edge later, with the quiet
    // residual still in the forward register.
    leave_edge = release_edge + 2;
    do @(negedge clk); while (cycle_count <= leave_edge);
    expected = outer_residual;

    // Random residuals, one a cycle
    repeat (TRAFFIC_CYCLES) begin
      check_forward(expected);
      next = residual_t'($urandom);
      rose |= ~outer_residual & next;
      fell |= outer_residual & ~next;
      if (next.valid) valid_cycles++;
      outer_residual = next;
      expected = next;
      @(negedge clk);
    end
    check_forward(expected);
    outer_residual = '0;

    // Stimulus reach
    $display("NOTE: %0d cycles compared from cycle %0d, o_res_valid high in %0d, %0d mismatches",
             TRAFFIC_CYCLES + 1, leave_edge + 1, valid_cycles, mismatch_count);
    if (rose != '1 || fell != '1)
      report_error($sformatf("o_res_* bits that never rose %07h, never fell %07h", ~rose, ~fell));
  endtask

  // Runs: +test=residual_forward (+period_ns is added to every run)
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("NOTE: test %s, clk period %0.4f ns, strap_id %0d, strap_outer %b", test_name, clock_period_ns(), strap_id, strap_outer);
    if (test_name == "residual_forward") test_residual_forward();
    else report_error($sformatf("unknown test '%s'", test_name));
    finish_run();
  end

endmodule
