module mre_reg_port
  import mre_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  output logic group_request,
  output logic group_write,
  output logic [GROUP_W-1:0] group_index,
  output logic [ENGINE_PORTS-1:0] group_data,
  input  logic group_done,
  input  logic [ENGINE_PORTS-1:0] group_word,

  output logic [SLICES-1:0] rg_valid,
  output logic [SLICES-1:0] rg_write,
  output logic [SLICES-1:0][SLICE_ADDR_W-1:0] rg_addr,
  output logic [SLICES-1:0][REG_DATA_W-1:0] rg_wdata,
  input  logic [SLICES-1:0] rg_done,
  input  logic [SLICES-1:0][REG_DATA_W-1:0] rg_rdata,

  input  logic clearing,
  input  logic [BANKS-1:0] set_nonzero,
  input  logic [BANKS-1:0] underflow,
  input  logic empty_group,
  input  logic write_accepted
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ACK
  } core_state_t;

  logic request_level;
  logic ack_seen;
  logic busy_seen;
  logic start;
  logic stage_clock;
  logic answer_clock;
  logic staged_write;
  logic [REG_ADDR_W-1:0] staged_addr;
  logic [REG_DATA_W-1:0] staged_data;

  core_state_t state;
  core_state_t state_next;
  logic ack_level;
  logic busy_level;
  logic request_seen;
  logic capture;
  logic access_clock;
  logic access_write;
  logic [REG_ADDR_W-1:0] access_addr;
  logic [REG_DATA_W-1:0] access_data;
  logic is_group;
  logic is_slice;
  logic [1:0] slice;
  logic slice_done;
  logic [REG_DATA_W-1:0] slice_rdata;
  logic rdata_load;
  logic rdata_clock;
  logic [REG_DATA_W-1:0] rdata;
  logic [REG_DATA_W-1:0] top_rdata;

  logic [15:0] set_nonzero_count;
  logic [15:0] underflow_count;
  logic [15:0] empty_group_count;
  logic [31:0] write_count;
  logic clear_set_nonzero;
  logic clear_underflow;
  logic clear_empty_group;
  logic clear_writes;

  // reg_clk side: request level up, then down once the core has answered. A
  // new request also waits for the core to be idle, because after a reset of
  // this side alone the core may still be finishing the request it lost.
  assign start = reg_req && !request_level && !reg_ack && !ack_seen && !busy_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_level <= start || (request_level && !ack_seen);
      reg_ack <= (request_level && ack_seen) || (reg_ack && reg_req);
    end
  end

  // The registers that cross between the clocks have no reset, and their gates
  // open only for an access, so a reset on either side never changes a value
  // that the other side may be sampling.
  mre_clock_gate u_stage_gate (
    .clk(reg_clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_write <= reg_write;
    staged_addr <= reg_addr;
    staged_data <= reg_wdata;
  end

  mre_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ack_level),
    .q(ack_seen)
  );

  mre_sync u_busy_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(busy_level),
    .q(busy_seen)
  );

  mre_clock_gate u_answer_gate (
    .clk(reg_clk),
    .enable(request_level && ack_seen),
    .test_enable(test_enable),
    .gated_clk(answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    reg_rdata <= rdata;
  end

  // core side
  mre_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_level),
    .q(request_seen)
  );

  assign capture = state == IDLE && request_seen;

  mre_clock_gate u_access_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= staged_write;
    access_addr <= staged_addr;
    access_data <= staged_data;
  end

  assign is_group = access_addr[REG_ADDR_W-1:GROUP_W] == '0;
  assign is_slice = access_addr[REG_ADDR_W-1:8] == REG_SLICE_BASE[REG_ADDR_W-1:8];
  assign slice = access_addr[7:6];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_seen) begin
          state_next = START;
        end
      end
      START: begin
        if (is_group || is_slice) begin
          state_next = WAIT;
        end else begin
          state_next = ACK;
        end
      end
      WAIT: begin
        if ((is_group && group_done) || (is_slice && slice_done)) begin
          state_next = ACK;
        end
      end
      default: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // both levels are flops of their own, so the reg_clk synchronizers see clean levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
      busy_level <= 1'b0;
    end else begin
      state <= state_next;
      ack_level <= state_next == ACK;
      busy_level <= state_next != IDLE;
    end
  end

  // group table access
  assign group_request = state == WAIT && is_group;
  assign group_write = access_write;
  assign group_index = access_addr[GROUP_W-1:0];
  assign group_data = access_data;

  // slice register bus, one copy per slice at the top end of the crossing
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic load;
    logic copy_clock;
    logic write_copy;
    logic [SLICE_ADDR_W-1:0] addr_copy;
    logic [REG_DATA_W-1:0] data_copy;

    assign load = state == START && is_slice && slice == 2'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rg_valid[s] <= 1'b0;
      end else begin
        rg_valid[s] <= load;
      end
    end

    mre_clock_gate u_gate (
      .clk(clk),
      .enable(load || !rst_n),
      .test_enable(test_enable),
      .gated_clk(copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      write_copy <= access_write;
      addr_copy <= access_addr[SLICE_ADDR_W-1:0];
      data_copy <= access_data;
    end

    assign rg_write[s] = write_copy;
    assign rg_addr[s] = addr_copy;
    assign rg_wdata[s] = data_copy;
  end

  // a slice drives rg_rdata only with its rg_done, so the four can be merged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done <= 1'b0;
    end else begin
      slice_done <= |rg_done;
    end
  end

  always_ff @(posedge clk) begin
    slice_rdata <= rg_rdata[0] | rg_rdata[1] | rg_rdata[2] | rg_rdata[3];
  end

  // status and counters
  assign clear_set_nonzero = state == START && access_write && access_addr == REG_SET_NONZERO;
  assign clear_underflow = state == START && access_write && access_addr == REG_UNDERFLOW;
  assign clear_empty_group = state == START && access_write && access_addr == REG_EMPTY_GROUP;
  assign clear_writes = state == START && access_write && access_addr == REG_WRITES;

  // Events of the clearing cycle are counted after the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_nonzero_count <= '0;
      underflow_count <= '0;
      empty_group_count <= '0;
      write_count <= '0;
    end else begin
      set_nonzero_count <= saturating_add(clear_set_nonzero ? '0 : set_nonzero_count, events(set_nonzero));
      underflow_count <= saturating_add(clear_underflow ? '0 : underflow_count, events(underflow));
      empty_group_count <= saturating_add(clear_empty_group ? '0 : empty_group_count, 3'(empty_group));
      write_count <= (clear_writes ? '0 : write_count) + 32'(write_accepted);
    end
  end

  always_comb begin
    case (access_addr)
      REG_ID: top_rdata = ENGINE_ID;
      REG_STATUS: top_rdata = 32'(clearing);
      REG_SET_NONZERO: top_rdata = 32'(set_nonzero_count);
      REG_UNDERFLOW: top_rdata = 32'(underflow_count);
      REG_EMPTY_GROUP: top_rdata = 32'(empty_group_count);
      REG_WRITES: top_rdata = write_count;
      default: top_rdata = '0;
    endcase
  end

  // read data, held while ack_level is high
  assign rdata_load = (state == START && !is_group && !is_slice)
                   || (state == WAIT && ((is_group && group_done) || (is_slice && slice_done)));

  mre_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .test_enable(test_enable),
    .gated_clk(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (is_group) begin
      rdata <= group_word;
    end else if (is_slice) begin
      rdata <= slice_rdata;
    end else begin
      rdata <= top_rdata;
    end
  end

  function automatic logic [2:0] events(input logic [BANKS-1:0] pulses);
    logic [2:0] total;
    total = '0;
    for (int b = 0; b < BANKS; b++) begin
      total = total + 3'(pulses[b]);
    end
    return total;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [2:0] increment);
    logic [16:0] total;
    total = {1'b0, value} + 17'(increment);
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

endmodule
