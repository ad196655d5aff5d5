// logic that the port-down ECO adds to the release 1.0 slice, in terms of the 1.0 database's nets
module mre_slice_patch
  import mre_pkg::*;
#(
  // link state bits in the order that the ECO script connects them, with ack_next[0] and ack_after[1]
  // reset to 1
  parameter int LINK_BITS = 67,
  parameter logic [LINK_BITS-1:0] LINK_RESET = (LINK_BITS'(1) << 40) | (LINK_BITS'(1) << 49)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            request_n,
  input  logic                            write_n,
  input  logic [SLICE_ADDR_W-1:0]         addr_n,
  input  logic [PORTS-1:0]                wdata_n,
  input  logic [15:0]                     rdata_next,
  output logic [15:0]                     rdata_next_eco,

  input  logic [PORTS-1:0]                issue_valid,
  input  logic [PORTS-1:0][SEQ_W-1:0]     wr_ptr_n,
  input  logic [PORTS-1:0][SEQ_W-1:0]     ack_ptr_n,
  input  logic [PORTS-1:0][SEQ_W-1:0]     ack_advance_n,
  input  logic [PORTS-1:0][SEQ_W-1:0]     advance_next,
  output logic [PORTS-1:0][SEQ_W-1:0]     advance_next_eco,
  input  logic [PORTS-1:0][LINK_BITS-1:0] link_next,
  output logic [PORTS-1:0][LINK_BITS-1:0] link_next_eco
);

  logic [PORTS-1:0]            port_down;
  logic [PORTS-1:0]            event_discard;
  logic [PORTS-1:0][SEQ_W-1:0] ack_advance;

  mre_slice_patch_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (~request_n),
    .write         (~write_n),
    .addr          (~addr_n),
    .wdata         (~wdata_n),
    .ack_advance   (ack_advance),
    .event_discard (event_discard),
    .port_down     (port_down),
    .rdata_next    (rdata_next),
    .rdata_next_eco(rdata_next_eco)
  );

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    assign ack_advance[p] = ~ack_advance_n[p];

    mre_slice_patch_port #(
      .LINK_BITS (LINK_BITS),
      .LINK_RESET(LINK_RESET)
    ) u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .down            (port_down[p]),
      .issue_valid     (issue_valid[p]),
      .wr_ptr          (~wr_ptr_n[p]),
      .ack_ptr         (~ack_ptr_n[p]),
      .advance_next    (advance_next[p]),
      .advance_next_eco(advance_next_eco[p]),
      .link_next       (link_next[p]),
      .link_next_eco   (link_next_eco[p]),
      .event_discard   (event_discard[p])
    );
  end

endmodule
