// Configuration endpoint of one partition. A request whose address bits
// [15:13] equal strap_id + 1 is served here, and any other is passed to the
// outer side one cycle later. Code memory and polynomial buffer writes collect
// in holding registers, and the last part of a word (code part 3, polynomial
// high half) writes the whole word.
module config_endpoint #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         strap_id,
  input  logic               strap_outer,

  input  logic               s_cfg_req_valid,
  input  logic               s_cfg_req_write,
  input  logic [15:0]        s_cfg_req_addr,
  input  logic [31:0]        s_cfg_req_wdata,
  output logic               s_cfg_resp_valid,
  output logic               s_cfg_resp_error,
  output logic [31:0]        s_cfg_resp_rdata,

  output logic               o_cfg_req_valid,
  output logic               o_cfg_req_write,
  output logic [15:0]        o_cfg_req_addr,
  output logic [31:0]        o_cfg_req_wdata,
  input  logic               o_cfg_resp_valid,
  input  logic               o_cfg_resp_error,
  input  logic [31:0]        o_cfg_resp_rdata,

  output logic [LANES-1:0]   channel_enable,
  output logic [19:0]        threshold,
  output logic [LANES*32-1:0] carrier_phase0,
  output logic [LANES*12-1:0] code_chip0,
  output logic [LANES*32-1:0] code_fraction0,
  input  logic [15:0]        drop_count,
  input  logic [LANES-1:0]   code_underrun,
  input  logic               active_bank,

  output logic               code_request,
  output logic               code_write,
  output logic [7:0]         code_address,
  output logic [127:0]       code_wdata,
  input  logic               code_accept,
  input  logic               code_rdata_valid,
  input  logic [127:0]       code_rdata,

  output logic               poly_write,
  output logic               poly_read,
  output logic [5:0]         poly_address,
  output logic [63:0]        poly_wdata,
  input  logic               poly_rdata_valid,
  input  logic [63:0]        poly_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CODE_ISSUE,
    CODE_READ,
    POLY_ISSUE,
    POLY_READ
  } state_t;

  state_t       state;

  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_wdata;
  logic         request_own;

  logic         region_code;
  logic         region_poly;
  logic         region_register;
  logic         region_lane;
  logic [2:0]   register_index;
  logic [2:0]   lane_slot;
  logic [1:0]   lane_register;
  logic [1:0]   code_part;
  logic         poly_high;

  logic [127:0] code_holding;
  logic [63:0]  poly_holding;

  logic         reply_valid;
  logic         reply_error;
  logic [31:0]  reply_rdata;
  logic [31:0]  register_rdata;
  logic [31:0]  lane_rdata;

  // Request register, shared with the outer forward
  assign request_own = s_cfg_req_addr[15:13] == {1'b0, strap_id} + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      o_cfg_req_valid <= 1'b0;
    end else begin
      request_valid <= s_cfg_req_valid && request_own;
      o_cfg_req_valid <= s_cfg_req_valid && !request_own;
    end
  end

  always_ff @(posedge clk) begin
    if (s_cfg_req_valid) begin
      request_write <= s_cfg_req_write;
      request_address <= s_cfg_req_addr;
      request_wdata <= s_cfg_req_wdata;
    end
  end

  assign o_cfg_req_write = request_write;
  assign o_cfg_req_addr = request_address;
  assign o_cfg_req_wdata = request_wdata;

  // Address decode
  assign region_code = request_address[12] == 1'b0;
  assign region_poly = request_address[12:9] == 4'b1000;
  assign register_index = request_address[4:2];
  assign region_register = request_address[12:5] == 8'hC0 && register_index <= 3'd4;
  assign lane_slot = request_address[6:4];
  assign lane_register = request_address[3:2];
  assign region_lane = request_address[12:7] == 6'b110010 && lane_register != 2'd3
                       && {1'b0, lane_slot} < 4'(LANES);
  assign code_part = request_address[3:2];
  assign poly_high = request_address[2];

  assign code_address = request_address[11:4];
  assign code_write = request_write;
  assign code_wdata = code_holding;
  assign poly_address = request_address[8:3];
  assign poly_wdata = poly_holding;

  // Register read data
  always_comb begin
    register_rdata = '0;
    case (register_index)
      3'd0: register_rdata[LANES-1:0] = channel_enable;
      3'd1: register_rdata[19:0] = threshold;
      3'd2: register_rdata[15:0] = drop_count;
      3'd3: begin
        register_rdata[LANES-1:0] = code_underrun;
        register_rdata[8] = active_bank;
      end
      3'd4: begin
        register_rdata[1:0] = strap_id;
        register_rdata[2] = strap_outer;
        register_rdata[7:4] = 4'(LANES);
      end
      default: register_rdata = '0;
    endcase
  end

  always_comb begin
    lane_rdata = '0;
    for (int s = 0; s < LANES; s++) begin
      if (lane_slot == 3'(s)) begin
        case (lane_register)
          2'd0: lane_rdata = carrier_phase0[32*s +: 32];
          2'd1: lane_rdata = {20'd0, code_chip0[12*s +: 12]};
          default: lane_rdata = code_fraction0[32*s +: 32];
        endcase
      end
    end
  end

  // Request sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      poly_write <= 1'b0;
      poly_read <= 1'b0;
    end else begin
      poly_write <= 1'b0;
      poly_read <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid && region_code && (!request_write || code_part == 2'd3)) begin
            state <= CODE_ISSUE;
          end
          if (request_valid && region_poly && (!request_write || poly_high)) begin
            state <= POLY_ISSUE;
            poly_write <= request_write;
            poly_read <= !request_write;
          end
        end
        CODE_ISSUE: begin
          if (code_accept) begin
            state <= state_t'(request_write ? IDLE : CODE_READ);
          end
        end
        CODE_READ: begin
          if (code_rdata_valid) begin
            state <= IDLE;
          end
        end
        POLY_ISSUE: begin
          state <= state_t'(request_write || poly_rdata_valid ? IDLE : POLY_READ);
        end
        POLY_READ: begin
          if (poly_rdata_valid) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign code_request = state == CODE_ISSUE;

  // Holding registers
  // Every part is written through its own constant select. A variable base on
  // the left-hand side turns into a part-select at a negative base in a Yosys
  // netlist, which Verilator evaluates as if the base were zero.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (state == IDLE && request_valid && request_write && region_code && code_part == 2'(part)) begin
        code_holding[32*part +: 32] <= request_wdata;
      end
    end
    for (int part = 0; part < 2; part++) begin
      if (state == IDLE && request_valid && request_write && region_poly && poly_high == 1'(part)) begin
        poly_holding[32*part +: 32] <= request_wdata;
      end
    end
  end

  // Partition registers
  always_ff @(posedge clk) begin
    if (rst) begin
      channel_enable <= '0;
      threshold <= '0;
      carrier_phase0 <= '0;
      code_chip0 <= '0;
      code_fraction0 <= '0;
    end else if (state == IDLE && request_valid && request_write) begin
      if (region_register && register_index == 3'd0) begin
        channel_enable <= request_wdata[LANES-1:0];
      end
      if (region_register && register_index == 3'd1) begin
        threshold <= request_wdata[19:0];
      end
      for (int s = 0; s < LANES; s++) begin
        if (region_lane && lane_slot == 3'(s)) begin
          case (lane_register)
            2'd0: carrier_phase0[32*s +: 32] <= request_wdata;
            2'd1: code_chip0[12*s +: 12] <= request_wdata[11:0];
            default: code_fraction0[32*s +: 32] <= request_wdata;
          endcase
        end
      end
    end
  end

  // Own response
  always_comb begin
    reply_valid = 1'b0;
    reply_error = 1'b0;
    reply_rdata = '0;
    case (state)
      IDLE: begin
        if (request_valid) begin
          if (region_register) begin
            reply_valid = 1'b1;
            reply_rdata = request_write ? '0 : register_rdata;
          end else if (region_lane) begin
            reply_valid = 1'b1;
            reply_rdata = request_write ? '0 : lane_rdata;
          end else if (region_code) begin
            reply_valid = request_write && code_part != 2'd3;
          end else if (region_poly) begin
            reply_valid = request_write && !poly_high;
          end else begin
            reply_valid = 1'b1;
            reply_error = 1'b1;
          end
        end
      end
      CODE_ISSUE: begin
        reply_valid = code_accept && request_write;
      end
      CODE_READ: begin
        reply_valid = code_rdata_valid;
        reply_rdata = code_rdata[32*code_part +: 32];
      end
      POLY_ISSUE: begin
        reply_valid = request_write || poly_rdata_valid;
        reply_rdata = request_write ? '0 : poly_rdata[32*poly_high +: 32];
      end
      POLY_READ: begin
        reply_valid = poly_rdata_valid;
        reply_rdata = poly_rdata[32*poly_high +: 32];
      end
      default: begin
        reply_valid = 1'b0;
      end
    endcase
  end

  // Response register, shared with the outer partition's responses. Only
  // one request is open at a time, so the two sources never meet.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_cfg_resp_valid <= 1'b0;
    end else begin
      s_cfg_resp_valid <= reply_valid || o_cfg_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_valid) begin
      s_cfg_resp_error <= reply_error;
      s_cfg_resp_rdata <= reply_rdata;
    end else begin
      s_cfg_resp_error <= o_cfg_resp_error;
      s_cfg_resp_rdata <= o_cfg_resp_rdata;
    end
  end

endmodule
