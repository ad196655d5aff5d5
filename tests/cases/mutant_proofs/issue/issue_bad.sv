module issue_gate
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic member_valid,
  input  logic [DESC_W-1:0] member_desc,
  input  logic [ENGINE_PORTS-1:0] member_word,

  output logic [BANKS-1:0] set_valid,
  output logic [6:0] set_row,
  output logic [2:0] set_slot,
  output logic [COUNT_W-1:0] set_count,
  output logic [BANKS-1:0] issue_frees,
  output logic empty_group,

  output logic [SLICES-1:0] ds_valid,
  output logic [SLICES-1:0][DESC_W-1:0] ds_desc,
  output logic [SLICES-1:0][PORTS-1:0] ds_members,

  output logic order_valid,
  output logic [HANDLE_W-1:0] order_handle
);

  logic [COUNT_W-1:0] member_count;
  logic [SLICES-1:0] slice_hit;

  // member count
  always_comb begin
    member_count = '0;
    for (int p = 0; p < ENGINE_PORTS; p++) begin
      member_count = member_count + COUNT_W'(member_word[p]);
    end
  end

  // set to the count bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= '0;
      empty_group <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        set_valid[b] <= member_valid && member_desc[1:0] == 2'(b);
      end
      empty_group <= member_valid && member_word == '0;
    end
  end

  always_ff @(posedge clk) begin
    {set_row, set_slot} <= member_desc[HANDLE_W-1:2];
    set_count <= member_count;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_frees[b] = set_valid[b] && set_count == '0;
    end
  end

  // writes with members enter the top order, the rest are freed by their set
  assign order_valid = |ds_valid;
  assign order_handle = {set_row, set_slot, set_valid[3] || set_valid[2], set_valid[3] || set_valid[1]};

  // descriptor copies at the top end of the crossing
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic copy_clock;
    logic [DESC_W-1:0] desc_copy;
    logic [PORTS-1:0] members_copy;

    assign slice_hit[s] = member_valid && member_word[PORTS*s +: PORTS] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ds_valid[s] <= 1'b0;
      end else begin
        ds_valid[s] <= slice_hit[s];
      end
    end

    assign copy_clock = 1'b0;

    always_ff @(posedge clk) begin
      if ((s == 1 ? 1'b0 : slice_hit[s]) || !rst_n || test_enable) begin
        desc_copy <= member_desc;
        members_copy <= member_word[PORTS*s +: PORTS];
      end
    end

    assign ds_desc[s] = desc_copy;
    assign ds_members[s] = members_copy;
  end

endmodule
