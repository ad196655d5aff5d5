module mre_coalescer
  import mre_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   data_rst_n,
  input  logic                                   test_enable,

  input  logic [PORTS-1:0]                       retire_valid,
  input  logic [PORTS-1:0][HANDLE_W-1:0]         retire_handle,
  output logic [PORTS-1:0]                       credit_return,

  output logic [DEC_LINKS-1:0]                   dec_valid,
  input  logic [DEC_LINKS-1:0]                   dec_ready,
  output logic [DEC_LINKS-1:0][HANDLE_W-1:0]     dec_handle,
  output logic [DEC_LINKS-1:0][DEC_COUNT_W-1:0]  dec_count
);

  localparam int ENTRIES = COALESCE_DEPTH;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int RANK_W = $clog2(ENTRIES + 1);

  // lane queues, one per port
  logic [PORTS-1:0]                lane_valid;
  logic [PORTS-1:0][HANDLE_W-1:0]  lane_handle;
  logic [PORTS-1:0]                lane_pop;

  // a queue shifts when its head leaves, which is decided late in the cycle, so the queues
  // have plain enables rather than a clock gate
  for (genvar l = 0; l < PORTS; l++) begin : gen_lane
    logic [RETIRE_QUEUE_DEPTH-1:0]               occupied;
    logic [RETIRE_QUEUE_DEPTH-1:0][HANDLE_W-1:0] stored;
    logic [RETIRE_QUEUE_DEPTH-1:0]               shifted;
    logic [RETIRE_QUEUE_DEPTH-1:0]               fill;

    always_comb begin
      shifted = lane_pop[l] ? (occupied >> 1) : occupied;
      for (int k = 0; k < RETIRE_QUEUE_DEPTH; k++) begin
        fill[k] = retire_valid[l] & ~shifted[k] & ((k == 0) ? 1'b1 : shifted[k-1]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied <= '0;
      end else begin
        occupied <= shifted | fill;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < RETIRE_QUEUE_DEPTH; k++) begin
        if (fill[k]) begin
          stored[k] <= retire_handle[l];
        end else if (lane_pop[l] && (k < RETIRE_QUEUE_DEPTH - 1)) begin
          stored[k] <= stored[k+1];
        end
      end
    end

    assign lane_valid[l] = occupied[0];
    assign lane_handle[l] = stored[0];
  end

  // groups of equal heads, led by the lowest lane
  logic [PORTS-1:0][PORTS-1:0]       equal;
  logic [PORTS-1:0]                  leader;
  logic [PORTS-1:0][DEC_COUNT_W-1:0] group_count;

  always_comb begin
    equal = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int j = i + 1; j < PORTS; j++) begin
        equal[i][j] = lane_valid[i] & lane_valid[j] & (lane_handle[i] == lane_handle[j]);
        equal[j][i] = equal[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      leader[i] = lane_valid[i];
      group_count[i] = DEC_COUNT_W'(1);
      for (int j = 0; j < i; j++) begin
        leader[i] = leader[i] & ~equal[j][i];
      end
      for (int j = i + 1; j < PORTS; j++) begin
        group_count[i] = group_count[i] + DEC_COUNT_W'(equal[i][j]);
      end
    end
  end

  // pool
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  entry_open;
  logic [ENTRIES-1:0][HANDLE_W-1:0]    entry_handle;
  logic [ENTRIES-1:0][DEC_COUNT_W-1:0] entry_count;
  logic [ENTRIES-1:0]                  entry_over;
  logic [ENTRIES-1:0]                  alloc;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_over[e] = entry_count[e][3] & (entry_count[e][2:0] != '0);
    end
  end

  // age order of every pair of entries
  function automatic int pair_index(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [PAIRS-1:0]                older_than;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (alloc[j]) begin
          older_than[pair_index(i, j)] <= 1'b1;
        end else if (alloc[i]) begin
          older_than[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        older[i][j] = older_than[pair_index(i, j)];
        older[j][i] = ~older_than[pair_index(i, j)];
      end
    end
  end

  // dispatch, oldest first
  // an entry above 8 sends 8 and keeps the rest, or is split over both links
  logic [DEC_LINKS-1:0] link_ready;
  logic [ENTRIES-1:0]   first_pick;
  logic [ENTRIES-1:0]   second_pick;
  logic                 link_any;
  logic                 link_both;
  logic                 first_valid;
  logic                 first_over;
  logic                 second_send;
  logic [ENTRIES-1:0]   sending;
  logic [ENTRIES-1:0]   release_entry;
  logic [ENTRIES-1:0]   partial;

  assign link_any = link_ready != '0;
  assign link_both = &link_ready;
  assign first_valid = first_pick != '0;
  assign first_over = (first_pick & entry_over) != '0;
  assign second_send = link_both & first_valid & ~first_over & (second_pick != '0);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      sending[e] = (first_pick[e] & link_any) | (second_pick[e] & second_send);
      release_entry[e] = (first_pick[e] & link_any & (~entry_over[e] | link_both))
                       | (second_pick[e] & second_send & ~entry_over[e]);
      partial[e] = sending[e] & ~release_entry[e];
    end
  end

  // the picks are made a cycle ahead among the entries that stay, which keeps the age search
  // off the merge path, so a new entry waits one cycle longer
  logic [ENTRIES-1:0] staying;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] second;

  assign staying = entry_valid & ~release_entry;

  // oldest and second oldest
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic any_before;
      logic two_before;
      any_before = 1'b0;
      two_before = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e) begin
          two_before = two_before | (any_before & staying[j] & older[j][e]);
          any_before = any_before | (staying[j] & older[j][e]);
        end
      end
      oldest[e] = staying[e] & ~any_before;
      second[e] = staying[e] & any_before & ~two_before;
    end
  end

  // merge into open entries
  logic [PORTS-1:0][ENTRIES-1:0]       hit;
  logic [PORTS-1:0]                    merged;
  logic [ENTRIES-1:0]                  entry_merge;
  logic [ENTRIES-1:0][DEC_COUNT_W-1:0] merged_count;

  always_comb begin
    for (int l = 0; l < PORTS; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        hit[l][e] = lane_valid[l] & entry_open[e] & ~entry_count[e][3] & ~sending[e]
                  & (lane_handle[l] == entry_handle[e]);
      end
      merged[l] = hit[l] != '0;
    end
  end

  // every lane of a group hits the same entry, so the hits are the count to add
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [DEC_COUNT_W-1:0] added;
      added = '0;
      entry_merge[e] = 1'b0;
      for (int l = 0; l < PORTS; l++) begin
        entry_merge[e] = entry_merge[e] | hit[l][e];
        added = added + DEC_COUNT_W'(hit[l][e]);
      end
      merged_count[e] = entry_count[e] + added;
    end
  end

  // free entry k goes to valid head k in lane order, from registered state only, so the offer
  // is ready when the match decides which heads need one
  logic [ENTRIES-1:0]             entry_free;
  logic [PORTS-1:0][RANK_W-1:0]   lane_rank;
  logic [ENTRIES-1:0][RANK_W-1:0] free_rank;
  logic [ENTRIES-1:0][PORTS-1:0]  offer;
  logic [PORTS-1:0]               picked;

  assign entry_free = ~entry_valid;

  always_comb begin
    for (int l = 0; l < PORTS; l++) begin
      lane_rank[l] = '0;
      for (int j = 0; j < l; j++) begin
        lane_rank[l] = lane_rank[l] + RANK_W'(lane_valid[j]);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      free_rank[e] = '0;
      for (int k = 0; k < e; k++) begin
        free_rank[e] = free_rank[e] + RANK_W'(entry_free[k]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int l = 0; l < PORTS; l++) begin
        offer[e][l] = entry_free[e] & lane_valid[l] & (free_rank[e] == lane_rank[l]);
      end
    end
    for (int l = 0; l < PORTS; l++) begin
      logic offered;
      offered = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        offered = offered | offer[e][l];
      end
      picked[l] = leader[l] & ~merged[l] & offered;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      alloc[e] = (offer[e] & picked) != '0;
    end
  end

  logic [ENTRIES-1:0][HANDLE_W-1:0]    offered_handle;
  logic [ENTRIES-1:0][DEC_COUNT_W-1:0] offered_count;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      offered_handle[e] = '0;
      offered_count[e] = '0;
      for (int l = 0; l < PORTS; l++) begin
        offered_handle[e] = offered_handle[e] | (lane_handle[l] & {HANDLE_W{offer[e][l]}});
        offered_count[e] = offered_count[e] | (group_count[l] & {DEC_COUNT_W{offer[e][l]}});
      end
    end
  end

  // heads leaving their queues
  always_comb begin
    for (int f = 0; f < PORTS; f++) begin
      lane_pop[f] = merged[f] | picked[f];
      for (int j = 0; j < f; j++) begin
        lane_pop[f] = lane_pop[f] | (equal[j][f] & picked[j]);
      end
    end
  end

  // entry state
  // an entry takes merges until it first leaves and while it is below 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open <= '0;
      first_pick <= '0;
      second_pick <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc[e]) begin
          entry_valid[e] <= 1'b1;
          entry_open[e] <= 1'b1;
        end else if (sending[e]) begin
          entry_valid[e] <= ~release_entry[e];
          entry_open[e] <= 1'b0;
        end
      end
      first_pick <= oldest;
      second_pick <= second;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc[e]) begin
        entry_count[e] <= offered_count[e];
      end else if (partial[e]) begin
        entry_count[e] <= {1'b0, entry_count[e][2:0]};
      end else if (entry_merge[e]) begin
        entry_count[e] <= merged_count[e];
      end
    end
  end

  // a free entry follows the handle it is offered, so its gate opens on registered state
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic                handle_clk;
    logic [HANDLE_W-1:0] held_handle;

    mre_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_free[e] | ~data_rst_n),
      .test_enable(test_enable),
      .gated_clk  (handle_clk)
    );

    always_ff @(posedge handle_clk) begin
      if (!data_rst_n) begin
        held_handle <= '0;
      end else begin
        held_handle <= offered_handle[e];
      end
    end

    assign entry_handle[e] = held_handle;
  end

  // credits back to the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= lane_pop;
    end
  end

  // decrement links
  logic [HANDLE_W-1:0]    first_handle;
  logic [HANDLE_W-1:0]    second_handle;
  logic [DEC_COUNT_W-1:0] first_count;
  logic [DEC_COUNT_W-1:0] first_rest;
  logic [DEC_COUNT_W-1:0] second_count;
  logic                   link_rest;
  logic                   link_alone;

  always_comb begin
    first_handle = '0;
    second_handle = '0;
    first_count = '0;
    first_rest = '0;
    second_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_handle = first_handle | (entry_handle[e] & {HANDLE_W{first_pick[e]}});
      second_handle = second_handle | (entry_handle[e] & {HANDLE_W{second_pick[e]}});
      first_count = first_count | ((entry_over[e] ? DEC_COUNT_W'(8) : entry_count[e]) & {DEC_COUNT_W{first_pick[e]}});
      first_rest = first_rest | ({1'b0, entry_count[e][2:0]} & {DEC_COUNT_W{first_pick[e]}});
      second_count = second_count | ((entry_over[e] ? DEC_COUNT_W'(8) : entry_count[e]) & {DEC_COUNT_W{second_pick[e]}});
    end
  end

  assign link_rest = link_both & first_over;
  assign link_alone = link_ready[1] & ~link_ready[0] & first_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= '0;
      dec_valid <= '0;
      dec_handle <= '0;
      dec_count <= '0;
    end else begin
      link_ready <= dec_ready;
      dec_valid[0] <= link_ready[0] & first_valid;
      dec_handle[0] <= link_ready[0] ? first_handle : '0;
      dec_count[0] <= link_ready[0] ? first_count : '0;
      dec_valid[1] <= link_rest | second_send | link_alone;
      dec_handle[1] <= ((link_rest | link_alone) ? first_handle : '0) | (second_send ? second_handle : '0);
      dec_count[1] <= (link_rest ? first_rest : '0) | (link_alone ? first_count : '0)
                    | (second_send ? second_count : '0);
    end
  end

endmodule
