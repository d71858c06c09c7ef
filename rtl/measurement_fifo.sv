// Measurement record path of one partition. Event records (EPOCH, RESIDUAL,
// RATE_LOAD) are written in the cycle of their event, and dropped if the FIFO
// is full at the start of that cycle. After each real dump a sequencer walks
// the lanes' dump registers, slot by slot as PROMPT, EARLY, LATE, and writes
// one record in a cycle without an event record while at least three entries
// are free, until the next epoch entry drops what is left. The outer
// partition's stream passes a skid station.
module measurement_fifo #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [1:0]          partition,

  input  logic                epoch_event,
  input  logic [15:0]         epoch_number,
  input  logic [31:0]         epoch_stamp,
  input  logic                residual_event,
  input  logic [2:0]          residual_lane,
  input  logic                residual_ok,
  input  logic [15:0]         residual_freq,
  input  logic [15:0]         residual_phase,
  input  logic [21:0]         residual_stamp,
  input  logic                rate_event,
  input  logic [23:0]         rate_correction,
  input  logic [31:0]         rate_stamp,

  input  logic                dump_valid,
  input  logic [15:0]         dump_epoch,
  input  logic [LANES*20-1:0] early_i,
  input  logic [LANES*20-1:0] early_q,
  input  logic [LANES*20-1:0] prompt_i,
  input  logic [LANES*20-1:0] prompt_q,
  input  logic [LANES*20-1:0] late_i,
  input  logic [LANES*20-1:0] late_q,

  output logic                meas_valid,
  output logic [63:0]         meas_data,
  input  logic                meas_ready,
  output logic [15:0]         drop_count,

  input  logic                outer_valid,
  input  logic [63:0]         outer_data,
  output logic                outer_ready,
  output logic                forward_valid,
  output logic [63:0]         forward_data,
  input  logic                forward_ready
);

  localparam int DEPTH = 4;
  localparam logic [4:0] RECORDS = 5'(3 * LANES);

  localparam logic [2:0] TYPE_EPOCH = 3'd1;
  localparam logic [2:0] TYPE_PROMPT = 3'd2;
  localparam logic [2:0] TYPE_RESIDUAL = 3'd5;
  localparam logic [2:0] TYPE_RATE_LOAD = 3'd6;

  logic [63:0]      entry [DEPTH];
  logic [63:0]      entry_next [DEPTH];
  logic [63:0]      first_entry;
  logic [DEPTH-1:0] filled;
  logic             lost;

  logic [4:0]       pending;
  logic [2:0]       slot;
  logic [1:0]       kind;

  logic [63:0]      epoch_record;
  logic [63:0]      residual_record;
  logic [63:0]      rate_record;
  logic [63:0]      correlation_record;
  logic [19:0]      correlation_i;
  logic [19:0]      correlation_q;

  logic [1:0]       event_count;
  logic [63:0]      first_record;
  logic [63:0]      second_record;
  logic             stale_drop;
  logic             push_first;
  logic             push_second;
  logic [1:0]       event_drops;
  logic             pop;

  // Record formats, lost flag clear
  assign epoch_record = {TYPE_EPOCH, 1'b0, partition, epoch_number, 10'd0, epoch_stamp};
  assign residual_record = {TYPE_RESIDUAL, 1'b0, partition, residual_lane, residual_ok,
                            residual_freq, residual_phase, residual_stamp};
  assign rate_record = {TYPE_RATE_LOAD, 1'b0, partition, rate_correction, 2'd0, rate_stamp};

  always_comb begin
    correlation_i = '0;
    correlation_q = '0;
    for (int s = 0; s < LANES; s++) begin
      if (slot == 3'(s)) begin
        case (kind)
          2'd0: begin
            correlation_i = prompt_i[20*s +: 20];
            correlation_q = prompt_q[20*s +: 20];
          end
          2'd1: begin
            correlation_i = early_i[20*s +: 20];
            correlation_q = early_q[20*s +: 20];
          end
          default: begin
            correlation_i = late_i[20*s +: 20];
            correlation_q = late_q[20*s +: 20];
          end
        endcase
      end
    end
  end

  assign correlation_record = {TYPE_PROMPT + {1'b0, kind}, 1'b0, partition, slot,
                               dump_epoch[14:0], correlation_i, correlation_q};

  // Event priority: EPOCH, RESIDUAL, RATE_LOAD
  assign event_count = 2'({1'b0, epoch_event} + {1'b0, residual_event} + {1'b0, rate_event});

  always_comb begin
    first_record = correlation_record;
    second_record = rate_record;
    if (epoch_event) begin
      first_record = epoch_record;
      second_record = residual_event ? residual_record : rate_record;
    end else if (residual_event) begin
      first_record = residual_record;
    end else if (rate_event) begin
      first_record = rate_record;
    end
  end

  // Decisions use the occupancy at the start of the cycle, so meas_ready
  // only steers the shift and never the choice to write or drop. Correlation
  // records enter only while three entries are free, so that the two event
  // records that can arrive in one cycle find room while the receiver keeps
  // taking records, even though the merge takes one record in four cycles.
  assign stale_drop = epoch_event && pending != '0;
  assign push_first = event_count != 2'd0 ? !filled[DEPTH-1] : pending != '0 && !filled[DEPTH-3];
  assign push_second = !filled[DEPTH-2] && event_count >= 2'd2;
  assign event_drops = event_count - {1'b0, push_first && event_count != 2'd0}
                       - {1'b0, push_second};
  assign pop = filled[0] && meas_ready;

  // FIFO, entry 0 drives the port. Both the shifted and the held layout
  // are worked out, and pop picks one, to keep meas_ready late in the cone.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic first_held;
      logic second_held;
      logic first_shifted;
      logic second_shifted;
      logic [63:0] shifted;
      logic [63:0] held_next;
      logic [63:0] shifted_next;

      first_held = !filled[i] && (i == 0 || filled[i-1]);
      second_held = i > 0 && !filled[i] && !filled[i-1] && (i == 1 || filled[i-2]);
      first_shifted = filled[i] && (i == DEPTH - 1 || !filled[i+1]);
      second_shifted = i > 0 && !filled[i] && (i == 1 || filled[i-1]);
      shifted = i == DEPTH - 1 ? entry[i] : entry[i+1];

      held_next = entry[i];
      if (push_first && first_held) begin
        held_next = first_entry;
      end else if (push_second && second_held) begin
        held_next = second_record;
      end
      shifted_next = shifted;
      if (push_first && first_shifted) begin
        shifted_next = first_entry;
      end else if (push_second && second_shifted) begin
        shifted_next = second_record;
      end
      entry_next[i] = pop ? shifted_next : held_next;
    end
  end

  assign first_entry = first_record | {3'd0, lost || stale_drop, 60'd0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      case ({pop, push_first, push_second})
        3'b010: filled <= {filled[DEPTH-2:0], 1'b1};
        3'b011: filled <= {filled[DEPTH-3:0], 2'b11};
        3'b100: filled <= {1'b0, filled[DEPTH-1:1]};
        3'b111: filled <= {filled[DEPTH-2:0], 1'b1};
        default: filled <= filled;
      endcase
    end
  end

  assign meas_valid = filled[0];
  assign meas_data = entry[0];

  // Lost flag and drop count. Stale correlation records go first in their
  // cycle, so the EPOCH record written with them carries the flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= 1'b0;
      drop_count <= '0;
    end else begin
      if (event_drops != 2'd0) begin
        lost <= 1'b1;
      end else if (push_first) begin
        lost <= 1'b0;
      end else if (stale_drop) begin
        lost <= 1'b1;
      end
      drop_count <= drop_count + (stale_drop ? 16'(pending) : 16'd0) + 16'(event_drops);
    end
  end

  // Correlation sequencer, reading one cycle after the dump pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      slot <= '0;
      kind <= '0;
    end else if (dump_valid) begin
      pending <= RECORDS;
      slot <= '0;
      kind <= '0;
    end else if (epoch_event) begin
      pending <= '0;
    end else if (push_first && event_count == 2'd0) begin
      pending <= pending - 5'd1;
      if (kind == 2'd2) begin
        kind <= 2'd0;
        slot <= slot + 3'd1;
      end else begin
        kind <= kind + 2'd1;
      end
    end
  end

  // Outer partition's records
  skid_station #(
    .WIDTH (64)
  ) u_outer_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (outer_valid),
    .in_data   (outer_data),
    .in_ready  (outer_ready),
    .out_valid (forward_valid),
    .out_data  (forward_data),
    .out_ready (forward_ready)
  );

  event_spacing : assert property (@(posedge clk) disable iff (rst)
    !(epoch_event && residual_event));

endmodule
