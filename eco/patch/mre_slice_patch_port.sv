module mre_slice_patch_port
  import mre_pkg::*;
#(
  parameter int LINK_BITS = 67,
  parameter logic [LINK_BITS-1:0] LINK_RESET = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 down,
  input  logic                 issue_valid,
  input  logic [SEQ_W-1:0]     wr_ptr,
  input  logic [SEQ_W-1:0]     ack_ptr,
  input  logic [SEQ_W-1:0]     advance_next,
  output logic [SEQ_W-1:0]     advance_next_eco,
  input  logic [LINK_BITS-1:0] link_next,
  output logic [LINK_BITS-1:0] link_next_eco,
  output logic                 event_discard
);

  // link state held at its reset values while down
  assign link_next_eco = down ? LINK_RESET : link_next;

  // held entries and arriving descriptors count as acknowledged
  logic [SEQ_W-1:0] discarded;

  assign discarded = SEQ_W'(wr_ptr - ack_ptr) + SEQ_W'(issue_valid);
  assign advance_next_eco = down ? (discarded & {SEQ_W{rst_n}}) : advance_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_discard <= 1'b0;
    end else begin
      event_discard <= down;
    end
  end

endmodule
