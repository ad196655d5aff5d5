module mre_dec_merge
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic [SLICES*DEC_LINKS-1:0] dec_valid,
  output logic [SLICES*DEC_LINKS-1:0] dec_ready,
  input  logic [SLICES*DEC_LINKS-1:0][HANDLE_W-1:0] dec_handle,
  input  logic [SLICES*DEC_LINKS-1:0][DEC_COUNT_W-1:0] dec_count,

  output logic [BANKS-1:0] queue_valid,
  output logic [BANKS-1:0][6:0] queue_row,
  output logic [BANKS-1:0][2:0] queue_slot,
  output logic [BANKS-1:0][COUNT_W-1:0] queue_count,
  input  logic [BANKS-1:0] queue_pop
);

  localparam int LINKS = SLICES * DEC_LINKS;
  localparam int LINK_W = $clog2(LINKS);
  localparam int HALF_DEPTH = MERGE_DEPTH / 2;
  localparam int KEY_W = HANDLE_W - 3;
  localparam int WORD_W = HANDLE_W + DEC_COUNT_W;
  localparam int BUFFER_PTR_W = $clog2(DEC_BUFFER_DEPTH);
  localparam int QUEUE_PTR_W = $clog2(HALF_DEPTH);
  localparam int WAIT_W = $clog2(MERGE_AGE + 1);

  logic [LINKS-1:0] head_valid;
  logic [LINKS-1:0][HANDLE_W-1:0] head_handle;
  logic [LINKS-1:0][DEC_COUNT_W-1:0] head_count;
  logic [LINKS-1:0] link_pop;
  logic [BANKS-1:0][1:0][LINKS-1:0] granted;

  logic [LINK_W-1:0] start;

  // Link words are written straight into the link buffers, which are the
  // capture registers at this end of the crossing. Without a separate capture
  // stage a link can stream one word a cycle in four places.
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic [DEC_BUFFER_DEPTH-1:0][WORD_W-1:0] store;
    logic [BUFFER_PTR_W-1:0] write_ptr;
    logic [BUFFER_PTR_W-1:0] read_ptr;
    logic [BUFFER_PTR_W:0] stored;
    logic [BUFFER_PTR_W:0] kept;
    logic [1:0] ready_history;
    logic [BUFFER_PTR_W+1:0] committed;

    for (genvar e = 0; e < DEC_BUFFER_DEPTH; e++) begin : g_entry
      logic entry_clock;
      logic [WORD_W-1:0] word;

      mre_clock_gate u_gate (
        .clk(clk),
        .enable((dec_valid[l] && write_ptr == BUFFER_PTR_W'(e)) || !rst_n),
        .test_enable(test_enable),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= {dec_handle[l], dec_count[l]};
      end

      assign store[e] = word;
    end

    assign head_valid[l] = stored != '0;
    assign {head_handle[l], head_count[l]} = store[read_ptr];

    // A word may be on the wire and two more may follow a falling dec_ready,
    // so ready stays up only while the buffer can take every word that the
    // last three ready cycles allowed. The pop comes late and only settles the
    // last free place.
    assign kept = link_pop[l] ? stored - 1'b1 : stored;
    assign committed = (BUFFER_PTR_W + 2)'(stored)
                     + (BUFFER_PTR_W + 2)'(ready_history[1])
                     + (BUFFER_PTR_W + 2)'(ready_history[0])
                     + (BUFFER_PTR_W + 2)'(dec_ready[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        stored <= '0;
        ready_history <= '0;
        dec_ready[l] <= 1'b0;
      end else begin
        if (dec_valid[l]) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (link_pop[l]) begin
          read_ptr <= read_ptr + 1'b1;
        end
        stored <= dec_valid[l] ? kept + 1'b1 : kept;
        ready_history <= {ready_history[0], dec_ready[l]};
        dec_ready[l] <= committed < (BUFFER_PTR_W + 2)'(DEC_BUFFER_DEPTH)
                     || (link_pop[l] && committed == (BUFFER_PTR_W + 2)'(DEC_BUFFER_DEPTH));
      end
    end
  end

  always_comb begin
    link_pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      link_pop = link_pop | granted[b][0] | granted[b][1];
    end
  end

  // rotating priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= start + 1'b1;
    end
  end

  // Each bank queue is split by handle bit 2 into two halves, so a link head
  // goes to exactly one half, and each half takes up to two link heads a cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] half_ready;
    logic [1:0][KEY_W-1:0] half_key;
    logic [1:0][COUNT_W-1:0] half_count;
    logic [1:0] half_pop;
    logic pick_odd;
    logic turn;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [LINKS-1:0] request;
      logic [LINKS-1:0] rotated;
      logic [LINK_W-1:0] first;
      logic [LINK_W-1:0] last;
      logic [LINK_W-1:0] first_link;
      logic [LINK_W-1:0] last_link;
      logic take_first;
      logic take_last;

      logic [1:0] insert_valid;
      logic [1:0][KEY_W-1:0] insert_key;
      logic [1:0][DEC_COUNT_W-1:0] insert_count;
      logic [1:0] insert_left;
      logic insert_done;

      logic [HALF_DEPTH-1:0] entry_valid;
      logic [HALF_DEPTH-1:0][KEY_W-1:0] entry_key;
      logic [HALF_DEPTH-1:0][COUNT_W-1:0] entry_count;
      logic [QUEUE_PTR_W-1:0] head;
      logic [QUEUE_PTR_W-1:0] tail;
      logic [QUEUE_PTR_W:0] occupancy;
      logic [WAIT_W-1:0] waited;

      logic same;
      logic second_alone;
      logic [HALF_DEPTH-1:0] hit_first;
      logic [HALF_DEPTH-1:0] hit_second;
      logic [COUNT_W-1:0] base_first;
      logic [COUNT_W-1:0] base_second;
      logic [COUNT_W-1:0] value_first;
      logic [COUNT_W-1:0] value_second;
      logic allocate_first;
      logic allocate_second;
      logic [HALF_DEPTH-1:0] load_first;
      logic [HALF_DEPTH-1:0] load_second;

      // first and last requesting link head, in rotated order
      always_comb begin
        for (int l = 0; l < LINKS; l++) begin
          request[l] = head_valid[l] && head_handle[l][2:0] == {1'(h), 2'(b)};
        end
        for (int k = 0; k < LINKS; k++) begin
          rotated[k] = request[LINK_W'(k) + start];
        end
        first = '0;
        for (int k = LINKS - 1; k >= 0; k--) begin
          if (rotated[k]) begin
            first = LINK_W'(k);
          end
        end
        last = '0;
        for (int k = 0; k < LINKS; k++) begin
          if (rotated[k]) begin
            last = LINK_W'(k);
          end
        end
      end

      // new heads only once both insert words have merged or found a place
      assign take_first = |rotated && insert_done;
      assign take_last = first != last && insert_done;
      assign first_link = first + start;
      assign last_link = last + start;

      always_comb begin
        granted[b][h] = '0;
        if (take_first) begin
          granted[b][h][first_link] = 1'b1;
        end
        if (take_last) begin
          granted[b][h][last_link] = 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          insert_valid <= '0;
        end else if (insert_done) begin
          insert_valid <= {take_last, take_first};
        end else begin
          insert_valid <= insert_left;
        end
      end

      always_ff @(posedge clk) begin
        if (insert_done) begin
          insert_key[0] <= head_handle[first_link][HANDLE_W-1:3];
          insert_count[0] <= head_count[first_link];
          insert_key[1] <= head_handle[last_link][HANDLE_W-1:3];
          insert_count[1] <= head_count[last_link];
        end
      end

      // The head entry takes no merge, because the bank may take it in this
      // cycle. Every other entry holds a distinct handle.
      assign same = &insert_valid && insert_key[0] == insert_key[1];
      assign second_alone = insert_valid[1] && !same;

      always_comb begin
        base_first = '0;
        base_second = '0;
        for (int e = 0; e < HALF_DEPTH; e++) begin
          hit_first[e] = insert_valid[0] && entry_valid[e] && QUEUE_PTR_W'(e) != head
                      && entry_key[e] == insert_key[0];
          hit_second[e] = second_alone && entry_valid[e] && QUEUE_PTR_W'(e) != head
                       && entry_key[e] == insert_key[1];
          base_first = base_first | ({COUNT_W{hit_first[e]}} & entry_count[e]);
          base_second = base_second | ({COUNT_W{hit_second[e]}} & entry_count[e]);
        end
      end

      assign value_first = base_first + COUNT_W'(insert_count[0]) + (same ? COUNT_W'(insert_count[1]) : '0);
      assign value_second = base_second + COUNT_W'(insert_count[1]);

      // A word that merges needs no place, and one that finds none stays in
      // the insert stage. A pop frees its place only from the next cycle.
      assign allocate_first = insert_valid[0] && !(|hit_first) && occupancy != (QUEUE_PTR_W + 1)'(HALF_DEPTH);
      assign allocate_second = second_alone && !(|hit_second)
                            && occupancy + (QUEUE_PTR_W + 1)'(allocate_first) != (QUEUE_PTR_W + 1)'(HALF_DEPTH);
      assign insert_left[0] = insert_valid[0] && !(|hit_first) && !allocate_first;
      assign insert_left[1] = same ? insert_left[0] : second_alone && !(|hit_second) && !allocate_second;
      assign insert_done = insert_left == '0;

      for (genvar e = 0; e < HALF_DEPTH; e++) begin : g_entry
        logic entry_clock;
        logic [KEY_W-1:0] key;
        logic [COUNT_W-1:0] count;

        assign load_first[e] = hit_first[e] || (allocate_first && QUEUE_PTR_W'(e) == tail);
        assign load_second[e] = hit_second[e]
                             || (allocate_second && QUEUE_PTR_W'(e) == tail + QUEUE_PTR_W'(allocate_first));

        mre_clock_gate u_gate (
          .clk(clk),
          .enable(load_first[e] || load_second[e] || !rst_n),
          .test_enable(test_enable),
          .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          if (load_second[e]) begin
            key <= insert_key[1];
            count <= value_second;
          end else begin
            key <= insert_key[0];
            count <= value_first;
          end
        end

        assign entry_key[e] = key;
        assign entry_count[e] = count;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid <= '0;
          head <= '0;
          tail <= '0;
          occupancy <= '0;
        end else begin
          entry_valid <= (entry_valid & ~(half_pop[h] ? HALF_DEPTH'(1) << head : '0))
                       | (load_first & ~hit_first) | (load_second & ~hit_second);
          if (half_pop[h]) begin
            head <= head + 1'b1;
          end
          tail <= tail + QUEUE_PTR_W'(allocate_first) + QUEUE_PTR_W'(allocate_second);
          occupancy <= occupancy + (QUEUE_PTR_W + 1)'(allocate_first) + (QUEUE_PTR_W + 1)'(allocate_second)
                     - (QUEUE_PTR_W + 1)'(half_pop[h]);
        end
      end

      // Entries leave once the half is half full, or after the half has waited
      // MERGE_AGE cycles since its last pop, so that later decrements of a
      // handle can still merge into its entry.
      always_ff @(posedge clk) begin
        if (!rst_n || half_pop[h] || occupancy == '0) begin
          waited <= '0;
        end else if (waited != WAIT_W'(MERGE_AGE)) begin
          waited <= waited + 1'b1;
        end
      end

      assign half_ready[h] = occupancy >= (QUEUE_PTR_W + 1)'(HALF_DEPTH / 2) || waited == WAIT_W'(MERGE_AGE);
      assign half_key[h] = entry_key[head];
      assign half_count[h] = entry_count[head];
    end

    // halves take turns while both are ready
    assign pick_odd = half_ready[1] && (!half_ready[0] || turn);
    assign half_pop[0] = queue_pop[b] && !pick_odd;
    assign half_pop[1] = queue_pop[b] && pick_odd;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn <= 1'b0;
      end else if (queue_pop[b]) begin
        turn <= !pick_odd;
      end
    end

    // queue head to the bank
    assign queue_valid[b] = |half_ready;
    assign {queue_row[b], queue_slot[b]} = {pick_odd ? half_key[1] : half_key[0], pick_odd};
    assign queue_count[b] = pick_odd ? half_count[1] : half_count[0];
  end

endmodule
