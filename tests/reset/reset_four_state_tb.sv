// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ns/1ps
module reset_four_state_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 32;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [31:0] smp_data = 'x;
  logic        smp_valid = 1'b0;
  logic [63:0] meas_data;
  logic        meas_valid;
  logic        meas_ready = 1'b1;
  logic [15:0] s_axi_awaddr = 'x;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = 'x;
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

  tracking_engine dut (.*);

  // clk_axi rises on every other rising edge of clk
  initial begin
    forever begin
      #0.625 clk = 1'b1;
      clk_axi = ~clk_axi;
      #0.625 clk = 1'b0;
    end
  end

  // Checking
  logic core_released = 1'b0;
  logic axi_released = 1'b0;
  int   errors = 0;

  // Unknown samples are counted per output
  localparam int OUTPUTS = 15;
  string names [OUTPUTS] = '{"meas_valid", "meas_data", "scan_out", "s_axi_awready", "s_axi_wready",
                             "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
                             "s_axi_rresp", "s_axi_rdata", "u_partition_0 control",
                             "u_partition_1 control", "u_partition_2 control", "u_partition_3 control"};
  int unknown_count [OUTPUTS];

  task automatic expect_known(input logic [63:0] value, input int index);
    if ($isunknown(value)) begin
      errors++;
      unknown_count[index]++;
      if (errors <= REPORT_LIMIT) begin
        $display("%0t ps: unknown after reset: %s = %b", $realtime, names[index], value);
      end
    end
  endtask

  // The partitions' control outputs are checked as well. In this simulator
  // meas_valid stays known even when the core is never reset, because the
  // merge arbiter's if statements treat an unknown valid as low.
  `define PARTITION_CONTROL(instance) \
    {dut.instance.o_smp_valid, dut.instance.o_smp_epoch, dut.instance.o_smp_start, \
     dut.instance.o_smp_swap, dut.instance.o_smp_reset, dut.instance.o_corr_valid, \
     dut.instance.s_res_valid, dut.instance.s_res_fwd_valid, dut.instance.s_meas_valid, \
     dut.instance.s_meas_fwd_valid, dut.instance.o_meas_ready, dut.instance.o_cfg_req_valid, \
     dut.instance.s_cfg_resp_valid}

  // Data outputs are checked only while their valid is high
  always @(negedge clk) begin
    if (core_released) begin
      expect_known(meas_valid, 0);
      if (meas_valid === 1'b1) begin
        expect_known(meas_data, 1);
      end
      expect_known(scan_out, 2);
      expect_known(`PARTITION_CONTROL(u_partition_0), 11);
      expect_known(`PARTITION_CONTROL(u_partition_1), 12);
      expect_known(`PARTITION_CONTROL(u_partition_2), 13);
      expect_known(`PARTITION_CONTROL(u_partition_3), 14);
    end
    if (axi_released) begin
      expect_known(s_axi_awready, 3);
      expect_known(s_axi_wready, 4);
      expect_known(s_axi_bvalid, 5);
      expect_known(s_axi_bresp, 6);
      expect_known(s_axi_arready, 7);
      expect_known(s_axi_rvalid, 8);
      expect_known(s_axi_rresp, 9);
      if (s_axi_rvalid === 1'b1) begin
        expect_known(s_axi_rdata, 10);
      end
    end
  end

  // Resets at their minimum lengths
  // A run with +no_reset leaves both resets high from the start, so the
  // check must fail. It shows that the check catches an unknown.
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (7) @(posedge clk);
    @(negedge clk);
    core_released = 1'b1;
  end

  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
    @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (2) @(posedge clk_axi);
    @(negedge clk);
    axi_released = 1'b1;
  end

  // AXI transfers
  // Each handshake completes on the clk_axi edge after the ready or valid
  // is seen high, because both are registers in the slave.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int cycles = 0;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (s_axi_awready !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    @(posedge clk_axi);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;

    while (s_axi_bvalid !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= TIMEOUT_CYCLES) begin
      errors++;
      $display("%0t ps: write to 0x%h not completed", $realtime, address);
    end else begin
      $display("%0t ps: write to 0x%h, bresp %b", $realtime, address, s_axi_bresp);
    end
    @(posedge clk_axi);
  endtask

  task automatic axi_read(input logic [15:0] address);
    int cycles = 0;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    @(posedge clk_axi);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;

    while (s_axi_rvalid !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= TIMEOUT_CYCLES) begin
      errors++;
      $display("%0t ps: read of 0x%h not completed", $realtime, address);
    end else begin
      $display("%0t ps: read of 0x%h, rresp %b, rdata 0x%h", $realtime, address, s_axi_rresp, s_axi_rdata);
    end
    @(posedge clk_axi);
  endtask

  // Idle, then one transfer to the top and one along the east chain
  initial begin
    wait (core_released && axi_released);
    repeat (64) @(negedge clk);

    axi_write(16'h0014, 32'd64);
    axi_read(16'h0000);
    axi_read(16'h9810);
    repeat (64) @(negedge clk);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("%s unknown in %0d checked cycles", names[index], unknown_count[index]);
      end
    end
    if (errors == 0) begin
      $display("RESET FOUR-STATE PASS");
    end else begin
      $display("RESET FOUR-STATE FAIL: %0d unknown samples or stalled transfers", errors);
    end
    $finish;
  end

endmodule
