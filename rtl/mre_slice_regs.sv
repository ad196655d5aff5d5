module mre_slice_regs
  import mre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         data_rst_n,
  input  logic                         test_enable,

  input  logic                         rg_valid,
  input  logic                         rg_write,
  input  logic [SLICE_ADDR_W-1:0]      rg_addr,
  input  logic [REG_DATA_W-1:0]        rg_wdata,
  output logic                         rg_done,
  output logic [REG_DATA_W-1:0]        rg_rdata,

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

  output logic [PORTS-1:0]             inject_enable,
  output logic [CODE_W-1:0]            inject_mask,
  input  logic [PORTS-1:0]             inject_done
);

  localparam int COUNTER_W = 16;

  // request staging
  logic                    request;
  logic                    write;
  logic [SLICE_ADDR_W-1:0] addr;
  logic [10:0]             wdata;
  logic                    staging_clk;

  mre_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (rg_valid | ~data_rst_n),
    .test_enable(test_enable),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!data_rst_n) begin
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
    end else begin
      write <= rg_write;
      addr <= rg_addr;
      wdata <= rg_wdata[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rg_valid;
    end
  end

  // write strobes, one edge after rg_done
  logic             port_space;
  logic [2:0]       port_select;
  logic [1:0]       port_register;
  logic [PORTS-1:0] ack_drop_clear;
  logic [PORTS-1:0] retry_clear;
  logic [PORTS-1:0] ecc_clear;
  logic             inject_write;
  logic             poison_write;

  assign port_space = ~addr[5];
  assign port_select = addr[4:2];
  assign port_register = addr[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_drop_clear <= '0;
      retry_clear <= '0;
      ecc_clear <= '0;
      inject_write <= 1'b0;
      poison_write <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic selected;
        selected = request & write & port_space & (port_select == 3'(p));
        ack_drop_clear[p] <= selected & (port_register == SREG_ACK_DROP);
        retry_clear[p] <= selected & (port_register == SREG_RETRY);
        ecc_clear[p] <= selected & (port_register == SREG_ECC);
      end
      inject_write <= request & write & (addr == SREG_ERR_INJECT);
      poison_write <= request & write & (addr == SREG_POISON_LOG);
    end
  end

  // saturating counters
  // a write clears a counter, and an event in the same cycle counts 1
  function automatic logic [COUNTER_W-1:0] count_next(input logic [COUNTER_W-1:0] count,
                                                     input logic clear,
                                                     input logic event_seen);
    logic [COUNTER_W-1:0] stepped;
    stepped = (count == '1) ? count : count + 1'b1;
    if (clear) begin
      return COUNTER_W'(event_seen);
    end
    return event_seen ? stepped : count;
  endfunction

  logic [PORTS-1:0][COUNTER_W-1:0] ack_drop_count;
  logic [PORTS-1:0][COUNTER_W-1:0] retry_count;
  logic [PORTS-1:0][COUNTER_W-1:0] corrected_count;
  logic [PORTS-1:0][COUNTER_W-1:0] uncorrectable_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_drop_count <= '0;
      retry_count <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        ack_drop_count[p] <= count_next(ack_drop_count[p], ack_drop_clear[p], event_ack_drop[p]);
        retry_count[p] <= count_next(retry_count[p], retry_clear[p], event_retry[p]);
        corrected_count[p] <= count_next(corrected_count[p], ecc_clear[p], event_corrected[p]);
        uncorrectable_count[p] <= count_next(uncorrectable_count[p], ecc_clear[p], event_uncorrectable[p]);
      end
    end
  end

  // poison log, lowest port first
  logic             poison_logged;
  logic [2:0]       poison_port;
  logic [SEQ_W-1:0] poison_logged_seq;
  logic [2:0]       poison_select;

  always_comb begin
    poison_select = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (event_poison[p]) begin
        poison_select = 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_logged <= 1'b0;
      poison_port <= '0;
      poison_logged_seq <= '0;
    end else if (event_poison != '0) begin
      poison_logged <= 1'b1;
      poison_port <= poison_select;
      poison_logged_seq <= poison_seq[poison_select];
    end else if (poison_write) begin
      poison_logged <= 1'b0;
      poison_port <= '0;
      poison_logged_seq <= '0;
    end
  end

  // error injection, disarmed by the replay write it corrupts
  logic       inject_armed;
  logic [2:0] inject_port;
  logic       inject_double;
  logic [5:0] inject_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_port <= '0;
      inject_double <= 1'b0;
      inject_position <= '0;
    end else if (inject_write) begin
      inject_armed <= wdata[0];
      inject_port <= wdata[3:1];
      inject_double <= wdata[4];
      inject_position <= wdata[10:5];
    end else if (inject_done != '0) begin
      inject_armed <= 1'b0;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      inject_enable[p] = inject_armed & (inject_port == 3'(p));
    end
    for (int b = 0; b < CODE_W; b++) begin
      inject_mask[b] = (inject_position == 6'(b))
                     | (inject_double & (6'(inject_position + 1'b1) == 6'(b)));
    end
  end

  // read data
  logic [REG_DATA_W-1:0] read_data;

  always_comb begin
    read_data = '0;
    if (port_space) begin
      case (port_register)
        SREG_PORT_STATUS: read_data = {high_ptr[port_select], send_ptr[port_select],
                                       ack_ptr[port_select], wr_ptr[port_select]};
        SREG_ACK_DROP: read_data = {16'b0, ack_drop_count[port_select]};
        SREG_RETRY: read_data = {16'b0, retry_count[port_select]};
        default: read_data = {uncorrectable_count[port_select], corrected_count[port_select]};
      endcase
    end else if (addr == SREG_ERR_INJECT) begin
      read_data = {21'b0, inject_position, inject_double, inject_port, inject_armed};
    end else if (addr == SREG_POISON_LOG) begin
      read_data = {poison_logged, 12'b0, poison_port, 8'b0, poison_logged_seq};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rg_done <= 1'b0;
      rg_rdata <= '0;
    end else begin
      rg_done <= request;
      rg_rdata <= (request & ~write) ? read_data : '0;
    end
  end

endmodule
