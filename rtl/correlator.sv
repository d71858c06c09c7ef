// Rotating a sample by its octant gives I' = 2 u + w, where u and w are the sample components
// (each +-1 or +-3) that meet the factor 2 and the factor 1, with the signs of cos and sin
// folded in. With a component written as (1 - 2 s)(1 + 2 m) and a replica chip of 1 flipping
// both signs, a word adds 2 (M - 60 + V) to a correlation, where M weighs the magnitude bits
// alike for early, prompt and late, and V sums a value of 0 to 9 per sample that depends on
// the signs. Every sum is therefore even, and bit 0 of the accumulators is not stored. The
// rotation and replica chips are resolved ahead of the input register, the sums one cycle
// later, and the accumulators take them in the cycle after that.
module correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        sample_valid,
  input  logic        sample_epoch,
  input  logic [31:0] sample_data,
  input  logic [23:0] octant,
  input  logic [31:0] position,
  input  logic [9:0]  window,
  output logic        dump_valid,
  output logic [19:0] early_i,
  output logic [19:0] early_q,
  output logic [19:0] prompt_i,
  output logic [19:0] prompt_q,
  output logic [19:0] late_i,
  output logic [19:0] late_q,
  output logic        busy
);

  typedef enum int {EARLY_I, EARLY_Q, PROMPT_I, PROMPT_Q, LATE_I, LATE_Q, ARMS} arm_e;

  // replica chips
  logic [7:0] chip_early;
  logic [7:0] chip_prompt;
  logic [7:0] chip_late;

  for (genvar j = 0; j < 8; j++) begin : g_chip
    logic [3:0] half_chips;
    logic [3:0] late_index;
    logic [9:0] reach;

    // Sample j lies below chip base + j + 2, so its late chip index is at most j + 1. Masking
    // the window bits above that lets synthesis drop the unused mux inputs.
    assign half_chips = position[4*j +: 4];
    assign late_index = 4'((5'(half_chips) + 5'd1) >> 1);
    assign reach = window & 10'((1 << (j + 3)) - 1);
    assign chip_late[j] = reach[late_index];
    assign chip_early[j] = reach[late_index + 4'd1];
    assign chip_prompt[j] = half_chips[0] ? chip_late[j] : chip_early[j];
  end

  // rotation
  logic [7:0] sign_u_i;
  logic [7:0] sign_w_i;
  logic [7:0] sign_u_q;
  logic [7:0] sign_w_q;
  logic [7:0] three_u;
  logic [7:0] three_w;

  for (genvar j = 0; j < 8; j++) begin : g_rotate
    logic       sign_i;
    logic       sign_q;
    logic       three_i;
    logic       three_q;
    logic [2:0] sector;
    logic       cos_negative;
    logic       cos_two;
    logic       sin_negative;

    assign {sign_q, three_q, sign_i, three_i} = sample_data[4*j +: 4];
    assign sector = octant[3*j +: 3];
    assign cos_negative = sector[2] ^ sector[1];
    assign cos_two = ~(sector[1] ^ sector[0]);
    assign sin_negative = sector[2];

    // I' = I cos + Q sin and Q' = Q cos - I sin, whose magnitude bits are those of I' swapped
    assign sign_u_i[j] = cos_two ? sign_i ^ cos_negative : sign_q ^ sin_negative;
    assign sign_w_i[j] = cos_two ? sign_q ^ sin_negative : sign_i ^ cos_negative;
    assign sign_u_q[j] = cos_two ? sign_q ^ cos_negative : ~sign_i ^ sin_negative;
    assign sign_w_q[j] = cos_two ? ~sign_i ^ sin_negative : sign_q ^ cos_negative;
    assign three_u[j] = cos_two ? three_i : three_q;
    assign three_w[j] = cos_two ? three_q : three_i;
  end

  // input register
  logic       word_valid;
  logic       word_first;
  logic [7:0] word_sign_u_i;
  logic [7:0] word_sign_w_i;
  logic [7:0] word_sign_u_q;
  logic [7:0] word_sign_w_q;
  logic [7:0] word_three_u;
  logic [7:0] word_three_w;
  logic [7:0] word_early;
  logic [7:0] word_prompt;
  logic [7:0] word_late;

  always_ff @(posedge clk) begin
    word_valid <= sample_valid & ~start & ~rst;
    word_first <= sample_epoch;
    word_sign_u_i <= sign_u_i;
    word_sign_w_i <= sign_w_i;
    word_sign_u_q <= sign_u_q;
    word_sign_w_q <= sign_w_q;
    word_three_u <= three_u;
    word_three_w <= three_w;
    word_early <= chip_early;
    word_prompt <= chip_prompt;
    word_late <= chip_late;
  end

  // sums over the word
  function automatic logic [6:0] magnitude_base(input logic [7:0] u_three, input logic [7:0] w_three);
    logic [6:0] total;
    // 68 stands for -60 in seven bits
    total = 7'd68;
    for (int j = 0; j < 8; j++)
      total = total + {5'd0, u_three[j], 1'b0} + {6'd0, w_three[j]};
    return total;
  endfunction

  // The sign part of a sample is 9, less 1 or 3 for a negative w and less 2 or 6 for a
  // negative u.
  function automatic logic [6:0] correlate(input logic [6:0] base, input logic [7:0] u_sign, input logic [7:0] u_three,
                                           input logic [7:0] w_sign, input logic [7:0] w_three, input logic [7:0] chip);
    logic [3:0] value;
    logic [6:0] total;
    total = base;
    for (int j = 0; j < 8; j++) begin
      value = 4'd9 - ((w_sign[j] ^ chip[j]) ? (w_three[j] ? 4'd3 : 4'd1) : 4'd0)
                   - ((u_sign[j] ^ chip[j]) ? (u_three[j] ? 4'd6 : 4'd2) : 4'd0);
      total = total + {3'd0, value};
    end
    return total;
  endfunction

  logic [6:0] base_i;
  logic [6:0] base_q;
  logic [ARMS-1:0][6:0] word_sum;

  assign base_i = magnitude_base(word_three_u, word_three_w);
  assign base_q = magnitude_base(word_three_w, word_three_u);
  assign word_sum[EARLY_I] = correlate(base_i, word_sign_u_i, word_three_u, word_sign_w_i, word_three_w, word_early);
  assign word_sum[EARLY_Q] = correlate(base_q, word_sign_u_q, word_three_w, word_sign_w_q, word_three_u, word_early);
  assign word_sum[PROMPT_I] = correlate(base_i, word_sign_u_i, word_three_u, word_sign_w_i, word_three_w, word_prompt);
  assign word_sum[PROMPT_Q] = correlate(base_q, word_sign_u_q, word_three_w, word_sign_w_q, word_three_u, word_prompt);
  assign word_sum[LATE_I] = correlate(base_i, word_sign_u_i, word_three_u, word_sign_w_i, word_three_w, word_late);
  assign word_sum[LATE_Q] = correlate(base_q, word_sign_u_q, word_three_w, word_sign_w_q, word_three_u, word_late);

  // sum register
  logic       sum_valid;
  logic       sum_first;
  logic [ARMS-1:0][6:0] sum;

  always_ff @(posedge clk) begin
    sum_valid <= word_valid & ~start & ~rst;
    sum_first <= word_first;
    sum <= word_sum;
  end

  // accumulators, in units of 2
  logic        accumulate_clk;
  logic        dump_clk;
  logic        dump_load;
  logic        restart;
  logic [ARMS-1:0][18:0] accumulator;
  logic [ARMS-1:0][18:0] dump;
  logic [ARMS-1:0][18:0] dump_inverted;

  assign restart = sum_first | start;
  assign dump_load = sum_valid & sum_first & ~start & ~rst;

  clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (sum_valid | start),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  // A start clears the accumulators through the restart path with a zero addend, so the dump
  // at word 0 of the next replay holds zeros.
  for (genvar arm = 0; arm < ARMS; arm++) begin : g_arm
    always_ff @(posedge accumulate_clk)
      accumulator[arm] <= (restart ? 19'd0 : accumulator[arm])
                        + (start ? 19'd0 : {{12{sum[arm][6]}}, sum[arm]});
  end

  // dump registers
  clock_gate u_dump_gate (
    .clk        (clk),
    .enable     (dump_load),
    .test_enable(scan_en),
    .gated_clk  (dump_clk)
  );

  // The dump registers hold the sums inverted. The kit's flops have an
  // inverted output only, so the hop from the accumulators and the dump
  // outputs then need no inverter.
  always_ff @(posedge dump_clk)
    dump_inverted <= ~accumulator;

  assign dump = ~dump_inverted;

  always_ff @(posedge clk)
    dump_valid <= dump_load;

  assign early_i = {dump[EARLY_I], 1'b0};
  assign early_q = {dump[EARLY_Q], 1'b0};
  assign prompt_i = {dump[PROMPT_I], 1'b0};
  assign prompt_q = {dump[PROMPT_Q], 1'b0};
  assign late_i = {dump[LATE_I], 1'b0};
  assign late_q = {dump[LATE_Q], 1'b0};

  assign busy = word_valid | sum_valid | dump_valid;

endmodule
