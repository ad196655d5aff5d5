module mre_perf;

  localparam int PORTS = mre_pkg::ENGINE_PORTS;
  localparam int SLICE_PORTS = mre_pkg::PORTS;
  localparam int SLICES = mre_pkg::SLICES;
  localparam int BANKS = mre_pkg::BANKS;
  localparam int LINKS = 16;
  localparam int HANDLES = 4096;
  localparam int GROUPS = mre_pkg::GROUPS;
  localparam int REPLAY = mre_pkg::REPLAY_DEPTH;
  localparam int RING = 256;
  localparam int ACK_SLOTS = 64;
  localparam int POOL_CAP = 512;
  localparam int QUEUE_CAP = 512;
  localparam int HIST = 513;
  localparam int DEC_MAX = 8;
  localparam int FIFO_CAP = 512;

  // sizes and workload, each can be changed by a plusarg of the same name
  int seed = 1;
  int warmup = 2000;
  int cycles = 20000;
  int drain_limit = 5000;
  int window = mre_pkg::WINDOW;
  int prefetch_depth = mre_pkg::PREFETCH_DEPTH;
  int coalesce_depth = mre_pkg::COALESCE_DEPTH;
  int merge_depth = mre_pkg::MERGE_DEPTH;
  int ready_percent = 90;
  int retry_per_mille = 100;
  int ack_min = 2;
  int ack_max = 8;
  int retry_min = 2;
  int retry_max = 8;
  int dec_links = mre_pkg::DEC_LINKS;
  int offer_per_mille = 1000;
  int merge_hold = 0;
  int coalesce_hold = 0;
  int member_per_mille = 500;
  int trace = 0;
  int slice_inorder = 0;
  int top_inorder = 0;
  int slice_fifo = 128;
  int top_fifo = 128;
  int slice_queue = 32;
  int bank_queue = 4;
  int top_retire = 1;
  int fifo_handle_kept = 0;
  int partner_tb = 0;

  // Reserves cover every word that can still arrive after the state that a
  // registered ready is computed from: on ds_, two words inside the slice and
  // the lead plus one on the link (9); on dec_, the lead plus two link cycles
  // for each link (32 with two links a slice).
  int ds_reserve = mre_pkg::DS_READY_LEAD + 3;
  int merge_reserve;
  int slice_queue_reserve;
  int top_fifo_reserve = mre_pkg::DS_READY_LEAD;

  // random numbers, identical in every simulator
  bit [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int per_mille);
    return int'(next_random() % 1000) < per_mille;
  endfunction

  function automatic int uniform(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // buffer manager
  int handle_pool[HANDLES];
  int pool_head;
  int pool_tail;
  int pool_free;
  bit [31:0] group_table[GROUPS];

  // ingress pipeline, indexed by accept cycle
  bit accept_valid[16];
  int accept_handle[16];
  bit [31:0] accept_members[16];
  bit in_ready;
  bit ds_ready[SLICES];
  bit ds_ready_captured[SLICES];

  // ports
  int wr_ptr[PORTS];
  int written_ptr[PORTS];
  int send_ptr[PORTS];
  int prefetch_count[PORTS];
  bit read_in_flight[PORTS];
  int high_ptr[PORTS];
  int ack_ptr[PORTS];
  int ret_ptr[PORTS];
  int entry_handle[PORTS][RING];
  bit issue_valid[PORTS];
  int issue_seq[PORTS];
  bit egress_valid[PORTS];
  int egress_seq[PORTS];
  bit ack_reg_valid[PORTS];
  int ack_reg_seq[PORTS];
  bit ack_reg_retry[PORTS];
  bit retire_valid[PORTS];
  int retire_handle[PORTS];
  bit stage_valid[PORTS];
  int stage_handle[PORTS];

  // link partners
  int expected_seq[PORTS];
  bit awaiting_retry[PORTS];
  int retry_choices[PORTS];
  int last_ack_sent[PORTS];
  int ack_due[PORTS][ACK_SLOTS];
  int ack_value[PORTS][ACK_SLOTS];
  bit ack_is_retry[PORTS][ACK_SLOTS];
  int ack_pending[PORTS];

  // coalescers and decrement links
  int coalesce_handle[SLICES][POOL_CAP];
  int coalesce_count[SLICES][POOL_CAP];
  int coalesce_time[SLICES][POOL_CAP];
  int coalesce_size[SLICES];
  int coalesce_space[SLICES];
  int grant_start[SLICES];
  bit link_valid[LINKS];
  int link_handle[LINKS];
  int link_count[LINKS];
  bit dec_ready[SLICES];
  bit dec_ready_history[2][SLICES];

  // in-order slices, fifo of member masks and read stage
  int fifo_mask[SLICES][FIFO_CAP];
  int fifo_handle[SLICES][FIFO_CAP];
  int fifo_head[SLICES];
  int fifo_size[SLICES];
  int ack_seen[PORTS];
  int backlog[PORTS];
  bit read_taken[PORTS];
  bit word_valid[SLICES][4];
  int word_handle[SLICES][4];
  int word_count[SLICES][4];

  // in-order top, write fifo and word queue per slice
  int top_handle[FIFO_CAP];
  int top_slices[FIFO_CAP];
  int top_count[FIFO_CAP];
  int top_head;
  int top_size;
  int arrived_handle[SLICES][FIFO_CAP];
  int arrived_count[SLICES][FIFO_CAP];
  int arrived_head[SLICES];
  int arrived_size[SLICES];

  // decrement merge and count banks
  bit merge_in_valid[LINKS];
  int merge_in_handle[LINKS];
  int merge_in_count[LINKS];
  int queue_handle[BANKS][QUEUE_CAP];
  int queue_count[BANKS][QUEUE_CAP];
  int queue_time[BANKS][QUEUE_CAP];
  int queue_size[BANKS];
  int count[HANDLES];
  int issued[HANDLES];
  int freed[HANDLES];
  int free_ring[8][BANKS];

  // statistics
  bit measuring;
  int measured_cycles;
  longint accepted;
  longint egress_words[PORTS];
  longint first_words[PORTS];
  longint send_reads[PORTS];
  longint retire_reads[PORTS];
  longint retirements[PORTS];
  longint retry_requests[PORTS];
  longint ack_drops[PORTS];
  longint bank_sets[BANKS];
  longint bank_decrements[BANKS];
  longint decrements_sent;
  longint in_ready_low;
  longint ds_ready_low[SLICES];
  longint room_low[SLICES];
  longint dec_ready_low;
  longint coalesce_hist[SLICES][HIST];
  longint queue_hist[BANKS][HIST];
  int coalesce_max[SLICES];
  int queue_max[BANKS];
  int outstanding_max[PORTS];
  longint unsent_sum;
  longint unacked_sum;
  longint unretired_sum;
  longint fifo_hist[SLICES][HIST];
  longint top_fifo_hist[HIST];
  longint arrived_hist[SLICES][HIST];
  longint resend_hist[HIST];
  longint egress_busy[PORTS];
  longint egress_gap[PORTS];
  longint backlog_hist[HIST];
  longint occupancy_hist[HIST];
  int fifo_max[SLICES];
  int top_fifo_max;
  int arrived_max[SLICES];
  longint ds_low_replay;
  longint ds_low_fifo;
  longint in_low_slices;
  longint in_low_top;
  longint blocked_ports;
  longint blocked_unsent;
  longint blocked_unacked;
  longint blocked_unretired;
  longint read_choices;
  longint read_choice_missed;
  int overflows;
  int underflows;
  int order_errors;
  int now;

  // second architecture: retirement in issue order, entries freed at acknowledgement
  localparam int TRACK = 2048;

  int architecture = 1;
  int turnaround = 3;
  int slice_retire = 2;
  int top_retire_width = 2;
  int free_depth = mre_pkg::FREE_DEPTH;
  int room_limit = REPLAY - mre_pkg::DS_READY_LEAD - 4;
  int slice_order_reserve = mre_pkg::DS_READY_LEAD + 4;
  int trace_port = 0;

  // ports
  bit restart_pending[PORTS];
  bit restart_retry[PORTS];
  int restart_pin[PORTS];
  int restart_decide[PORTS];
  int restart_seq[PORTS];
  int read_seq[PORTS];
  int first_sent[PORTS][TRACK];
  int ack_advance[PORTS];
  int entry_index[PORTS][TRACK];
  int entry_check[PORTS][TRACK];
  int partner_last_due[PORTS];

  // slice retirement unit and ready chain
  int ack_count[PORTS];
  int retired_ptr[PORTS];
  int slice_pushed[SLICES];
  int dec_valid[SLICES];
  int crossing[SLICES];
  int top_counter[SLICES];
  bit port_room[PORTS];
  bit slice_room[SLICES];
  bit slice_ready[SLICES];
  int done_handle[SLICES][FIFO_CAP];
  int done_members[SLICES][FIFO_CAP];
  int done_head[SLICES];
  int done_size[SLICES];

  // count banks: update stage, freed register, free queue and output register
  bit update_valid[BANKS];
  bit update_set[BANKS];
  int update_handle[BANKS];
  int update_amount[BANKS];
  bit freed_valid[BANKS];
  int freed_handle[BANKS];
  int free_queue[BANKS][16];
  int free_stored[BANKS];
  bit fr_valid[BANKS];
  int fr_handle[BANKS];
  int queue_start[BANKS];

  // statistics of the second architecture
  longint restart_reads[PORTS];
  longint restarts;
  longint send_restarts;
  longint restart_latency_sum;
  int restart_latency_min;
  int restart_latency_max;
  longint retry_cost_sum;
  longint retry_cost_count;
  longint bypass_words;
  longint retire_hist[SLICES][3];
  longint top_retire_hist[3];
  longint in_low_port_room;
  longint in_low_slice_fifo;
  longint in_low_banks;
  longint bank_full_stalls;
  longint reserve_stalls;
  int skew_max[SLICES];
  longint skew_hist[HIST];
  int restart_first_seen[PORTS];
  int restart_first_seq[PORTS];

  // workload set-up
  task automatic setup();
    void'($value$plusargs("architecture=%d", architecture));
    if (architecture == 2) begin
      ready_percent = 100;
      slice_fifo = 128;
      top_fifo = 128;
      bank_queue = 2;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("prefetch_depth=%d", prefetch_depth));
    void'($value$plusargs("coalesce_depth=%d", coalesce_depth));
    void'($value$plusargs("merge_depth=%d", merge_depth));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("ack_min=%d", ack_min));
    void'($value$plusargs("ack_max=%d", ack_max));
    void'($value$plusargs("retry_min=%d", retry_min));
    void'($value$plusargs("retry_max=%d", retry_max));
    void'($value$plusargs("retry_per_mille=%d", retry_per_mille));
    void'($value$plusargs("ds_reserve=%d", ds_reserve));
    void'($value$plusargs("dec_links=%d", dec_links));
    void'($value$plusargs("offer_per_mille=%d", offer_per_mille));
    void'($value$plusargs("merge_hold=%d", merge_hold));
    void'($value$plusargs("coalesce_hold=%d", coalesce_hold));
    void'($value$plusargs("member_per_mille=%d", member_per_mille));
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("slice_inorder=%d", slice_inorder));
    void'($value$plusargs("top_inorder=%d", top_inorder));
    void'($value$plusargs("slice_fifo=%d", slice_fifo));
    void'($value$plusargs("top_fifo=%d", top_fifo));
    void'($value$plusargs("slice_queue=%d", slice_queue));
    void'($value$plusargs("bank_queue=%d", bank_queue));
    void'($value$plusargs("top_retire=%d", top_retire));
    void'($value$plusargs("fifo_handle_kept=%d", fifo_handle_kept));
    void'($value$plusargs("top_fifo_reserve=%d", top_fifo_reserve));
    void'($value$plusargs("partner_tb=%d", partner_tb));
    void'($value$plusargs("turnaround=%d", turnaround));
    void'($value$plusargs("trace_port=%d", trace_port));
    void'($value$plusargs("slice_retire=%d", slice_retire));
    void'($value$plusargs("top_retire_width=%d", top_retire_width));
    void'($value$plusargs("free_depth=%d", free_depth));
    void'($value$plusargs("room_limit=%d", room_limit));
    void'($value$plusargs("slice_order_reserve=%d", slice_order_reserve));
    if (architecture < 1 || architecture > 2)
      $fatal(1, "architecture must be 1 or 2");
    if (turnaround < 2 || slice_retire < 1 || slice_retire > 2 || top_retire_width < 1 || top_retire_width > 2
        || free_depth < 1 || free_depth > 16 || trace_port < 0 || trace_port >= PORTS)
      $fatal(1, "turnaround 2 or more, retirements 1 or 2, free_depth 1 to 16, trace_port 0 to %0d", PORTS - 1);
    if (dec_links < 1 || dec_links > LINKS / SLICES)
      $fatal(1, "dec_links must be 1 to %0d", LINKS / SLICES);
    if (top_inorder && !slice_inorder)
      $fatal(1, "top_inorder needs slice_inorder");
    if (slice_fifo < 1 || slice_fifo > FIFO_CAP || top_fifo < 1 || top_fifo > FIFO_CAP || slice_queue > FIFO_CAP)
      $fatal(1, "fifo and queue depths must be 1 to %0d", FIFO_CAP);

    // The retirement read adds a stage before the link, so one more link
    // cycle of words can follow a low dec_ready.
    merge_reserve = (mre_pkg::DEC_READY_LEAD + 2 + slice_inorder) * SLICES * dec_links;
    slice_queue_reserve = (mre_pkg::DEC_READY_LEAD + 2 + slice_inorder) * dec_links;
    void'($value$plusargs("merge_reserve=%d", merge_reserve));
    void'($value$plusargs("slice_queue_reserve=%d", slice_queue_reserve));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;

    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++)
        group_table[g][p] = chance(member_per_mille);
    for (int h = 0; h < HANDLES; h++)
      handle_pool[h] = h;
    pool_head = 0;
    pool_tail = 0;
    pool_free = HANDLES;

    for (int p = 0; p < PORTS; p++) begin
      wr_ptr[p] = 0;
      written_ptr[p] = 0;
      send_ptr[p] = 0;
      prefetch_count[p] = 0;
      read_in_flight[p] = 0;
      high_ptr[p] = 0;
      ack_ptr[p] = 0;
      ret_ptr[p] = 0;
      issue_valid[p] = 0;
      egress_valid[p] = 0;
      ack_reg_valid[p] = 0;
      retire_valid[p] = 0;
      stage_valid[p] = 0;
      expected_seq[p] = 0;
      awaiting_retry[p] = 0;
      retry_choices[p] = 0;
      last_ack_sent[p] = 0;
      ack_pending[p] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      coalesce_size[s] = 0;
      coalesce_space[s] = coalesce_depth;
      grant_start[s] = 0;
      ds_ready[s] = 1;
      ds_ready_captured[s] = 1;
      dec_ready[s] = 1;
      fifo_head[s] = 0;
      fifo_size[s] = 0;
      arrived_head[s] = 0;
      arrived_size[s] = 0;
      for (int i = 0; i < 4; i++)
        word_valid[s][i] = 0;
    end
    top_head = 0;
    top_size = 0;
    for (int l = 0; l < LINKS; l++) begin
      link_valid[l] = 0;
      merge_in_valid[l] = 0;
    end
    for (int b = 0; b < BANKS; b++)
      queue_size[b] = 0;
    for (int i = 0; i < 16; i++)
      accept_valid[i] = 0;
    for (int i = 0; i < 8; i++)
      for (int b = 0; b < BANKS; b++)
        free_ring[i][b] = -1;
    in_ready = 1;
    setup2();
  endtask

  task automatic schedule_ack(int p, int due, int value, bit retry);
    if (ack_pending[p] == ACK_SLOTS) begin
      $error("port %0d: partner acknowledge list full", p);
      return;
    end
    if (partner_tb && due < partner_last_due[p])
      due = partner_last_due[p];
    partner_last_due[p] = due;
    ack_due[p][ack_pending[p]] = due;
    ack_value[p][ack_pending[p]] = value;
    ack_is_retry[p][ack_pending[p]] = retry;
    ack_pending[p]++;
  endtask

  // partner takes the descriptor that left in this cycle
  task automatic partner_receive(int p, int seq, bit first);
    if (partner_tb) begin
      if (seq != expected_seq[p])
        return;
      if (first && chance(retry_per_mille)) begin
        schedule_ack(p, now + uniform(retry_min, retry_max), seq, 1);
        return;
      end
      expected_seq[p]++;
      schedule_ack(p, now + uniform(ack_min, ack_max), expected_seq[p], 0);
      return;
    end
    if (first && chance(retry_per_mille))
      retry_choices[p]++;
    if (seq != expected_seq[p])
      return;
    if (first && !awaiting_retry[p] && retry_choices[p] > 0) begin
      retry_choices[p]--;
      awaiting_retry[p] = 1;
      schedule_ack(p, now + uniform(retry_min, retry_max), seq, 1);
      return;
    end
    awaiting_retry[p] = 0;
    expected_seq[p]++;
    schedule_ack(p, now + uniform(ack_min, ack_max), expected_seq[p], 0);
  endtask

  // partner acknowledge due in this cycle, the newest one wins
  task automatic partner_ack(int p, output bit valid, output int value, output bit retry);
    int kept;
    valid = 0;
    value = 0;
    retry = 0;
    kept = 0;
    for (int i = 0; i < ack_pending[p]; i++) begin
      if (ack_due[p][i] <= now) begin
        if (!valid || ack_value[p][i] > value || (ack_value[p][i] == value && ack_is_retry[p][i])) begin
          valid = 1;
          value = ack_value[p][i];
          retry = ack_is_retry[p][i];
        end
      end else begin
        ack_due[p][kept] = ack_due[p][i];
        ack_value[p][kept] = ack_value[p][i];
        ack_is_retry[p][kept] = ack_is_retry[p][i];
        kept++;
      end
    end
    ack_pending[p] = kept;
    if (valid && !retry && value <= last_ack_sent[p])
      valid = 0;
    if (valid)
      last_ack_sent[p] = value;
  endtask

  // one port for one cycle, state advances to the next edge
  task automatic port_cycle(int p, bit room);
    bit ready;
    bit depart;
    bit ack_valid;
    int ack_number;
    bit ack_retry;
    bit retry_now;
    int new_ack;
    bit move_out;
    bit read_busy;
    bit send_read;
    bit landing;
    int occupancy;
    int slot;

    ready = chance(ready_percent * 10);
    depart = egress_valid[p] && ready;
    partner_ack(p, ack_valid, ack_number, ack_retry);
    ack_seen[p] = ack_ptr[p];
    backlog[p] = wr_ptr[p] - send_ptr[p];
    if (measuring) begin
      backlog_hist[backlog[p]]++;
      if (egress_valid[p])
        egress_busy[p]++;
      else if (written_ptr[p] > send_ptr[p])
        egress_gap[p]++;
    end

    // registered acknowledge against the current window
    retry_now = 0;
    new_ack = ack_ptr[p];
    if (ack_reg_valid[p]) begin
      if (ack_reg_seq[p] >= ack_ptr[p] && ack_reg_seq[p] <= high_ptr[p]) begin
        new_ack = ack_reg_seq[p];
        retry_now = ack_reg_retry[p];
        if (retry_now && measuring)
          retry_requests[p]++;
      end else if (measuring) begin
        ack_drops[p]++;
      end
    end

    // departure
    if (depart) begin
      if (measuring) begin
        egress_words[p]++;
        if (egress_seq[p] >= high_ptr[p])
          first_words[p]++;
      end
      partner_receive(p, egress_seq[p], egress_seq[p] >= high_ptr[p]);
      if (egress_seq[p] + 1 > high_ptr[p])
        high_ptr[p] = egress_seq[p] + 1;
    end
    if (retry_now && measuring)
      resend_hist[high_ptr[p] - new_ack]++;

    // read port: sending first while the prefetch has room
    move_out = prefetch_count[p] > 0 && (!egress_valid[p] || depart) && !retry_now;
    send_read = 0;
    read_busy = 0;
    if (!retry_now && send_ptr[p] + prefetch_count[p] + int'(read_in_flight[p]) < written_ptr[p]
        && prefetch_count[p] + int'(read_in_flight[p]) - int'(move_out) < prefetch_depth) begin
      send_read = 1;
      read_busy = 1;
      if (measuring)
        send_reads[p]++;
    end
    read_taken[p] = read_busy;

    // retirement, from the handle window or by a replay read
    retire_valid[p] = 0;
    if (!slice_inorder && ret_ptr[p] < ack_ptr[p] && room) begin
      if (wr_ptr[p] - ret_ptr[p] <= window) begin
        retire_valid[p] = 1;
      end else if (!read_busy) begin
        retire_valid[p] = 1;
        if (measuring)
          retire_reads[p]++;
      end
      if (retire_valid[p]) begin
        retire_handle[p] = entry_handle[p][ret_ptr[p] % RING];
        ret_ptr[p]++;
        if (measuring)
          retirements[p]++;
      end
    end

    // egress register
    landing = read_in_flight[p];
    if (!egress_valid[p] || depart) begin
      egress_valid[p] = 0;
      if (move_out) begin
        egress_valid[p] = 1;
        egress_seq[p] = send_ptr[p];
        send_ptr[p]++;
        prefetch_count[p]--;
      end else if (!retry_now && issue_valid[p] && issue_seq[p] == send_ptr[p]
                   && prefetch_count[p] == 0 && !read_in_flight[p] && !send_read) begin
        egress_valid[p] = 1;
        egress_seq[p] = send_ptr[p];
        send_ptr[p]++;
      end
    end

    // prefetch fill, or go back on a retry
    if (retry_now) begin
      send_ptr[p] = new_ack;
      prefetch_count[p] = 0;
      read_in_flight[p] = 0;
    end else begin
      if (landing)
        prefetch_count[p]++;
      read_in_flight[p] = send_read;
    end
    ack_ptr[p] = new_ack;

    ack_reg_valid[p] = ack_valid;
    ack_reg_seq[p] = ack_number;
    ack_reg_retry[p] = ack_retry;

    // issue register, written to the replay buffer one edge later
    written_ptr[p] = wr_ptr[p];
    issue_valid[p] = 0;
    slot = (now + 16 - 5) % 16;
    if (accept_valid[slot] && accept_members[slot][p]) begin
      entry_handle[p][wr_ptr[p] % RING] = accept_handle[slot];
      issue_valid[p] = 1;
      issue_seq[p] = wr_ptr[p];
      wr_ptr[p]++;
    end

    if (!slice_inorder)
      occupancy_check(p);
  endtask

  task automatic occupancy_check(int p);
    int occupancy;
    occupancy = wr_ptr[p] - ret_ptr[p];
    if (occupancy > REPLAY) begin
      overflows++;
      $error("port %0d: replay buffer overflow (%0d entries)", p, occupancy);
    end
    if (measuring) begin
      if (occupancy > outstanding_max[p])
        outstanding_max[p] = occupancy;
      occupancy_hist[occupancy]++;
      unsent_sum += wr_ptr[p] - high_ptr[p];
      unacked_sum += high_ptr[p] - ack_ptr[p];
      unretired_sum += ack_ptr[p] - ret_ptr[p];
    end
  endtask

  // in-order retirement of the slice fifo head
  task automatic slice_retire_cycle(int s, bit links_allowed);
    int entry;
    int mask;
    int reader;
    int handle;
    bit ready;
    bit [SLICE_PORTS-1:0] used;

    // words read last cycle go out
    for (int i = 0; i < dec_links; i++) begin
      link_valid[4 * s + i] = word_valid[s][i];
      link_handle[4 * s + i] = word_handle[s][i];
      link_count[4 * s + i] = word_count[s][i];
      if (word_valid[s][i] && measuring)
        decrements_sent++;
      word_valid[s][i] = 0;
    end

    // The handle is read from the member with the smallest send backlog among
    // those whose read port is idle, so the read never delays a resend.
    used = 0;
    for (int i = 0; i < dec_links; i++) begin
      if (!links_allowed || fifo_size[s] == 0)
        break;
      entry = fifo_head[s];
      mask = fifo_mask[s][entry];
      ready = 1;
      reader = -1;
      for (int q = 0; q < SLICE_PORTS; q++) begin
        int p;
        p = SLICE_PORTS * s + q;
        if (mask[q]) begin
          if (ack_seen[p] <= ret_ptr[p])
            ready = 0;
          if ((fifo_handle_kept || !read_taken[p] && !used[q]) && (reader < 0 || backlog[p] < backlog[reader]))
            reader = p;
        end
      end
      if (!ready)
        break;
      if (measuring)
        read_choices++;
      if (reader < 0) begin
        if (measuring)
          read_choice_missed++;
        break;
      end

      handle = entry_handle[reader][ret_ptr[reader] % RING];
      for (int q = 0; q < SLICE_PORTS; q++) begin
        int p;
        p = SLICE_PORTS * s + q;
        if (mask[q]) begin
          if (entry_handle[p][ret_ptr[p] % RING] != fifo_handle[s][entry]) begin
            order_errors++;
            $error("slice %0d: port %0d seq %0d is not the fifo head", s, p, ret_ptr[p]);
          end
          ret_ptr[p]++;
          if (measuring)
            retirements[p]++;
        end
      end
      used[reader - SLICE_PORTS * s] = 1;
      if (measuring && !fifo_handle_kept)
        retire_reads[reader]++;
      word_valid[s][i] = 1;
      word_handle[s][i] = handle;
      word_count[s][i] = $countones(mask);
      fifo_head[s] = (fifo_head[s] + 1) % FIFO_CAP;
      fifo_size[s]--;
    end
  endtask

  // slice fifo takes the descriptor at the port issue register
  task automatic slice_fifo_push(int s);
    int slot;
    int mask;
    slot = (now + 16 - 5) % 16;
    if (accept_valid[slot]) begin
      mask = (accept_members[slot] >> (SLICE_PORTS * s)) & ((1 << SLICE_PORTS) - 1);
      if (mask != 0) begin
        if (fifo_size[s] == FIFO_CAP)
          $fatal(1, "slice %0d fifo: model capacity exceeded", s);
        fifo_mask[s][(fifo_head[s] + fifo_size[s]) % FIFO_CAP] = mask;
        fifo_handle[s][(fifo_head[s] + fifo_size[s]) % FIFO_CAP] = accept_handle[slot];
        fifo_size[s]++;
        if (fifo_size[s] > slice_fifo) begin
          overflows++;
          $error("slice %0d fifo: %0d entries, depth %0d", s, fifo_size[s], slice_fifo);
        end
      end
    end
    if (measuring) begin
      fifo_hist[s][fifo_size[s]]++;
      if (fifo_size[s] > fifo_max[s])
        fifo_max[s] = fifo_size[s];
    end
  endtask

  // in-order top retirement
  task automatic top_retire_cycle();
    int entry;
    int handle;
    int bank;
    int total;
    bit ready;

    for (int r = 0; r < top_retire; r++) begin
      if (top_size == 0)
        break;
      entry = top_head;
      handle = top_handle[entry];
      bank = handle % BANKS;
      ready = queue_size[bank] < bank_queue;
      for (int s = 0; s < SLICES; s++)
        if (top_slices[entry][s] && arrived_size[s] == 0)
          ready = 0;
      if (!ready)
        break;

      total = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (top_slices[entry][s]) begin
          if (arrived_handle[s][arrived_head[s]] != handle) begin
            order_errors++;
            $error("slice %0d word for handle %03h, top expects %03h", s, arrived_handle[s][arrived_head[s]], handle);
          end
          total += arrived_count[s][arrived_head[s]];
          arrived_head[s] = (arrived_head[s] + 1) % FIFO_CAP;
          arrived_size[s]--;
        end
      end
      if (total != top_count[entry]) begin
        order_errors++;
        $error("handle %03h: slices return %0d, count %0d", handle, total, top_count[entry]);
      end
      queue_handle[bank][queue_size[bank]] = handle;
      queue_count[bank][queue_size[bank]] = total;
      queue_time[bank][queue_size[bank]] = now;
      queue_size[bank]++;
      top_head = (top_head + 1) % FIFO_CAP;
      top_size--;
    end
  endtask

  // coalescer: oldest entries leave first, arrivals merge by handle
  task automatic coalescer_cycle(int s, bit links_allowed);
    int handle;
    int in_flight;
    bit merged;

    for (int i = 0; i < dec_links; i++) begin
      link_valid[4 * s + i] = 0;
      if (links_allowed && coalesce_size[s] > 0 && now - coalesce_time[s][0] >= coalesce_hold) begin
        link_valid[4 * s + i] = 1;
        link_handle[4 * s + i] = coalesce_handle[s][0];
        link_count[4 * s + i] = coalesce_count[s][0];
        for (int e = 1; e < coalesce_size[s]; e++) begin
          coalesce_handle[s][e - 1] = coalesce_handle[s][e];
          coalesce_count[s][e - 1] = coalesce_count[s][e];
          coalesce_time[s][e - 1] = coalesce_time[s][e];
        end
        coalesce_size[s]--;
        if (measuring)
          decrements_sent++;
      end
    end

    // a retirement decided in cycle t reaches the pool at edge t+2
    in_flight = 0;
    for (int q = 0; q < SLICE_PORTS; q++) begin
      int p;
      p = SLICE_PORTS * s + q;
      if (stage_valid[p]) begin
        handle = stage_handle[p];
        merged = 0;
        for (int e = 0; e < coalesce_size[s] && !merged; e++) begin
          if (coalesce_handle[s][e] == handle && coalesce_count[s][e] < DEC_MAX) begin
            coalesce_count[s][e]++;
            merged = 1;
          end
        end
        if (!merged) begin
          if (coalesce_size[s] == POOL_CAP)
            $fatal(1, "coalescer %0d: model capacity exceeded", s);
          coalesce_handle[s][coalesce_size[s]] = handle;
          coalesce_count[s][coalesce_size[s]] = 1;
          coalesce_time[s][coalesce_size[s]] = now;
          coalesce_size[s]++;
          if (coalesce_size[s] > coalesce_depth) begin
            overflows++;
            $error("coalescer %0d: %0d entries, depth %0d", s, coalesce_size[s], coalesce_depth);
          end
        end
      end
      stage_valid[p] = retire_valid[p];
      stage_handle[p] = retire_handle[p];
      if (stage_valid[p])
        in_flight++;
    end

    coalesce_space[s] = coalesce_depth - coalesce_size[s] - in_flight;
    if (measuring) begin
      coalesce_hist[s][coalesce_size[s]]++;
      if (coalesce_size[s] > coalesce_max[s])
        coalesce_max[s] = coalesce_size[s];
    end
  endtask

  // bank update, merge of the registered links into the bank queues
  task automatic bank_cycle();
    int set_slot;
    int bank;
    int handle;
    bit merged;
    bit ready_next;
    bit slice_ready_next[SLICES];
    bit low;

    ready_next = 1;
    for (int b = 0; b < BANKS; b++) begin
      int arriving;
      arriving = 0;
      for (int l = 0; l < LINKS; l++)
        if (merge_in_valid[l] && merge_in_handle[l] % BANKS == b)
          arriving++;
      if (merge_depth - queue_size[b] - arriving < merge_reserve)
        ready_next = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      int arriving;
      slice_ready_next[s] = ready_next;
      if (top_inorder) begin
        arriving = 0;
        for (int i = 0; i < dec_links; i++)
          if (merge_in_valid[4 * s + i])
            arriving++;
        slice_ready_next[s] = slice_queue - arrived_size[s] - arriving >= slice_queue_reserve;
      end
    end

    set_slot = (now + 16 - 4) % 16;
    for (int b = 0; b < BANKS; b++) begin
      if (accept_valid[set_slot] && accept_handle[set_slot] % BANKS == b) begin
        handle = accept_handle[set_slot];
        if (count[handle] != 0)
          $error("set on a non-zero count, handle %03h", handle);
        count[handle] = $countones(accept_members[set_slot]);
        issued[handle]++;
        if (count[handle] == 0)
          free_ring[(now + 2) % 8][b] = handle;
        if (measuring)
          bank_sets[b]++;
      end else if (queue_size[b] > 0 && now - queue_time[b][0] >= merge_hold) begin
        handle = queue_handle[b][0];
        if (count[handle] < queue_count[b][0]) begin
          underflows++;
          $error("decrement below zero, handle %03h", handle);
          count[handle] = 0;
        end else begin
          count[handle] -= queue_count[b][0];
          if (count[handle] == 0)
            free_ring[(now + 2) % 8][b] = handle;
        end
        for (int e = 1; e < queue_size[b]; e++) begin
          queue_handle[b][e - 1] = queue_handle[b][e];
          queue_count[b][e - 1] = queue_count[b][e];
          queue_time[b][e - 1] = queue_time[b][e];
        end
        queue_size[b]--;
        if (measuring)
          bank_decrements[b]++;
      end
    end

    // in-order top, retire then queue by slice
    if (top_inorder) begin
      top_retire_cycle();
      for (int l = 0; l < LINKS; l++) begin
        if (merge_in_valid[l]) begin
          int s;
          s = l / 4;
          if (arrived_size[s] == FIFO_CAP)
            $fatal(1, "slice %0d queue: model capacity exceeded", s);
          arrived_handle[s][(arrived_head[s] + arrived_size[s]) % FIFO_CAP] = merge_in_handle[l];
          arrived_count[s][(arrived_head[s] + arrived_size[s]) % FIFO_CAP] = merge_in_count[l];
          arrived_size[s]++;
          if (arrived_size[s] > slice_queue) begin
            overflows++;
            $error("slice %0d queue: %0d entries, depth %0d", s, arrived_size[s], slice_queue);
          end
          merge_in_valid[l] = 0;
        end
      end
      if (accept_valid[set_slot] && accept_members[set_slot] != 0) begin
        if (top_size == FIFO_CAP)
          $fatal(1, "top fifo: model capacity exceeded");
        top_handle[(top_head + top_size) % FIFO_CAP] = accept_handle[set_slot];
        top_count[(top_head + top_size) % FIFO_CAP] = $countones(accept_members[set_slot]);
        top_slices[(top_head + top_size) % FIFO_CAP] = 0;
        for (int s = 0; s < SLICES; s++)
          if (((accept_members[set_slot] >> (SLICE_PORTS * s)) & ((1 << SLICE_PORTS) - 1)) != 0)
            top_slices[(top_head + top_size) % FIFO_CAP][s] = 1;
        top_size++;
        if (top_size > top_fifo) begin
          overflows++;
          $error("top fifo: %0d entries, depth %0d", top_size, top_fifo);
        end
      end
      if (measuring) begin
        top_fifo_hist[top_size]++;
        if (top_size > top_fifo_max)
          top_fifo_max = top_size;
        for (int s = 0; s < SLICES; s++) begin
          arrived_hist[s][arrived_size[s]]++;
          if (arrived_size[s] > arrived_max[s])
            arrived_max[s] = arrived_size[s];
        end
      end
    end

    // equal handles on different links merge before queueing
    for (int l = 0; l < LINKS; l++) begin
      if (merge_in_valid[l]) begin
        for (int k = l + 1; k < LINKS; k++) begin
          if (merge_in_valid[k] && merge_in_handle[k] == merge_in_handle[l]) begin
            merge_in_count[l] += merge_in_count[k];
            merge_in_valid[k] = 0;
          end
        end
        handle = merge_in_handle[l];
        bank = handle % BANKS;
        merged = 0;
        for (int e = 0; e < queue_size[bank] && !merged; e++) begin
          if (queue_handle[bank][e] == handle) begin
            queue_count[bank][e] += merge_in_count[l];
            merged = 1;
          end
        end
        if (!merged) begin
          if (queue_size[bank] == QUEUE_CAP)
            $fatal(1, "bank %0d queue: model capacity exceeded", bank);
          queue_handle[bank][queue_size[bank]] = handle;
          queue_count[bank][queue_size[bank]] = merge_in_count[l];
          queue_time[bank][queue_size[bank]] = now;
          queue_size[bank]++;
          if (queue_size[bank] > merge_depth) begin
            overflows++;
            $error("bank %0d queue: %0d entries, depth %0d", bank, queue_size[bank], merge_depth);
          end
        end
      end
    end

    for (int l = 0; l < LINKS; l++) begin
      merge_in_valid[l] = link_valid[l];
      merge_in_handle[l] = link_handle[l];
      merge_in_count[l] = link_count[l];
    end

    if (measuring) begin
      for (int b = 0; b < BANKS; b++) begin
        queue_hist[b][queue_size[b]]++;
        if (queue_size[b] > queue_max[b])
          queue_max[b] = queue_size[b];
      end
      low = 0;
      for (int s = 0; s < SLICES; s++)
        low |= !dec_ready[s];
      if (low)
        dec_ready_low++;
    end
    for (int s = 0; s < SLICES; s++)
      dec_ready[s] = slice_ready_next[s];
  endtask

  // free links back to the buffer manager
  task automatic free_cycle();
    int slot;
    int handle;
    slot = now % 8;
    for (int b = 0; b < BANKS; b++) begin
      handle = free_ring[slot][b];
      if (handle >= 0) begin
        freed[handle]++;
        handle_pool[pool_tail] = handle;
        pool_tail = (pool_tail + 1) % HANDLES;
        pool_free++;
        free_ring[slot][b] = -1;
      end
    end
  endtask

  task automatic ingress_cycle(bit offer);
    int slot;
    bit ready_next;
    slot = now % 16;
    accept_valid[slot] = 0;
    if (offer && in_ready && pool_free > 0 && chance(offer_per_mille)) begin
      accept_valid[slot] = 1;
      accept_handle[slot] = handle_pool[pool_head];
      pool_head = (pool_head + 1) % HANDLES;
      pool_free--;
      accept_members[slot] = group_table[next_random() % GROUPS];
      if (measuring)
        accepted++;
    end
    if (measuring && !in_ready)
      in_ready_low++;
    if (architecture == 2)
      return;

    // in_ready follows the captured ds_ready of every slice
    ready_next = 1;
    for (int s = 0; s < SLICES; s++)
      ready_next &= ds_ready_captured[s];
    if (measuring && !ready_next)
      in_low_slices++;
    if (top_inorder && top_fifo - top_size < top_fifo_reserve) begin
      ready_next = 0;
      if (measuring)
        in_low_top++;
    end
    in_ready = ready_next;
  endtask

  task automatic slice_ready_cycle();
    bit ready;
    for (int s = 0; s < SLICES; s++) begin
      ds_ready_captured[s] = ds_ready[s];
      ready = 1;
      for (int q = 0; q < SLICE_PORTS; q++) begin
        int p;
        p = SLICE_PORTS * s + q;
        if (REPLAY - (wr_ptr[p] - ret_ptr[p]) < ds_reserve) begin
          ready = 0;
          if (measuring) begin
            blocked_ports++;
            blocked_unsent += wr_ptr[p] - high_ptr[p];
            blocked_unacked += high_ptr[p] - ack_ptr[p];
            blocked_unretired += ack_ptr[p] - ret_ptr[p];
          end
        end
      end
      if (measuring && !ready)
        ds_low_replay++;
      if (slice_inorder && slice_fifo - fifo_size[s] < ds_reserve) begin
        ready = 0;
        if (measuring)
          ds_low_fifo++;
      end
      if (measuring && !ds_ready[s])
        ds_ready_low[s]++;
      ds_ready[s] = ready;
    end
  endtask

  // Free pool entries go to the ports with retirements waiting, in turn, so a
  // full pool holds back only the ports it cannot take.
  bit room[PORTS];

  task automatic grant_room();
    int space;
    int p;
    bit denied;
    for (int s = 0; s < SLICES; s++) begin
      space = coalesce_space[s];
      denied = 0;
      for (int k = 0; k < SLICE_PORTS; k++) begin
        p = SLICE_PORTS * s + (grant_start[s] + k) % SLICE_PORTS;
        room[p] = 0;
        if (ret_ptr[p] < ack_ptr[p]) begin
          if (space > 0) begin
            room[p] = 1;
            space--;
          end else begin
            denied = 1;
          end
        end
      end
      grant_start[s] = (grant_start[s] + 1) % SLICE_PORTS;
      if (measuring && denied)
        room_low[s]++;
    end
  endtask

  // Each task reads the registers of cycle now and leaves those of the next
  // edge, so the calls keep this order.
  task automatic cycle(bit offer);
    bit links_allowed[SLICES];

    // dec_ready reaches the slices two cycles late
    links_allowed = dec_ready_history[1];

    ingress_cycle(offer);
    slice_ready_cycle();
    if (!slice_inorder)
      grant_room();
    for (int p = 0; p < PORTS; p++)
      port_cycle(p, room[p]);
    bank_cycle();
    for (int s = 0; s < SLICES; s++) begin
      if (slice_inorder) begin
        slice_retire_cycle(s, links_allowed[s]);
        slice_fifo_push(s);
        for (int q = 0; q < SLICE_PORTS; q++)
          occupancy_check(SLICE_PORTS * s + q);
      end else begin
        coalescer_cycle(s, links_allowed[s]);
      end
    end
    free_cycle();
    dec_ready_history[1] = dec_ready_history[0];
    dec_ready_history[0] = dec_ready;
    now++;
  endtask

  function automatic int percentile(longint hist[HIST], longint total, int per_million);
    longint sum;
    sum = 0;
    if (total == 0)
      return 0;
    for (int k = 0; k < HIST; k++) begin
      sum += hist[k];
      if (sum * 1000000 >= total * longint'(per_million))
        return k;
    end
    return HIST - 1;
  endfunction

  task automatic report();
    real load;
    real max_egress;
    real max_read;
    real sum_read;
    longint all_retirements;
    longint all_retire_reads;
    longint all_first;
    longint all_retries;
    longint all_drops;
    longint hist[HIST];
    int outstanding_peak;
    int pool_peak;
    int queue_peak;
    int pool_p999;
    int queue_p999;
    real sum_egress;
    longint all_words;
    longint all_first_words;
    int fifo_peak;
    int busiest;
    int arrived_peak;

    $display("mre_perf seed %0d, %0d cycles measured after %0d warm-up", seed, measured_cycles, warmup);
    $display("sizes: window %0d, prefetch %0d, coalesce depth %0d, %0d decrement links a slice, merge depth %0d (reserve %0d), ds_ready reserve %0d",
             window, prefetch_depth, coalesce_depth, dec_links, merge_depth, merge_reserve, ds_reserve);
    $display("partners: ready %0d%%, acknowledge after %0d to %0d cycles, retry %0d per mille of first transmissions, requested after %0d to %0d cycles",
             ready_percent, ack_min, ack_max, retry_per_mille, retry_min, retry_max);
    $display("FIGURE writes_per_cycle %0.4f", real'(accepted) / measured_cycles);
    $display("FIGURE in_ready_low_fraction %0.4f", real'(in_ready_low) / measured_cycles);

    $display("port  egress/cycle  first/cycle  reads/cycle  send_reads  retire_reads  fallback  retries  drops  max_outstanding");
    max_egress = 0;
    max_read = 0;
    sum_read = 0;
    all_retirements = 0;
    all_retire_reads = 0;
    all_first = 0;
    all_retries = 0;
    all_drops = 0;
    outstanding_peak = 0;
    for (int p = 0; p < PORTS; p++) begin
      load = real'(send_reads[p] + retire_reads[p]) / measured_cycles;
      $display("%4d  %12.3f  %11.3f  %11.3f  %10.3f  %12.3f  %8.3f  %7d  %5d  %15d",
               p, real'(egress_words[p]) / measured_cycles, real'(first_words[p]) / measured_cycles, load,
               real'(send_reads[p]) / measured_cycles, real'(retire_reads[p]) / measured_cycles,
               retirements[p] == 0 ? 0.0 : real'(retire_reads[p]) / retirements[p],
               retry_requests[p], ack_drops[p], outstanding_max[p]);
      if (real'(egress_words[p]) / measured_cycles > max_egress)
        max_egress = real'(egress_words[p]) / measured_cycles;
      if (load > max_read)
        max_read = load;
      sum_read += load;
      all_retirements += retirements[p];
      all_retire_reads += retire_reads[p];
      all_first += first_words[p];
      all_retries += retry_requests[p];
      all_drops += ack_drops[p];
      if (outstanding_max[p] > outstanding_peak)
        outstanding_peak = outstanding_max[p];
    end
    $display("FIGURE egress_per_cycle_max %0.3f", max_egress);
    $display("FIGURE read_port_load_max %0.3f", max_read);
    $display("FIGURE read_port_load_mean %0.3f", sum_read / PORTS);
    $display("FIGURE window_fallback_rate %0.4f", real'(all_retire_reads) / all_retirements);
    $display("FIGURE retry_fraction %0.4f", real'(all_retries) / all_first);
    $display("FIGURE ack_drops %0d", all_drops);
    $display("FIGURE outstanding_max %0d", outstanding_peak);
    $display("FIGURE mean_entries_unsent %0.2f", real'(unsent_sum) / (measured_cycles * PORTS));
    $display("FIGURE mean_entries_unacknowledged %0.2f", real'(unacked_sum) / (measured_cycles * PORTS));
    $display("FIGURE mean_entries_unretired %0.2f", real'(unretired_sum) / (measured_cycles * PORTS));

    $display("slice  pool_max  pool_p99.9  room_low  ds_ready_low");
    pool_peak = 0;
    for (int k = 0; k < HIST; k++)
      hist[k] = 0;
    for (int s = 0; s < SLICES; s++) begin
      $display("%5d  %8d  %10d  %8.4f  %12.4f", s, coalesce_max[s],
               percentile(coalesce_hist[s], measured_cycles, 999000),
               real'(room_low[s]) / measured_cycles, real'(ds_ready_low[s]) / measured_cycles);
      for (int k = 0; k < HIST; k++)
        hist[k] += coalesce_hist[s][k];
      if (coalesce_max[s] > pool_peak)
        pool_peak = coalesce_max[s];
    end
    pool_p999 = percentile(hist, longint'(measured_cycles) * SLICES, 999000);
    $display("FIGURE coalesce_pool_max %0d", pool_peak);
    $display("FIGURE coalesce_pool_p999 %0d", pool_p999);
    $display("FIGURE retirements_per_decrement %0.3f", real'(all_retirements) / decrements_sent);

    $display("bank  queue_max  queue_p99.9  sets/cycle  decrements/cycle  utilization");
    queue_peak = 0;
    for (int k = 0; k < HIST; k++)
      hist[k] = 0;
    for (int b = 0; b < BANKS; b++) begin
      $display("%4d  %9d  %11d  %10.3f  %16.3f  %11.3f", b, queue_max[b],
               percentile(queue_hist[b], measured_cycles, 999000),
               real'(bank_sets[b]) / measured_cycles, real'(bank_decrements[b]) / measured_cycles,
               real'(bank_sets[b] + bank_decrements[b]) / measured_cycles);
      for (int k = 0; k < HIST; k++)
        hist[k] += queue_hist[b][k];
      if (queue_max[b] > queue_peak)
        queue_peak = queue_max[b];
    end
    queue_p999 = percentile(hist, longint'(measured_cycles) * BANKS, 999000);
    $display("FIGURE merge_queue_max %0d", queue_peak);
    $display("FIGURE merge_queue_p999 %0d", queue_p999);
    $display("FIGURE dec_ready_low_fraction %0.4f", real'(dec_ready_low) / measured_cycles);

    // what holds the ingress back
    sum_egress = 0;
    all_words = 0;
    all_first_words = 0;
    for (int p = 0; p < PORTS; p++) begin
      sum_egress += real'(egress_words[p]) / measured_cycles;
      all_words += egress_words[p];
      all_first_words += first_words[p];
    end
    $display("FIGURE egress_per_cycle_mean %0.3f", sum_egress / PORTS);
    busiest = 0;
    for (int p = 1; p < PORTS; p++)
      if (egress_busy[p] > egress_busy[busiest])
        busiest = p;
    $display("FIGURE busiest_egress port %0d, register full %0.3f, empty with backlog %0.3f, words %0.3f, first %0.3f",
             busiest, real'(egress_busy[busiest]) / measured_cycles, real'(egress_gap[busiest]) / measured_cycles,
             real'(egress_words[busiest]) / measured_cycles, real'(first_words[busiest]) / measured_cycles);
    $display("FIGURE resent_fraction_of_egress %0.3f", real'(all_words - all_first_words) / all_words);
    show_distribution("resends_per_retry", resend_hist);
    show_distribution("port_backlog", backlog_hist);
    show_distribution("replay_occupancy", occupancy_hist);
    $display("FIGURE in_ready_low_from_slices %0.4f", real'(in_low_slices) / measured_cycles);
    $display("FIGURE ds_ready_low_from_replay %0.4f", real'(ds_low_replay) / (measured_cycles * SLICES));
    if (blocked_ports > 0)
      $display("FIGURE blocking_port_entries unsent %0.1f, unacknowledged %0.1f, unretired %0.1f",
               real'(blocked_unsent) / blocked_ports, real'(blocked_unacked) / blocked_ports,
               real'(blocked_unretired) / blocked_ports);

    if (slice_inorder) begin
      $display("in-order slices: fifo depth %0d, decrement reserve %0d", slice_fifo, top_inorder ? slice_queue_reserve : merge_reserve);
      $display("slice  fifo_max  fifo_p99.9");
      fifo_peak = 0;
      for (int k = 0; k < HIST; k++)
        hist[k] = 0;
      for (int s = 0; s < SLICES; s++) begin
        $display("%5d  %8d  %10d", s, fifo_max[s], percentile(fifo_hist[s], measured_cycles, 999000));
        for (int k = 0; k < HIST; k++)
          hist[k] += fifo_hist[s][k];
        if (fifo_max[s] > fifo_peak)
          fifo_peak = fifo_max[s];
      end
      $display("FIGURE slice_fifo_max %0d", fifo_peak);
      $display("FIGURE slice_fifo_p999 %0d", percentile(hist, longint'(measured_cycles) * SLICES, 999000));
      $display("FIGURE ds_ready_low_from_fifo %0.4f", real'(ds_low_fifo) / (measured_cycles * SLICES));
      $display("FIGURE head_ready_without_idle_read_port %0.4f",
               read_choices == 0 ? 0.0 : real'(read_choice_missed) / read_choices);
    end
    if (top_inorder) begin
      $display("in-order top: fifo depth %0d, slice queue depth %0d, bank queue depth %0d, %0d retirements a cycle",
               top_fifo, slice_queue, bank_queue, top_retire);
      $display("FIGURE top_fifo_max %0d", top_fifo_max);
      $display("FIGURE top_fifo_p999 %0d", percentile(top_fifo_hist, measured_cycles, 999000));
      $display("FIGURE in_ready_low_from_top_fifo %0.4f", real'(in_low_top) / measured_cycles);
      arrived_peak = 0;
      for (int k = 0; k < HIST; k++)
        hist[k] = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < HIST; k++)
          hist[k] += arrived_hist[s][k];
        if (arrived_max[s] > arrived_peak)
          arrived_peak = arrived_max[s];
      end
      $display("FIGURE slice_queue_max %0d", arrived_peak);
      $display("FIGURE slice_queue_p999 %0d", percentile(hist, longint'(measured_cycles) * SLICES, 999000));
    end
  endtask

  task automatic show_distribution(string name, longint hist[HIST]);
    longint total;
    longint weighted;
    int top;
    total = 0;
    weighted = 0;
    top = 0;
    for (int k = 0; k < HIST; k++) begin
      total += hist[k];
      weighted += hist[k] * k;
      if (hist[k] > 0)
        top = k;
    end
    if (total == 0) begin
      $display("FIGURE %s none", name);
      return;
    end
    $display("FIGURE %s mean %0.2f, p50 %0d, p90 %0d, p99 %0d, p99.9 %0d, max %0d", name,
             real'(weighted) / total, percentile(hist, total, 500000), percentile(hist, total, 900000),
             percentile(hist, total, 990000), percentile(hist, total, 999000), top);
  endtask

  function automatic bit in_window(int p, int seq);
    return seq >= ack_ptr[p] && seq <= high_ptr[p];
  endfunction

  function automatic int slice_mask(bit [31:0] members, int s);
    return (members >> (SLICE_PORTS * s)) & ((1 << SLICE_PORTS) - 1);
  endfunction

  task automatic setup2();
    for (int p = 0; p < PORTS; p++) begin
      restart_pending[p] = 0;
      ack_advance[p] = 0;
      ack_count[p] = 0;
      retired_ptr[p] = 0;
      port_room[p] = 1;
      partner_last_due[p] = 0;
      restart_first_seen[p] = -1;
    end
    restart_latency_min = 1 << 30;
    restart_latency_max = 0;
    for (int s = 0; s < SLICES; s++) begin
      slice_pushed[s] = 0;
      dec_valid[s] = 0;
      crossing[s] = 0;
      top_counter[s] = 0;
      slice_room[s] = 1;
      slice_ready[s] = 1;
      done_head[s] = 0;
      done_size[s] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      update_valid[b] = 0;
      freed_valid[b] = 0;
      free_stored[b] = 0;
      fr_valid[b] = 0;
    end
  endtask

  // Registered ready chain: port room, ds_ready, the top's capture of it and
  // in_ready, each one cycle, all from the state at the start of the cycle.
  task automatic ready_cycle2();
    bit ready_next;
    bit banks_ok;
    int reserved;
    int pending;
    int slot;

    ready_next = 1;
    for (int s = 0; s < SLICES; s++)
      ready_next &= slice_ready[s];
    if (measuring && !ready_next)
      in_low_slices++;

    banks_ok = 1;
    for (int b = 0; b < BANKS; b++) begin
      pending = int'(in_ready);
      slot = (now + 15) % 16;
      if (accept_valid[slot] && accept_handle[slot] % BANKS == b)
        pending++;
      slot = (now + 14) % 16;
      if (accept_valid[slot] && accept_handle[slot] % BANKS == b)
        pending++;
      for (int age = 3; age <= 4; age++) begin
        slot = (now + 16 - age) % 16;
        if (accept_valid[slot] && accept_handle[slot] % BANKS == b && accept_members[slot] == 0)
          pending++;
      end
      reserved = free_stored[b] + int'(fr_valid[b]) + int'(freed_valid[b]) + pending
                 + int'(update_valid[b] && (!update_set[b] || update_amount[b] == 0));
      if (reserved > free_depth - 1)
        banks_ok = 0;
    end
    if (!banks_ok) begin
      ready_next = 0;
      if (measuring)
        in_low_banks++;
    end
    if (top_fifo - top_size < top_fifo_reserve) begin
      ready_next = 0;
      if (measuring)
        in_low_top++;
    end
    in_ready = ready_next;

    for (int s = 0; s < SLICES; s++) begin
      bit ports_ok;
      slice_ready[s] = ds_ready[s];
      ports_ok = 1;
      for (int q = 0; q < SLICE_PORTS; q++)
        ports_ok &= port_room[SLICE_PORTS * s + q];
      ds_ready[s] = ports_ok && slice_room[s];
      if (measuring && !ds_ready[s])
        ds_ready_low[s]++;
      if (measuring && !ports_ok)
        in_low_port_room++;
      if (measuring && !slice_room[s])
        in_low_slice_fifo++;
      slice_room[s] = slice_fifo - fifo_size[s] >= slice_order_reserve;
      for (int q = 0; q < SLICE_PORTS; q++) begin
        int p;
        p = SLICE_PORTS * s + q;
        port_room[p] = wr_ptr[p] - ack_ptr[p] <= room_limit;
      end
    end
  endtask

  // count banks: set first, then the queue while the free reserve allows
  task automatic bank_cycle2();
    int slot;
    int handle;
    int pending;
    int reserved;
    bit request;

    slot = (now + 12) % 16;
    for (int b = 0; b < BANKS; b++) begin
      queue_start[b] = queue_size[b];

      // reserve for the frees that may still come
      pending = int'(in_ready);
      for (int age = 1; age <= 2; age++)
        if (accept_valid[(now + 16 - age) % 16] && accept_handle[(now + 16 - age) % 16] % BANKS == b)
          pending++;
      for (int age = 3; age <= 4; age++)
        if (accept_valid[(now + 16 - age) % 16] && accept_handle[(now + 16 - age) % 16] % BANKS == b
            && accept_members[(now + 16 - age) % 16] == 0)
          pending++;
      reserved = free_stored[b] + int'(fr_valid[b]) + int'(freed_valid[b]) + pending
                 + int'(update_valid[b] && (!update_set[b] || update_amount[b] == 0));

      // free output register, the buffer manager takes a handle every cycle
      if (fr_valid[b]) begin
        handle = fr_handle[b];
        if (freed[handle] >= issued[handle]) begin
          order_errors++;
          $error("handle %03h freed twice", handle);
        end
        freed[handle]++;
        handle_pool[pool_tail] = handle;
        pool_tail = (pool_tail + 1) % HANDLES;
        pool_free++;
        fr_valid[b] = 0;
      end

      if (free_stored[b] > 0) begin
        fr_valid[b] = 1;
        fr_handle[b] = free_queue[b][0];
        for (int e = 1; e < free_stored[b]; e++)
          free_queue[b][e - 1] = free_queue[b][e];
        free_stored[b]--;
      end
      if (freed_valid[b]) begin
        if (free_stored[b] == free_depth) begin
          overflows++;
          $error("bank %0d free queue overflow", b);
        end else begin
          free_queue[b][free_stored[b]] = freed_handle[b];
          free_stored[b]++;
        end
      end
      freed_valid[b] = 0;

      // update stage
      if (update_valid[b]) begin
        handle = update_handle[b];
        if (update_set[b]) begin
          if (count[handle] != 0)
            $error("set on a non-zero count, handle %03h", handle);
          count[handle] = update_amount[b];
          issued[handle]++;
          if (count[handle] == 0) begin
            freed_valid[b] = 1;
            freed_handle[b] = handle;
          end
        end else if (count[handle] < update_amount[b]) begin
          underflows++;
          $error("decrement below zero, handle %03h", handle);
          count[handle] = 0;
        end else begin
          count[handle] -= update_amount[b];
          if (count[handle] == 0) begin
            freed_valid[b] = 1;
            freed_handle[b] = handle;
          end
        end
      end

      // request
      request = 0;
      if (accept_valid[slot] && accept_handle[slot] % BANKS == b) begin
        request = 1;
        update_set[b] = 1;
        update_handle[b] = accept_handle[slot];
        update_amount[b] = $countones(accept_members[slot]);
        if (measuring)
          bank_sets[b]++;
      end else if (queue_size[b] > 0) begin
        if (reserved + 1 > free_depth + 1) begin
          if (measuring)
            reserve_stalls++;
        end else begin
          request = 1;
          update_set[b] = 0;
          update_handle[b] = queue_handle[b][0];
          update_amount[b] = queue_count[b][0];
          for (int e = 1; e < queue_size[b]; e++) begin
            queue_handle[b][e - 1] = queue_handle[b][e];
            queue_count[b][e - 1] = queue_count[b][e];
          end
          queue_size[b]--;
          if (measuring)
            bank_decrements[b]++;
        end
      end
      update_valid[b] = request;
    end
  endtask

  // top order FIFO: retire in issue order, one decrement of the full count each
  task automatic top_cycle2();
    int slot;
    int entry;
    int handle;
    int bank;
    int total;
    int need[SLICES];
    int pushed[BANKS];
    int retired;
    bit ok;

    for (int s = 0; s < SLICES; s++)
      need[s] = 0;
    for (int b = 0; b < BANKS; b++)
      pushed[b] = 0;
    retired = 0;
    for (int r = 0; r < top_retire_width && r < top_size; r++) begin
      entry = (top_head + r) % FIFO_CAP;
      handle = top_handle[entry];
      bank = handle % BANKS;
      ok = 1;
      for (int s = 0; s < SLICES; s++)
        if (top_slices[entry][s] && top_counter[s] < need[s] + 1)
          ok = 0;
      if (!ok)
        break;
      if (queue_start[bank] + pushed[bank] >= bank_queue) begin
        if (measuring)
          bank_full_stalls++;
        break;
      end

      total = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (top_slices[entry][s]) begin
          need[s]++;
          if (done_size[s] == 0 || done_handle[s][done_head[s]] != handle) begin
            order_errors++;
            $error("slice %0d has not retired handle %03h", s, handle);
          end else begin
            total += done_members[s][done_head[s]];
            done_head[s] = (done_head[s] + 1) % FIFO_CAP;
            done_size[s]--;
          end
        end
      end
      if (total != top_count[entry]) begin
        order_errors++;
        $error("handle %03h: slices retired %0d members, count %0d", handle, total, top_count[entry]);
      end
      queue_handle[bank][queue_size[bank]] = handle;
      queue_count[bank][queue_size[bank]] = top_count[entry];
      queue_size[bank]++;
      pushed[bank]++;
      retired++;
    end
    top_head = (top_head + retired) % FIFO_CAP;
    top_size -= retired;
    if (measuring)
      top_retire_hist[retired]++;

    // counters of retired writes behind the crossing register
    for (int s = 0; s < SLICES; s++) begin
      top_counter[s] += crossing[s] - need[s];
      crossing[s] = dec_valid[s];
    end

    // push at issue
    slot = (now + 12) % 16;
    if (accept_valid[slot] && accept_members[slot] != 0) begin
      if (top_size == FIFO_CAP)
        $fatal(1, "top fifo: model capacity exceeded");
      entry = (top_head + top_size) % FIFO_CAP;
      top_handle[entry] = accept_handle[slot];
      top_count[entry] = $countones(accept_members[slot]);
      top_slices[entry] = 0;
      for (int s = 0; s < SLICES; s++)
        if (slice_mask(accept_members[slot], s) != 0)
          top_slices[entry][s] = 1;
      top_size++;
      if (top_size > top_fifo) begin
        overflows++;
        $error("top order fifo: %0d entries, depth %0d", top_size, top_fifo);
      end
    end
    if (measuring) begin
      top_fifo_hist[top_size]++;
      if (top_size > top_fifo_max)
        top_fifo_max = top_size;
      for (int b = 0; b < BANKS; b++) begin
        queue_hist[b][queue_size[b]]++;
        if (queue_size[b] > queue_max[b])
          queue_max[b] = queue_size[b];
      end
    end
  endtask

  // slice retirement unit: up to slice_retire heads a cycle, in order
  task automatic slice_cycle2(int s);
    int entry;
    int mask;
    int used[SLICE_PORTS];
    int retired;
    bit ok;

    for (int q = 0; q < SLICE_PORTS; q++)
      used[q] = 0;
    retired = 0;
    for (int r = 0; r < slice_retire && r < fifo_size[s]; r++) begin
      entry = (fifo_head[s] + r) % FIFO_CAP;
      mask = fifo_mask[s][entry];
      ok = 1;
      for (int q = 0; q < SLICE_PORTS; q++)
        if (mask[q] && ack_count[SLICE_PORTS * s + q] < used[q] + 1)
          ok = 0;
      if (!ok)
        break;
      for (int q = 0; q < SLICE_PORTS; q++) begin
        int p;
        p = SLICE_PORTS * s + q;
        if (mask[q]) begin
          used[q]++;
          if (retired_ptr[p] >= ack_ptr[p] || entry_check[p][retired_ptr[p] % TRACK] != fifo_handle[s][entry]) begin
            order_errors++;
            $error("slice %0d: port %0d seq %0d is not the order fifo head", s, p, retired_ptr[p]);
          end
          retired_ptr[p]++;
          if (measuring)
            retirements[p]++;
        end
      end
      if (done_size[s] == FIFO_CAP)
        $fatal(1, "slice %0d retired list: model capacity exceeded", s);
      done_handle[s][(done_head[s] + done_size[s]) % FIFO_CAP] = fifo_handle[s][entry];
      done_members[s][(done_head[s] + done_size[s]) % FIFO_CAP] = $countones(mask);
      done_size[s]++;
      retired++;
    end
    fifo_head[s] = (fifo_head[s] + retired) % FIFO_CAP;
    fifo_size[s] -= retired;
    dec_valid[s] = retired;
    if (measuring)
      retire_hist[s][retired]++;
    for (int q = 0; q < SLICE_PORTS; q++) begin
      int p;
      p = SLICE_PORTS * s + q;
      ack_count[p] += ack_advance[p] - used[q];
    end
  endtask

  // slice order fifo takes the member mask at the slice input register
  task automatic slice_push2(int s);
    int slot;
    int mask;
    slot = (now + 11) % 16;
    if (accept_valid[slot]) begin
      mask = slice_mask(accept_members[slot], s);
      if (mask != 0) begin
        if (fifo_size[s] == FIFO_CAP)
          $fatal(1, "slice %0d fifo: model capacity exceeded", s);
        fifo_mask[s][(fifo_head[s] + fifo_size[s]) % FIFO_CAP] = mask;
        fifo_handle[s][(fifo_head[s] + fifo_size[s]) % FIFO_CAP] = accept_handle[slot];
        fifo_size[s]++;
        slice_pushed[s]++;
        if (fifo_size[s] > slice_fifo) begin
          overflows++;
          $error("slice %0d order fifo: %0d entries, depth %0d", s, fifo_size[s], slice_fifo);
        end
      end
    end
    if (measuring) begin
      fifo_hist[s][fifo_size[s]]++;
      if (fifo_size[s] > fifo_max[s])
        fifo_max[s] = fifo_size[s];
    end
  endtask

  // The retry read is decided turnaround - 2 cycles after the acknowledge
  // pins, so the resent entry is on the eg_ pins turnaround cycles after them.
  task automatic schedule_restart(int p, int pin, int seq, bit retry);
    restart_pending[p] = 1;
    restart_retry[p] = retry;
    restart_pin[p] = pin;
    restart_decide[p] = pin + turnaround - 2;
    restart_seq[p] = seq;
  endtask

  // one port of the second architecture for one cycle
  task automatic port_cycle2(int p);
    bit ready;
    bit depart;
    bit ack_valid;
    int ack_number;
    bit ack_retry;
    int new_ack;
    int fetch;
    int slot;
    int occupancy;
    bit decide;
    bit landing;
    int landing_seq;
    bit send_read;
    bit loaded;
    bit bypass;
    bit tracing;
    string line;

    ready = chance(ready_percent * 10);
    depart = egress_valid[p] && ready;
    partner_ack(p, ack_valid, ack_number, ack_retry);
    tracing = measuring && p == trace_port && now - warmup < trace;
    if (tracing) begin
      line = $sformatf("trace %0d port %0d: ack pins %s, ack register %s, eg pins %s", now, p,
                       ack_valid ? $sformatf("%0d%s", ack_number, ack_retry ? " retry" : "") : "-",
                       ack_reg_valid[p] ? $sformatf("%0d%s", ack_reg_seq[p], ack_reg_retry[p] ? " retry" : "") : "-",
                       egress_valid[p] ? $sformatf("%0d%s", egress_seq[p], egress_seq[p] >= high_ptr[p] ? " first" : " resent")
                                       : "-");
    end
    if (measuring) begin
      backlog_hist[wr_ptr[p] - send_ptr[p] < HIST ? wr_ptr[p] - send_ptr[p] : HIST - 1]++;
      if (egress_valid[p])
        egress_busy[p]++;
      else if (written_ptr[p] > send_ptr[p])
        egress_gap[p]++;
    end

    // turnaround 2 decides the retry read from the pins
    if (turnaround == 2 && ack_valid && ack_retry && !restart_pending[p] && in_window(p, ack_number))
      schedule_restart(p, now, ack_number, 1);

    // acknowledge register
    new_ack = ack_ptr[p];
    if (ack_reg_valid[p]) begin
      if (in_window(p, ack_reg_seq[p])) begin
        new_ack = ack_reg_seq[p];
        fetch = send_ptr[p] + prefetch_count[p] + int'(read_in_flight[p]);
        if (ack_reg_retry[p]) begin
          if (measuring)
            retry_requests[p]++;
          if (turnaround > 2 && !restart_pending[p])
            schedule_restart(p, now - 1, ack_reg_seq[p], 1);
        end else if (ack_reg_seq[p] > fetch && !restart_pending[p]) begin
          schedule_restart(p, now - 1, ack_reg_seq[p], 0);
          if (measuring)
            send_restarts++;
        end
      end else if (measuring) begin
        ack_drops[p]++;
      end
    end

    // departure
    if (depart) begin
      if (egress_seq[p] >= high_ptr[p]) begin
        first_sent[p][egress_seq[p] % TRACK] = now;
        if (measuring)
          first_words[p]++;
      end
      if (measuring)
        egress_words[p]++;
      partner_receive(p, egress_seq[p], egress_seq[p] >= high_ptr[p]);
      if (egress_seq[p] + 1 > high_ptr[p])
        high_ptr[p] = egress_seq[p] + 1;
      egress_valid[p] = 0;
    end

    // read port, egress register and prefetch buffer
    landing = read_in_flight[p];
    landing_seq = read_seq[p];
    decide = restart_pending[p] && restart_decide[p] <= now;
    send_read = 0;
    loaded = 0;
    bypass = 0;
    if (restart_pending[p]) begin

      // From the restart decision on, the old stream stops: the prefetch
      // buffer and a landing read are dropped and the egress register takes
      // nothing until the resent entry lands.
      prefetch_count[p] = 0;
      send_ptr[p] = restart_seq[p];
      read_in_flight[p] = decide;
      read_seq[p] = restart_seq[p];
      if (decide) begin
        if (restart_seq[p] >= written_ptr[p]) begin
          order_errors++;
          $error("port %0d: restart read of seq %0d before it is written", p, restart_seq[p]);
        end
        restart_pending[p] = 0;
        if (measuring)
          restart_reads[p]++;
        if (measuring && restart_retry[p])
          restarts++;
        if (restart_retry[p]) begin
          restart_first_seen[p] = restart_pin[p];
          restart_first_seq[p] = restart_seq[p];
        end
      end
    end else begin
      fetch = send_ptr[p] + prefetch_count[p] + int'(landing);
      if (!egress_valid[p]) begin
        if (prefetch_count[p] > 0) begin
          loaded = 1;
          prefetch_count[p]--;
        end else if (landing) begin
          loaded = 1;
          landing = 0;
        end else if (issue_valid[p] && issue_seq[p] == send_ptr[p]) begin
          loaded = 1;
          bypass = 1;
        end
      end
      if (loaded) begin
        egress_valid[p] = 1;
        egress_seq[p] = send_ptr[p];
        send_ptr[p]++;
        if (measuring && bypass)
          bypass_words++;
      end
      if (landing) begin
        if (prefetch_count[p] == prefetch_depth) begin
          overflows++;
          $error("port %0d: prefetch buffer overflow", p);
        end
        prefetch_count[p]++;
      end
      send_read = fetch < written_ptr[p] && prefetch_count[p] < prefetch_depth;
      read_in_flight[p] = send_read;
      read_seq[p] = fetch;
      if (measuring && send_read)
        send_reads[p]++;
    end

    // pin to pin turnaround and the egress slots that a retry costs
    if (loaded && restart_first_seen[p] >= 0 && egress_seq[p] == restart_first_seq[p]) begin
      if (measuring) begin
        restart_latency_sum += now + 1 - restart_first_seen[p];
        if (now + 1 - restart_first_seen[p] < restart_latency_min)
          restart_latency_min = now + 1 - restart_first_seen[p];
        if (now + 1 - restart_first_seen[p] > restart_latency_max)
          restart_latency_max = now + 1 - restart_first_seen[p];
        retry_cost_sum += now + 1 - first_sent[p][egress_seq[p] % TRACK];
        retry_cost_count++;
      end
      restart_first_seen[p] = -1;
    end

    if (tracing)
      $display("%s, read %s, egress next %s, prefetch %0d, backlog %0d", line,
               read_in_flight[p] ? $sformatf("%0d%s", read_seq[p], decide ? " restart" : "") : "-",
               loaded ? $sformatf("%0d%s", egress_seq[p], bypass ? " bypass" : "") : "-",
               prefetch_count[p], wr_ptr[p] - send_ptr[p]);

    ack_advance[p] = new_ack - ack_ptr[p];
    ack_ptr[p] = new_ack;
    ack_reg_valid[p] = ack_valid;
    ack_reg_seq[p] = ack_number;
    ack_reg_retry[p] = ack_retry;

    // issue register, written to the replay buffer one edge later
    written_ptr[p] = wr_ptr[p];
    issue_valid[p] = 0;
    slot = (now + 11) % 16;
    if (accept_valid[slot] && accept_members[slot][p]) begin
      entry_check[p][wr_ptr[p] % TRACK] = accept_handle[slot];
      entry_index[p][wr_ptr[p] % TRACK] = slice_pushed[p / SLICE_PORTS];
      issue_valid[p] = 1;
      issue_seq[p] = wr_ptr[p];
      wr_ptr[p]++;
    end

    occupancy = wr_ptr[p] - ack_ptr[p];
    if (occupancy > REPLAY) begin
      overflows++;
      $error("port %0d: replay buffer overflow (%0d entries)", p, occupancy);
    end
    if (measuring) begin
      if (occupancy > outstanding_max[p])
        outstanding_max[p] = occupancy;
      occupancy_hist[occupancy]++;
      unsent_sum += wr_ptr[p] - high_ptr[p];
      unacked_sum += high_ptr[p] - ack_ptr[p];
      unretired_sum += ack_ptr[p] - retired_ptr[p];
    end
  endtask

  // skew between the ports of a slice, in the slice's writes
  task automatic skew_cycle2();
    int progress;
    int low;
    int high;
    int skew;
    for (int s = 0; s < SLICES; s++) begin
      low = slice_pushed[s];
      high = 0;
      for (int q = 0; q < SLICE_PORTS; q++) begin
        int p;
        p = SLICE_PORTS * s + q;
        progress = ack_ptr[p] < wr_ptr[p] ? entry_index[p][ack_ptr[p] % TRACK] : slice_pushed[s];
        if (progress < low)
          low = progress;
        if (progress > high)
          high = progress;
      end
      skew = high - low;
      if (skew > skew_max[s])
        skew_max[s] = skew;
      skew_hist[skew < HIST ? skew : HIST - 1]++;
    end
  endtask

  task automatic cycle2(bit offer);
    ingress_cycle(offer);
    ready_cycle2();
    bank_cycle2();
    top_cycle2();
    for (int s = 0; s < SLICES; s++)
      slice_cycle2(s);
    for (int p = 0; p < PORTS; p++)
      port_cycle2(p);
    for (int s = 0; s < SLICES; s++)
      slice_push2(s);
    if (measuring)
      skew_cycle2();
    now++;
  endtask

  task automatic report2();
    real load;
    real max_read;
    real sum_read;
    longint hist[HIST];
    longint all_words;
    longint all_first;
    longint all_retries;
    longint all_gaps;
    int peak;

    $display("mre_perf architecture 2, seed %0d, %0d cycles measured after %0d warm-up", seed, measured_cycles, warmup);
    $display("sizes: turnaround %0d, prefetch %0d, room limit %0d, slice order fifo %0d (reserve %0d), top order fifo %0d (reserve %0d), bank queue %0d, free queue %0d, retirements a cycle %0d slice %0d top",
             turnaround, prefetch_depth, room_limit, slice_fifo, slice_order_reserve, top_fifo, top_fifo_reserve,
             bank_queue, free_depth, slice_retire, top_retire_width);
    $display("partners: ready %0d%%, acknowledge after %0d to %0d cycles, retry %0d per mille of first transmissions, requested after %0d to %0d cycles%s",
             ready_percent, ack_min, ack_max, retry_per_mille, retry_min, retry_max,
             partner_tb ? ", acknowledges in order as in the testbench" : "");
    $display("FIGURE writes_per_cycle %0.4f", real'(accepted) / measured_cycles);
    $display("FIGURE in_ready_low_fraction %0.4f", real'(in_ready_low) / measured_cycles);
    $display("FIGURE in_ready_low_from_slices %0.4f", real'(in_low_slices) / measured_cycles);
    $display("FIGURE ds_ready_low_from_port_room %0.4f", real'(in_low_port_room) / (measured_cycles * SLICES));
    $display("FIGURE ds_ready_low_from_slice_fifo %0.4f", real'(in_low_slice_fifo) / (measured_cycles * SLICES));
    $display("FIGURE in_ready_low_from_top_fifo %0.4f", real'(in_low_top) / measured_cycles);
    $display("FIGURE in_ready_low_from_banks %0.4f", real'(in_low_banks) / measured_cycles);

    $display("port  egress/cycle  first/cycle  reads/cycle  restart_reads  retries  drops  max_outstanding");
    max_read = 0;
    sum_read = 0;
    all_words = 0;
    all_first = 0;
    all_retries = 0;
    all_gaps = 0;
    peak = 0;
    for (int p = 0; p < PORTS; p++) begin
      load = real'(send_reads[p] + restart_reads[p]) / measured_cycles;
      $display("%4d  %12.3f  %11.3f  %11.3f  %13.3f  %7d  %5d  %15d",
               p, real'(egress_words[p]) / measured_cycles, real'(first_words[p]) / measured_cycles, load,
               real'(restart_reads[p]) / measured_cycles, retry_requests[p], ack_drops[p], outstanding_max[p]);
      if (load > max_read)
        max_read = load;
      sum_read += load;
      all_words += egress_words[p];
      all_first += first_words[p];
      all_retries += retry_requests[p];
      all_gaps += egress_gap[p];
      if (outstanding_max[p] > peak)
        peak = outstanding_max[p];
    end
    $display("FIGURE read_port_load_max %0.3f", max_read);
    $display("FIGURE read_port_load_mean %0.3f", sum_read / PORTS);
    $display("FIGURE egress_per_cycle_mean %0.3f", real'(all_words) / (measured_cycles * PORTS));
    $display("FIGURE resent_fraction_of_egress %0.3f", real'(all_words - all_first) / all_words);
    $display("FIGURE retry_fraction %0.4f", real'(all_retries) / all_first);
    $display("FIGURE retries_per_egress_word %0.4f", real'(all_retries) / all_words);
    $display("FIGURE bypass_fraction_of_first %0.3f", real'(bypass_words) / all_first);
    $display("FIGURE egress_idle_with_backlog %0.4f", real'(all_gaps) / (measured_cycles * PORTS));
    $display("FIGURE outstanding_max %0d", peak);
    $display("FIGURE outstanding_p999 %0d", percentile(occupancy_hist, longint'(measured_cycles) * PORTS, 999000));
    $display("FIGURE mean_entries_unsent %0.2f", real'(unsent_sum) / (measured_cycles * PORTS));
    $display("FIGURE mean_entries_unacknowledged %0.2f", real'(unacked_sum) / (measured_cycles * PORTS));
    $display("FIGURE mean_entries_unretired %0.2f", real'(unretired_sum) / (measured_cycles * PORTS));
    show_distribution("replay_occupancy", occupancy_hist);
    show_distribution("port_backlog", backlog_hist);

    $display("FIGURE restarts %0d, send restarts %0d", restarts, send_restarts);
    $display("FIGURE restart_pin_to_pin mean %0.2f, min %0d, max %0d, resent %0d",
             retry_cost_count == 0 ? 0.0 : real'(restart_latency_sum) / retry_cost_count,
             restart_latency_min, restart_latency_max, retry_cost_count);
    $display("FIGURE retry_cost_slots_mean %0.2f", retry_cost_count == 0 ? 0.0 : real'(retry_cost_sum) / retry_cost_count);

    $display("slice  fifo_max  fifo_p99.9  skew_max  ds_ready_low  retire0  retire1  retire2");
    for (int k = 0; k < HIST; k++)
      hist[k] = 0;
    peak = 0;
    for (int s = 0; s < SLICES; s++) begin
      $display("%5d  %8d  %10d  %8d  %12.4f  %7.3f  %7.3f  %7.3f", s, fifo_max[s],
               percentile(fifo_hist[s], measured_cycles, 999000), skew_max[s], real'(ds_ready_low[s]) / measured_cycles,
               real'(retire_hist[s][0]) / measured_cycles, real'(retire_hist[s][1]) / measured_cycles,
               real'(retire_hist[s][2]) / measured_cycles);
      for (int k = 0; k < HIST; k++)
        hist[k] += fifo_hist[s][k];
      if (fifo_max[s] > peak)
        peak = fifo_max[s];
    end
    $display("FIGURE slice_fifo_max %0d", peak);
    $display("FIGURE slice_fifo_p999 %0d", percentile(hist, longint'(measured_cycles) * SLICES, 999000));
    peak = 0;
    for (int s = 0; s < SLICES; s++)
      if (skew_max[s] > peak)
        peak = skew_max[s];
    $display("FIGURE skew_max %0d", peak);
    $display("FIGURE skew_p999 %0d", percentile(skew_hist, longint'(measured_cycles) * SLICES, 999000));
    $display("FIGURE top_fifo_max %0d", top_fifo_max);
    $display("FIGURE top_fifo_p999 %0d", percentile(top_fifo_hist, measured_cycles, 999000));
    $display("FIGURE top_retirements_a_cycle none %0.3f, one %0.3f, two %0.3f", real'(top_retire_hist[0]) / measured_cycles,
             real'(top_retire_hist[1]) / measured_cycles, real'(top_retire_hist[2]) / measured_cycles);

    $display("bank  queue_max  queue_p99.9  sets/cycle  decrements/cycle  utilization");
    peak = 0;
    for (int b = 0; b < BANKS; b++) begin
      $display("%4d  %9d  %11d  %10.3f  %16.3f  %11.3f", b, queue_max[b], percentile(queue_hist[b], measured_cycles, 999000),
               real'(bank_sets[b]) / measured_cycles, real'(bank_decrements[b]) / measured_cycles,
               real'(bank_sets[b] + bank_decrements[b]) / measured_cycles);
      if (queue_max[b] > peak)
        peak = queue_max[b];
    end
    $display("FIGURE bank_queue_max %0d", peak);
    $display("FIGURE bank_queue_full_stalls %0d", bank_full_stalls);
    $display("FIGURE free_reserve_stalls %0d", reserve_stalls);
  endtask

  initial begin
    int unfreed;
    int drained;
    bit pass;

    setup();
    for (int s = 0; s < SLICES; s++) begin
      dec_ready_history[0][s] = 1;
      dec_ready_history[1][s] = 1;
    end
    now = 0;
    measuring = 0;
    for (int i = 0; i < warmup; i++)
      step(1);
    measuring = 1;
    for (int i = 0; i < cycles; i++) begin
      step(1);
      if (architecture == 1 && trace > 0 && (i + 1) % trace == 0)
        $display("trace cycle %0d: writes %0d, bank updates %0d, coalescer entries %0d %0d %0d %0d",
                 i + 1, accepted, bank_sets[0] + bank_sets[1] + bank_sets[2] + bank_sets[3]
                 + bank_decrements[0] + bank_decrements[1] + bank_decrements[2] + bank_decrements[3],
                 coalesce_size[0], coalesce_size[1], coalesce_size[2], coalesce_size[3]);
    end
    measured_cycles = cycles;
    measuring = 0;

    // drain, then every handle must be freed once per issue
    drained = 0;
    unfreed = 1;
    while (unfreed != 0 && drained < drain_limit) begin
      step(0);
      drained++;
      unfreed = 0;
      for (int h = 0; h < HANDLES; h++)
        if (issued[h] != freed[h])
          unfreed++;
    end

    if (architecture == 2)
      report2();
    else
      report();
    $display("FIGURE drain_cycles %0d", drained);
    $display("FIGURE handles_not_freed %0d", unfreed);

    pass = overflows == 0 && underflows == 0 && order_errors == 0 && unfreed == 0
           && (offer_per_mille < 1000 || accepted == longint'(cycles))
           && max_read_load() <= 0.85;
    if (pass) begin
      $display("PERF PASS");
    end else begin
      $display("PERF FAIL");
      $error("sustained run misses its targets");
    end
    $finish;
  end

  function automatic real max_read_load();
    real peak;
    peak = 0;
    for (int p = 0; p < PORTS; p++)
      if (real'(send_reads[p] + retire_reads[p] + restart_reads[p]) / cycles > peak)
        peak = real'(send_reads[p] + retire_reads[p] + restart_reads[p]) / cycles;
    return peak;
  endfunction

  task automatic step(bit offer);
    if (architecture == 2)
      cycle2(offer);
    else
      cycle(offer);
  endtask

endmodule
