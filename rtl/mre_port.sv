module mre_port
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                data_rst_n,
  input  logic                test_enable,

  input  logic                issue_valid,
  input  logic [CODE_W-1:0]   issue_code,
  output logic                room,

  input  logic                inject_enable,
  input  logic [CODE_W-1:0]   inject_mask,
  output logic                inject_done,

  output logic                eg_valid,
  input  logic                eg_ready,
  output logic [DESC_W-1:0]   eg_desc,
  output logic [SEQ_W-1:0]    eg_seq,
  output logic                eg_poison,

  input  logic                ack_valid,
  output logic                ack_ready,
  input  logic [SEQ_W-1:0]    ack_seq,
  input  logic                ack_retry,

  output logic                retire_valid,
  output logic [HANDLE_W-1:0] retire_handle,
  input  logic                credit_return,

  output logic [SEQ_W-1:0]    wr_ptr,
  output logic [SEQ_W-1:0]    ack_ptr,
  output logic [SEQ_W-1:0]    send_ptr,
  output logic [SEQ_W-1:0]    high_ptr,

  output logic                event_ack_drop,
  output logic                event_retry,
  output logic                event_corrected,
  output logic                event_uncorrectable,
  output logic                event_poison,
  output logic [SEQ_W-1:0]    poison_seq
);

  localparam int LEVEL_W = $clog2(PREFETCH_DEPTH + 1);
  localparam int INDEX_W = (PREFETCH_DEPTH > 1) ? $clog2(PREFETCH_DEPTH) : 1;
  localparam int CREDIT_COUNT_W = $clog2(RETIRE_QUEUE_DEPTH + 1);

  // ten entries stay free for the words still on the way, six after ds_ready falls, two for
  // the registers that carry room to ds_ready and two for the edges to the replay write
  localparam logic [SEQ_W-1:0] ROOM_LIMIT = SEQ_W'(REPLAY_DEPTH - DS_READY_LEAD - 4);

  logic [SEQ_W-1:0]          fetch_ptr;
  logic [SEQ_W-1:0]          ret_ptr;
  logic [SEQ_W-1:0]          occupancy;

  logic                      issue_held;
  logic [DESC_W-1:0]         held_desc;
  logic [SEQ_W-1:0]          held_seq;

  logic                      ack_held;
  logic [SEQ_W-1:0]          ack_held_seq;
  logic                      ack_held_retry;

  logic [LEVEL_W-1:0]        prefetch_count;
  logic [INDEX_W-1:0]        prefetch_head;
  logic [INDEX_W-1:0]        prefetch_tail;
  logic [PREFETCH_DEPTH-1:0][DESC_W-1:0] prefetch_desc;
  logic [PREFETCH_DEPTH-1:0] prefetch_poison;

  logic                      fetch_pending;
  logic                      retire_pending;
  logic [SEQ_W-1:0]          retire_seq;
  logic [CREDIT_COUNT_W-1:0] credit;

  logic [WINDOW-1:0][HANDLE_W-1:0] window;

  logic [DESC_W-1:0]         issue_desc;
  logic                      read_enable;
  logic [REPLAY_ADDR_W-1:0]  read_addr;
  logic [CODE_W-1:0]         read_code;
  logic [DESC_W-1:0]         read_desc;
  logic                      read_corrected;
  logic                      read_uncorrectable;

  // replay write at issue, the slice input encodes the word once for all ports
  always_comb begin
    for (int index = 0; index < DESC_W; index++) begin
      issue_desc[index] = issue_code[secded_position(index)];
    end
  end

  assign inject_done = issue_valid & inject_enable;

  mre_sram_1r1w_128x64 u_replay (
    .clk    (clk),
    .rd_en  (read_enable),
    .rd_addr(read_addr),
    .rd_data(read_code),
    .wr_en  (issue_valid),
    .wr_addr(wr_ptr[REPLAY_ADDR_W-1:0]),
    .wr_data(issue_code ^ (inject_mask & {CODE_W{inject_enable}}))
  );

  mre_secded_dec u_dec (
    .code         (read_code),
    .data         (read_desc),
    .corrected    (read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  // issue register for the bypass
  logic issue_clk;

  mre_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue_valid | ~data_rst_n),
    .test_enable(test_enable),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!data_rst_n) begin
      held_desc <= '0;
      held_seq <= '0;
    end else begin
      held_desc <= issue_desc;
      held_seq <= wr_ptr;
    end
  end

  // handle window
  for (genvar slot = 0; slot < WINDOW; slot++) begin : gen_window
    logic slot_clk;
    logic [HANDLE_W-1:0] slot_handle;

    mre_clock_gate u_gate (
      .clk        (clk),
      .enable     ((issue_valid & (wr_ptr[WINDOW_W-1:0] == WINDOW_W'(slot))) | ~data_rst_n),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!data_rst_n) begin
        slot_handle <= '0;
      end else begin
        slot_handle <= issue_desc[HANDLE_W-1:0];
      end
    end

    assign window[slot] = slot_handle;
  end

  // acknowledge window
  logic [SEQ_W-1:0] ack_offset;
  logic             ack_in_window;
  logic             ack_take;
  logic             retry_take;
  logic             rewind_request;
  logic             rewind;
  logic [SEQ_W-1:0] rewind_seq;
  logic [SEQ_W-1:0] fetch_point;

  assign ack_offset = ack_held_seq - ack_ptr;
  assign ack_in_window = ack_offset <= SEQ_W'(high_ptr - ack_ptr);
  assign ack_take = ack_held & ack_in_window;
  assign retry_take = ack_take & ack_held_retry;

  // an acknowledgement past the fetch point also rewinds the fetch, so no entry is read after
  // it retires, and the rewind acts one edge later with no read started in between, which
  // keeps the window arithmetic off the pointers
  assign fetch_point = rewind ? ack_ptr : fetch_ptr;
  assign rewind_request = ack_take & (ack_held_retry | (ack_offset > SEQ_W'(fetch_point - ack_ptr)));

  // egress and read port
  // eg_ready arrives late, so every decision it reaches is made for the egress held and for
  // the egress free, and eg_ready only selects
  logic               eg_free;
  logic               retry_hold;
  logic               load_ready;
  logic               high_advance;
  logic               prefetch_empty;
  logic               prefetch_below;
  logic [LEVEL_W-1:0] prefetch_level;
  logic               prefetch_level_below;
  logic               issue_next;
  logic               bypass_ready;
  logic               prefetch_pop;
  logic               prefetch_push;
  logic               fetch_landing;
  logic               eg_load;
  logic               fetch_backlog;
  logic               fetch_expected;
  logic               fetch_base;
  logic               room_held;
  logic               room_free;
  logic               fetch_bypass_held;
  logic               fetch_bypass_free;
  logic               fetch_read_held;
  logic               fetch_read_free;
  logic               fetch_bypass;
  logic               fetch_read;
  logic               fetch_advance;
  logic               retire_backlog;
  logic               window_hit;
  logic               credit_ok;
  logic               retire_from_window;
  logic               retire_from_replay;
  logic               retire_take;

  // nothing new enters the egress from the cycle a retry is taken until the rewind, so only
  // the descriptor already in the egress register leaves before the restart
  assign retry_hold = (ack_held & ack_held_retry) | rewind;
  assign eg_free = (~eg_valid | eg_ready) & ~retry_hold;
  assign prefetch_empty = prefetch_count == '0;
  assign prefetch_below = prefetch_count < LEVEL_W'(PREFETCH_DEPTH);
  assign prefetch_level = prefetch_count + LEVEL_W'(fetch_pending);
  assign prefetch_level_below = prefetch_level < LEVEL_W'(PREFETCH_DEPTH);

  // bypass of an issued entry with nothing queued before it
  assign issue_next = issue_held & (fetch_ptr == held_seq) & ~fetch_pending;
  assign bypass_ready = issue_next & (send_ptr == held_seq);

  assign prefetch_pop = eg_free & ~prefetch_empty;
  assign load_ready = bypass_ready | ~prefetch_empty;
  assign eg_load = eg_free & load_ready;
  assign high_advance = load_ready & (send_ptr == high_ptr);

  // a newly issued entry next in line enters the prefetch from the issue register, not by a read
  assign fetch_bypass_held = issue_next & prefetch_below;
  assign fetch_bypass_free = issue_next & prefetch_below & ~bypass_ready;

  assign fetch_backlog = fetch_ptr != wr_ptr;
  assign room_held = prefetch_level_below;

  if (PREFETCH_DEPTH >= 3) begin : gen_registered_room
    assign room_free = prefetch_level_below;
    assign fetch_expected = fetch_backlog & prefetch_level_below;
  end else begin : gen_credited_room
    logic eg_stalled;
    logic prefetch_level_full;

    assign prefetch_level_full = prefetch_level == LEVEL_W'(PREFETCH_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eg_stalled <= 1'b0;
      end else begin
        eg_stalled <= eg_valid & ~eg_ready;
      end
    end

    // the departing head is credited in the same cycle, so two entries stream
    assign room_free = prefetch_level_below | (~prefetch_empty & prefetch_level_full);
    assign fetch_expected = fetch_backlog & (prefetch_level_below | (prefetch_level_full & ~prefetch_empty & ~eg_stalled));
  end

  // retirement reads only when sending will not want the port, and an egress stall of the
  // last cycle is taken to last, which keeps eg_ready out of this decision
  assign retire_backlog = ret_ptr != ack_ptr;
  assign window_hit = occupancy <= SEQ_W'(WINDOW);
  assign credit_ok = (credit != '0) | credit_return;
  assign retire_from_window = retire_backlog & credit_ok & window_hit & ~retire_pending;
  assign retire_from_replay = retire_backlog & credit_ok & ~window_hit & ~fetch_expected;
  assign retire_take = retire_from_window | retire_from_replay;

  assign fetch_base = fetch_backlog & ~retire_from_replay & ~rewind;
  assign fetch_read_held = fetch_base & room_held & ~fetch_bypass_held;
  assign fetch_read_free = fetch_base & room_free & ~bypass_ready & ~fetch_bypass_free;

  assign fetch_bypass = eg_free ? fetch_bypass_free : fetch_bypass_held;
  assign fetch_read = eg_free ? fetch_read_free : fetch_read_held;
  assign fetch_advance = eg_free ? (bypass_ready | fetch_bypass_free | fetch_read_free)
                                 : (fetch_bypass_held | fetch_read_held);
  assign fetch_landing = fetch_pending & ~rewind;
  assign prefetch_push = fetch_pending | fetch_bypass;

  assign read_enable = fetch_read | retire_from_replay;
  assign read_addr = retire_from_replay ? ret_ptr[REPLAY_ADDR_W-1:0] : fetch_ptr[REPLAY_ADDR_W-1:0];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      send_ptr <= '0;
      fetch_ptr <= '0;
      high_ptr <= '0;
      ack_ptr <= '0;
      ret_ptr <= '0;
      occupancy <= '0;
    end else begin
      if (issue_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (retire_take) begin
        ret_ptr <= ret_ptr + 1'b1;
      end
      if (issue_valid && !retire_take) begin
        occupancy <= occupancy + 1'b1;
      end else if (!issue_valid && retire_take) begin
        occupancy <= occupancy - 1'b1;
      end
      if (ack_take) begin
        ack_ptr <= ack_held_seq;
      end
      if (eg_free && high_advance) begin
        high_ptr <= high_ptr + 1'b1;
      end
      if (rewind) begin
        send_ptr <= rewind_seq;
        fetch_ptr <= rewind_seq;
      end else begin
        if (eg_load) begin
          send_ptr <= send_ptr + 1'b1;
        end
        if (fetch_advance) begin
          fetch_ptr <= fetch_ptr + 1'b1;
        end
      end
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_held <= 1'b0;
      ack_ready <= 1'b0;
      ack_held <= 1'b0;
      eg_valid <= 1'b0;
      fetch_pending <= 1'b0;
      rewind <= 1'b0;
      retire_pending <= 1'b0;
      credit <= CREDIT_COUNT_W'(RETIRE_QUEUE_DEPTH);
      room <= 1'b0;
      retire_valid <= 1'b0;
      event_ack_drop <= 1'b0;
      event_retry <= 1'b0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_poison <= 1'b0;
    end else begin
      issue_held <= issue_valid;
      ack_ready <= 1'b1;
      ack_held <= ack_valid & ack_ready;
      eg_valid <= eg_load | (eg_valid & ~eg_ready);
      fetch_pending <= fetch_read;
      rewind <= rewind_request;
      retire_pending <= retire_from_replay;
      credit <= credit - CREDIT_COUNT_W'(retire_take) + CREDIT_COUNT_W'(credit_return)
              + CREDIT_COUNT_W'(event_poison);
      room <= occupancy <= ROOM_LIMIT;
      retire_valid <= retire_from_window | (retire_pending & ~read_uncorrectable);
      event_ack_drop <= ack_held & ~ack_in_window;
      event_retry <= retry_take;
      event_corrected <= (fetch_landing | retire_pending) & read_corrected;
      event_uncorrectable <= (fetch_landing | retire_pending) & read_uncorrectable;
      event_poison <= retire_pending & read_uncorrectable;
    end
  end

  // qualified by their valid bits
  always_ff @(posedge clk) begin
    ack_held_seq <= ack_seq;
    ack_held_retry <= ack_retry;
    retire_handle <= retire_pending ? read_desc[HANDLE_W-1:0] : window[ret_ptr[WINDOW_W-1:0]];
    poison_seq <= retire_seq;
    if (rewind_request) begin
      rewind_seq <= ack_held_seq;
    end
    if (retire_from_replay) begin
      retire_seq <= ret_ptr;
    end
  end

  // prefetch buffer
  // the tail entry loads whenever a push may come, which keeps eg_ready off its clock gate,
  // and an entry loaded without a push stays free
  logic prefetch_load;

  assign prefetch_load = fetch_pending | fetch_bypass_held;

  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      prefetch_count <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
    end else begin
      prefetch_count <= prefetch_count + LEVEL_W'(prefetch_push) - LEVEL_W'(prefetch_pop);
      if (prefetch_pop) begin
        prefetch_head <= (prefetch_head == INDEX_W'(PREFETCH_DEPTH - 1)) ? '0 : prefetch_head + 1'b1;
      end
      if (prefetch_push) begin
        prefetch_tail <= (prefetch_tail == INDEX_W'(PREFETCH_DEPTH - 1)) ? '0 : prefetch_tail + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < PREFETCH_DEPTH; entry++) begin : gen_prefetch
    logic entry_clk;
    logic [DESC_W-1:0] entry_desc;
    logic entry_poison;

    mre_clock_gate u_gate (
      .clk        (clk),
      .enable     ((prefetch_load & (prefetch_tail == INDEX_W'(entry))) | ~data_rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!data_rst_n) begin
        entry_desc <= '0;
        entry_poison <= 1'b0;
      end else begin
        entry_desc <= fetch_pending ? read_desc : held_desc;
        entry_poison <= fetch_pending & read_uncorrectable;
      end
    end

    assign prefetch_desc[entry] = entry_desc;
    assign prefetch_poison[entry] = entry_poison;
  end

  // egress register
  logic eg_clk;

  mre_clock_gate u_eg_gate (
    .clk        (clk),
    .enable     (eg_load | ~data_rst_n),
    .test_enable(test_enable),
    .gated_clk  (eg_clk)
  );

  always_ff @(posedge eg_clk) begin
    if (!data_rst_n) begin
      eg_desc <= '0;
      eg_seq <= '0;
      eg_poison <= 1'b0;
    end else begin
      eg_desc <= prefetch_empty ? held_desc : prefetch_desc[prefetch_head];
      eg_seq <= send_ptr;
      eg_poison <= ~prefetch_empty & prefetch_poison[prefetch_head];
    end
  end

endmodule
