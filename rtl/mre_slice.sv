module mre_slice
  import mre_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out,

  input  logic                           ds_valid,
  output logic                           ds_ready,
  input  logic [DESC_W-1:0]              ds_desc,
  input  logic [PORTS-1:0]               ds_members,

  output logic [1:0]                     dec_valid,

  input  logic                           rg_valid,
  input  logic                           rg_write,
  input  logic [SLICE_ADDR_W-1:0]        rg_addr,
  input  logic [REG_DATA_W-1:0]          rg_wdata,
  output logic                           rg_done,
  output logic [REG_DATA_W-1:0]          rg_rdata,

  output logic [PORTS-1:0]               eg_valid,
  input  logic [PORTS-1:0]               eg_ready,
  output logic [PORTS*DESC_W-1:0]        eg_desc,
  output logic [PORTS*SEQ_W-1:0]         eg_seq,
  output logic [PORTS-1:0]               eg_poison,

  input  logic [PORTS-1:0]               ack_valid,
  output logic [PORTS-1:0]               ack_ready,
  input  logic [PORTS*SEQ_W-1:0]         ack_seq,
  input  logic [PORTS-1:0]               ack_retry
);

  logic             test_enable;
  logic [PORTS-1:0] port_data_rst_n;
  logic             north_data_rst_n;

  // chains are stitched after placement
  assign scan_out = '0;
  assign test_enable = scan_en | test_mode;

  // the registers behind clock gates take the reset one cycle late from registers of their
  // own, so the timed reset pin reaches only the control state, whose valid bits clear first
  always_ff @(posedge clk) begin
    port_data_rst_n <= {PORTS{rst_n}};
    north_data_rst_n <= rst_n;
  end

  logic [PORTS-1:0]                 port_room;
  logic [PORTS-1:0]                 issue_valid;
  logic [CODE_W-1:0]                issue_code;
  logic                             order_push;
  logic [PORTS-1:0]                 order_members;
  logic [PORTS-1:0]                 inject_enable;
  logic [CODE_W-1:0]                inject_mask;
  logic [PORTS-1:0]                 inject_done;
  logic                             order_room;
  logic [PORTS-1:0][SEQ_W-1:0]      ack_advance;
  logic [PORTS-1:0][SEQ_W-1:0]      wr_ptr;
  logic [PORTS-1:0][SEQ_W-1:0]      ack_ptr;
  logic [PORTS-1:0][SEQ_W-1:0]      send_ptr;
  logic [PORTS-1:0][SEQ_W-1:0]      high_ptr;
  logic [PORTS-1:0]                 event_ack_drop;
  logic [PORTS-1:0]                 event_retry;
  logic [PORTS-1:0]                 event_corrected;
  logic [PORTS-1:0]                 event_uncorrectable;
  logic [PORTS-1:0]                 event_poison;
  logic [PORTS-1:0][SEQ_W-1:0]      poison_seq;

  mre_slice_in u_slice_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .data_rst_n   (north_data_rst_n),
    .test_enable  (test_enable),
    .ds_valid     (ds_valid),
    .ds_ready     (ds_ready),
    .ds_desc      (ds_desc),
    .ds_members   (ds_members),
    .port_room    (port_room),
    .order_room   (order_room),
    .issue_valid  (issue_valid),
    .issue_code   (issue_code),
    .order_push   (order_push),
    .order_members(order_members)
  );

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    mre_port u_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .data_rst_n         (port_data_rst_n[p]),
      .test_enable        (test_enable),
      .issue_valid        (issue_valid[p]),
      .issue_code         (issue_code),
      .room               (port_room[p]),
      .inject_enable      (inject_enable[p]),
      .inject_mask        (inject_mask),
      .inject_done        (inject_done[p]),
      .eg_valid           (eg_valid[p]),
      .eg_ready           (eg_ready[p]),
      .eg_desc            (eg_desc[p*DESC_W +: DESC_W]),
      .eg_seq             (eg_seq[p*SEQ_W +: SEQ_W]),
      .eg_poison          (eg_poison[p]),
      .ack_valid          (ack_valid[p]),
      .ack_ready          (ack_ready[p]),
      .ack_seq            (ack_seq[p*SEQ_W +: SEQ_W]),
      .ack_retry          (ack_retry[p]),
      .ack_advance        (ack_advance[p]),
      .wr_ptr             (wr_ptr[p]),
      .ack_ptr            (ack_ptr[p]),
      .send_ptr           (send_ptr[p]),
      .high_ptr           (high_ptr[p]),
      .event_ack_drop     (event_ack_drop[p]),
      .event_retry        (event_retry[p]),
      .event_corrected    (event_corrected[p]),
      .event_uncorrectable(event_uncorrectable[p]),
      .event_poison       (event_poison[p]),
      .poison_seq         (poison_seq[p])
    );
  end

  mre_slice_retire u_retire (
    .clk         (clk),
    .rst_n       (rst_n),
    .data_rst_n  (north_data_rst_n),
    .test_enable (test_enable),
    .push_valid  (order_push),
    .push_members(order_members),
    .order_room  (order_room),
    .ack_advance (ack_advance),
    .dec_valid   (dec_valid)
  );

  mre_slice_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .data_rst_n         (north_data_rst_n),
    .test_enable        (test_enable),
    .rg_valid           (rg_valid),
    .rg_write           (rg_write),
    .rg_addr            (rg_addr),
    .rg_wdata           (rg_wdata),
    .rg_done            (rg_done),
    .rg_rdata           (rg_rdata),
    .wr_ptr             (wr_ptr),
    .ack_ptr            (ack_ptr),
    .send_ptr           (send_ptr),
    .high_ptr           (high_ptr),
    .event_ack_drop     (event_ack_drop),
    .event_retry        (event_retry),
    .event_corrected    (event_corrected),
    .event_uncorrectable(event_uncorrectable),
    .event_poison       (event_poison),
    .poison_seq         (poison_seq),
    .inject_enable      (inject_enable),
    .inject_mask        (inject_mask),
    .inject_done        (inject_done)
  );

endmodule
