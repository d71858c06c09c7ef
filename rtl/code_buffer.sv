// Slot A holds the code word that contains chip base and slot B the word after it. A fetched
// word always lands in B, and B moves to A when base steps into the next word or when A is
// empty and B holds the word of base, so neither slot needs an input mux. Word 31 carries only
// 124 chips, and when base lies in it the following word is spliced in at bit 124. A
// logarithmic shifter then cuts out the ten chips base to base + 9.
module code_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [11:0]  base,
  input  logic         word_step,
  input  logic         check,
  output logic [9:0]   window,
  output logic         fetch_request,
  output logic [4:0]   fetch_word,
  input  logic         fetch_grant,
  input  logic         fetch_valid,
  input  logic [127:0] fetch_data,
  output logic         underrun,
  output logic         busy
);

  logic [4:0]   current_word;
  logic [4:0]   following_word;
  logic         current_valid;
  logic         following_valid;
  logic [4:0]   following_tag;
  logic         following_next;
  logic         following_current;
  logic         promote;
  logic         move;
  logic         accept;
  logic         running;
  logic         pending;
  logic         stale;
  logic         request_next;
  logic [4:0]   wanted_word;
  logic         last_word;
  logic         following_needed;
  logic         current_clk;
  logic         following_clk;
  logic [127:0] current_data;
  logic [127:0] following_data;
  logic [127:0] following_inverted;

  assign current_word = base[11:7];
  assign following_word = current_word + 5'd1;
  assign following_next = following_valid && following_tag == following_word;
  assign following_current = following_valid && following_tag == current_word;

  // slot moves
  assign promote = ~current_valid & following_current & ~start & ~rst;
  assign move = word_step | promote;
  assign accept = fetch_valid & pending & ~stale & ~start & ~rst;

  clock_gate u_current_gate (
    .clk        (clk),
    .enable     (move),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  clock_gate u_following_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (following_clk)
  );

  // Slot B holds its word inverted. The kit's flops have an inverted output
  // only, so the hops from the fetch register to B and from B to A then need
  // no inverter.
  always_ff @(posedge current_clk)
    current_data <= following_data;

  always_ff @(posedge following_clk)
    following_inverted <= ~fetch_data;

  assign following_data = ~following_inverted;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      current_valid <= 1'b0;
      following_valid <= 1'b0;
    end else begin
      if (word_step)
        current_valid <= following_next;
      else if (promote)
        current_valid <= 1'b1;
      following_valid <= accept | following_valid & ~move;
    end
    if (accept)
      following_tag <= fetch_word;
  end

  // word fetch
  assign wanted_word = current_valid ? following_word : current_word;
  assign request_next = running & ~pending & ~fetch_grant & ~start & ~rst
                      & ~(current_valid ? following_next : following_current);

  // A fetch still outstanding at a start may carry a word the host has since rewritten, so it
  // is marked stale and dropped on arrival.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      pending <= 1'b0;
      stale <= 1'b0;
    end else begin
      running <= running | start;
      pending <= (pending | fetch_grant) & ~fetch_valid;
      stale <= (stale | start) & (pending | fetch_grant) & ~fetch_valid;
    end
    fetch_request <= request_next;
    if (request_next)
      fetch_word <= wanted_word;
  end

  // A request that rises, or a wanted word that moves, with no other event in the cycle must
  // still reach the registers, so it keeps the lane clock running.
  assign busy = (request_next != fetch_request) | request_next & (wanted_word != fetch_word) | promote;

  // underrun
  assign last_word = &current_word;
  assign following_needed = base[6:0] >= (last_word ? 7'd115 : 7'd119);

  always_ff @(posedge clk)
    if (rst || start)
      underrun <= 1'b0;
    else if (check && (!current_valid || following_needed && !following_next))
      underrun <= 1'b1;

  // replica window
  logic [136:0] span;

  assign span = last_word ? {following_data[12:0], current_data[123:0]} : {following_data[8:0], current_data};

  for (genvar step = 0; step < 8; step++) begin : g_shift
    localparam int KEEP = 10 + 2 ** (7 - step) - 1;
    logic [KEEP-1:0] bits;

    if (step == 0) begin : g_input
      assign bits = span;
    end else begin : g_stage
      localparam int DISTANCE = 2 ** (7 - step);
      assign bits = base[7-step] ? g_shift[step-1].bits[DISTANCE +: KEEP] : g_shift[step-1].bits[KEEP-1:0];
    end
  end

  assign window = g_shift[7].bits;

endmodule
