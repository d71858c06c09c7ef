// Two-entry skid station for a valid/ready record stream
module skid_station #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_full;
  logic             take;
  logic             advance;

  // in_ready is a register, low while the skid entry is full and in reset,
  // so a record offered while the output stalls always has a place. The
  // separate full flag keeps a reset from leaving a stale skid entry to send.
  assign take = in_valid && in_ready;
  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_full <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_full || take;
        skid_full <= 1'b0;
      end else if (take) begin
        skid_full <= 1'b1;
      end
      in_ready <= advance || (!take && !skid_full);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_full ? skid_data : in_data;
    end
    if (!advance && take) begin
      skid_data <= in_data;
    end
  end

  closed_in_reset : assert property (@(posedge clk) !(rst && $past(rst) && in_ready));

endmodule
