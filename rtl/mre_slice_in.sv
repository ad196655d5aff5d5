module mre_slice_in
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              data_rst_n,
  input  logic              test_enable,

  input  logic              ds_valid,
  output logic              ds_ready,
  input  logic [DESC_W-1:0] ds_desc,
  input  logic [PORTS-1:0]  ds_members,

  input  logic [PORTS-1:0]  port_room,
  input  logic              order_room,
  output logic [PORTS-1:0]  issue_valid,
  output logic [CODE_W-1:0] issue_code,
  output logic              order_push,
  output logic [PORTS-1:0]  order_members
);

  logic              held;
  logic [DESC_W-1:0] word;
  logic [PORTS-1:0]  members;
  logic              word_clk;

  mre_clock_gate u_gate (
    .clk        (clk),
    .enable     (ds_valid | ~data_rst_n),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!data_rst_n) begin
      word <= '0;
      members <= '0;
    end else begin
      word <= ds_desc;
      members <= ds_members;
    end
  end

  // every word is taken, since the replay buffers and the order store keep room for the words in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      ds_ready <= 1'b0;
    end else begin
      held <= ds_valid;
      ds_ready <= &port_room & order_room;
    end
  end

  assign issue_valid = members & {PORTS{held}};
  assign order_push = held;
  assign order_members = members;

  mre_secded_enc u_enc (
    .data(word),
    .code(issue_code)
  );

endmodule
