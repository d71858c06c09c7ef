// Carrier tracking engine: the spine logic and four tracking partitions
module tracking_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_axi,
  input  logic        axi_rst_n,

  input  logic [31:0] smp_data,
  input  logic        smp_valid,

  output logic [63:0] meas_data,
  output logic        meas_valid,
  input  logic        meas_ready,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic        reset_request;
  logic        core_reset;
  logic        axi_reset;

  // Top register interface
  logic [31:0] timebase_count;
  logic        armed;
  logic        running;
  logic        starting;
  logic        swap_pending;
  logic [31:0] replay_start_time;
  logic [31:0] sample_count;
  logic        start_command;
  logic        swap_command;
  logic [8:0]  drift_gain;
  logic        drift_write;
  logic [23:0] drift_write_carrier;
  logic [23:0] drift_carrier;

  // AXI request handshake
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_rdata;

  // Sample broadcast
  logic [31:0] west_smp_data;
  logic        west_smp_valid;
  logic        west_smp_epoch;
  logic        west_smp_start;
  logic        west_smp_swap;
  logic        west_smp_reset;
  logic [31:0] east_smp_data;
  logic        east_smp_valid;
  logic        east_smp_epoch;
  logic        east_smp_start;
  logic        east_smp_swap;
  logic        east_smp_reset;

  // Correction broadcast
  logic        correction_valid;
  logic [23:0] correction_carrier;
  logic [15:0] correction_code;

  // Residual returns
  logic             west_res_valid;
  logic             west_res_ok;
  logic [4:0]       west_res_bin;
  logic             west_res_fwd_valid;
  logic             west_res_fwd_ok;
  logic [4:0]       west_res_fwd_bin;
  logic             east_res_valid;
  logic             east_res_ok;
  logic [4:0]       east_res_bin;
  logic             east_res_fwd_valid;
  logic             east_res_fwd_ok;
  logic [4:0]       east_res_fwd_bin;
  logic [3:0]       residual_valid;
  logic [3:0]       residual_ok;
  logic [3:0][15:0] residual_freq;

  // Measurement streams, indexed by partition number
  logic [3:0]       stream_valid;
  logic [3:0][63:0] stream_data;
  logic [3:0]       stream_ready;

  // Configuration chains
  logic        west_cfg_req_valid;
  logic        east_cfg_req_valid;
  logic        cfg_req_write;
  logic [15:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic        west_cfg_resp_valid;
  logic        west_cfg_resp_error;
  logic [31:0] west_cfg_resp_rdata;
  logic        east_cfg_resp_valid;
  logic        east_cfg_resp_error;
  logic [31:0] east_cfg_resp_rdata;

  // Between inner and outer partitions
  // Scan chains enter at the outer partitions, so that each leaves an inner
  // partition at the spine, next to the top's own chain flops
  logic [3:0]  west_scan;
  logic [3:0]  east_scan;

  logic [31:0] p1_smp_data;
  logic        p1_smp_valid;
  logic        p1_smp_epoch;
  logic        p1_smp_start;
  logic        p1_smp_swap;
  logic        p1_smp_reset;
  logic        p1_corr_valid;
  logic [23:0] p1_corr_carrier;
  logic [15:0] p1_corr_code;
  logic        p0_res_valid;
  logic        p0_res_ok;
  logic [2:0]  p0_res_lane;
  logic [4:0]  p0_res_bin;
  logic [15:0] p0_res_phase;
  logic        p0_meas_valid;
  logic [63:0] p0_meas_data;
  logic        p1_meas_ready;
  logic        p1_cfg_req_valid;
  logic        p1_cfg_req_write;
  logic [15:0] p1_cfg_req_addr;
  logic [31:0] p1_cfg_req_wdata;
  logic        p0_cfg_resp_valid;
  logic        p0_cfg_resp_error;
  logic [31:0] p0_cfg_resp_rdata;

  logic [31:0] p2_smp_data;
  logic        p2_smp_valid;
  logic        p2_smp_epoch;
  logic        p2_smp_start;
  logic        p2_smp_swap;
  logic        p2_smp_reset;
  logic        p2_corr_valid;
  logic [23:0] p2_corr_carrier;
  logic [15:0] p2_corr_code;
  logic        p3_res_valid;
  logic        p3_res_ok;
  logic [2:0]  p3_res_lane;
  logic [4:0]  p3_res_bin;
  logic [15:0] p3_res_phase;
  logic        p3_meas_valid;
  logic [63:0] p3_meas_data;
  logic        p2_meas_ready;
  logic        p2_cfg_req_valid;
  logic        p2_cfg_req_write;
  logic [15:0] p2_cfg_req_addr;
  logic [31:0] p2_cfg_req_wdata;
  logic        p3_cfg_resp_valid;
  logic        p3_cfg_resp_error;
  logic [31:0] p3_cfg_resp_rdata;

  // The chains are stitched after synthesis
  assign scan_out = '0;

  // Reset synchronizers
  reset_synchronizer u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (reset_request)
  );

  reset_synchronizer u_axi_reset_sync (
    .clk        (clk_axi),
    .reset_n_in (axi_rst_n),
    .test_mode  (test_mode),
    .reset      (axi_reset)
  );

  // Timebase
  timebase u_timebase (
    .clk   (clk),
    .rst   (core_reset),
    .count (timebase_count)
  );

  // Sample input and broadcast
  sample_input u_sample_input (
    .clk               (clk),
    .reset_request     (reset_request),
    .core_reset        (core_reset),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .start_command     (start_command),
    .swap_command      (swap_command),
    .timebase          (timebase_count),
    .armed             (armed),
    .running           (running),
    .starting          (starting),
    .swap_pending      (swap_pending),
    .replay_start_time (replay_start_time),
    .sample_count      (sample_count),
    .west_smp_data     (west_smp_data),
    .west_smp_valid    (west_smp_valid),
    .west_smp_epoch    (west_smp_epoch),
    .west_smp_start    (west_smp_start),
    .west_smp_swap     (west_smp_swap),
    .west_smp_reset    (west_smp_reset),
    .east_smp_data     (east_smp_data),
    .east_smp_valid    (east_smp_valid),
    .east_smp_epoch    (east_smp_epoch),
    .east_smp_start    (east_smp_start),
    .east_smp_swap     (east_smp_swap),
    .east_smp_reset    (east_smp_reset)
  );

  // Residual returns and drift estimate
  residual_receive u_residual_receive (
    .clk                (clk),
    .rst                (core_reset),
    .west_valid         (west_res_valid),
    .west_ok            (west_res_ok),
    .west_bin           (west_res_bin),
    .west_forward_valid (west_res_fwd_valid),
    .west_forward_ok    (west_res_fwd_ok),
    .west_forward_bin   (west_res_fwd_bin),
    .east_valid         (east_res_valid),
    .east_ok            (east_res_ok),
    .east_bin           (east_res_bin),
    .east_forward_valid (east_res_fwd_valid),
    .east_forward_ok    (east_res_fwd_ok),
    .east_forward_bin   (east_res_fwd_bin),
    .residual_valid     (residual_valid),
    .residual_ok        (residual_ok),
    .residual_freq      (residual_freq)
  );

  drift_estimator u_drift_estimator (
    .clk                (clk),
    .rst                (core_reset),
    .clear              (start_command),
    .starting           (starting),
    .residual_valid     (residual_valid),
    .residual_ok        (residual_ok),
    .residual_freq      (residual_freq),
    .gain               (drift_gain),
    .host_write         (drift_write),
    .host_carrier       (drift_write_carrier),
    .drift_carrier      (drift_carrier),
    .correction_valid   (correction_valid),
    .correction_carrier (correction_carrier),
    .correction_code    (correction_code)
  );

  // Measurement merge
  measurement_merge u_measurement_merge (
    .clk          (clk),
    .rst          (core_reset),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_ready (stream_ready),
    .meas_valid   (meas_valid),
    .meas_data    (meas_data),
    .meas_ready   (meas_ready)
  );

  // Host interface
  axi_lite_slave u_axi_lite_slave (
    .clk_axi           (clk_axi),
    .rst               (axi_reset),
    .core_reset        (core_reset),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata)
  );

  register_block u_register_block (
    .clk                 (clk),
    .rst                 (core_reset),
    .axi_reset           (axi_reset),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .acknowledge_error   (acknowledge_error),
    .acknowledge_rdata   (acknowledge_rdata),
    .timebase            (timebase_count),
    .armed               (armed),
    .running             (running),
    .swap_pending        (swap_pending),
    .starting            (starting),
    .replay_start_time   (replay_start_time),
    .sample_count        (sample_count),
    .drift_carrier       (drift_carrier),
    .drift_code          (correction_code),
    .start_command       (start_command),
    .swap_command        (swap_command),
    .drift_gain          (drift_gain),
    .drift_write         (drift_write),
    .drift_write_carrier (drift_write_carrier),
    .west_cfg_req_valid  (west_cfg_req_valid),
    .east_cfg_req_valid  (east_cfg_req_valid),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .west_cfg_resp_valid (west_cfg_resp_valid),
    .west_cfg_resp_error (west_cfg_resp_error),
    .west_cfg_resp_rdata (west_cfg_resp_rdata),
    .east_cfg_resp_valid (east_cfg_resp_valid),
    .east_cfg_resp_error (east_cfg_resp_error),
    .east_cfg_resp_rdata (east_cfg_resp_rdata)
  );

  // West partitions: u_partition_1 at the spine, u_partition_0 outside it
  tracking_partition u_partition_1 (
    .clk              (clk),
    .scan_en          (scan_en),
    .scan_in          (west_scan),
    .scan_out         (),
    .strap_outer      (1'b0),
    .strap_id         (2'd1),
    .s_smp_data       (west_smp_data),
    .s_smp_valid      (west_smp_valid),
    .s_smp_epoch      (west_smp_epoch),
    .s_smp_start      (west_smp_start),
    .s_smp_swap       (west_smp_swap),
    .s_smp_reset      (west_smp_reset),
    .o_smp_data       (p1_smp_data),
    .o_smp_valid      (p1_smp_valid),
    .o_smp_epoch      (p1_smp_epoch),
    .o_smp_start      (p1_smp_start),
    .o_smp_swap       (p1_smp_swap),
    .o_smp_reset      (p1_smp_reset),
    .s_corr_valid     (correction_valid),
    .s_corr_carrier   (correction_carrier),
    .s_corr_code      (correction_code),
    .o_corr_valid     (p1_corr_valid),
    .o_corr_carrier   (p1_corr_carrier),
    .o_corr_code      (p1_corr_code),
    .s_res_valid      (west_res_valid),
    .s_res_ok         (west_res_ok),
    .s_res_lane       (),
    .s_res_bin        (west_res_bin),
    .s_res_phase      (),
    .s_res_fwd_valid  (west_res_fwd_valid),
    .s_res_fwd_ok     (west_res_fwd_ok),
    .s_res_fwd_lane   (),
    .s_res_fwd_bin    (west_res_fwd_bin),
    .s_res_fwd_phase  (),
    .o_res_valid      (p0_res_valid),
    .o_res_ok         (p0_res_ok),
    .o_res_lane       (p0_res_lane),
    .o_res_bin        (p0_res_bin),
    .o_res_phase      (p0_res_phase),
    .s_meas_valid     (stream_valid[1]),
    .s_meas_data      (stream_data[1]),
    .s_meas_ready     (stream_ready[1]),
    .s_meas_fwd_valid (stream_valid[0]),
    .s_meas_fwd_data  (stream_data[0]),
    .s_meas_fwd_ready (stream_ready[0]),
    .o_meas_valid     (p0_meas_valid),
    .o_meas_data      (p0_meas_data),
    .o_meas_ready     (p1_meas_ready),
    .s_cfg_req_valid  (west_cfg_req_valid),
    .s_cfg_req_write  (cfg_req_write),
    .s_cfg_req_addr   (cfg_req_addr),
    .s_cfg_req_wdata  (cfg_req_wdata),
    .o_cfg_req_valid  (p1_cfg_req_valid),
    .o_cfg_req_write  (p1_cfg_req_write),
    .o_cfg_req_addr   (p1_cfg_req_addr),
    .o_cfg_req_wdata  (p1_cfg_req_wdata),
    .s_cfg_resp_valid (west_cfg_resp_valid),
    .s_cfg_resp_error (west_cfg_resp_error),
    .s_cfg_resp_rdata (west_cfg_resp_rdata),
    .o_cfg_resp_valid (p0_cfg_resp_valid),
    .o_cfg_resp_error (p0_cfg_resp_error),
    .o_cfg_resp_rdata (p0_cfg_resp_rdata)
  );

  tracking_partition u_partition_0 (
    .clk              (clk),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (west_scan),
    .strap_outer      (1'b1),
    .strap_id         (2'd0),
    .s_smp_data       (p1_smp_data),
    .s_smp_valid      (p1_smp_valid),
    .s_smp_epoch      (p1_smp_epoch),
    .s_smp_start      (p1_smp_start),
    .s_smp_swap       (p1_smp_swap),
    .s_smp_reset      (p1_smp_reset),
    .o_smp_data       (),
    .o_smp_valid      (),
    .o_smp_epoch      (),
    .o_smp_start      (),
    .o_smp_swap       (),
    .o_smp_reset      (),
    .s_corr_valid     (p1_corr_valid),
    .s_corr_carrier   (p1_corr_carrier),
    .s_corr_code      (p1_corr_code),
    .o_corr_valid     (),
    .o_corr_carrier   (),
    .o_corr_code      (),
    .s_res_valid      (p0_res_valid),
    .s_res_ok         (p0_res_ok),
    .s_res_lane       (p0_res_lane),
    .s_res_bin        (p0_res_bin),
    .s_res_phase      (p0_res_phase),
    .s_res_fwd_valid  (),
    .s_res_fwd_ok     (),
    .s_res_fwd_lane   (),
    .s_res_fwd_bin    (),
    .s_res_fwd_phase  (),
    .o_res_valid      (1'b0),
    .o_res_ok         (1'b0),
    .o_res_lane       (3'd0),
    .o_res_bin        (5'd0),
    .o_res_phase      (16'd0),
    .s_meas_valid     (p0_meas_valid),
    .s_meas_data      (p0_meas_data),
    .s_meas_ready     (p1_meas_ready),
    .s_meas_fwd_valid (),
    .s_meas_fwd_data  (),
    .s_meas_fwd_ready (1'b0),
    .o_meas_valid     (1'b0),
    .o_meas_data      (64'd0),
    .o_meas_ready     (),
    .s_cfg_req_valid  (p1_cfg_req_valid),
    .s_cfg_req_write  (p1_cfg_req_write),
    .s_cfg_req_addr   (p1_cfg_req_addr),
    .s_cfg_req_wdata  (p1_cfg_req_wdata),
    .o_cfg_req_valid  (),
    .o_cfg_req_write  (),
    .o_cfg_req_addr   (),
    .o_cfg_req_wdata  (),
    .s_cfg_resp_valid (p0_cfg_resp_valid),
    .s_cfg_resp_error (p0_cfg_resp_error),
    .s_cfg_resp_rdata (p0_cfg_resp_rdata),
    .o_cfg_resp_valid (1'b0),
    .o_cfg_resp_error (1'b0),
    .o_cfg_resp_rdata (32'd0)
  );

  // East partitions: u_partition_2 at the spine, u_partition_3 outside it
  tracking_partition u_partition_2 (
    .clk              (clk),
    .scan_en          (scan_en),
    .scan_in          (east_scan),
    .scan_out         (),
    .strap_outer      (1'b0),
    .strap_id         (2'd2),
    .s_smp_data       (east_smp_data),
    .s_smp_valid      (east_smp_valid),
    .s_smp_epoch      (east_smp_epoch),
    .s_smp_start      (east_smp_start),
    .s_smp_swap       (east_smp_swap),
    .s_smp_reset      (east_smp_reset),
    .o_smp_data       (p2_smp_data),
    .o_smp_valid      (p2_smp_valid),
    .o_smp_epoch      (p2_smp_epoch),
    .o_smp_start      (p2_smp_start),
    .o_smp_swap       (p2_smp_swap),
    .o_smp_reset      (p2_smp_reset),
    .s_corr_valid     (correction_valid),
    .s_corr_carrier   (correction_carrier),
    .s_corr_code      (correction_code),
    .o_corr_valid     (p2_corr_valid),
    .o_corr_carrier   (p2_corr_carrier),
    .o_corr_code      (p2_corr_code),
    .s_res_valid      (east_res_valid),
    .s_res_ok         (east_res_ok),
    .s_res_lane       (),
    .s_res_bin        (east_res_bin),
    .s_res_phase      (),
    .s_res_fwd_valid  (east_res_fwd_valid),
    .s_res_fwd_ok     (east_res_fwd_ok),
    .s_res_fwd_lane   (),
    .s_res_fwd_bin    (east_res_fwd_bin),
    .s_res_fwd_phase  (),
    .o_res_valid      (p3_res_valid),
    .o_res_ok         (p3_res_ok),
    .o_res_lane       (p3_res_lane),
    .o_res_bin        (p3_res_bin),
    .o_res_phase      (p3_res_phase),
    .s_meas_valid     (stream_valid[2]),
    .s_meas_data      (stream_data[2]),
    .s_meas_ready     (stream_ready[2]),
    .s_meas_fwd_valid (stream_valid[3]),
    .s_meas_fwd_data  (stream_data[3]),
    .s_meas_fwd_ready (stream_ready[3]),
    .o_meas_valid     (p3_meas_valid),
    .o_meas_data      (p3_meas_data),
    .o_meas_ready     (p2_meas_ready),
    .s_cfg_req_valid  (east_cfg_req_valid),
    .s_cfg_req_write  (cfg_req_write),
    .s_cfg_req_addr   (cfg_req_addr),
    .s_cfg_req_wdata  (cfg_req_wdata),
    .o_cfg_req_valid  (p2_cfg_req_valid),
    .o_cfg_req_write  (p2_cfg_req_write),
    .o_cfg_req_addr   (p2_cfg_req_addr),
    .o_cfg_req_wdata  (p2_cfg_req_wdata),
    .s_cfg_resp_valid (east_cfg_resp_valid),
    .s_cfg_resp_error (east_cfg_resp_error),
    .s_cfg_resp_rdata (east_cfg_resp_rdata),
    .o_cfg_resp_valid (p3_cfg_resp_valid),
    .o_cfg_resp_error (p3_cfg_resp_error),
    .o_cfg_resp_rdata (p3_cfg_resp_rdata)
  );

  tracking_partition u_partition_3 (
    .clk              (clk),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (east_scan),
    .strap_outer      (1'b1),
    .strap_id         (2'd3),
    .s_smp_data       (p2_smp_data),
    .s_smp_valid      (p2_smp_valid),
    .s_smp_epoch      (p2_smp_epoch),
    .s_smp_start      (p2_smp_start),
    .s_smp_swap       (p2_smp_swap),
    .s_smp_reset      (p2_smp_reset),
    .o_smp_data       (),
    .o_smp_valid      (),
    .o_smp_epoch      (),
    .o_smp_start      (),
    .o_smp_swap       (),
    .o_smp_reset      (),
    .s_corr_valid     (p2_corr_valid),
    .s_corr_carrier   (p2_corr_carrier),
    .s_corr_code      (p2_corr_code),
    .o_corr_valid     (),
    .o_corr_carrier   (),
    .o_corr_code      (),
    .s_res_valid      (p3_res_valid),
    .s_res_ok         (p3_res_ok),
    .s_res_lane       (p3_res_lane),
    .s_res_bin        (p3_res_bin),
    .s_res_phase      (p3_res_phase),
    .s_res_fwd_valid  (),
    .s_res_fwd_ok     (),
    .s_res_fwd_lane   (),
    .s_res_fwd_bin    (),
    .s_res_fwd_phase  (),
    .o_res_valid      (1'b0),
    .o_res_ok         (1'b0),
    .o_res_lane       (3'd0),
    .o_res_bin        (5'd0),
    .o_res_phase      (16'd0),
    .s_meas_valid     (p3_meas_valid),
    .s_meas_data      (p3_meas_data),
    .s_meas_ready     (p2_meas_ready),
    .s_meas_fwd_valid (),
    .s_meas_fwd_data  (),
    .s_meas_fwd_ready (1'b0),
    .o_meas_valid     (1'b0),
    .o_meas_data      (64'd0),
    .o_meas_ready     (),
    .s_cfg_req_valid  (p2_cfg_req_valid),
    .s_cfg_req_write  (p2_cfg_req_write),
    .s_cfg_req_addr   (p2_cfg_req_addr),
    .s_cfg_req_wdata  (p2_cfg_req_wdata),
    .o_cfg_req_valid  (),
    .o_cfg_req_write  (),
    .o_cfg_req_addr   (),
    .o_cfg_req_wdata  (),
    .s_cfg_resp_valid (p3_cfg_resp_valid),
    .s_cfg_resp_error (p3_cfg_resp_error),
    .s_cfg_resp_rdata (p3_cfg_resp_rdata),
    .o_cfg_resp_valid (1'b0),
    .o_cfg_resp_error (1'b0),
    .o_cfg_resp_rdata (32'd0)
  );

endmodule
