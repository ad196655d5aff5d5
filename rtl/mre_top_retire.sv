module mre_top_retire
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic push_valid,
  input  logic [HANDLE_W-1:0] push_handle,
  input  logic [COUNT_W-1:0] push_count,
  input  logic [SLICES-1:0] push_slices,
  output logic order_room,

  input  logic [SLICES-1:0][1:0] dec_valid,

  output logic [BANKS-1:0] queue_valid,
  output logic [BANKS-1:0][6:0] queue_row,
  output logic [BANKS-1:0][2:0] queue_slot,
  output logic [BANKS-1:0][COUNT_W-1:0] queue_count,
  input  logic [BANKS-1:0] queue_pop
);

  localparam int WORD_W = HANDLE_W + COUNT_W + SLICES;
  localparam int ADDR_W = $clog2(TOP_ORDER_DEPTH);
  localparam int HALF_DEPTH = TOP_ORDER_DEPTH / 2;
  localparam int HALF_W = ADDR_W - 1;
  localparam int LEVEL_W = ADDR_W + 1;
  localparam int DONE_W = $clog2(TOP_ORDER_DEPTH + 3);
  localparam int QUEUE_W = HANDLE_W - 2 + COUNT_W;
  localparam int QUEUE_PTR_W = (BANK_QUEUE_DEPTH > 1) ? $clog2(BANK_QUEUE_DEPTH) : 1;
  localparam int QUEUE_LEVEL_W = $clog2(BANK_QUEUE_DEPTH + 1);

  // A write accepted at edge a is stored at edge a + 4, and in_ready sees the room flag one
  // edge after the level, so seven writes can still arrive beyond the level that set it.
  localparam logic [LEVEL_W-1:0] ROOM_LIMIT = LEVEL_W'(TOP_ORDER_DEPTH - 7);

  logic [ADDR_W-1:0]  write_ptr;
  logic [ADDR_W-1:0]  read_ptr;
  logic [HALF_W-1:0]  even_index;
  logic [HALF_W-1:0]  odd_index;
  logic [LEVEL_W-1:0] level;

  logic [HALF_DEPTH-1:0][WORD_W-1:0] even_store;
  logic [HALF_DEPTH-1:0][WORD_W-1:0] odd_store;
  logic [WORD_W-1:0]                 push_word;
  logic [WORD_W-1:0]                 oldest_word;
  logic [WORD_W-1:0]                 next_word;

  logic [1:0]                     stage_valid;
  logic [1:0][HANDLE_W-1:0]       stage_handle;
  logic [1:0][COUNT_W-1:0]        stage_count;
  logic [1:0][SLICES-1:0]         stage_slices;
  logic [SLICES-1:0][1:0]         retired;
  logic [SLICES-1:0][DONE_W-1:0]  done;

  assign push_word = {push_handle, push_count, push_slices};

  // order store, even and odd entries apart, so the two oldest come from one read of each
  for (genvar e = 0; e < HALF_DEPTH; e++) begin : g_entry
    logic even_clock;
    logic odd_clock;
    logic [WORD_W-1:0] even_word;
    logic [WORD_W-1:0] odd_word;

    mre_clock_gate u_even_gate (
      .clk(clk),
      .enable((push_valid && write_ptr == ADDR_W'(2 * e)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(even_clock)
    );

    mre_clock_gate u_odd_gate (
      .clk(clk),
      .enable((push_valid && write_ptr == ADDR_W'(2 * e + 1)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_word <= push_word;
    end

    always_ff @(posedge odd_clock) begin
      odd_word <= push_word;
    end

    assign even_store[e] = even_word;
    assign odd_store[e] = odd_word;
  end

  assign oldest_word = read_ptr[0] ? odd_store[odd_index] : even_store[even_index];
  assign next_word = read_ptr[0] ? even_store[even_index] : odd_store[odd_index];

  // slice retirements, captured at the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= '0;
    end else begin
      retired <= dec_valid;
    end
  end

  // bank queue room, judged before this cycle's pops
  logic [BANKS-1:0] room_one;
  logic [BANKS-1:0] room_two;
  logic [1:0][1:0]  stage_bank;
  logic             same_bank;

  // retirement, from registered state only
  logic [SLICES-1:0] first_ok;
  logic [SLICES-1:0] both_ok;
  logic              retire_first;
  logic              retire_second;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic one;
      logic two;
      logic in_first;
      logic in_second;
      one = done[s] != '0;
      two = done[s][DONE_W-1:1] != '0;
      in_first = stage_slices[0][s];
      in_second = stage_slices[1][s];
      first_ok[s] = !in_first || one;
      both_ok[s] = (in_first && in_second) ? two : (!(in_first || in_second) || one);
    end
  end

  assign stage_bank[0] = stage_handle[0][1:0];
  assign stage_bank[1] = stage_handle[1][1:0];
  assign same_bank = stage_bank[0] == stage_bank[1];

  assign retire_first = stage_valid[0] && &first_ok && room_one[stage_bank[0]];
  assign retire_second = retire_first && stage_valid[1] && &both_ok
                      && (same_bank ? room_two[stage_bank[1]] : room_one[stage_bank[1]]);

  // retired and not yet matched, per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic [DONE_W-1:0] sum;
        logic taken_first;
        logic taken_second;
        sum = done[s] + DONE_W'(retired[s][0]) + DONE_W'(retired[s][1]);
        taken_first = retire_first && stage_slices[0][s];
        taken_second = retire_second && stage_slices[1][s];
        if (taken_first && taken_second) begin
          done[s] <= sum - DONE_W'(2);
        end else if (taken_first || taken_second) begin
          done[s] <= sum - DONE_W'(1);
        end else begin
          done[s] <= sum;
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

  assign kept_two = stage_valid[1] && !retire_first;
  assign kept_one = (stage_valid[1] && retire_first && !retire_second) || (stage_valid[0] && !stage_valid[1] && !retire_first);
  assign stored_one = level != '0;
  assign stored_two = level > LEVEL_W'(1);
  assign fetch_two = !kept_two && !kept_one && stored_two;
  assign fetch_one = stored_one && !kept_two && !fetch_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= kept_two || kept_one || stored_one;
      stage_valid[1] <= kept_two || (kept_one && stored_one) || stored_two;
    end
  end

  always_ff @(posedge clk) begin
    if (kept_two || kept_one) begin
      if (retire_first) begin
        {stage_handle[0], stage_count[0], stage_slices[0]} <= {stage_handle[1], stage_count[1], stage_slices[1]};
      end
    end else begin
      {stage_handle[0], stage_count[0], stage_slices[0]} <= oldest_word;
    end
    if (kept_one) begin
      {stage_handle[1], stage_count[1], stage_slices[1]} <= oldest_word;
    end else if (!kept_two) begin
      {stage_handle[1], stage_count[1], stage_slices[1]} <= next_word;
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
    end
  end

  // bank queues, one decrement of the full count for each retired write
  function automatic logic [QUEUE_PTR_W-1:0] queue_next(input logic [QUEUE_PTR_W-1:0] ptr);
    return (ptr == QUEUE_PTR_W'(BANK_QUEUE_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic push_first;
    logic push_second;
    logic [QUEUE_PTR_W-1:0] head;
    logic [QUEUE_PTR_W-1:0] tail;
    logic [QUEUE_PTR_W-1:0] tail_after_first;
    logic [QUEUE_LEVEL_W-1:0] occupied;
    logic [BANK_QUEUE_DEPTH-1:0][QUEUE_W-1:0] store;

    assign push_first = retire_first && stage_bank[0] == 2'(b);
    assign push_second = retire_second && stage_bank[1] == 2'(b);
    assign tail_after_first = push_first ? queue_next(tail) : tail;

    for (genvar e = 0; e < BANK_QUEUE_DEPTH; e++) begin : g_entry
      logic load_first;
      logic load_second;
      logic entry_clock;
      logic [QUEUE_W-1:0] word;

      assign load_first = push_first && tail == QUEUE_PTR_W'(e);
      assign load_second = push_second && tail_after_first == QUEUE_PTR_W'(e);

      mre_clock_gate u_gate (
        .clk(clk),
        .enable(load_first || load_second || !rst_n),
        .test_enable(test_enable),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (load_second) begin
          word <= {stage_handle[1][HANDLE_W-1:2], stage_count[1]};
        end else begin
          word <= {stage_handle[0][HANDLE_W-1:2], stage_count[0]};
        end
      end

      assign store[e] = word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        occupied <= '0;
      end else begin
        if (queue_pop[b]) begin
          head <= queue_next(head);
        end
        if (push_second) begin
          tail <= queue_next(tail_after_first);
        end else begin
          tail <= tail_after_first;
        end
        occupied <= occupied + QUEUE_LEVEL_W'(push_first) + QUEUE_LEVEL_W'(push_second)
                  - QUEUE_LEVEL_W'(queue_pop[b]);
      end
    end

    assign room_one[b] = occupied < QUEUE_LEVEL_W'(BANK_QUEUE_DEPTH);
    assign room_two[b] = occupied < QUEUE_LEVEL_W'(BANK_QUEUE_DEPTH - 1);
    assign queue_valid[b] = occupied != '0;
    assign {queue_row[b], queue_slot[b], queue_count[b]} = store[head];
  end

endmodule
