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

  output logic [SEQ_W-1:0]    ack_advance,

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

  // ten entries stay free for the words still on the way, six after ds_ready falls, two for
  // the registers that carry room to ds_ready and two for the edges to the replay write
  localparam logic [SEQ_W-1:0] ROOM_LIMIT = SEQ_W'(REPLAY_DEPTH - DS_READY_LEAD - 4);

  // prefetch entries are indexed by seq[0]
  if (PREFETCH_DEPTH != 2) begin : gen_depth_check
    $error("mre_port is written for a PREFETCH_DEPTH of 2");
  end

  logic [SEQ_W-1:0]          fetch_ptr;
  logic [SEQ_W-1:0]          ack_next;
  logic [SEQ_W-1:0]          ack_after;

  logic                      issue_held;
  logic [DESC_W-1:0]         held_desc;
  logic [SEQ_W-1:0]          held_seq;

  logic                      ack_held;
  logic [SEQ_W-1:0]          ack_held_seq;
  logic                      ack_held_retry;

  logic                      rewind;

  logic [LEVEL_W-1:0]        prefetch_count;
  logic [1:0][DESC_W-1:0]    prefetch_desc;
  logic [1:0]                prefetch_poison;

  logic                      fetch_pending;
  logic                      retry_pending;
  logic                      read_slot;

  logic                      head_made;
  logic                      head_sent;
  logic                      head_parked;

  logic [DESC_W-1:0]         issue_desc;
  logic                      read_enable;
  logic [REPLAY_ADDR_W-1:0]  read_row;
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
    .rd_addr(read_row),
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

  // acknowledge window
  logic [SEQ_W-1:0] ack_offset;
  logic             ack_in_window;
  logic             ack_take;
  logic             retry_take;
  logic             rewind_request;
  logic [SEQ_W-1:0] fetch_point;

  assign ack_offset = ack_held_seq - ack_ptr;
  assign ack_in_window = ack_offset <= SEQ_W'(high_ptr - ack_ptr);
  assign ack_take = ack_held & ack_in_window;
  assign retry_take = ack_take & ack_held_retry;

  // an acknowledgement past the fetch point also rewinds the fetch, so no entry is read after
  // it is freed, and the rewind acts one edge later, which keeps the window arithmetic off the
  // pointers. While a rewind is pending, any advance rewinds again.
  assign fetch_point = rewind ? ack_ptr : fetch_ptr;
  assign rewind_request = ack_take & (ack_held_retry | (ack_offset > SEQ_W'(fetch_point - ack_ptr)));

  // retry read from the pins
  // a retry on the pins reads its first entry at the next edge, ahead of every other read and
  // before the window check. The pins arrive late, so only one gate and the address mux lie
  // between them and the macro. The skip rule goes to a register beside the read instead, and
  // the data of a skipped read, which may be X when the row is written at the same edge, is
  // never used.
  logic             pin_retry;
  logic [SEQ_W-1:0] wr_next;
  logic             pin_clean;

  assign pin_retry = ack_valid & ack_ready & ack_retry;
  assign wr_next = wr_ptr + SEQ_W'(issue_valid);
  assign pin_clean = (ack_seq != wr_next)
                   & ~(issue_valid & (ack_seq[REPLAY_ADDR_W-1:0] == wr_ptr[REPLAY_ADDR_W-1:0]));

  // first resent entry
  // with the retry in the acknowledgement register the entry is at hand from the read just
  // landed, or from the issue register when the read met its write. The window picks it up.
  logic             retry_hold;
  logic             head_issue;
  logic             head_ready;
  logic             head_take;
  logic             head_read;
  logic [SEQ_W-1:0] follow_seq;
  logic             follow_read;

  assign retry_hold = ack_held & ack_held_retry;
  assign head_issue = issue_held & (held_seq == ack_held_seq);
  assign head_ready = head_made | head_issue;
  assign head_take = retry_take & head_ready;
  assign head_read = head_take & head_made;

  // the second entry is read in the same cycle, also before the window check
  assign follow_seq = ack_held_seq + 1'b1;
  assign follow_read = retry_hold & head_ready & (follow_seq != wr_ptr)
                     & ~(issue_valid & (follow_seq[REPLAY_ADDR_W-1:0] == wr_ptr[REPLAY_ADDR_W-1:0]));

  // restart
  // the restart cycle runs as any other from ack_ptr. The first resent entry is already in the
  // egress register or alone in the prefetch buffer, the second is the read in flight, and any
  // other read that lands in it is dropped.
  logic [SEQ_W-1:0]   send_base;
  logic [SEQ_W-1:0]   fetch_base;
  logic [SEQ_W-1:0]   fetch_restart;
  logic [LEVEL_W-1:0] prefetch_base;
  logic               landing;

  assign fetch_restart = retry_pending ? ack_after : ((head_sent | head_parked) ? ack_next : ack_ptr);
  assign send_base = rewind ? (head_sent ? ack_next : ack_ptr) : send_ptr;
  assign fetch_base = rewind ? fetch_restart : fetch_ptr;
  assign prefetch_base = rewind ? LEVEL_W'(head_parked) : prefetch_count;
  assign landing = rewind ? retry_pending : fetch_pending;

  // egress and read port
  // eg_ready arrives late, so every decision it reaches is made for the egress held and for
  // the egress free, and eg_ready only selects
  logic               eg_open;
  logic               eg_free;
  logic               prefetch_empty;
  logic               prefetch_below;
  logic               level_below;
  logic               issue_next;
  logic               bypass_ready;
  logic               load_ready;
  logic               eg_load;
  logic               load_prefetch;
  logic               load_read;
  logic               prefetch_pop;
  logic               prefetch_push;
  logic               fetch_backlog;
  logic               fetch_bypass_held;
  logic               fetch_bypass_free;
  logic               fetch_read_held;
  logic               fetch_read_free;
  logic               fetch_bypass;
  logic               fetch_read;
  logic               fetch_granted;
  logic               fetch_advance;
  logic               head_load;

  // while a retry sits in the acknowledgement register the egress register takes only its
  // first resent entry, so only the descriptor already there leaves before the resent ones.
  // The load enable leaves out the window check, and the data of a dropped retry is not taken.
  assign eg_open = ~eg_valid | eg_ready;
  assign eg_free = eg_open & ~retry_hold;
  assign head_load = eg_open & retry_hold & head_ready;

  assign prefetch_empty = prefetch_base == '0;
  assign prefetch_below = prefetch_base < LEVEL_W'(PREFETCH_DEPTH);
  assign level_below = (prefetch_base + LEVEL_W'(landing)) < LEVEL_W'(PREFETCH_DEPTH);

  // the egress register loads the oldest of the prefetch head, the landing read and the issue
  // register, so a landing read goes straight out when nothing waits ahead of it
  assign issue_next = issue_held & (fetch_base == held_seq) & ~landing;
  assign bypass_ready = issue_next & (send_base == held_seq);
  assign load_prefetch = ~prefetch_empty;
  assign load_read = prefetch_empty & landing;
  assign load_ready = load_prefetch | load_read | bypass_ready;
  assign eg_load = eg_free & load_ready;

  assign prefetch_pop = eg_free & load_prefetch;
  assign prefetch_push = (landing & ~(eg_free & load_read)) | fetch_bypass;

  // a newly issued entry next in line enters the prefetch from the issue register, not by a read
  assign fetch_bypass_held = issue_next & prefetch_below;
  assign fetch_bypass_free = issue_next & prefetch_below & ~bypass_ready;

  // a read may start when its data finds a place even if the egress then stalls, and a
  // departure in this cycle makes that place, so a backlog streams one entry a cycle
  assign fetch_backlog = (fetch_base != wr_ptr) & ~retry_hold;
  assign fetch_read_held = fetch_backlog & level_below & ~fetch_bypass_held;
  assign fetch_read_free = fetch_backlog & ~bypass_ready & ~fetch_bypass_free;

  assign fetch_bypass = eg_free ? fetch_bypass_free : fetch_bypass_held;
  assign fetch_read = eg_free ? fetch_read_free : fetch_read_held;

  // a retry on the pins takes the read port from a sending read, which is made again later
  assign fetch_granted = fetch_read & ~pin_retry;
  assign fetch_advance = (eg_free ? (bypass_ready | fetch_bypass_free) : fetch_bypass_held) | fetch_granted;

  // pins to the macro
  logic                     port_read;
  logic [REPLAY_ADDR_W-1:0] port_row;

  assign port_read = follow_read | fetch_read;
  assign port_row = retry_hold ? follow_seq[REPLAY_ADDR_W-1:0] : fetch_base[REPLAY_ADDR_W-1:0];
  assign read_enable = pin_retry | port_read;
  assign read_row = pin_retry ? ack_seq[REPLAY_ADDR_W-1:0] : port_row;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      send_ptr <= '0;
      fetch_ptr <= '0;
      high_ptr <= '0;
      ack_ptr <= '0;
      ack_next <= SEQ_W'(1);
      ack_after <= SEQ_W'(2);
    end else begin
      if (issue_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (ack_take) begin
        ack_ptr <= ack_held_seq;
        ack_next <= follow_seq;
        ack_after <= ack_held_seq + SEQ_W'(2);
      end
      if ((eg_load && (send_base == high_ptr))
          || (eg_open && head_take && (ack_held_seq == high_ptr))) begin
        high_ptr <= high_ptr + 1'b1;
      end
      send_ptr <= send_base + SEQ_W'(eg_load);
      fetch_ptr <= fetch_base + SEQ_W'(fetch_advance);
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
      retry_pending <= 1'b0;
      head_made <= 1'b0;
      head_sent <= 1'b0;
      head_parked <= 1'b0;
      rewind <= 1'b0;
      prefetch_count <= '0;
      room <= 1'b0;
      ack_advance <= '0;
      event_ack_drop <= 1'b0;
      event_retry <= 1'b0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_poison <= 1'b0;
    end else begin
      issue_held <= issue_valid;
      ack_ready <= 1'b1;
      ack_held <= ack_valid & ack_ready;
      eg_valid <= eg_load | (eg_open & head_take) | (eg_valid & ~eg_ready);
      fetch_pending <= fetch_granted;
      retry_pending <= follow_read & ~pin_retry;
      head_made <= pin_retry & pin_clean;
      head_sent <= eg_open & head_take;
      head_parked <= ~eg_open & head_take;
      rewind <= rewind_request;
      prefetch_count <= prefetch_base + LEVEL_W'(prefetch_push) - LEVEL_W'(prefetch_pop);
      room <= SEQ_W'(wr_ptr - ack_ptr) <= ROOM_LIMIT;
      ack_advance <= ack_take ? ack_offset : '0;
      event_ack_drop <= ack_held & ~ack_in_window;
      event_retry <= retry_take;
      event_corrected <= (landing | head_read) & read_corrected;
      event_uncorrectable <= (landing | head_read) & read_uncorrectable;
      event_poison <= eg_valid & eg_ready & eg_poison;
    end
  end

  // qualified by their valid bits
  always_ff @(posedge clk) begin
    ack_held_seq <= ack_seq;
    ack_held_retry <= ack_retry;
    read_slot <= read_row[0];
    if (eg_valid && eg_ready && eg_poison) begin
      poison_seq <= eg_seq;
    end
  end

  // prefetch buffer
  // an entry holds seq send_ptr + k in slot seq[0]; a slot is loaded whenever a push may come,
  // which keeps eg_ready off its clock gate, and a slot loaded without a push stays free. The
  // first resent entry is parked in its slot in case the egress register stays full, and a
  // slot opened for a retry that is dropped keeps its contents.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_prefetch
    logic entry_clk;
    logic entry_load;
    logic entry_landing;
    logic entry_bypass;
    logic entry_head;
    logic entry_read;
    logic entry_keep;
    logic [DESC_W-1:0] entry_desc;
    logic entry_poison;

    assign entry_landing = landing & (read_slot == 1'(slot));
    assign entry_bypass = fetch_bypass_held & (held_seq[0] == 1'(slot));
    assign entry_head = retry_hold & head_ready & (ack_held_seq[0] == 1'(slot));
    assign entry_load = entry_landing | entry_bypass | entry_head;
    assign entry_read = entry_landing | (entry_head & head_read);
    assign entry_keep = entry_head & ~head_take & ~entry_bypass;

    mre_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load | ~data_rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!data_rst_n) begin
        entry_desc <= '0;
        entry_poison <= 1'b0;
      end else begin
        entry_desc <= entry_read ? read_desc : (entry_keep ? entry_desc : held_desc);
        entry_poison <= entry_read ? read_uncorrectable : (entry_keep & entry_poison);
      end
    end

    assign prefetch_desc[slot] = entry_desc;
    assign prefetch_poison[slot] = entry_poison;
  end

  // egress register
  // the landing read takes the last select, so the decoder output meets one mux
  logic              eg_clk;
  logic              eg_read;
  logic              eg_keep;
  logic              eg_prefetch;
  logic [DESC_W-1:0] stored_desc;
  logic              stored_poison;

  assign eg_read = retry_hold ? head_read : load_read;
  assign eg_keep = retry_hold & ~head_take;
  assign eg_prefetch = ~retry_hold & load_prefetch;
  assign stored_desc = eg_keep ? eg_desc : (eg_prefetch ? prefetch_desc[send_base[0]] : held_desc);
  assign stored_poison = eg_keep ? eg_poison : (eg_prefetch & prefetch_poison[send_base[0]]);

  mre_clock_gate u_eg_gate (
    .clk        (clk),
    .enable     (eg_load | head_load | ~data_rst_n),
    .test_enable(test_enable),
    .gated_clk  (eg_clk)
  );

  always_ff @(posedge eg_clk) begin
    if (!data_rst_n) begin
      eg_desc <= '0;
      eg_seq <= '0;
      eg_poison <= 1'b0;
    end else begin
      eg_desc <= eg_read ? read_desc : stored_desc;
      eg_seq <= retry_hold ? (head_take ? ack_held_seq : eg_seq) : send_base;
      eg_poison <= eg_read ? read_uncorrectable : stored_poison;
    end
  end

endmodule
