// Both copies share one memory, written by the original's port. Writes are compared, so the two
// memories of the real pair stay equal until the first difference, which the miter reports.
module table_miter
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ingress_valid,
  input  logic [DESC_W-1:0] ingress_desc,
  input  logic in_ready,
  input  logic access_request,
  input  logic access_write,
  input  logic [GROUP_W-1:0] access_group,
  input  logic [ENGINE_PORTS-1:0] access_data,
  output logic differ
);
  logic done_a, done_b, valid_a, valid_b;
  logic [BANKS-1:0] lookup_frees_a, lookup_frees_b, member_frees_a, member_frees_b;
  logic [DESC_W-1:0] desc_a, desc_b, lookup_desc_a, lookup_desc_b;
  logic [ENGINE_PORTS-1:0] word_a, word_b;
  logic enable_a, enable_b, write_a, write_b, lookup_a, lookup_b;
  logic [7:0] row_a, row_b;
  logic [127:0] wdata_a, wdata_b, rdata_a, rdata_b;
  logic [1:0] state_a, state_b;
  logic [127:0] memory [256];

  table_proof u_a (.clk, .rst_n, .ingress_valid, .ingress_desc, .in_ready, .access_request, .access_write,
    .access_group, .access_data, .access_done(done_a), .lookup_frees(lookup_frees_a), .member_frees(member_frees_a),
    .member_valid(valid_a), .member_desc(desc_a), .member_word(word_a), .probe_enable(enable_a), .probe_write(write_a),
    .probe_row(row_a), .probe_wdata(wdata_a), .probe_rdata(rdata_a), .probe_state(state_a),
    .probe_lookup_valid(lookup_a), .probe_lookup_desc(lookup_desc_a));
  table_proof u_b (.clk, .rst_n, .ingress_valid, .ingress_desc, .in_ready, .access_request, .access_write,
    .access_group, .access_data, .access_done(done_b), .lookup_frees(lookup_frees_b), .member_frees(member_frees_b),
    .member_valid(valid_b), .member_desc(desc_b), .member_word(word_b), .probe_enable(enable_b), .probe_write(write_b),
    .probe_row(row_b), .probe_wdata(wdata_b), .probe_rdata(rdata_b), .probe_state(state_b),
    .probe_lookup_valid(lookup_b), .probe_lookup_desc(lookup_desc_b));

  // the macro model: ce_in of the mutated copy is held at 1
  always_ff @(posedge clk) begin
    if (enable_a && write_a)
      memory[row_a] <= wdata_a;
    if (enable_a)
      rdata_a <= memory[row_a];
    if (1'b1)
      rdata_b <= memory[row_b] ^ 128'd1;
  end

  // member_word is used with member_valid, and by a register read in the cycle of access_done
  always_comb begin
    differ = {done_a, lookup_frees_a, member_frees_a, valid_a, state_a, lookup_a, lookup_desc_a}
          != {done_b, lookup_frees_b, member_frees_b, valid_b, state_b, lookup_b, lookup_desc_b};
    if ((valid_a || done_a) && {desc_a, word_a} != {desc_b, word_b})
      differ = 1'b1;
    if ({enable_a && write_a, row_a} != {1'b1 && write_b, row_b})
      differ = 1'b1;
    if (enable_a && write_a && wdata_a != wdata_b)
      differ = 1'b1;
    if ((lookup_a || state_a == 2'd2) && rdata_a != rdata_b)
      differ = 1'b1;
  end
endmodule
