// Harnesses that compare a slice block with and without one reset, under the reset the engine top
// gives the slice: once rst_n falls it stays low for at least two edges, and ds_valid and rg_valid
// are low in every cycle in which the delayed reset of the gated registers is low.

// ACK_DROP of port 7 with the acknowledge-drop event of that port registered with and without reset
module proof_ack_drop_reset
  import mre_pkg::*;
#(
  parameter bit CONTRACT = 1
) (
  input  logic                         clk,
  input  logic                         reset_request,
  input  logic                         ack_transfer,
  input  logic                         outside_window,
  input  logic                         rg_valid,
  input  logic                         rg_write,
  input  logic [SLICE_ADDR_W-1:0]      rg_addr,
  input  logic [REG_DATA_W-1:0]        rg_wdata,
  input  logic [PORTS-1:0][SEQ_W-1:0]  wr_ptr,
  input  logic [PORTS-1:0][SEQ_W-1:0]  ack_ptr,
  input  logic [PORTS-1:0][SEQ_W-1:0]  send_ptr,
  input  logic [PORTS-1:0][SEQ_W-1:0]  high_ptr,
  input  logic [PORTS-2:0]             event_ack_drop,
  input  logic [PORTS-1:0]             event_retry,
  input  logic [PORTS-1:0]             event_corrected,
  input  logic [PORTS-1:0]             event_uncorrectable,
  input  logic [PORTS-1:0]             event_poison,
  input  logic [PORTS-1:0][SEQ_W-1:0]  poison_seq,
  input  logic [PORTS-1:0]             inject_done
);

  logic reset_last;
  logic rst_n;
  logic data_rst_n;

  always_ff @(posedge clk) begin
    reset_last <= reset_request;
    data_rst_n <= rst_n;
  end

  assign rst_n = reset_request & (reset_last | ~CONTRACT);

  // the registers of mre_port that form the event, with the reset of the event register and without
  logic ack_held;
  logic drop_kept;
  logic drop_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_held <= 1'b0;
      drop_kept <= 1'b0;
    end else begin
      ack_held <= ack_transfer;
      drop_kept <= ack_held & outside_window;
    end
  end

  always_ff @(posedge clk) begin
    drop_lost <= ack_held & outside_window;
  end

  logic                         kept_done;
  logic [REG_DATA_W-1:0]        kept_rdata;
  logic [PORTS-1:0]             kept_inject_enable;
  logic [CODE_W-1:0]            kept_inject_mask;
  logic                         lost_done;
  logic [REG_DATA_W-1:0]        lost_rdata;
  logic [PORTS-1:0]             lost_inject_enable;
  logic [CODE_W-1:0]            lost_inject_mask;

  mre_slice_regs u_kept (
    .clk(clk), .rst_n(rst_n), .data_rst_n(data_rst_n), .test_enable(1'b0),
    .rg_valid(rg_valid), .rg_write(rg_write), .rg_addr(rg_addr), .rg_wdata(rg_wdata),
    .rg_done(kept_done), .rg_rdata(kept_rdata),
    .wr_ptr(wr_ptr), .ack_ptr(ack_ptr), .send_ptr(send_ptr), .high_ptr(high_ptr),
    .event_ack_drop({drop_kept, event_ack_drop}), .event_retry(event_retry),
    .event_corrected(event_corrected), .event_uncorrectable(event_uncorrectable),
    .event_poison(event_poison), .poison_seq(poison_seq),
    .inject_enable(kept_inject_enable), .inject_mask(kept_inject_mask), .inject_done(inject_done)
  );

  mre_slice_regs u_lost (
    .clk(clk), .rst_n(rst_n), .data_rst_n(data_rst_n), .test_enable(1'b0),
    .rg_valid(rg_valid), .rg_write(rg_write), .rg_addr(rg_addr), .rg_wdata(rg_wdata),
    .rg_done(lost_done), .rg_rdata(lost_rdata),
    .wr_ptr(wr_ptr), .ack_ptr(ack_ptr), .send_ptr(send_ptr), .high_ptr(high_ptr),
    .event_ack_drop({drop_lost, event_ack_drop}), .event_retry(event_retry),
    .event_corrected(event_corrected), .event_uncorrectable(event_uncorrectable),
    .event_poison(event_poison), .poison_seq(poison_seq),
    .inject_enable(lost_inject_enable), .inject_mask(lost_inject_mask), .inject_done(inject_done)
  );

  always_comb begin
    assert (kept_done == lost_done);
    assert (kept_rdata == lost_rdata);
    assert (kept_inject_enable == lost_inject_enable);
    assert (kept_inject_mask == lost_inject_mask);
  end

endmodule

// the north blocks of the slice with the delayed reset of their gated registers and without it
module proof_north_data_reset
  import mre_pkg::*;
#(
  parameter bit CONTRACT = 1,
  parameter bit RETIRE = 1
) (
  input  logic                         clk,
  input  logic                         order_room,
  input  logic                         reset_request,
  input  logic                         ds_request,
  input  logic [DESC_W-1:0]            ds_desc,
  input  logic [PORTS-1:0]             ds_members,
  input  logic [PORTS-1:0]             port_room,
  input  logic [PORTS-1:0][SEQ_W-1:0]  ack_advance,
  input  logic                         rg_request,
  input  logic                         rg_write,
  input  logic [SLICE_ADDR_W-1:0]      rg_addr,
  input  logic [REG_DATA_W-1:0]        rg_wdata,
  input  logic [PORTS-1:0][SEQ_W-1:0]  wr_ptr,
  input  logic [PORTS-1:0][SEQ_W-1:0]  ack_ptr,
  input  logic [PORTS-1:0][SEQ_W-1:0]  send_ptr,
  input  logic [PORTS-1:0][SEQ_W-1:0]  high_ptr,
  input  logic [PORTS-1:0]             event_ack_drop,
  input  logic [PORTS-1:0]             event_retry,
  input  logic [PORTS-1:0]             event_corrected,
  input  logic [PORTS-1:0]             event_uncorrectable,
  input  logic [PORTS-1:0]             event_poison,
  input  logic [PORTS-1:0][SEQ_W-1:0]  poison_seq,
  input  logic [PORTS-1:0]             inject_done
);

  logic reset_last;
  logic rst_n;
  logic data_rst_n;
  logic ds_valid;
  logic rg_valid;

  always_ff @(posedge clk) begin
    reset_last <= reset_request;
    data_rst_n <= rst_n;
  end

  assign rst_n = reset_request & reset_last;
  assign ds_valid = ds_request & (data_rst_n | ~CONTRACT);
  assign rg_valid = rg_request & (data_rst_n | ~CONTRACT);

  logic [1:0][0:0]              copy_ds_ready;
  logic [1:0][PORTS-1:0]        copy_issue_valid;
  logic [1:0][CODE_W-1:0]       copy_issue_code;
  logic [1:0][0:0]              copy_order_push;
  logic [1:0][PORTS-1:0]        copy_order_members;
  logic [1:0][0:0]              copy_order_room;
  logic [1:0][1:0]              copy_dec_valid;
  logic [1:0][0:0]              copy_rg_done;
  logic [1:0][REG_DATA_W-1:0]   copy_rg_rdata;
  logic [1:0][PORTS-1:0]        copy_inject_enable;
  logic [1:0][CODE_W-1:0]       copy_inject_mask;

  // copy 0 as designed, copy 1 with the delayed reset stuck at 1
  for (genvar c = 0; c < 2; c++) begin : gen_copy
    logic copy_data_rst_n;

    assign copy_data_rst_n = (c == 0) ? data_rst_n : 1'b1;

    mre_slice_in u_slice_in (
      .clk(clk), .rst_n(rst_n), .data_rst_n(copy_data_rst_n), .test_enable(1'b0),
      .ds_valid(ds_valid), .ds_ready(copy_ds_ready[c]), .ds_desc(ds_desc), .ds_members(ds_members),
      .port_room(port_room), .order_room(copy_order_room[c]), .issue_valid(copy_issue_valid[c]),
      .issue_code(copy_issue_code[c]), .order_push(copy_order_push[c]), .order_members(copy_order_members[c])
    );

    // without the order FIFO its room flag is a free input
    if (RETIRE) begin : gen_retire
      mre_slice_retire u_retire (
        .clk(clk), .rst_n(rst_n), .data_rst_n(copy_data_rst_n), .test_enable(1'b0),
        .push_valid(copy_order_push[c]), .push_members(copy_order_members[c]), .order_room(copy_order_room[c]),
        .ack_advance(ack_advance), .dec_valid(copy_dec_valid[c])
      );
    end else begin : gen_free_room
      assign copy_order_room[c] = order_room;
      assign copy_dec_valid[c] = '0;
    end

    mre_slice_regs u_regs (
      .clk(clk), .rst_n(rst_n), .data_rst_n(copy_data_rst_n), .test_enable(1'b0),
      .rg_valid(rg_valid), .rg_write(rg_write), .rg_addr(rg_addr), .rg_wdata(rg_wdata),
      .rg_done(copy_rg_done[c]), .rg_rdata(copy_rg_rdata[c]),
      .wr_ptr(wr_ptr), .ack_ptr(ack_ptr), .send_ptr(send_ptr), .high_ptr(high_ptr),
      .event_ack_drop(event_ack_drop), .event_retry(event_retry), .event_corrected(event_corrected),
      .event_uncorrectable(event_uncorrectable), .event_poison(event_poison), .poison_seq(poison_seq),
      .inject_enable(copy_inject_enable[c]), .inject_mask(copy_inject_mask[c]), .inject_done(inject_done)
    );
  end

  // the ports take issue_code only with their issue_valid bit: as replay write data with the write
  // enable, and into the issue register, whose gate opens for issue_valid or its own reset
  always_comb begin
    assert (copy_ds_ready[0] == copy_ds_ready[1]);
    assert (copy_dec_valid[0] == copy_dec_valid[1]);
    assert (copy_rg_done[0] == copy_rg_done[1]);
    assert (copy_rg_rdata[0] == copy_rg_rdata[1]);
    assert (copy_issue_valid[0] == copy_issue_valid[1]);
    assert (copy_issue_valid[0] == '0 || copy_issue_code[0] == copy_issue_code[1]);
    assert (copy_inject_enable[0] == copy_inject_enable[1]);
    assert (copy_inject_mask[0] == copy_inject_mask[1]);
  end

endmodule

// clock gate cell for the proofs: enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
