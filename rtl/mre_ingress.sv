module mre_ingress
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic in_valid,
  output logic in_ready,
  input  logic [DESC_W-1:0] in_desc,

  input  logic [SLICES-1:0] ds_ready,
  output logic clearing,
  output logic [6:0] clear_row,
  input  logic group_hold,
  input  logic [BANKS-1:0] room,
  input  logic order_room,

  input  logic [BANKS-1:0] lookup_frees,
  input  logic [BANKS-1:0] member_frees,
  input  logic [BANKS-1:0] issue_frees,
  output logic [BANKS-1:0][2:0] pending_sets,

  output logic ingress_valid,
  output logic [DESC_W-1:0] ingress_desc
);

  logic [SLICES-1:0] slice_ready;
  logic accept;
  logic desc_clock;

  // count-bank clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing <= clear_row != 7'(CLEAR_CYCLES - 1);
      clear_row <= clear_row + 7'd1;
    end
  end

  // slice space, seen one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= '0;
    end else begin
      slice_ready <= ds_ready;
    end
  end

  // in_ready sees the slices only through the capture register, which gives a
  // slice the six cycles of notice that it counts on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !clearing && &slice_ready && &room && order_room && !group_hold;
    end
  end

  // ingress register
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= accept;
    end
  end

  mre_clock_gate u_desc_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .test_enable(test_enable),
    .gated_clk(desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    ingress_desc <= in_desc;
  end

  // writes ahead of the banks that may free a handle, one accepted now included
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pending_sets[b] = 3'(ingress_valid && ingress_desc[1:0] == 2'(b))
                      + 3'(lookup_frees[b])
                      + 3'(member_frees[b])
                      + 3'(issue_frees[b])
                      + 3'(in_ready);
    end
  end

endmodule
