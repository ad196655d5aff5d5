module mre_top
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [DESC_W-1:0] in_desc,

  output logic [BANKS-1:0] fr_valid,
  input  logic [BANKS-1:0] fr_ready,
  output logic [BANKS*HANDLE_W-1:0] fr_handle,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  output logic [ENGINE_PORTS-1:0] eg_valid,
  input  logic [ENGINE_PORTS-1:0] eg_ready,
  output logic [ENGINE_PORTS*DESC_W-1:0] eg_desc,
  output logic [ENGINE_PORTS*SEQ_W-1:0] eg_seq,
  output logic [ENGINE_PORTS-1:0] eg_poison,

  input  logic [ENGINE_PORTS-1:0] ack_valid,
  output logic [ENGINE_PORTS-1:0] ack_ready,
  input  logic [ENGINE_PORTS*SEQ_W-1:0] ack_seq,
  input  logic [ENGINE_PORTS-1:0] ack_retry,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [4*SLICES+3:0] scan_in,
  output logic [4*SLICES+3:0] scan_out
);

  localparam int SLICE_DESC_W = PORTS * DESC_W;
  localparam int SLICE_SEQ_W = PORTS * SEQ_W;

  logic core_rst_n;
  logic register_rst_n;
  logic test_enable;
  logic [SLICES-1:0] slice_rst_n;

  logic ingress_valid;
  logic [DESC_W-1:0] ingress_desc;
  logic [BANKS-1:0][2:0] pending_sets;
  logic [BANKS-1:0] lookup_frees;
  logic [BANKS-1:0] member_frees;
  logic [BANKS-1:0] issue_frees;

  logic member_valid;
  logic [DESC_W-1:0] member_desc;
  logic [ENGINE_PORTS-1:0] member_word;

  logic [BANKS-1:0] set_valid;
  logic [6:0] set_row;
  logic [2:0] set_slot;
  logic [COUNT_W-1:0] set_count;
  logic empty_group;

  logic [SLICES-1:0] ds_valid;
  logic [SLICES-1:0] ds_ready;
  logic [SLICES-1:0][DESC_W-1:0] ds_desc;
  logic [SLICES-1:0][PORTS-1:0] ds_members;

  logic order_valid;
  logic [HANDLE_W-1:0] order_handle;
  logic order_room;
  logic [SLICES-1:0][1:0] dec_valid;

  logic [BANKS-1:0] queue_valid;
  logic [BANKS-1:0][6:0] queue_row;
  logic [BANKS-1:0][2:0] queue_slot;
  logic [BANKS-1:0][COUNT_W-1:0] queue_count;
  logic [BANKS-1:0] queue_pop;
  logic [BANKS-1:0] room;
  logic clearing;
  logic [6:0] clear_row;
  logic [BANKS-1:0] set_nonzero;
  logic [BANKS-1:0] underflow;

  logic group_request;
  logic group_write;
  logic [GROUP_W-1:0] group_index;
  logic [ENGINE_PORTS-1:0] group_data;
  logic group_done;

  logic [SLICES-1:0] rg_valid;
  logic [SLICES-1:0] rg_write;
  logic [SLICES-1:0][SLICE_ADDR_W-1:0] rg_addr;
  logic [SLICES-1:0][REG_DATA_W-1:0] rg_wdata;
  logic [SLICES-1:0] rg_done;
  logic [SLICES-1:0][REG_DATA_W-1:0] rg_rdata;

  // resets
  mre_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n_sync(core_rst_n)
  );

  mre_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_async(reg_rst_n),
    .rst_n_sync(register_rst_n)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{core_rst_n}};
  end

  assign test_enable = scan_en || test_mode;

  // the top's own chains are stitched after placement
  assign scan_out[4*SLICES+3:4*SLICES] = '0;

  // ingress and lookup
  mre_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_desc(in_desc),
    .ds_ready(ds_ready),
    .clearing(clearing),
    .clear_row(clear_row),
    .group_hold(group_request),
    .room(room),
    .order_room(order_room),
    .lookup_frees(lookup_frees),
    .member_frees(member_frees),
    .issue_frees(issue_frees),
    .pending_sets(pending_sets),
    .ingress_valid(ingress_valid),
    .ingress_desc(ingress_desc)
  );

  mre_group_table u_group_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .ingress_valid(ingress_valid),
    .ingress_desc(ingress_desc),
    .in_ready(in_ready),
    .access_request(group_request),
    .access_write(group_write),
    .access_group(group_index),
    .access_data(group_data),
    .access_done(group_done),
    .lookup_frees(lookup_frees),
    .member_frees(member_frees),
    .member_valid(member_valid),
    .member_desc(member_desc),
    .member_word(member_word)
  );

  mre_issue u_issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .member_valid(member_valid),
    .member_desc(member_desc),
    .member_word(member_word),
    .set_valid(set_valid),
    .set_row(set_row),
    .set_slot(set_slot),
    .set_count(set_count),
    .issue_frees(issue_frees),
    .empty_group(empty_group),
    .ds_valid(ds_valid),
    .ds_desc(ds_desc),
    .ds_members(ds_members),
    .order_valid(order_valid),
    .order_handle(order_handle)
  );

  // retirement in issue order and counts
  mre_top_retire u_retire (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .push_valid(order_valid),
    .push_handle(order_handle),
    .push_count(set_count),
    .push_slices(ds_valid),
    .order_room(order_room),
    .dec_valid(dec_valid),
    .queue_valid(queue_valid),
    .queue_row(queue_row),
    .queue_slot(queue_slot),
    .queue_count(queue_count),
    .queue_pop(queue_pop)
  );

  mre_count_bank #(.BANK(2'd0)) u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .set_valid(set_valid[0]),
    .set_row(set_row),
    .set_slot(set_slot),
    .set_count(set_count),
    .queue_valid(queue_valid[0]),
    .queue_row(queue_row[0]),
    .queue_slot(queue_slot[0]),
    .queue_count(queue_count[0]),
    .queue_pop(queue_pop[0]),
    .pending_sets(pending_sets[0]),
    .room(room[0]),
    .clearing(clearing),
    .clear_row(clear_row),
    .fr_valid(fr_valid[0]),
    .fr_ready(fr_ready[0]),
    .fr_handle(fr_handle[0*HANDLE_W +: HANDLE_W]),
    .set_nonzero(set_nonzero[0]),
    .underflow(underflow[0])
  );

  mre_count_bank #(.BANK(2'd1)) u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .set_valid(set_valid[1]),
    .set_row(set_row),
    .set_slot(set_slot),
    .set_count(set_count),
    .queue_valid(queue_valid[1]),
    .queue_row(queue_row[1]),
    .queue_slot(queue_slot[1]),
    .queue_count(queue_count[1]),
    .queue_pop(queue_pop[1]),
    .pending_sets(pending_sets[1]),
    .room(room[1]),
    .clearing(clearing),
    .clear_row(clear_row),
    .fr_valid(fr_valid[1]),
    .fr_ready(fr_ready[1]),
    .fr_handle(fr_handle[1*HANDLE_W +: HANDLE_W]),
    .set_nonzero(set_nonzero[1]),
    .underflow(underflow[1])
  );

  mre_count_bank #(.BANK(2'd2)) u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .set_valid(set_valid[2]),
    .set_row(set_row),
    .set_slot(set_slot),
    .set_count(set_count),
    .queue_valid(queue_valid[2]),
    .queue_row(queue_row[2]),
    .queue_slot(queue_slot[2]),
    .queue_count(queue_count[2]),
    .queue_pop(queue_pop[2]),
    .pending_sets(pending_sets[2]),
    .room(room[2]),
    .clearing(clearing),
    .clear_row(clear_row),
    .fr_valid(fr_valid[2]),
    .fr_ready(fr_ready[2]),
    .fr_handle(fr_handle[2*HANDLE_W +: HANDLE_W]),
    .set_nonzero(set_nonzero[2]),
    .underflow(underflow[2])
  );

  mre_count_bank #(.BANK(2'd3)) u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .set_valid(set_valid[3]),
    .set_row(set_row),
    .set_slot(set_slot),
    .set_count(set_count),
    .queue_valid(queue_valid[3]),
    .queue_row(queue_row[3]),
    .queue_slot(queue_slot[3]),
    .queue_count(queue_count[3]),
    .queue_pop(queue_pop[3]),
    .pending_sets(pending_sets[3]),
    .room(room[3]),
    .clearing(clearing),
    .clear_row(clear_row),
    .fr_valid(fr_valid[3]),
    .fr_ready(fr_ready[3]),
    .fr_handle(fr_handle[3*HANDLE_W +: HANDLE_W]),
    .set_nonzero(set_nonzero[3]),
    .underflow(underflow[3])
  );

  // register port
  mre_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(register_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .group_request(group_request),
    .group_write(group_write),
    .group_index(group_index),
    .group_data(group_data),
    .group_done(group_done),
    .group_word(member_word),
    .rg_valid(rg_valid),
    .rg_write(rg_write),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_done(rg_done),
    .rg_rdata(rg_rdata),
    .clearing(clearing),
    .set_nonzero(set_nonzero),
    .underflow(underflow),
    .empty_group(empty_group),
    .write_accepted(ingress_valid)
  );

  // slices, west to east
  mre_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .ds_valid(ds_valid[0]),
    .ds_ready(ds_ready[0]),
    .ds_desc(ds_desc[0]),
    .ds_members(ds_members[0]),
    .dec_valid(dec_valid[0]),
    .rg_valid(rg_valid[0]),
    .rg_write(rg_write[0]),
    .rg_addr(rg_addr[0]),
    .rg_wdata(rg_wdata[0]),
    .rg_done(rg_done[0]),
    .rg_rdata(rg_rdata[0]),
    .eg_valid(eg_valid[7:0]),
    .eg_ready(eg_ready[7:0]),
    .eg_desc(eg_desc[0*SLICE_DESC_W +: SLICE_DESC_W]),
    .eg_seq(eg_seq[0*SLICE_SEQ_W +: SLICE_SEQ_W]),
    .eg_poison(eg_poison[7:0]),
    .ack_valid(ack_valid[7:0]),
    .ack_ready(ack_ready[7:0]),
    .ack_seq(ack_seq[0*SLICE_SEQ_W +: SLICE_SEQ_W]),
    .ack_retry(ack_retry[7:0])
  );

  mre_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .ds_valid(ds_valid[1]),
    .ds_ready(ds_ready[1]),
    .ds_desc(ds_desc[1]),
    .ds_members(ds_members[1]),
    .dec_valid(dec_valid[1]),
    .rg_valid(rg_valid[1]),
    .rg_write(rg_write[1]),
    .rg_addr(rg_addr[1]),
    .rg_wdata(rg_wdata[1]),
    .rg_done(rg_done[1]),
    .rg_rdata(rg_rdata[1]),
    .eg_valid(eg_valid[15:8]),
    .eg_ready(eg_ready[15:8]),
    .eg_desc(eg_desc[1*SLICE_DESC_W +: SLICE_DESC_W]),
    .eg_seq(eg_seq[1*SLICE_SEQ_W +: SLICE_SEQ_W]),
    .eg_poison(eg_poison[15:8]),
    .ack_valid(ack_valid[15:8]),
    .ack_ready(ack_ready[15:8]),
    .ack_seq(ack_seq[1*SLICE_SEQ_W +: SLICE_SEQ_W]),
    .ack_retry(ack_retry[15:8])
  );

  mre_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .ds_valid(ds_valid[2]),
    .ds_ready(ds_ready[2]),
    .ds_desc(ds_desc[2]),
    .ds_members(ds_members[2]),
    .dec_valid(dec_valid[2]),
    .rg_valid(rg_valid[2]),
    .rg_write(rg_write[2]),
    .rg_addr(rg_addr[2]),
    .rg_wdata(rg_wdata[2]),
    .rg_done(rg_done[2]),
    .rg_rdata(rg_rdata[2]),
    .eg_valid(eg_valid[23:16]),
    .eg_ready(eg_ready[23:16]),
    .eg_desc(eg_desc[2*SLICE_DESC_W +: SLICE_DESC_W]),
    .eg_seq(eg_seq[2*SLICE_SEQ_W +: SLICE_SEQ_W]),
    .eg_poison(eg_poison[23:16]),
    .ack_valid(ack_valid[23:16]),
    .ack_ready(ack_ready[23:16]),
    .ack_seq(ack_seq[2*SLICE_SEQ_W +: SLICE_SEQ_W]),
    .ack_retry(ack_retry[23:16])
  );

  mre_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .ds_valid(ds_valid[3]),
    .ds_ready(ds_ready[3]),
    .ds_desc(ds_desc[3]),
    .ds_members(ds_members[3]),
    .dec_valid(dec_valid[3]),
    .rg_valid(rg_valid[3]),
    .rg_write(rg_write[3]),
    .rg_addr(rg_addr[3]),
    .rg_wdata(rg_wdata[3]),
    .rg_done(rg_done[3]),
    .rg_rdata(rg_rdata[3]),
    .eg_valid(eg_valid[31:24]),
    .eg_ready(eg_ready[31:24]),
    .eg_desc(eg_desc[3*SLICE_DESC_W +: SLICE_DESC_W]),
    .eg_seq(eg_seq[3*SLICE_SEQ_W +: SLICE_SEQ_W]),
    .eg_poison(eg_poison[31:24]),
    .ack_valid(ack_valid[31:24]),
    .ack_ready(ack_ready[31:24]),
    .ack_seq(ack_seq[3*SLICE_SEQ_W +: SLICE_SEQ_W]),
    .ack_retry(ack_retry[31:24])
  );

endmodule
