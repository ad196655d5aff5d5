module issue_miter
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic member_valid,
  input  logic [DESC_W-1:0] member_desc,
  input  logic [ENGINE_PORTS-1:0] member_word,
  output logic differ
);
  logic [BANKS-1:0] set_valid_a, set_valid_b, frees_a, frees_b;
  logic [6:0] row_a, row_b;
  logic [2:0] slot_a, slot_b;
  logic [COUNT_W-1:0] count_a, count_b;
  logic empty_a, empty_b, order_valid_a, order_valid_b;
  logic [HANDLE_W-1:0] handle_a, handle_b;
  logic [SLICES-1:0] ds_valid_a, ds_valid_b;
  logic [SLICES-1:0][DESC_W-1:0] desc_a, desc_b;
  logic [SLICES-1:0][PORTS-1:0] members_a, members_b;
  logic started;

  issue_gold u_a (.clk, .rst_n, .test_enable, .member_valid, .member_desc, .member_word,
    .set_valid(set_valid_a), .set_row(row_a), .set_slot(slot_a), .set_count(count_a), .issue_frees(frees_a),
    .empty_group(empty_a), .ds_valid(ds_valid_a), .ds_desc(desc_a), .ds_members(members_a),
    .order_valid(order_valid_a), .order_handle(handle_a));
  issue_gate u_b (.clk, .rst_n, .test_enable, .member_valid, .member_desc, .member_word,
    .set_valid(set_valid_b), .set_row(row_b), .set_slot(slot_b), .set_count(count_b), .issue_frees(frees_b),
    .empty_group(empty_b), .ds_valid(ds_valid_b), .ds_desc(desc_b), .ds_members(members_b),
    .order_valid(order_valid_b), .order_handle(handle_b));

  // the slice input register takes ds_desc and ds_members only with ds_valid
  always_comb begin
    differ = {set_valid_a, frees_a, row_a, slot_a, count_a, empty_a, order_valid_a, handle_a, ds_valid_a}
          != {set_valid_b, frees_b, row_b, slot_b, count_b, empty_b, order_valid_b, handle_b, ds_valid_b};
    for (int s = 0; s < SLICES; s++)
      if (ds_valid_a[s] && {desc_a[s], members_a[s]} != {desc_b[s], members_b[s]})
        differ = 1'b1;
  end
endmodule
