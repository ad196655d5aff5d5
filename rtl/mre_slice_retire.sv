module mre_slice_retire
  import mre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        data_rst_n,
  input  logic                        test_enable,

  input  logic                        push_valid,
  input  logic [PORTS-1:0]            push_members,
  output logic                        order_room,

  input  logic [PORTS-1:0][SEQ_W-1:0] ack_advance,

  output logic [1:0]                  dec_valid
);

  localparam int ADDR_W = $clog2(SLICE_ORDER_DEPTH);
  localparam int HALF_DEPTH = SLICE_ORDER_DEPTH / 2;
  localparam int HALF_W = ADDR_W - 1;
  localparam int LEVEL_W = ADDR_W + 1;
  localparam int ACKED_W = $clog2(SLICE_ORDER_DEPTH + 3);

  // ten places stay free for the words still on the way, as in the replay buffers
  localparam logic [LEVEL_W-1:0] ROOM_LIMIT = LEVEL_W'(SLICE_ORDER_DEPTH - DS_READY_LEAD - 4);

  logic [ADDR_W-1:0]  write_ptr;
  logic [ADDR_W-1:0]  read_ptr;
  logic [HALF_W-1:0]  even_index;
  logic [HALF_W-1:0]  odd_index;
  logic [LEVEL_W-1:0] level;

  logic [HALF_DEPTH-1:0][PORTS-1:0] even_store;
  logic [HALF_DEPTH-1:0][PORTS-1:0] odd_store;
  logic [PORTS-1:0]                 oldest_word;
  logic [PORTS-1:0]                 next_word;

  logic [1:0]                  stage_valid;
  logic [1:0][PORTS-1:0]       stage_members;
  logic [PORTS-1:0][ACKED_W-1:0] acked;

  // order store, even and odd entries apart, so the two oldest come from one read of each
  for (genvar e = 0; e < HALF_DEPTH; e++) begin : gen_entry
    logic             even_clk;
    logic             odd_clk;
    logic [PORTS-1:0] even_word;
    logic [PORTS-1:0] odd_word;

    mre_clock_gate u_even_gate (
      .clk        (clk),
      .enable     ((push_valid & (write_ptr == ADDR_W'(2 * e))) | ~data_rst_n),
      .test_enable(test_enable),
      .gated_clk  (even_clk)
    );

    mre_clock_gate u_odd_gate (
      .clk        (clk),
      .enable     ((push_valid & (write_ptr == ADDR_W'(2 * e + 1))) | ~data_rst_n),
      .test_enable(test_enable),
      .gated_clk  (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_word <= push_members;
    end

    always_ff @(posedge odd_clk) begin
      odd_word <= push_members;
    end

    assign even_store[e] = even_word;
    assign odd_store[e] = odd_word;
  end

  assign oldest_word = read_ptr[0] ? odd_store[odd_index] : even_store[even_index];
  assign next_word = read_ptr[0] ? even_store[even_index] : odd_store[odd_index];

  // retirement, from registered state only
  logic [PORTS-1:0] first_ok;
  logic [PORTS-1:0] both_ok;
  logic             retire_first;
  logic             retire_second;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic one;
      logic two;
      logic in_first;
      logic in_second;
      one = acked[p] != '0;
      two = acked[p][ACKED_W-1:1] != '0;
      in_first = stage_members[0][p];
      in_second = stage_members[1][p];
      first_ok[p] = ~in_first | one;
      both_ok[p] = (in_first & in_second) ? two : (~(in_first | in_second) | one);
    end
  end

  assign retire_first = stage_valid[0] & (&first_ok);
  assign retire_second = retire_first & stage_valid[1] & (&both_ok);

  // acknowledged and not retired, per port
  // the sums are formed beside the decision, which only selects among them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [ACKED_W-1:0] sum;
        logic               taken_first;
        logic               taken_second;
        sum = acked[p] + ACKED_W'(ack_advance[p]);
        taken_first = retire_first & stage_members[0][p];
        taken_second = retire_second & stage_members[1][p];
        if (taken_first & taken_second) begin
          acked[p] <= sum - ACKED_W'(2);
        end else if (taken_first | taken_second) begin
          acked[p] <= sum - ACKED_W'(1);
        end else begin
          acked[p] <= sum;
        end
      end
    end
  end

  // head stage, refilled from the store
  logic kept_two;
  logic kept_one;
  logic stored_one;
  logic stored_two;
  logic fetch_one;
  logic fetch_two;

  assign kept_two = stage_valid[1] & ~retire_first;
  assign kept_one = (stage_valid[1] & retire_first & ~retire_second) | (stage_valid[0] & ~stage_valid[1] & ~retire_first);
  assign stored_one = level != '0;
  assign stored_two = level > LEVEL_W'(1);
  assign fetch_two = ~kept_two & ~kept_one & stored_two;
  assign fetch_one = stored_one & ~kept_two & ~fetch_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= kept_two | kept_one | stored_one;
      stage_valid[1] <= kept_two | (kept_one & stored_one) | stored_two;
    end
  end

  always_ff @(posedge clk) begin
    if (kept_two | kept_one) begin
      stage_members[0] <= retire_first ? stage_members[1] : stage_members[0];
    end else begin
      stage_members[0] <= oldest_word;
    end
    if (kept_one) begin
      stage_members[1] <= oldest_word;
    end else if (!kept_two) begin
      stage_members[1] <= next_word;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      even_index <= '0;
      odd_index <= '0;
      level <= '0;
      order_room <= 1'b0;
      dec_valid <= '0;
    end else begin
      if (push_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fetch_two) begin
        read_ptr <= read_ptr + ADDR_W'(2);
        even_index <= even_index + 1'b1;
        odd_index <= odd_index + 1'b1;
      end else if (fetch_one) begin
        read_ptr <= read_ptr + 1'b1;
        if (read_ptr[0]) begin
          odd_index <= odd_index + 1'b1;
        end else begin
          even_index <= even_index + 1'b1;
        end
      end
      level <= level + LEVEL_W'(push_valid) - LEVEL_W'(fetch_one) - LEVEL_W'({fetch_two, 1'b0});
      order_room <= level <= ROOM_LIMIT;
      dec_valid <= {retire_second, retire_first};
    end
  end

endmodule
