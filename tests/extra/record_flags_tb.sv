// Lost-record flag on event-record drops, REPLAY_START_TIME above 2^16, and
// the partition order of merged records

// The clock and sampling delays follow +period_ns, so Verilator cannot see
// their value when it builds the bench.
/* verilator lint_off ZERODLY */

module record_flags_tb;

  // Design ports
  logic        clk = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [63:0] meas_data;
  logic        meas_valid;
  logic        meas_ready = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tracking_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_axi       (clk_axi),
    .axi_rst_n     (axi_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .meas_data     (meas_data),
    .meas_valid    (meas_valid),
    .meas_ready    (meas_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Top registers
  localparam logic [15:0] REG_CONTROL           = 16'h0004;
  localparam logic [15:0] REG_STATUS            = 16'h0008;
  localparam logic [15:0] REG_REPLAY_START_TIME = 16'h000C;
  localparam logic [15:0] REG_TIMEBASE          = 16'h0010;
  localparam logic [15:0] REG_DRIFT_CARRIER     = 16'h0018;

  // Partition register offsets
  localparam int POLYNOMIAL_BUFFER = 'h1000;
  localparam int DROP_COUNT        = 'h1808;
  localparam int STRAPS            = 'h1810;

  localparam logic [1:0] OKAY = 2'b00;

  // Record types
  localparam logic [2:0] KIND_EPOCH     = 3'd1;
  localparam logic [2:0] KIND_PROMPT    = 3'd2;
  localparam logic [2:0] KIND_EARLY     = 3'd3;
  localparam logic [2:0] KIND_LATE      = 3'd4;
  localparam logic [2:0] KIND_RESIDUAL  = 3'd5;
  localparam logic [2:0] KIND_RATE_LOAD = 3'd6;

  localparam int     WORDS_PER_EPOCH = 512;
  localparam int     SAMPLE_LATENCY  = 5;
  localparam longint TIMEBASE_ZERO   = 6;
  localparam int     HOST_LOADS      = 24;
  localparam int     AXI_TIMEOUT     = 400;
  localparam int     ERROR_LIMIT     = 12;

  // Run settings
  string test_name = "";
  int    error_count = 0;
  bit    run_finished = 1'b0;
  int    lanes = 6;

  // Clocks and cycle counts
  real     period_ns = 1.25;
  realtime half_period = 0.625ns;
  realtime quarter_period = 0.3125ns;
  longint  cycle_count = 0;
  longint  axi_edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns * 0.5ns;
    quarter_period = period_ns * 0.25ns;
    forever begin
      #(half_period);
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle_count <= cycle_count + 1;
  always @(posedge clk_axi) axi_edge_count <= axi_edge_count + 1;

  // Design assertions are switched on at the first release of the core
  // reset, because a random start state may break them before that.
  initial begin : assertion_gate
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // Verdict

  task automatic finish_run();
    if (run_finished) return;
    run_finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d error(s) in test %s", error_count, test_name);
    $finish;
  endtask

  task automatic report_error(input string message);
    if (run_finished) return;
    error_count++;
    $display("ERROR: cycle %0d: %s", cycle_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("ERROR: stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic fatal_error(input string message);
    if (run_finished) return;
    error_count++;
    $display("ERROR: cycle %0d: %s", cycle_count, message);
    finish_run();
  endtask

  initial begin : watchdog
    longint limit;
    longint idle;
    real    period;
    limit = 200_000;
    period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("idle_cycles=%d", idle)) limit += idle;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(limit * period * 1.0ns);
    fatal_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
  end

  // Reset
  //
  // Cycle n is the clk period that follows rising edge n, in which
  // cycle_count reads n. The release is driven on a falling edge, so
  // core_high_edge is the first edge that samples rst_n high, and the
  // timebase reads 0 in cycle core_high_edge + 6.

  longint core_high_edge = -1;
  longint axi_high_edge = -1;

  task automatic power_up(input int core_cycles, input int axi_cycles);
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
        core_high_edge = cycle_count + 1;
      end
      begin
        wait (axi_edge_count >= longint'(axi_cycles));
        @(negedge clk);
        axi_rst_n = 1'b1;
        axi_high_edge = axi_edge_count + 1;
      end
    join
    wait (cycle_count >= core_high_edge + 7);
    wait (axi_edge_count >= axi_high_edge + 1);
  endtask

  function automatic longint timebase_of(input longint cycle_index);
    return cycle_index - core_high_edge - TIMEBASE_ZERO;
  endfunction

  // AXI4-Lite master
  //
  // Requests are driven half a clk period before a rising edge of clk_axi
  // and the handshakes are sampled a quarter period before it.

  longint  write_accept_cycle = 0;
  longint  read_accept_cycle = 0;
  longint  read_response_cycle = 0;
  realtime last_drive_point = -1.0;

  task automatic axi_drive_point();
    if ($realtime == last_drive_point) return;
    do @(negedge clk); while (clk_axi !== 1'b0);
    last_drive_point = $realtime;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit taken = 1'b0;
    bit responded = 1'b0;
    int waited = 0;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    forever begin
      #(quarter_period);
      if (taken && s_axi_bvalid) begin
        responded = 1'b1;
        if (s_axi_bresp != OKAY) report_error($sformatf("the write of %08h to %04h answered %b", data, address, s_axi_bresp));
      end
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      if (address_done && data_done && !taken) write_accept_cycle = cycle_count;
      taken = address_done && data_done;
      axi_drive_point();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (responded) break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fatal_error($sformatf("no response to the write of %08h to %04h", data, address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit taken = 1'b0;
    int waited = 0;
    data = '0;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      #(quarter_period);
      if (taken && s_axi_rvalid) begin
        data = s_axi_rdata;
        read_response_cycle = cycle_count;
        if (s_axi_rresp != OKAY) report_error($sformatf("the read of %04h answered %b", address, s_axi_rresp));
        axi_drive_point();
        break;
      end
      if (s_axi_arvalid && s_axi_arready && !taken) begin
        taken = 1'b1;
        read_accept_cycle = cycle_count;
      end
      axi_drive_point();
      if (taken) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fatal_error($sformatf("no response to the read of %04h", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
  endtask

  function automatic logic [15:0] partition_address(input int partition, input int offset);
    return 16'((partition + 1) * 'h2000 + offset);
  endfunction

  task automatic read_lanes();
    logic [31:0] value;
    read_register(partition_address(0, STRAPS), value);
    lanes = int'(value[7:4]);
    if (lanes < 6 || lanes > 8) fatal_error($sformatf("STRAPS gives LANES = %0d, outside 6 to 8", lanes));
  endtask

  // Measurement port
  //
  // meas_ready is driven on the falling edge of clk and the record is
  // taken a quarter period later, ahead of the rising edge.

  bit          ready_level = 1'b1;
  logic [63:0] taken_records [4][$];
  longint      taken_cycles [4][$];
  logic [63:0] taken_in_order [$];

  initial begin : measurement_monitor
    forever begin
      @(negedge clk);
      meas_ready = ready_level;
      #(quarter_period);
      if (rst_n && meas_valid && meas_ready) begin
        taken_records[meas_data[59:58]].push_back(meas_data);
        taken_cycles[meas_data[59:58]].push_back(cycle_count);
        taken_in_order.push_back(meas_data);
      end
    end
  end

  // Record fields

  function automatic logic [2:0] kind_of(input logic [63:0] record);
    return record[63:61];
  endfunction

  function automatic bit is_correlation(input logic [63:0] record);
    return record[63:61] == KIND_PROMPT || record[63:61] == KIND_EARLY || record[63:61] == KIND_LATE;
  endfunction

  function automatic string describe(input logic [63:0] record);
    string flag;
    string name;
    flag = record[60] ? " lost" : "";
    name = "LATE";
    if (record[63:61] == KIND_PROMPT) name = "PROMPT";
    else if (record[63:61] == KIND_EARLY) name = "EARLY";
    case (record[63:61])
      KIND_EPOCH: return $sformatf("EPOCH %0d stamp %0d%s", record[57:42], record[31:0], flag);
      KIND_PROMPT, KIND_EARLY, KIND_LATE:
        return $sformatf("%s slot %0d epoch %0d%s", name, record[57:55], record[54:40], flag);
      KIND_RESIDUAL: return $sformatf("RESIDUAL slot %0d%s", record[57:55], flag);
      KIND_RATE_LOAD: return $sformatf("RATE_LOAD %06h stamp %0d%s", record[57:34], record[31:0], flag);
      default: return $sformatf("record %016h", record);
    endcase
  endfunction

  // Correlation record i of an epoch in write order: slot i / 3, then
  // PROMPT, EARLY and LATE
  function automatic bit correlation_matches(input logic [63:0] record, input int index, input int epoch);
    logic [2:0] kind;
    kind = 3'(KIND_PROMPT + index % 3);
    return record[63:61] == kind && int'(record[57:55]) == index / 3 && int'(record[54:40]) == epoch;
  endfunction

  // Sample stream

  logic [31:0] sample_random = 32'h3C6E_F372;
  longint      word0_cycle = -1;
  int          words_driven = 0;

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Words on consecutive cycles; the first one driven while ARMED is word 0
  task automatic drive_words(input int count);
    repeat (count) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = xorshift(sample_random);
      if (words_driven == 0) word0_cycle = cycle_count;
      words_driven++;
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic start_engine();
    logic [31:0] status;
    longint      deadline;
    write_register(REG_CONTROL, 32'h1);
    deadline = cycle_count + 1000;
    do begin
      read_register(REG_STATUS, status);
      if (cycle_count > deadline) begin
        fatal_error("the engine never armed");
        return;
      end
    end while (!status[0]);
    words_driven = 0;
    word0_cycle = -1;
  endtask

  // Zero rates in bank 0, so that no lane runs on whatever the polynomial
  // buffer holds after power-up
  task automatic clear_polynomials();
    for (int p = 0; p < 4; p++)
      for (int word = 0; word < 4 * lanes; word++) begin
        write_register(partition_address(p, POLYNOMIAL_BUFFER + 8 * word), 32'h0);
        write_register(partition_address(p, POLYNOMIAL_BUFFER + 8 * word + 4), 32'h0);
      end
  endtask

  // Lost flag after dropped RATE_LOAD records
  //
  // The stream stops early in epoch 2, so the correlation records of epoch 1
  // can wait in the dump registers without going stale. meas_ready falls
  // before epoch 2 begins and stays low until the host corrections have
  // overrun every partition's FIFO. While meas_ready is low nothing leaves
  // a partition, so the RATE_LOAD records that get in are the first ones
  // written and the dropped ones are the rest. The record after the last one
  // that got in is the first record accepted after the drop.

  logic [23:0] host_values [HOST_LOADS + 1];
  longint      host_cycles [HOST_LOADS + 1];

  // A host load reaches the rate registers 8 cycles after the write's handshake
  task automatic check_load_stamp(input int partition, input logic [63:0] record, input int index);
    logic [31:0] expected;
    expected = 32'(timebase_of(host_cycles[index] + 8));
    if (record[31:0] != expected)
      report_error($sformatf("partition %0d: %s, expected stamp %0d from the handshake in cycle %0d",
                             partition, describe(record), expected, host_cycles[index]));
  endtask

  task automatic test_lost_flag();
    logic [31:0] drops_before [4];
    logic [31:0] drops_held [4];
    logic [31:0] drops_after;
    int          held_from [4];
    int          loads_in;
    int          final_loads;
    int          correlations;
    int          last_load;
    int          flag_position;
    int          position;
    logic [63:0] record;

    power_up(20, 20);
    read_lanes();
    clear_polynomials();
    for (int i = 0; i <= HOST_LOADS; i++) host_values[i] = 24'h3A_0000 + 24'(i) * 24'h01_0101;

    // Epochs 0 and 1 with the receiver ready
    ready_level = 1'b1;
    start_engine();
    fork
      drive_words(2 * WORDS_PER_EPOCH + 16);
    join_none
    wait (words_driven >= 2 * WORDS_PER_EPOCH - 64);
    ready_level = 1'b0;
    @(negedge clk);
    #(quarter_period);
    for (int p = 0; p < 4; p++) held_from[p] = taken_records[p].size();
    wait (words_driven >= 2 * WORDS_PER_EPOCH + 16);
    repeat (200) @(negedge clk);

    // Host corrections into full FIFOs
    for (int p = 0; p < 4; p++) read_register(partition_address(p, DROP_COUNT), drops_before[p]);
    for (int i = 0; i < HOST_LOADS; i++) begin
      write_register(REG_DRIFT_CARRIER, {8'h0, host_values[i]});
      host_cycles[i] = write_accept_cycle;
    end
    repeat (40) @(negedge clk);
    for (int p = 0; p < 4; p++) read_register(partition_address(p, DROP_COUNT), drops_held[p]);

    // Release, then one more correction with the receiver ready
    ready_level = 1'b1;
    repeat (400) @(negedge clk);
    write_register(REG_DRIFT_CARRIER, {8'h0, host_values[HOST_LOADS]});
    host_cycles[HOST_LOADS] = write_accept_cycle;
    repeat (200) @(negedge clk);

    for (int p = 0; p < 4; p++) begin
      $display("NOTE: partition %0d took %0d records before meas_ready fell and %0d after, DROP_COUNT %0d then %0d",
               p, held_from[p], taken_records[p].size() - held_from[p], drops_before[p], drops_held[p]);

      // Epochs 0 and 1 in full and unflagged
      if (held_from[p] != 2 + 3 * lanes) begin
        report_error($sformatf("partition %0d gave %0d records before meas_ready fell, expected %0d",
                               p, held_from[p], 2 + 3 * lanes));
      end else begin
        for (int i = 0; i < held_from[p]; i++) begin
          record = taken_records[p][i];
          if (i < 2 ? (kind_of(record) != KIND_EPOCH || int'(record[57:42]) != i) : !correlation_matches(record, i - 2, 0))
            report_error($sformatf("partition %0d record %0d is %s, out of order", p, i, describe(record)));
          if (record[60]) report_error($sformatf("partition %0d flagged %s with no record dropped", p, describe(record)));
        end
      end
      if (drops_before[p] != 0)
        report_error($sformatf("DROP_COUNT of partition %0d reads %0d before the host corrections, expected 0", p, drops_before[p]));

      // Epoch 2 onwards: EPOCH 2 first, then epoch 1's correlation records in
      // order, a leading run of the held corrections and the last one
      loads_in = 0;
      final_loads = 0;
      correlations = 0;
      last_load = -1;
      for (int i = held_from[p]; i < taken_records[p].size(); i++) begin
        record = taken_records[p][i];
        if (i == held_from[p]) begin
          if (kind_of(record) != KIND_EPOCH || record[57:42] != 16'd2)
            report_error($sformatf("partition %0d gave %s first after meas_ready fell, expected EPOCH 2", p, describe(record)));
        end else if (is_correlation(record)) begin
          if (!correlation_matches(record, correlations, 1))
            report_error($sformatf("partition %0d gave %s as correlation record %0d of epoch 1", p, describe(record), correlations));
          correlations++;
        end else if (kind_of(record) == KIND_RATE_LOAD && loads_in < HOST_LOADS && record[57:34] == host_values[loads_in]) begin
          check_load_stamp(p, record, loads_in);
          loads_in++;
          last_load = i;
        end else if (kind_of(record) == KIND_RATE_LOAD && record[57:34] == host_values[HOST_LOADS]) begin
          check_load_stamp(p, record, HOST_LOADS);
          final_loads++;
        end else begin
          report_error($sformatf("partition %0d gave %s, not expected after %0d held corrections", p, describe(record), loads_in));
        end
      end
      if (correlations != 3 * lanes)
        report_error($sformatf("partition %0d gave %0d correlation records of epoch 1, expected all %0d with no stale drop",
                               p, correlations, 3 * lanes));
      if (final_loads != 1)
        report_error($sformatf("partition %0d wrote %0d RATE_LOAD records of the correction with meas_ready high, expected 1",
                               p, final_loads));
      if (loads_in == HOST_LOADS) begin
        report_error($sformatf("partition %0d kept all %0d RATE_LOAD records with meas_ready low, no FIFO overrun", p, HOST_LOADS));
        continue;
      end
      if (drops_held[p] - drops_before[p] != 32'(HOST_LOADS - loads_in))
        report_error($sformatf("DROP_COUNT of partition %0d rose by %0d, but %0d of its %0d RATE_LOAD records are missing",
                               p, drops_held[p] - drops_before[p], HOST_LOADS - loads_in, HOST_LOADS));
      read_register(partition_address(p, DROP_COUNT), drops_after);
      if (drops_after != drops_held[p])
        report_error($sformatf("DROP_COUNT of partition %0d went from %0d to %0d with meas_ready high", p, drops_held[p], drops_after));
      if (last_load < 0) begin
        report_error($sformatf("partition %0d kept none of the held RATE_LOAD records", p));
        continue;
      end

      // Bit 60 on the record after the last one in, and on no other
      flag_position = last_load + 1;
      if (flag_position >= taken_records[p].size()) begin
        report_error($sformatf("partition %0d gave no record after the drop", p));
        continue;
      end
      $display("NOTE: partition %0d kept %0d of %0d RATE_LOAD records, the first record after the drop is %s (cycle %0d)",
               p, loads_in, HOST_LOADS, describe(taken_records[p][flag_position]), taken_cycles[p][flag_position]);
      for (int i = held_from[p]; i < taken_records[p].size(); i++) begin
        record = taken_records[p][i];
        position = i - held_from[p];
        if (i == flag_position && !record[60])
          report_error($sformatf("partition %0d: %s is the first record after %0d drops, bit 60 is clear",
                                 p, describe(record), HOST_LOADS - loads_in));
        else if (i != flag_position && record[60])
          report_error($sformatf("partition %0d: %s (%0d after meas_ready fell) has bit 60 set, expected it on %s only",
                                 p, describe(record), position, describe(taken_records[p][flag_position])));
      end
    end
  endtask

  // REPLAY_START_TIME above 2^16
  //
  // The core idles long enough after the reset that the timebase has passed
  // 2^16 (or +idle_cycles=N) before START. Word 0 is driven in a known cycle,
  // so REPLAY_START_TIME follows from the cycle count, and every partition's
  // EPOCH 0 stamp must lie SAMPLE_LATENCY cycles later.

  task automatic test_start_time();
    longint      idle_cycles;
    longint      expected;
    longint      low;
    longint      high;
    logic [31:0] value;
    logic [31:0] stamp;
    logic [31:0] start_time;
    logic [31:0] difference;
    bit          found;

    idle_cycles = 70_000;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    power_up(20, 20);
    ready_level = 1'b1;

    read_register(REG_REPLAY_START_TIME, value);
    if (value != 0) report_error($sformatf("REPLAY_START_TIME reads %08h after the reset, expected 0", value));

    wait (cycle_count >= core_high_edge + TIMEBASE_ZERO + idle_cycles);
    read_register(REG_TIMEBASE, value);
    low = timebase_of(read_accept_cycle);
    high = timebase_of(read_response_cycle);
    if (longint'(value) < low || longint'(value) > high)
      report_error($sformatf("TIMEBASE reads %0d, expected %0d to %0d from the cycles since the core reset", value, low, high));

    start_engine();
    read_register(REG_REPLAY_START_TIME, value);
    if (value != 0) report_error($sformatf("REPLAY_START_TIME reads %08h while ARMED, expected 0 until word 0", value));
    drive_words(8);
    repeat (200) @(negedge clk);

    expected = timebase_of(word0_cycle);
    read_register(REG_REPLAY_START_TIME, start_time);
    $display("NOTE: word 0 in cycle %0d, REPLAY_START_TIME %08h, expected %08h", word0_cycle, start_time, 32'(expected));
    if (expected < 64'h1_0000 || expected >= 64'h1_0000_0000)
      fatal_error($sformatf("word 0 came at timebase %0d, outside the range this test is for", expected));

    difference = start_time ^ 32'(expected);
    for (int b = 31; b >= 0; b--)
      if (difference[b])
        report_error($sformatf("REPLAY_START_TIME bit %0d reads %b, expected %b", b, start_time[b], !start_time[b]));
    if (start_time[31:16] == 16'h0)
      report_error($sformatf("REPLAY_START_TIME reads %08h, the upper half is 0 at timebase %0d", start_time, expected));

    // EPOCH 0 stamps of all partitions
    for (int p = 0; p < 4; p++) begin
      found = 1'b0;
      foreach (taken_records[p][i]) begin
        if (kind_of(taken_records[p][i]) == KIND_EPOCH && taken_records[p][i][57:42] == 16'd0) begin
          stamp = taken_records[p][i][31:0];
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        report_error($sformatf("partition %0d wrote no EPOCH 0 record", p));
        continue;
      end
      if (stamp != 32'(expected + SAMPLE_LATENCY))
        report_error($sformatf("partition %0d stamps EPOCH 0 with %08h, expected %08h (word 0 plus %0d cycles)",
                               p, stamp, 32'(expected + SAMPLE_LATENCY), SAMPLE_LATENCY));
      if (stamp - start_time != SAMPLE_LATENCY)
        report_error($sformatf("partition %0d: EPOCH 0 stamp %08h minus REPLAY_START_TIME %08h is %0d, expected %0d",
                               p, stamp, start_time, int'(stamp - start_time), SAMPLE_LATENCY));
    end
  endtask

  // Round-robin order of the merged records
  //
  // meas_ready is low from 64 words before epoch 2 until every partition has
  // written EPOCH 2 and holds the correlation records of epoch 1, which cannot
  // go stale because the stream stops early in epoch 2. Each partition then
  // has 1 + 3 x lanes records waiting (19 with six lanes). The top may pick
  // the first few before the outer partitions' records, which pass one more
  // register in the inner partition, have reached it, so the first turn of
  // four is left out. The next 3 x lanes - 6 turns are checked (48 records
  // with six lanes). While the order holds, each partition gives one record a
  // turn, so by the end of the window it has given at most 4 + 3 x lanes - 6
  // and still has at least three waiting.

  task automatic test_merge_order();
    int         per_partition;
    int         window_start;
    int         window_end;
    int         first;
    int         held_from [4];
    logic [1:0] previous;
    logic [1:0] current;
    logic [3:0] partitions_seen;

    power_up(20, 20);
    read_lanes();
    clear_polynomials();
    per_partition = 1 + 3 * lanes;
    window_start = 4;
    window_end = window_start + 4 * (3 * lanes - 6);

    // Epochs 0 and 1 with the receiver ready
    ready_level = 1'b1;
    start_engine();
    fork
      drive_words(2 * WORDS_PER_EPOCH + 16);
    join_none
    wait (words_driven >= 2 * WORDS_PER_EPOCH - 64);
    ready_level = 1'b0;
    wait (words_driven >= 2 * WORDS_PER_EPOCH + 16);
    repeat (200) @(negedge clk);

    // Drain with the receiver ready
    first = taken_in_order.size();
    for (int p = 0; p < 4; p++) held_from[p] = taken_records[p].size();
    ready_level = 1'b1;
    repeat (8 * per_partition + 200) @(negedge clk);

    $display("NOTE: %0d records after meas_ready rose, checking records %0d to %0d",
             taken_in_order.size() - first, window_start, window_end - 1);
    for (int p = 0; p < 4; p++)
      if (taken_records[p].size() - held_from[p] < per_partition)
        report_error($sformatf("partition %0d gave %0d records after meas_ready rose, expected at least %0d",
                               p, taken_records[p].size() - held_from[p], per_partition));
    if (taken_in_order.size() - first < window_end) begin
      report_error($sformatf("only %0d records after meas_ready rose, the check needs %0d",
                             taken_in_order.size() - first, window_end));
      return;
    end

    // Each partition number one above the last, mod 4
    partitions_seen = '0;
    previous = '0;
    for (int i = window_start; i < window_end; i++) begin
      current = taken_in_order[first + i][59:58];
      partitions_seen[current] = 1'b1;
      if (i > window_start && current != previous + 2'd1)
        report_error($sformatf("record %0d after meas_ready rose is from partition %0d, expected %0d after partition %0d",
                               i, current, previous + 2'd1, previous));
      previous = current;
    end
    if (partitions_seen != 4'hF)
      report_error($sformatf("records %0d to %0d come from partitions %b only",
                             window_start, window_end - 1, partitions_seen));
  endtask

  // Runs, one plusargs entry each (+period_ns is added to every run):
  //   +test=lost_flag    +test=start_time [+idle_cycles=N]    +test=merge_order
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("NOTE: test %s", test_name);
    if (test_name == "lost_flag") test_lost_flag();
    else if (test_name == "start_time") test_start_time();
    else if (test_name == "merge_order") test_merge_order();
    else fatal_error($sformatf("unknown test '%s'", test_name));
    finish_run();
  end

endmodule
