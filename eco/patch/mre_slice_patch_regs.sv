module mre_slice_patch_regs
  import mre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        request,
  input  logic                        write,
  input  logic [SLICE_ADDR_W-1:0]     addr,
  input  logic [PORTS-1:0]            wdata,
  input  logic [PORTS-1:0][SEQ_W-1:0] ack_advance,
  input  logic [PORTS-1:0]            event_discard,
  output logic [PORTS-1:0]            port_down,
  input  logic [15:0]                 rdata_next,
  output logic [15:0]                 rdata_next_eco
);

  localparam int COUNTER_W = 16;

  // write strobes
  logic             discard_space;
  logic             down_write;
  logic [PORTS-1:0] discard_clear;

  assign discard_space = addr[5:3] == SREG_DISCARD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_write <= 1'b0;
      discard_clear <= '0;
    end else begin
      down_write <= request & write & (addr == SREG_PORT_DOWN);
      for (int p = 0; p < PORTS; p++) begin
        discard_clear[p] <= request & write & discard_space & (addr[2:0] == 3'(p));
      end
    end
  end

  // ports out of service
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_down <= '0;
    end else if (down_write) begin
      port_down <= wdata;
    end
  end

  // discard counters
  logic [PORTS-1:0][COUNTER_W-1:0] discard_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [SEQ_W-1:0]   amount;
        logic [COUNTER_W:0] sum;
        amount = event_discard[p] ? ack_advance[p] : '0;
        sum = (COUNTER_W + 1)'(discard_count[p]) + (COUNTER_W + 1)'(amount);
        if (discard_clear[p]) begin
          discard_count[p] <= COUNTER_W'(amount);
        end else begin
          discard_count[p] <= sum[COUNTER_W] ? '1 : sum[COUNTER_W-1:0];
        end
      end
    end
  end

  // read data of the new addresses, which read 0 in release 1.0
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    if (addr == SREG_PORT_DOWN) begin
      read_data = {8'b0, port_down};
    end else if (discard_space) begin
      read_data = discard_count[addr[2:0]];
    end
  end

  assign rdata_next_eco = rdata_next | (read_data & {16{rst_n & request & ~write}});

endmodule
