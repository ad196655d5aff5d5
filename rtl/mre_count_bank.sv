module mre_count_bank
  import mre_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic set_valid,
  input  logic [6:0] set_row,
  input  logic [2:0] set_slot,
  input  logic [COUNT_W-1:0] set_count,

  input  logic queue_valid,
  input  logic [6:0] queue_row,
  input  logic [2:0] queue_slot,
  input  logic [COUNT_W-1:0] queue_count,
  output logic queue_pop,

  input  logic [2:0] pending_sets,
  output logic room,
  input  logic clearing,
  input  logic [6:0] clear_row,

  output logic fr_valid,
  input  logic fr_ready,
  output logic [HANDLE_W-1:0] fr_handle,

  output logic set_nonzero,
  output logic underflow
);

  localparam int SLOTS = 8;
  localparam int FREE_PTR_W = $clog2(FREE_DEPTH);

  logic reserve_full;
  logic reserve_last;
  logic request_valid;
  logic [6:0] request_row;
  logic [2:0] request_slot;
  logic [COUNT_W-1:0] request_count;

  logic update_valid;
  logic update_set;
  logic [6:0] update_row;
  logic [SLOTS-1:0] update_slot;
  logic [COUNT_W-1:0] update_count;
  logic row_from_register;

  logic [63:0] read_data;
  logic [SLOTS-1:0][COUNT_W-1:0] held_row;
  logic [SLOTS-1:0][COUNT_W-1:0] current_row;
  logic [SLOTS-1:0][COUNT_W-1:0] written_row;
  logic [63:0] write_data;
  logic write_enable;
  logic [6:0] write_row;
  logic [COUNT_W-1:0] old_count;
  logic [COUNT_W-1:0] difference;
  logic borrow;
  logic [COUNT_W-1:0] new_count;
  logic [2:0] update_slot_index;

  logic freed;
  logic [9:0] freed_entry;

  logic [FREE_DEPTH-1:0][9:0] free_store;
  logic [FREE_PTR_W-1:0] free_write;
  logic [FREE_PTR_W-1:0] free_read;
  logic [FREE_PTR_W:0] free_stored;
  logic free_nonempty;
  logic free_pop;
  logic [FREE_PTR_W:0] free_kept;
  logic [FREE_PTR_W:0] free_left;
  logic [9:0] free_head;
  logic [9:0] free_out;
  logic [3:0] occupied;
  logic [4:0] reserved;

  // Frees that may still come are those queued, those in both update stages,
  // the writes ahead of the bank and one that the ingress may take now. A
  // decrement starts only if its free fits beside them, and room tells the
  // ingress whether one more write fits as well.
  assign occupied = 4'(free_stored) + 4'(fr_valid);
  assign reserved = 5'(occupied)
                  + 5'(update_valid && (!update_set || update_count == '0))
                  + 5'(freed)
                  + 5'(pending_sets);
  assign reserve_full = reserved > 5'(FREE_DEPTH);
  assign reserve_last = reserved > 5'(FREE_DEPTH - 1);
  assign room = !reserve_last;

  // request, set first
  assign queue_pop = queue_valid && !set_valid && !clearing && !reserve_full;
  assign request_valid = set_valid || queue_pop;
  assign request_row = set_valid ? set_row : queue_row;
  assign request_slot = set_valid ? set_slot : queue_slot;
  assign request_count = set_valid ? set_count : queue_count;

  // update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_set <= set_valid;
    update_row <= request_row;
    update_count <= request_count;
    update_slot <= request_valid ? SLOTS'(1) << request_slot : '0;
  end

  // The row written at this edge reads back undefined, so the next update of
  // that row takes the held copy instead.
  always_ff @(posedge clk) begin
    row_from_register <= update_valid && request_valid && request_row == update_row;
  end

  mre_sram_1r1w_128x64 u_sram (
    .clk(clk),
    .rd_en(request_valid),
    .rd_addr(request_row),
    .rd_data(read_data),
    .wr_en(write_enable),
    .wr_addr(write_row),
    .wr_data(write_data)
  );

  // count update
  always_comb begin
    old_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      current_row[s] = row_from_register ? held_row[s] : read_data[8*s +: COUNT_W];
      old_count = old_count | ({COUNT_W{update_slot[s]}} & current_row[s]);
    end
  end

  assign {borrow, difference} = {1'b0, old_count} - {1'b0, update_count};
  assign new_count = update_set ? update_count : (borrow ? '0 : difference);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      written_row[s] = update_slot[s] ? new_count : current_row[s];
      write_data[8*s +: 8] = {2'b00, written_row[s] & {COUNT_W{!clearing}}};
    end
  end

  always_ff @(posedge clk) begin
    held_row <= written_row;
  end

  assign write_enable = update_valid || clearing;
  assign write_row = clearing ? clear_row : update_row;

  // results
  always_comb begin
    update_slot_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (update_slot[s]) begin
        update_slot_index = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 1'b0;
      set_nonzero <= 1'b0;
      underflow <= 1'b0;
    end else begin
      freed <= update_valid && (update_set ? update_count == '0 : old_count == update_count);
      set_nonzero <= update_valid && update_set && old_count != '0;
      underflow <= update_valid && !update_set && borrow;
    end
  end

  always_ff @(posedge clk) begin
    freed_entry <= {update_row, update_slot_index};
  end

  // free queue
  for (genvar e = 0; e < FREE_DEPTH; e++) begin : g_free
    logic store_clock;
    logic [9:0] entry;

    mre_clock_gate u_gate (
      .clk(clk),
      .enable((freed && free_write == FREE_PTR_W'(e)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(store_clock)
    );

    always_ff @(posedge store_clock) begin
      entry <= freed_entry;
    end

    assign free_store[e] = entry;
  end

  // fr_ready comes late, so it only picks between values prepared from flops
  assign free_nonempty = free_stored != '0;
  assign free_pop = free_nonempty && (!fr_valid || fr_ready);
  assign free_head = free_store[free_read];
  assign free_kept = free_stored + (FREE_PTR_W + 1)'(freed);
  assign free_left = free_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_write <= '0;
      free_read <= '0;
      free_stored <= '0;
      fr_valid <= 1'b0;
    end else begin
      if (freed) begin
        free_write <= free_write + 1'b1;
      end
      if (free_pop) begin
        free_read <= free_read + 1'b1;
      end
      free_stored <= free_pop ? free_left : free_kept;
      if (!fr_valid || fr_ready) begin
        fr_valid <= free_nonempty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_pop) begin
      free_out <= free_head;
    end
  end

  assign fr_handle = {free_out, BANK};

endmodule
