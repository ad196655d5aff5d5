module mre_tb;

  import mre_tb_pkg::*;
  import mre_ref_pkg::*;

  localparam int PORTS = 32;
  localparam int GROUPS = 1024;

  // a full port keeps room for the six words on the ds_ link and four edges inside the slice
  localparam int FULL_LEAST = 128 - 6 - 4;

  // clocks and resets
  real period_ns = 0.8888;
  real reg_period_ns = 5.0;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // engine pins
  logic          in_valid;
  logic          in_ready;
  logic [56:0]   in_desc;
  logic [3:0]    fr_valid;
  logic [3:0]    fr_ready;
  logic [47:0]   fr_handle;
  logic          reg_req;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [31:0]   eg_valid;
  logic [31:0]   eg_ready;
  logic [1823:0] eg_desc;
  logic [255:0]  eg_seq;
  logic [31:0]   eg_poison;
  logic [31:0]   ack_valid;
  logic [31:0]   ack_ready;
  logic [255:0]  ack_seq;
  logic [31:0]   ack_retry;
  logic [19:0]   scan_out;

  mre_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_desc   (in_desc),
    .fr_valid  (fr_valid),
    .fr_ready  (fr_ready),
    .fr_handle (fr_handle),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .eg_valid  (eg_valid),
    .eg_ready  (eg_ready),
    .eg_desc   (eg_desc),
    .eg_seq    (eg_seq),
    .eg_poison (eg_poison),
    .ack_valid (ack_valid),
    .ack_ready (ack_ready),
    .ack_seq   (ack_seq),
    .ack_retry (ack_retry),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'b0),
    .scan_out  (scan_out)
  );

  mre_tb_partners u_partners (
    .clk       (clk),
    .rst_n     (rst_n),
    .eg_valid  (eg_valid),
    .eg_ready  (eg_ready),
    .eg_desc   (eg_desc),
    .eg_seq    (eg_seq),
    .eg_poison (eg_poison),
    .ack_valid (ack_valid),
    .ack_ready (ack_ready),
    .ack_seq   (ack_seq),
    .ack_retry (ack_retry)
  );

  mre_tb_buffer_manager u_buffers (
    .clk       (clk),
    .rst_n     (rst_n),
    .fr_valid  (fr_valid),
    .fr_ready  (fr_ready),
    .fr_handle (fr_handle)
  );

  mre_tb_reg_master u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  mre_ref_model model = new();

  string test_name = "workload";
  int unsigned seed = 1;
  int trace_port = -1;
  longint unsigned cycle_limit = 200000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_port=%d", trace_port));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // register clock starts at an odd phase so its edges drift across the core clock
  initial begin
    #(1.3 + 0.1 * (seed % 17));
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // ingress driver
  bit traffic_on = 0;
  int unsigned offer_percent = 100;
  int unsigned traffic_groups[$];
  bit avoid[GROUPS];
  bit [56:0] directed[$];
  logic in_valid_q = 0;
  logic [56:0] in_desc_q = '0;
  longint unsigned accepted_writes = 0;

  assign in_valid = in_valid_q & rst_n;
  assign in_desc = in_desc_q;

  function automatic bit [56:0] make_desc(int group, int handle);
    bit [34:0] attributes;
    attributes = {$urandom, $urandom} & 35'h7_FFFF_FFFF;
    return {attributes, 10'(group), 12'(handle)};
  endfunction

  function automatic bit next_write(output bit [56:0] desc);
    int group;
    int handle;
    if (directed.size() != 0) begin
      desc = directed.pop_front();
      return 1;
    end
    if (!traffic_on || traffic_groups.size() == 0 || !chance(offer_percent))
      return 0;
    group = traffic_groups[$urandom % traffic_groups.size()];
    if (avoid[group])
      return 0;
    handle = u_buffers.take();
    if (handle < 0)
      return 0;
    desc = make_desc(group, handle);
    return 1;
  endfunction

  always @(posedge clk) begin
    bit [56:0] desc;
    if (!rst_n) begin
      in_valid_q <= 0;
      directed.delete();
    end else begin
      if (in_valid_q && in_ready === 1'b1) begin
        u_buffers.accepted(int'(in_desc_q[11:0]));
        accepted_writes++;
      end
      if (!in_valid_q || in_ready === 1'b1) begin
        if (next_write(desc)) begin
          in_valid_q <= 1;
          in_desc_q <= desc;
        end else begin
          in_valid_q <= 0;
        end
      end
    end
  end

  // the bench's own view of the group table
  bit [31:0] bitmap[GROUPS];

  // scoreboard
  bit poison_allowed[PORTS][256];
  longint unsigned accept_edge[4096];
  longint unsigned egress_edge[PORTS][256];
  longint unsigned valid_since[PORTS];
  bit measure_latency = 0;
  int unsigned worst_latency = 0;
  longint unsigned egress_transfers = 0;
  longint unsigned ack_transfers = 0;
  longint unsigned free_transfers = 0;
  longint unsigned writes_taken = 0;
  logic reset_seen = 1;
  int watch_port = -1;
  bit [7:0] watch_first;
  bit [7:0] watch_last;
  longint unsigned watch_start;
  longint unsigned watch_end;
  int unsigned watch_count;
  bit watch_done;
  int record_port = -1;
  longint unsigned record_edge[$];
  bit [7:0] record_seq[$];
  longint unsigned record_retry[$];
  longint unsigned port_transfers[PORTS];
  longint unsigned link_frees[4];
  int turn_port = -1;
  bit turn_armed;
  bit [7:0] turn_seq;
  longint unsigned turn_ack;
  int turn_cycles;

  always @(posedge clk) begin
    string text;
    cycle++;
    model.now = cycle;
    if (!rst_n) begin
      if (!reset_seen)
        model.core_reset();
      reset_seen = 1;
    end else begin
      reset_seen = 0;

      // retry turnaround, from the retry on the ack_ pins to its entry on the eg_ pins
      if (turn_port >= 0 && turn_armed && eg_valid[turn_port] && eg_seq[8*turn_port +: 8] == turn_seq) begin
        turn_cycles = int'(cycle - turn_ack);
        turn_armed = 0;
      end

      for (int p = 0; p < PORTS; p++) begin
        if (!eg_valid[p])
          valid_since[p] = 0;
        else if (valid_since[p] == 0)
          valid_since[p] = cycle;
        if (eg_valid[p] && eg_ready[p]) begin
          bit [56:0] desc;
          bit [7:0] seq;
          if ($isunknown({eg_desc[57*p +: 57], eg_seq[8*p +: 8], eg_poison[p]}))
            fail($sformatf("port %0d: unknown bits in the egress word %h seq %h", p, eg_desc[57*p +: 57],
                           eg_seq[8*p +: 8]));
          desc = eg_desc[57*p +: 57];
          seq = eg_seq[8*p +: 8];
          egress_transfers++;
          port_transfers[p]++;
          egress_edge[p][seq] = cycle;
          if (p == record_port) begin
            record_edge.push_back(cycle);
            record_seq.push_back(seq);
          end
          if (p == trace_port)
            note($sformatf("port %0d egress seq %0d handle %03h%s", p, seq, desc[11:0], eg_poison[p] ? " poisoned" : ""));
          text = model.egress(p, desc, seq, eg_poison[p]);
          if (text != "")
            fail(text);
          if (eg_poison[p] && !poison_allowed[p][seq])
            fail($sformatf("port %0d seq %0d: eg_poison set on an entry with no injected double error", p, seq));
          else if (eg_poison[p] && desc !== poison_desc[p][seq])
            fail($sformatf("port %0d seq %0d: poisoned descriptor %h, %h as read", p, seq, desc, poison_desc[p][seq]));
          if (measure_latency && valid_since[p] != 0) begin
            int unsigned latency;
            latency = int'(valid_since[p] - 1 - accept_edge[desc[11:0]]);
            if (latency > worst_latency)
              worst_latency = latency;
            if (latency != 6)
              fail($sformatf("port %0d: eg_valid rose %0d cycles after the ingress edge, 6 specified", p, latency));
          end
          if (p == watch_port && !watch_done) begin
            if (seq == watch_first && watch_count == 0) begin
              watch_start = cycle;
              watch_count = 1;
            end else if (watch_count != 0) begin
              watch_count++;
            end
            if (watch_count != 0 && seq == watch_last) begin
              watch_end = cycle;
              watch_done = 1;
            end
          end
          valid_since[p] = 0;
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (ack_valid[p] && ack_ready[p]) begin
          ack_transfers++;
          if (p == trace_port)
            note($sformatf("port %0d ack %0d%s", p, ack_seq[8*p +: 8], ack_retry[p] ? " retry" : ""));
          text = model.ack(p, ack_seq[8*p +: 8], ack_retry[p]);
          if (text != "")
            fail(text);
          if (p == record_port && ack_retry[p])
            record_retry.push_back(cycle);
          if (p == turn_port && ack_retry[p] && !model.last_ack_dropped) begin
            turn_armed = 1;
            turn_seq = ack_seq[8*p +: 8];
            turn_ack = cycle;
            turn_cycles = -1;
          end
        end
      end

      for (int b = 0; b < 4; b++) begin
        if (fr_valid[b] && fr_ready[b]) begin
          free_transfers++;
          link_frees[b]++;
          if ($isunknown(fr_handle[12*b +: 12]))
            fail($sformatf("free link %0d: unknown handle %h", b, fr_handle[12*b +: 12]));
          text = model.freed(fr_handle[12*b +: 12]);
          if (text != "")
            fail(text);
        end
      end

      if (in_valid && in_ready === 1'b1) begin
        writes_taken++;
        model.write_accepted(in_desc);
        accept_edge[in_desc[11:0]] = cycle;
      end

      text = model.take_error();
      if (text != "")
        fail(text);
    end
  end

  // outputs while a domain is in reset, acknowledges never refused
  // the power-up reset has no falling edge, so its first edges are not judged
  bit powered_up = 0;
  int unsigned core_reset_edges = 0;
  int unsigned core_run_edges = 0;
  int unsigned reg_reset_edges = 0;
  int unsigned clear_edges = 0;
  bit clear_timing = 0;
  bit [PORTS-1:0] egress_cleared = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_run_edges = 0;
      u_reg.strict = 0;
      if (core_reset_edges < 1000)
        core_reset_edges++;
      if (core_reset_edges > (powered_up ? 3 : 8)) begin
        if (in_ready !== 1'b0)
          fail("in_ready is not low from the third edge of a core reset");
        if (fr_valid !== '0)
          fail($sformatf("fr_valid %h from the third edge of a core reset", fr_valid));
      end
      if (core_reset_edges > (powered_up ? 4 : 8)) begin
        if (eg_valid !== '0)
          fail($sformatf("eg_valid %h from the fourth edge of a core reset", eg_valid));
        if (ack_ready !== '0)
          fail($sformatf("ack_ready %h from the fourth edge of a core reset", ack_ready));
      end
      if (core_reset_edges > (powered_up ? 5 : 8)) begin
        egress_cleared = '1;
        check_egress_zero("from the fifth edge of a core reset");
      end
      clear_edges = 0;
      clear_timing = core_reset_edges > 4;
    end else begin
      check_egress_zero("after a core reset, before the first descriptor");
      egress_cleared &= ~eg_valid;
      powered_up = 1;
      core_reset_edges = 0;
      if (core_run_edges < 1000000)
        core_run_edges++;
      u_reg.strict = core_run_edges > 200;
      if (core_run_edges > 6 && ack_ready !== '1)
        fail($sformatf("ack_ready %h after edge 6 of the reset release", ack_ready));
      if (core_run_edges <= 6 && ack_ready !== '0)
        fail($sformatf("ack_ready %h before edge 6 of the reset release", ack_ready));
      if (core_run_edges > 8 && $isunknown({in_ready, eg_valid, fr_valid}))
        fail($sformatf("unknown control output after reset: in_ready %b eg_valid %h fr_valid %b", in_ready,
                       eg_valid, fr_valid));
      if (core_run_edges > 8 && $isunknown({eg_desc, eg_seq, eg_poison, ack_ready, fr_handle}))
        fail("unknown bits on eg_desc, eg_seq, eg_poison, ack_ready or fr_handle after reset");
      if (clear_timing) begin
        if (in_ready === 1'b1) begin
          clear_timing = 0;
          if (clear_edges < 133)
            fail($sformatf("in_ready rose at edge %0d after rst_n, before edge 133 that ends the count-bank clear",
                           clear_edges));
        end else begin
          clear_edges++;
        end
      end
    end
  end

  // egress data zero after a reset
  function automatic void check_egress_zero(string when);
    for (int p = 0; p < PORTS; p++) begin
      if (egress_cleared[p] && eg_valid[p] !== 1'b1
          && {eg_desc[57*p +: 57], eg_seq[8*p +: 8], eg_poison[p]} !== '0)
        fail($sformatf("port %0d: eg_desc %h eg_seq %h eg_poison %b %s, all 0 expected", p, eg_desc[57*p +: 57],
                       eg_seq[8*p +: 8], eg_poison[p], when));
    end
  endfunction

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_reset_edges < 1000)
        reg_reset_edges++;
      if (reg_reset_edges > (powered_up ? 3 : 8) && reg_ack !== 1'b0)
        fail("reg_ack is not low from the third edge of a register-port reset");
    end else begin
      reg_reset_edges = 0;
      if (powered_up && $isunknown(reg_ack))
        fail("reg_ack unknown after reset");
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run(0);
    end
  end

  // waiting
  task automatic cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_in_ready(int unsigned limit = 2000);
    int unsigned waited = 0;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail("in_ready did not rise");
        return;
      end
    end
  endtask

  task automatic idle_ingress();
    traffic_on = 0;
    while (directed.size() != 0 || in_valid_q)
      @(negedge clk);
  endtask

  // every handle back, partners quiet; handles lost to a count fault stay with the engine
  task automatic drain(int unsigned limit = 6000);
    int unsigned waited = 0;
    idle_ingress();
    while (1) begin
      @(negedge clk);
      if (waited % 8 == 0 && u_partners.all_quiet() && model.outstanding() == 0
          && u_buffers.in_engine == model.held_for_good())
        break;
      if (++waited > limit) begin
        fail($sformatf("drain: %0d frees owed, %0d handles in the engine (%0d lost to count faults) after %0d cycles",
                       model.outstanding(), u_buffers.in_engine, model.held_for_good(), limit));
        return;
      end
    end
    cycles(24);
    if (u_buffers.in_engine != model.held_for_good())
      fail($sformatf("drain: %0d handles in the engine, %0d expected", u_buffers.in_engine, model.held_for_good()));
  endtask

  // register access
  task automatic write_reg_word(bit [11:0] addr, bit [31:0] data, output bit done);
    logic [31:0] ignored;
    u_reg.access(1, addr, data, ignored, done);
    if (done)
      model.reg_write(addr, data);
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data);
    bit done;
    write_reg_word(addr, data, done);
    if (!done)
      fail($sformatf("register write %03h did not complete", addr));
  endtask

  task automatic read_reg(bit [11:0] addr, output logic [31:0] data);
    bit done;
    u_reg.access(0, addr, '0, data, done);
    if (!done)
      fail($sformatf("register read %03h did not complete", addr));
  endtask

  task automatic check_reg(bit [11:0] addr, bit [31:0] expected, string what = "");
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("register %03h%s: read %h, expected %h", addr, what, data, expected));
  endtask

  task automatic check_reg_model(bit [11:0] addr);
    bit [31:0] expected;
    logic [31:0] data;
    read_reg(addr, data);
    if (model.reg_expect(addr, expected) && data !== expected)
      fail($sformatf("register %03h: read %h, the model expects %h", addr, data, expected));
  endtask

  function automatic bit [11:0] slice_reg(int port, int k);
    return 12'h800 + 12'(64 * (port / 8)) + 12'(4 * (port % 8) + k);
  endfunction

  // group table writes stay clear of in-flight writes to the same group
  task automatic group_write(int group, bit [31:0] members);
    avoid[group] = 1;
    @(negedge clk);
    while (in_valid_q && in_desc_q[21:12] == 10'(group) || directed_has(group))
      @(negedge clk);
    write_reg(12'(group), members);
    bitmap[group] = members;
    avoid[group] = 0;
  endtask

  function automatic bit directed_has(int group);
    foreach (directed[i])
      if (directed[i][21:12] == 10'(group))
        return 1;
    return 0;
  endfunction

  // directed writes
  bit [56:0] last_sent;

  function automatic int send(int group, int handle = -1, bit held_too = 0);
    if (handle < 0)
      handle = u_buffers.take();
    else if (!u_buffers.take_handle(handle, held_too))
      handle = -1;
    if (handle < 0) begin
      fail($sformatf("buffer manager has no handle for a write to group %0d", group));
      return -1;
    end
    last_sent = make_desc(group, handle);
    directed.push_back(last_sent);
    return handle;
  endfunction

  task automatic wait_sent();
    while (directed.size() != 0 || in_valid_q)
      @(negedge clk);
  endtask

  task automatic wait_received(int port, bit [7:0] seq_after, int unsigned limit = 2000);
    int unsigned waited = 0;
    while (u_partners.expected[port] != seq_after) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("port %0d: partner expects %0d, waited for %0d", port, u_partners.expected[port], seq_after));
        return;
      end
    end
  endtask

  // counters and pointers against the model
  task automatic check_engine_counters();
    for (int a = 'h400; a <= 'h405; a++)
      if (a != 'h401)
        check_reg_model(12'(a));
  endtask

  task automatic check_port_counters(int port);
    check_reg_model(slice_reg(port, 1));
    check_reg_model(slice_reg(port, 2));
  endtask

  task automatic check_port_status(int port);
    bit [7:0] sent;
    sent = model.unsent_seq(port);
    check_reg(slice_reg(port, 0), {sent, sent, model.acked_seq(port), model.next_seq(port)},
              $sformatf(" (PORT_STATUS of port %0d)", port));
    if (u_partners.expected[port] != model.next_seq(port))
      fail($sformatf("port %0d: partner expects %0d, the model wrote %0d", port, u_partners.expected[port],
                     model.next_seq(port)));
  endtask

  task automatic clear_counter(bit [11:0] addr);
    write_reg(addr, 32'hFFFF_FFFF);
    check_reg_model(addr);
  endtask

  // bring-up
  task automatic reset_both(int unsigned edges = 16);
    rst_n = 0;
    reg_rst_n = 0;
    cycles(edges);
    reg_rst_n = 1;
    cycles(2);
    rst_n = 1;
  endtask

  task automatic start(bit check_status = 0);
    reset_both();
    if (check_status) begin
      logic [31:0] data;
      read_reg(12'h401, data);
      if (data[0] !== 1'b1)
        fail($sformatf("STATUS %h read during the count-bank clear, bit 0 expected set", data));
    end
    wait_in_ready();
    if (check_status)
      check_reg(12'h401, 32'h0, " (STATUS after the clear)");
  endtask

  function automatic bit [31:0] random_members(int unsigned percent);
    bit [31:0] members;
    do begin
      members = '0;
      for (int p = 0; p < PORTS; p++)
        members[p] = chance(percent);
    end while (members == 0);
    return members;
  endfunction

  function automatic int fresh_group();
    int group;
    do
      group = $urandom % GROUPS;
    while (used_group(group));
    return group;
  endfunction

  int unsigned programmed[$];

  function automatic bit used_group(int group);
    foreach (programmed[i])
      if (programmed[i] == group)
        return 1;
    return 0;
  endfunction

  task automatic define_group(int group, bit [31:0] members, bit in_traffic = 1);
    group_write(group, members);
    if (!used_group(group))
      programmed.push_back(group);
    if (in_traffic)
      traffic_groups.push_back(group);
  endtask

  task automatic random_groups(int count, int unsigned percent = 50, bit [31:0] mask = '1);
    for (int k = 0; k < count; k++) begin
      bit [31:0] members;
      do
        members = random_members(percent) & mask;
      while (members == 0);
      define_group(fresh_group(), members);
    end
  endtask

  // every group of the table, for traffic spread evenly over the ports
  task automatic all_groups(int unsigned percent);
    for (int g = 0; g < GROUPS; g++)
      define_group(g, random_members(percent));
  endtask

  task automatic partners_default();
    u_partners.ack_min = 2;
    u_partners.ack_max = 8;
    u_partners.retry_permille = 0;
    u_partners.forget_retries();
    for (int p = 0; p < PORTS; p++) begin
      u_partners.ready_percent[p] = 100;
      u_partners.stall[p] = 0;
      u_partners.hold[p] = 0;
    end
    u_buffers.ready_percent = 100;
    u_buffers.stall = 0;
    for (int b = 0; b < 4; b++)
      u_buffers.stall_link[b] = 0;
  endtask

  // sustained run
  task automatic test_workload();
    realtime window_start;
    int unsigned offered = 0;
    int unsigned taken = 0;
    int unsigned losses = 0;
    int unsigned firsts = 0;
    int unsigned occupancy = 0;
    int unsigned port_writes[PORTS];
    int unsigned port_most = 0;

    start();
    all_groups(50);
    u_partners.retry_permille = 100;
    offer_percent = 100;
    traffic_on = 1;
    cycles(400);

    window_start = $realtime;
    u_partners.clear_delays();
    u_partners.measuring = 1;
    for (int p = 0; p < PORTS; p++) begin
      losses -= u_partners.losses[p];
      firsts -= u_partners.first_words[p];
      port_writes[p] = 0;
    end
    repeat (4000) begin
      @(negedge clk);
      offered += in_valid;
      taken += in_valid && in_ready;
      if (in_valid && in_ready)
        for (int p = 0; p < PORTS; p++)
          port_writes[p] += bitmap[in_desc[21:12]][p];
      for (int p = 0; p < PORTS; p++)
        if (int'(8'(model.next_seq(p) - model.acked_seq(p))) > occupancy)
          occupancy = int'(8'(model.next_seq(p) - model.acked_seq(p)));
    end
    u_partners.measuring = 0;
    note($sformatf("at most %0d entries unacknowledged on a port", occupancy));
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    for (int p = 0; p < PORTS; p++) begin
      losses += u_partners.losses[p];
      firsts += u_partners.first_words[p];
    end
    $display("FIGURE writes_per_cycle %0.4f", real'(taken) / real'(offered));
    $display("FIGURE retry_share %0.4f", real'(losses) / real'(firsts));
    for (int p = 0; p < PORTS; p++)
      if (port_writes[p] > port_most)
        port_most = port_writes[p];
    $display("FIGURE port_share_max %0.4f", real'(port_most) / real'(taken));
    $display("FIGURE ack_delay_mean %0.2f", real'(u_partners.ack_delay_sum) / real'(u_partners.ack_delay_count));
    $display("FIGURE retry_delay_mean %0.2f", real'(u_partners.retry_delay_sum) / real'(u_partners.retry_delay_count));
    note($sformatf("acknowledge delays in cycles after the descriptor's transfer:%s",
                   u_partners.delay_spread(u_partners.ack_delay_hist)));
    note($sformatf("retry request delays in cycles after the lost descriptor's transfer:%s",
                   u_partners.delay_spread(u_partners.retry_delay_hist)));
    note($sformatf("%0d retries asked for on %0d first transmissions in the window", losses, firsts));
    note($sformatf("%0d writes in %0d offered cycles, %0d retries requested", taken, offered, losses));

    // the throughput target is judged from the figure, not here
    if (taken != offered)
      note($sformatf("below one write per cycle: in_ready low in %0d of %0d offered cycles", offered - taken, offered));

    drain();
    check_engine_counters();
    for (int p = 0; p < PORTS; p++) begin
      check_port_counters(p);
      check_port_status(p);
    end
  endtask

  // uncontended latency
  task automatic test_latency();
    bit [31:0] shapes[$];
    int groups[$];

    start();
    shapes = '{32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, 32'h0000_00FF, 32'h0000_FF00, 32'h00FF_0000,
               32'hFF00_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0101_0101, 32'h8080_8080};
    repeat (4)
      shapes.push_back(random_members(50));
    foreach (shapes[i]) begin
      groups.push_back(fresh_group());
      define_group(groups[i], shapes[i], 0);
    end

    // the egress register is empty, so eg_ready has no say in the first cycle
    for (int p = 0; p < PORTS; p++)
      u_partners.ready_percent[p] = 50;
    measure_latency = 1;
    foreach (groups[i]) begin
      void'(send(groups[i]));
      drain();
    end

    // disjoint members back to back
    void'(send(groups[7]));
    void'(send(groups[8]));
    drain();
    for (int k = 3; k <= 6; k++)
      void'(send(groups[k]));
    drain();
    measure_latency = 0;

    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency == 0)
      fail("no latency was measured");
    if (worst_latency > 9)
      fail($sformatf("uncontended latency %0d cycles, over the 9-cycle budget", worst_latency));
  endtask

  // go-back-N, stale and out-of-window acknowledges, resend rate
  int single_group[PORTS];

  task automatic single_port_group(int port);
    single_group[port] = fresh_group();
    define_group(single_group[port], 32'h1 << port, 0);
  endtask

  task automatic measure_resend(int port, int unsigned count, inout real worst_rate);
    int unsigned span;
    int unsigned expected_span;
    int unsigned waited = 0;

    u_partners.hold[port] = 1;
    repeat (count)
      void'(send(single_group[port]));
    wait_sent();
    wait_received(port, model.next_seq(port));

    watch_port = port;
    watch_first = u_partners.sent_value[port];
    watch_last = model.next_seq(port) - 8'd1;
    watch_count = 0;
    watch_done = 0;
    @(negedge clk);
    u_partners.rewind_request[port] = 1;
    while (!watch_done && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    watch_port = -1;
    u_partners.hold[port] = 0;
    if (!watch_done) begin
      fail($sformatf("port %0d: the retry from %0d never reached %0d", port, watch_first, watch_last));
      return;
    end

    span = int'(watch_end - watch_start);
    expected_span = int'(8'(watch_last - watch_first));
    note($sformatf("port %0d resent %0d descriptors in %0d cycles", port, expected_span + 1, span + 1));
    if (real'(expected_span + 1) / real'(span + 1) < worst_rate)
      worst_rate = real'(expected_span + 1) / real'(span + 1);
    if (span != expected_span)
      fail($sformatf("port %0d: retry resent %0d descriptors in %0d cycles, not one per cycle",
                     port, expected_span + 1, span + 1));
  endtask

  // Retry turnaround on a port idle long enough to hold its two oldest unacknowledged entries, and
  // the rest of the resend behind the first at one a cycle
  task automatic measure_turnaround(int port, int unsigned count, inout int worst);
    int unsigned waited = 0;

    u_partners.hold[port] = 1;
    repeat (count)
      void'(send(single_group[port]));
    wait_sent();
    wait_received(port, model.next_seq(port));
    cycles(40);

    turn_port = port;
    turn_armed = 0;
    turn_cycles = -1;
    watch_port = port;
    watch_first = u_partners.sent_value[port];
    watch_last = model.next_seq(port) - 8'd1;
    watch_count = 0;
    watch_done = 0;
    u_partners.rewind_request[port] = 1;
    while (!watch_done && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    turn_port = -1;
    watch_port = -1;
    u_partners.hold[port] = 0;
    if (turn_cycles < 0 || !watch_done) begin
      fail($sformatf("port %0d: the retry from %0d was not resent", port, watch_first));
      return;
    end

    note($sformatf("port %0d: first resent descriptor %0d cycles after the retry, %0d entries in %0d cycles", port,
                   turn_cycles, count, watch_end - watch_start + 1));
    if (turn_cycles > worst)
      worst = turn_cycles;
    if (turn_cycles > RETRY_TURNAROUND)
      fail($sformatf("port %0d: retry turnaround %0d cycles, at most %0d", port, turn_cycles, RETRY_TURNAROUND));
    if (watch_end - watch_start != longint'(count - 1))
      fail($sformatf("port %0d: %0d entries resent in %0d cycles, not one a cycle", port, count,
                     watch_end - watch_start + 1));
  endtask

  // a second retry for the same entry behind an acknowledgement of the first resend (link model L1)
  task automatic second_retry_behind_ack(int port);
    bit [7:0] first;
    int unsigned retries;
    int unsigned waited = 0;

    write_reg(slice_reg(port, 2), 32'h1);
    retries = model.retry[port];
    u_partners.hold[port] = 1;
    repeat (6)
      void'(send(single_group[port]));
    wait_sent();
    wait_received(port, model.next_seq(port));

    first = u_partners.sent_value[port];
    @(negedge clk);
    u_partners.rewind_request[port] = 1;
    while (u_partners.expected[port] != first + 8'd3 && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    u_partners.inject(port, 0, 1, 1);
    cycles(2);
    u_partners.hold[port] = 0;
    drain();

    if (model.retry[port] - retries != 2)
      fail($sformatf("port %0d: the model counted %0d retries, 2 expected", port, model.retry[port] - retries));
    check_reg(slice_reg(port, 2), 32'h2, $sformatf(" (RETRY of port %0d after two retries)", port));
  endtask

  // Two retries of the entry at ack_ptr in consecutive cycles, the second one a repeat or 200 away and
  // dropped. Either way the port sends the entry in the egress register, then the entries from the
  // retried one on, one a cycle from the resend of the retry that counts.
  task automatic retry_pair(int port, bit foreign);
    bit [7:0] first;
    bit [7:0] last;
    longint unsigned start_edge;
    int unsigned length;
    int unsigned skip;
    string what;

    what = foreign ? "a retry and one outside the window" : "two equal retries";
    u_partners.hold[port] = 1;
    repeat (10)
      void'(send(single_group[port]));
    wait_sent();
    wait_received(port, model.next_seq(port));
    cycles(20);
    first = u_partners.sent_value[port];
    last = model.next_seq(port) - 8'd1;
    record_edge.delete();
    record_seq.delete();
    record_retry.delete();
    record_port = port;
    u_partners.inject(port, 0, 1);
    if (foreign)
      u_partners.inject(port, 200, 1, 1);
    else
      u_partners.inject(port, 0, 1);
    cycles(2);
    wait_received(port, model.next_seq(port));
    cycles(10);
    record_port = -1;
    u_partners.hold[port] = 0;

    if (record_retry.size() != 2 || record_retry[1] != record_retry[0] + 1) begin
      fail($sformatf("port %0d: %s did not reach the pins in consecutive cycles", port, what));
      return;
    end

    // a dropped retry keeps the first one's resend, a repeated one starts it again
    start_edge = foreign ? record_retry[0] + 2 : record_retry[1] + 2;
    length = int'(8'(last - first)) + 1;
    skip = 0;
    while (skip < record_edge.size() && record_edge[skip] < start_edge) begin
      if (record_seq[skip] != first)
        fail($sformatf("port %0d: seq %0d sent before the resend of %s, only %0d allowed", port, record_seq[skip],
                       what, first));
      skip++;
    end
    if (skip > 1)
      fail($sformatf("port %0d: %0d words ahead of the resend of %s, at most 1 expected", port, skip, what));
    if (record_edge.size() != skip + length) begin
      fail($sformatf("port %0d: %0d words sent after %s, %0d expected", port, record_edge.size() - skip, what, length));
      return;
    end
    for (int k = 0; k < length; k++) begin
      if (record_seq[skip + k] != 8'(first + k))
        fail($sformatf("port %0d: word %0d of the resend after %s is seq %0d, %0d expected", port, k, what,
                       record_seq[skip + k], 8'(first + k)));

      // a dropped retry costs the egress one cycle and the read port the read of the second entry
      if (k == 0 && record_edge[skip] != start_edge)
        fail($sformatf("port %0d: first resent seq %0d after %s left at edge %0d, %0d expected", port,
                       record_seq[skip], what, record_edge[skip], start_edge));
      else if (k == 1 && record_edge[skip + 1] > start_edge + (foreign ? 3 : 1))
        fail($sformatf("port %0d: second resent seq %0d after %s left at edge %0d, %0d at the latest", port,
                       record_seq[skip + 1], what, record_edge[skip + 1], start_edge + (foreign ? 3 : 1)));
      else if (k > 1 && record_edge[skip + k] != record_edge[skip + k - 1] + 1)
        fail($sformatf("port %0d: seq %0d of the resend after %s left at edge %0d, not one a cycle", port,
                       record_seq[skip + k], what, record_edge[skip + k]));
    end
  endtask

  // Retries outside the window on a stalled port at wr_ptr, and at the row that is written at the edge
  // of the read from the pins. The write lands at edge 5 after the ingress edge.
  task automatic retry_at_write_pointer(int port);
    int handle;
    bit [7:0] seq;
    int unsigned drops;
    int unsigned waited;

    drops = model.ack_drop[port];
    u_partners.stall[port] = 1;
    repeat (4)
      void'(send(single_group[port]));
    wait_sent();
    cycles(20);
    u_partners.inject_seq(port, model.next_seq(port), 1);
    cycles(6);

    for (int k = 0; k < 8; k++) begin
      handle = send(single_group[port]);
      if (handle < 0)
        return;
      accept_edge[handle] = 0;
      waited = 0;
      while (accept_edge[handle] == 0 && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      seq = model.next_seq(port) - 8'd1;
      while (cycle < accept_edge[handle] + 3)
        @(negedge clk);
      if (cycle != accept_edge[handle] + 3)
        fail($sformatf("port %0d: missed the write edge of seq %0d", port, seq));
      u_partners.inject_seq(port, k % 2 == 0 ? seq : seq + 8'd128, 1);
      cycles(3);
    end
    cycles(6);
    if (model.ack_drop[port] - drops != 9)
      fail($sformatf("port %0d: %0d of 9 retries at the write pointer out of the window", port,
                     model.ack_drop[port] - drops));
    u_partners.stall[port] = 0;
    wait_received(port, model.next_seq(port));
    check_port_counters(port);
  endtask

  // A retry at the next number still to be written, with every entry sent, is in the window and
  // resends nothing. Right after a reset that number is 0 on every port.
  task automatic retry_at_next_write();
    longint unsigned sent[PORTS];
    int unsigned retries[PORTS];

    for (int p = 0; p < PORTS; p++) begin
      sent[p] = port_transfers[p];
      retries[p] = model.retry[p];
      u_partners.inject_seq(p, model.next_seq(p), 1);
    end
    cycles(12);
    for (int p = 0; p < PORTS; p++) begin
      if (port_transfers[p] != sent[p])
        fail($sformatf("port %0d: %0d words sent after a retry at the next write %0d, none expected", p,
                       port_transfers[p] - sent[p], model.next_seq(p)));
      if (model.retry[p] - retries[p] != 1)
        fail($sformatf("port %0d: the retry at the next write %0d was dropped", p, model.next_seq(p)));
    end
  endtask

  // A retry moves the fetch back, and an acknowledgement past it then restarts sending while the egress
  // is stalled. The prefetch fills during the stall, so once eg_ready rises the old word and the entries
  // from ack_seq leave one a cycle.
  task automatic restart_under_stall(int port);
    bit [7:0] first;
    longint unsigned release_edge;

    u_partners.hold[port] = 1;
    repeat (10)
      void'(send(single_group[port]));
    wait_sent();
    wait_received(port, model.next_seq(port));
    cycles(20);
    first = u_partners.sent_value[port];
    u_partners.stall[port] = 1;
    u_partners.inject(port, 0, 1, 1);
    u_partners.inject(port, 6, 0);
    cycles(12);
    record_edge.delete();
    record_seq.delete();
    record_port = port;
    u_partners.stall[port] = 0;
    release_edge = cycle + 2;
    cycles(16);
    record_port = -1;

    if (record_edge.size() != 5) begin
      fail($sformatf("port %0d: %0d words sent after a restart at %0d under a stall, 5 expected", port,
                     record_edge.size(), 8'(first + 8'd6)));
    end else begin
      if (record_seq[0] != first)
        fail($sformatf("port %0d: seq %0d left first after the stall, the old word %0d expected", port,
                       record_seq[0], first));
      for (int k = 0; k < 5; k++) begin
        if (k > 0 && record_seq[k] != 8'(first + 8'd5 + 8'(k)))
          fail($sformatf("port %0d: word %0d after the stall is seq %0d, %0d expected", port, k, record_seq[k],
                         8'(first + 8'd5 + 8'(k))));
        if (record_edge[k] != release_edge + longint'(k))
          fail($sformatf("port %0d: seq %0d left at edge %0d, %0d for one a cycle after the stall", port,
                         record_seq[k], record_edge[k], release_edge + longint'(k)));
      end
    end
    u_partners.hold[port] = 0;
    drain();
  endtask

  // A retry in the window at the entry whose replay write meets the read from the pins. The entry is
  // taken from the issue register and leaves as an uncontended write would, 6 cycles after its ingress
  // edge.
  task automatic retry_at_write_edge(int port);
    int handle;
    bit [7:0] seq;
    int unsigned retries;
    int unsigned waited = 0;

    drain();
    retries = model.retry[port];
    handle = send(single_group[port]);
    if (handle < 0)
      return;
    accept_edge[handle] = 0;
    while (accept_edge[handle] == 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    seq = model.next_seq(port) - 8'd1;
    egress_edge[port][seq] = 0;
    while (cycle < accept_edge[handle] + 3)
      @(negedge clk);
    if (cycle != accept_edge[handle] + 3)
      fail($sformatf("port %0d: missed the write edge of seq %0d", port, seq));
    u_partners.inject_seq(port, seq, 1);
    cycles(12);
    if (model.retry[port] - retries != 1)
      fail($sformatf("port %0d: the retry at seq %0d on its write edge was dropped", port, seq));
    if (egress_edge[port][seq] != accept_edge[handle] + 7)
      fail($sformatf("port %0d: seq %0d, retried at its write edge, left %0d cycles after its ingress edge, 6 expected",
                     port, seq, longint'(egress_edge[port][seq]) - longint'(accept_edge[handle]) - 1));
  endtask

  task automatic inject_random_ack(int port);
    case ($urandom % 6)
      0: u_partners.inject(port, -3, 0);
      1: u_partners.inject(port, -5, 1);
      2: u_partners.inject(port, 150, 0);
      3: u_partners.inject(port, 200, 1);
      4: u_partners.inject(port, 0, 0);
      default: u_partners.inject(port, 0, 1);
    endcase
  endtask

  task automatic test_retry();
    real worst_rate = 1.0;
    int worst_turnaround = 0;
    int port;
    int all_group;

    start();
    retry_at_next_write();
    for (int p = 0; p < PORTS; p++)
      single_port_group(p);

    second_retry_behind_ack(1);

    // resend rate
    measure_resend(2, 48, worst_rate);
    measure_resend(13, 20, worst_rate);
    measure_resend(30, 100, worst_rate);
    drain();
    $display("FIGURE retry_descriptors_per_cycle %0.3f", worst_rate);

    // retry turnaround with one, two and more entries outstanding
    measure_turnaround(2, 1, worst_turnaround);
    measure_turnaround(13, 2, worst_turnaround);
    measure_turnaround(30, 5, worst_turnaround);
    measure_turnaround(1, 12, worst_turnaround);
    for (int p = 0; p < PORTS; p++)
      if (!(p inside {1, 2, 13, 30}))
        measure_turnaround(p, 3 + p % 3, worst_turnaround);
    drain();
    $display("FIGURE retry_turnaround_cycles %0d", worst_turnaround);
    retry_at_next_write();

    // retries in consecutive cycles, and retries at the write pointer
    retry_pair(2, 0);
    retry_pair(13, 1);
    retry_pair(30, 0);
    retry_pair(1, 1);
    for (int p = 0; p < 8; p++)
      if (p != 1 && p != 2)
        retry_pair(p, p % 2);
    drain();
    for (int p = 0; p < PORTS; p++)
      if (p < 8 || p % 8 == p / 8)
        restart_under_stall(p);
    for (int p = 0; p < PORTS; p++)
      retry_at_write_edge(p);
    retry_at_write_pointer(6);
    retry_at_write_pointer(19);
    drain();

    // retries while every port streams from its prefetch
    all_group = fresh_group();
    define_group(all_group, 32'hFFFF_FFFF, 0);
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < PORTS; p++)
        u_partners.stall[p] = 1;
      repeat (10)
        void'(send(all_group));
      cycles(20);
      for (int p = 0; p < PORTS; p++)
        u_partners.stall[p] = 0;
      cycles(2 + k);
      for (int p = 0; p < PORTS; p++)
        u_partners.inject(p, 0, 1);
      drain();
    end

    // random retries with misplaced acknowledges
    random_groups(24, 50);
    u_partners.retry_permille = 300;
    for (int p = 0; p < PORTS; p++)
      u_partners.ready_percent[p] = 85;
    offer_percent = 90;
    traffic_on = 1;
    repeat (60) begin
      cycles(between(20, 60));
      port = chance(50) ? $urandom % 8 : $urandom % PORTS;
      if (u_partners.inject_queue[port].size() == 0)
        inject_random_ack(port);
    end

    // retries while the egress is stalled, and two in a row
    for (int p = 0; p < 8; p++) begin
      u_partners.stall[p] = 1;
      cycles(30);
      u_partners.inject(p, 0, 1);
      u_partners.inject(p, 0, 1);
      cycles(10);
      u_partners.stall[p] = 0;
      cycles(20);
    end

    partners_default();
    drain();
    check_engine_counters();
    for (int p = 0; p < PORTS; p++) begin
      check_port_counters(p);
      check_port_status(p);
    end
    clear_counter(slice_reg(2, 1));
    clear_counter(slice_reg(2, 2));
  endtask

  // port i of every slice
  int lane_group[8];

  task automatic define_lane_groups();
    for (int i = 0; i < 8; i++) begin
      lane_group[i] = fresh_group();
      define_group(lane_group[i], 32'h0101_0101 << i, 0);
    end
  endtask

  // SEC-DED through ERR_INJECT
  int unsigned corrected[PORTS];
  int unsigned uncorrectable[PORTS];
  bit [56:0] poison_desc[PORTS][256];

  // descriptor bit at a codeword position, or -1 for a check bit
  function automatic int data_bit(int position);
    int index = 0;
    for (int q = 3; q < 64; q++) begin
      if ((q & (q - 1)) == 0)
        continue;
      if (q == position)
        return index;
      index++;
    end
    return -1;
  endfunction

  function automatic bit [56:0] flip(bit [56:0] desc, int position);
    int d;
    d = data_bit(position);
    if (d >= 0)
      desc[d] = ~desc[d];
    return desc;
  endfunction

  // two clean entries ahead of one that is resent, so its replay copy is read back whether or not the
  // port keeps its two oldest unacknowledged entries decoded
  task automatic clean_lead(int port);
    u_partners.hold[port] = 1;
    repeat (2)
      void'(send(single_group[port]));
    wait_sent();
    wait_received(port, model.next_seq(port));
  endtask

  // kinds: 0 single never read back, 1 single found by a resend, 2 double never read back, 3 double found
  // by a resend. An entry acknowledged without a resend is not read again, so its error shows nowhere.
  task automatic ecc_round(int index, int kinds[4], bit readback);
    bit [31:0] word[4];
    bit [7:0] seq[4];
    int handle[4];
    int port;
    int position[4];
    int unsigned waited;

    for (int s = 0; s < 4; s++)
      if (kinds[s] % 2 == 1)
        clean_lead(8 * s + index);

    for (int s = 0; s < 4; s++) begin

      // a poisoned resend shows the flipped data bits; with 41 and 42, any other pair differs there too
      position[s] = $urandom % 64;
      if (kinds[s] == 3)
        position[s] = (s == 0 && index == 7) ? 63 : 41;
      word[s] = {21'b0, 6'(position[s]), kinds[s] >= 2, 3'(index), 1'b1};
      write_reg(12'h820 + 12'(64 * s), word[s]);
      if (readback)
        check_reg(12'h820 + 12'(64 * s), word[s], " (ERR_INJECT armed)");
    end

    // writes to every other port go ahead of the armed entries and must stay clean
    void'(send(other_group[index]));

    for (int s = 0; s < 4; s++) begin
      port = 8 * s + index;
      seq[s] = model.next_seq(port);
      u_partners.hold[port] = 1;
      handle[s] = send(single_group[port]);
      if (kinds[s] == 3) begin
        poison_allowed[port][seq[s]] = 1;
        poison_desc[port][seq[s]] = flip(flip(last_sent, position[s]), (position[s] + 1) % 64);
      end
    end

    // entries that are never read back stay outstanding while 20 newer ones are written
    for (int n = 0; n < 20; n++)
      for (int s = 0; s < 4; s++)
        if (n < 3 || kinds[s] % 2 == 0)
          void'(send(single_group[8 * s + index]));
    wait_sent();
    for (int s = 0; s < 4; s++)
      wait_received(8 * s + index, model.next_seq(8 * s + index));
    if (readback)
      for (int s = 0; s < 4; s++)
        check_reg(12'h820 + 12'(64 * s), word[s] & ~32'h1, " (ERR_INJECT after the injection)");

    for (int s = 0; s < 4; s++)
      if (kinds[s] % 2 == 1)
        u_partners.rewind_request[8 * s + index] = 1;
    cycles(2);
    for (int s = 0; s < 4; s++) begin
      port = 8 * s + index;
      wait_received(port, model.next_seq(port));
      u_partners.hold[port] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      port = 8 * s + index;
      waited = 0;
      while (model.acked_seq(port) != model.next_seq(port) && waited < 500) begin
        @(negedge clk);
        waited++;
      end
      if (kinds[s] == 3)
        uncorrectable[port]++;
      else if (kinds[s] == 1)
        corrected[port]++;
    end
    cycles(40);

    // a poisoned entry is logged when it leaves, and its handle is freed as any other
    for (int s = 0; s < 4; s++) begin
      if (kinds[s] == 3)
        check_reg(12'h821 + 12'(64 * s), 32'h8000_0000 | (32'(index) << 16) | 32'(seq[s]),
                  $sformatf(" (POISON_LOG of slice %0d)", s));
      if (handle[s] >= 0 && u_buffers.held(handle[s]))
        fail($sformatf("handle %03h of an entry with an injected %s error not freed", handle[s],
                       kinds[s] >= 2 ? "double" : "single"));
    end
  endtask

  // an entry read again at every retry counts at every read
  task automatic ecc_count_up(int unsigned repeats);
    bit [7:0] seq;

    for (int i = 0; i < 8; i++) begin
      clean_lead(i);
      for (int double_error = 1; double_error >= 0; double_error--) begin
        write_reg(12'h820, {21'b0, 6'(double_error ? 41 : $urandom % 64), 1'(double_error), 3'(i), 1'b1});
        seq = model.next_seq(i);
        void'(send(single_group[i]));
        if (double_error) begin
          poison_allowed[i][seq] = 1;
          poison_desc[i][seq] = flip(flip(last_sent, 41), 42);
        end
        wait_sent();
        wait_received(i, model.next_seq(i));
      end
    end
    repeat (repeats) begin
      for (int i = 0; i < 8; i++)
        u_partners.rewind_request[i] = 1;
      cycles(2);
      for (int i = 0; i < 8; i++)
        wait_received(i, model.next_seq(i));
    end
    for (int i = 0; i < 8; i++) begin
      u_partners.hold[i] = 0;
      corrected[i] += repeats;
      uncorrectable[i] += repeats;
    end
    drain();
  endtask

  // double errors on every port, read back by a resend
  // p + 1 and (p + 1) | 4 are data bits for 9 and 39, so a wrong mask bit shows in the descriptor as read or in ECC
  task automatic ecc_resend_all(int position);
    bit [7:0] seq;

    for (int p = 0; p < PORTS; p++) begin
      clean_lead(p);
      write_reg(12'h820 + 12'(64 * (p / 8)), {21'b0, 6'(position), 1'b1, 3'(p % 8), 1'b1});
      seq = model.next_seq(p);
      void'(send(single_group[p]));
      poison_allowed[p][seq] = 1;
      poison_desc[p][seq] = flip(flip(last_sent, position), position + 1);
      wait_sent();
      wait_received(p, model.next_seq(p));
    end

    for (int p = 0; p < PORTS; p++)
      u_partners.rewind_request[p] = 1;
    cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      wait_received(p, model.next_seq(p));
      u_partners.hold[p] = 0;
      uncorrectable[p]++;
    end
    drain();
  endtask

  // a new entry next in line behind a prefetched one enters the prefetch buffer from the issue
  // register when the egress departs in its issue cycle, so an error injected into its replay copy
  // never shows. Offset 4 makes eg_ready rise in that cycle, 3 and 5 give the bypass and the stall.
  task automatic ecc_clean_copy(int index, int release_offset, bit readback);
    bit [31:0] word;
    bit [7:0] seq[4];
    int handle;
    int port;
    int unsigned waited = 0;

    for (int s = 0; s < 4; s++)
      u_partners.stall[8 * s + index] = 1;
    void'(send(lane_group[index]));
    void'(send(lane_group[index]));
    wait_sent();
    cycles(12);
    word = {21'b0, 6'(41), 1'b1, 3'(index), 1'b1};
    for (int s = 0; s < 4; s++)
      write_reg(12'h820 + 12'(64 * s), word);

    @(negedge clk);
    for (int s = 0; s < 4; s++)
      seq[s] = model.next_seq(8 * s + index);
    handle = send(lane_group[index]);
    if (handle < 0)
      return;
    accept_edge[handle] = 0;
    while (accept_edge[handle] == 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (accept_edge[handle] == 0) begin
      fail($sformatf("write of handle %03h to ports %0d of each slice not accepted", handle, index));
      return;
    end
    while (cycle < accept_edge[handle] + release_offset)
      @(negedge clk);
    for (int s = 0; s < 4; s++)
      u_partners.stall[8 * s + index] = 0;

    // the new entry leaves right behind the two before it, whichever way it took
    for (int s = 0; s < 4; s++) begin
      port = 8 * s + index;
      wait_received(port, model.next_seq(port));
      if (egress_edge[port][seq[s]] != accept_edge[handle] + release_offset + 4)
        fail($sformatf("port %0d: entry %0d left %0d cycles after its ingress edge, %0d expected", port, seq[s],
                       egress_edge[port][seq[s]] - accept_edge[handle], release_offset + 4));
    end
    if (readback)
      for (int s = 0; s < 4; s++)
        check_reg(12'h820 + 12'(64 * s), word & ~32'h1, " (ERR_INJECT after a clean-copy injection)");
  endtask

  // Single errors at every codeword position on each port of slice 0, and at every fourth position on
  // the ports of the other slices, which take turns so that each port number meets every position. A
  // port holds the 64 entries and resends them at once. Register accesses set the run's length here.
  task automatic ecc_every_position();
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 4; s++)
        u_partners.hold[8 * s + i] = 1;
      for (int position = 0; position < 64; position++) begin
        for (int s = 0; s < 4; s++) begin
          if (s != 0 && position % 4 != (i + s) % 4)
            continue;
          write_reg(12'h820 + 12'(64 * s), {21'b0, 6'(position), 1'b0, 3'(i), 1'b1});
          corrected[8 * s + i]++;
        end
        void'(send(lane_group[i]));
        wait_sent();
        cycles(6);
      end
      for (int s = 0; s < 4; s++)
        wait_received(8 * s + i, model.next_seq(8 * s + i));
      for (int s = 0; s < 4; s++)
        u_partners.rewind_request[8 * s + i] = 1;
      cycles(2);
      for (int s = 0; s < 4; s++) begin
        wait_received(8 * s + i, model.next_seq(8 * s + i));
        u_partners.hold[8 * s + i] = 0;
      end
      drain();
    end
  endtask

  // one entry with a single error read back by each retry of a burst, one a cycle, until ECC [15:0] and
  // RETRY saturate on every port
  localparam int unsigned SATURATING_BURST = 65536;

  task automatic ecc_saturate();
    bit [7:0] seq[PORTS];
    int unsigned waited = 0;

    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 4; s++) begin
        write_reg(12'h820 + 12'(64 * s), {21'b0, 6'($urandom % 64), 1'b0, 3'(i), 1'b1});
        u_partners.hold[8 * s + i] = 1;
        seq[8 * s + i] = model.next_seq(8 * s + i);
      end
      void'(send(lane_group[i]));
      wait_sent();
      cycles(6);
    end
    for (int p = 0; p < PORTS; p++)
      wait_received(p, model.next_seq(p));
    for (int p = 0; p < PORTS; p++)
      u_partners.burst(p, seq[p], SATURATING_BURST);
    while (u_partners.retry_burst[PORTS - 1] != 0 && waited < SATURATING_BURST + 100) begin
      @(negedge clk);
      waited++;
    end
    cycles(8);
    for (int p = 0; p < PORTS; p++) begin
      if (u_partners.retry_burst[p] != 0)
        fail($sformatf("port %0d: %0d retries of the burst not sent", p, u_partners.retry_burst[p]));
      u_partners.hold[p] = 0;
      corrected[p] += SATURATING_BURST;
    end
    drain();
  endtask

  function automatic bit [15:0] saturated(int unsigned count);
    return count > 32'hFFFF ? 16'hFFFF : 16'(count);
  endfunction

  int other_group[8];

  task automatic test_ecc();
    int kinds[4];

    start();
    for (int p = 0; p < PORTS; p++)
      single_port_group(p);
    for (int i = 0; i < 8; i++) begin
      other_group[i] = fresh_group();
      define_group(other_group[i], ~(32'h0101_0101 << i), 0);
    end

    for (int round = 0; round < 32; round++) begin
      for (int s = 0; s < 4; s++)
        kinds[s] = (round / 8 + s) % 4;
      ecc_round(round % 8, kinds, round < 4);
    end
    ecc_count_up(260);
    ecc_resend_all(9);
    ecc_resend_all(39);
    define_lane_groups();
    ecc_every_position();

    // replay copies that are never read
    for (int offset = 3; offset <= 5; offset++)
      for (int i = 0; i < 8; i++)
        ecc_clean_copy(i, offset, offset == 3);

    drain();
    cycles(100);
    if (u_buffers.in_engine != 0)
      fail($sformatf("%0d handles held by the engine after the injected errors, none expected", u_buffers.in_engine));
    for (int p = 0; p < PORTS; p++)
      check_reg(slice_reg(p, 3), {16'(uncorrectable[p]), 16'(corrected[p])}, $sformatf(" (ECC of port %0d)", p));

    // counters at their limit
    ecc_saturate();
    for (int p = 0; p < PORTS; p++) begin
      check_reg(slice_reg(p, 3), {saturated(uncorrectable[p]), saturated(corrected[p])},
                $sformatf(" (ECC of port %0d after a burst of retries)", p));
      check_port_counters(p);
    end

    // write-clears
    for (int s = 0; s < 4; s++) begin
      write_reg(slice_reg(8 * s + s, 3), 32'h1);
      check_reg(slice_reg(8 * s + s, 3), 32'h0, " (ECC after clearing)");
      write_reg(12'h821 + 12'(64 * s), 32'h0);
      check_reg(12'h821 + 12'(64 * s), 32'h0, " (POISON_LOG after clearing)");
    end
    check_engine_counters();
  endtask

  // stalls on every link
  task automatic count_in_ready_low(int unsigned length, output int unsigned low);
    low = 0;
    repeat (length) begin
      @(negedge clk);
      low += (in_ready !== 1'b1);
    end
  endtask

  // Port 3 is a member of every write and port 5 of the oldest only. Port 5's egress stalls until the
  // slice order FIFO stops the ingress, so port 3 acknowledges as many writes as the FIFO holds, more
  // than 255, before the oldest can retire; every handle must still come back once, in order.
  task automatic order_fifo_fill();
    int both_group;
    int one_group;
    int unsigned low;
    longint unsigned frees_before;
    longint unsigned taken_before;

    both_group = fresh_group();
    define_group(both_group, 32'h28, 0);
    one_group = fresh_group();
    define_group(one_group, 32'h08, 0);
    u_partners.stall[5] = 1;
    taken_before = writes_taken;
    void'(send(both_group));
    repeat (300)
      void'(send(one_group));
    cycles(600);
    count_in_ready_low(200, low);
    frees_before = free_transfers;
    note($sformatf("port 5 stalled: %0d writes taken before the ingress stopped", writes_taken - taken_before));
    if (low != 200)
      fail($sformatf("in_ready high in %0d of 200 cycles behind a full slice order FIFO", 200 - low));
    if (writes_taken - taken_before < 256)
      fail($sformatf("only %0d writes taken behind the stalled port, fewer than the slice order FIFO holds",
                     writes_taken - taken_before));
    u_partners.stall[5] = 0;
    drain();
    if (free_transfers - frees_before != 301)
      fail($sformatf("%0d handles freed after the stall, 301 expected", free_transfers - frees_before));
  endtask

  // one port stalled for thousands of cycles, then one free link; both stop the ingress, and every
  // egress and free link moves again afterwards
  task automatic long_stalls();
    int unsigned low;
    longint unsigned sent[PORTS];
    longint unsigned frees[4];

    traffic_on = 1;
    u_partners.stall[9] = 1;
    cycles(1000);
    count_in_ready_low(3000, low);
    note($sformatf("port 9 stalled: in_ready low %0d of 3000 cycles", low));
    if (low < 2900)
      fail($sformatf("in_ready low in only %0d of 3000 cycles with port 9 stalled", low));
    u_buffers.stall_link[2] = 1;
    u_partners.stall[9] = 0;
    cycles(500);
    count_in_ready_low(1500, low);
    note($sformatf("free link 2 stalled: in_ready low %0d of 1500 cycles", low));
    if (low < 1400)
      fail($sformatf("in_ready low in only %0d of 1500 cycles with free link 2 stalled", low));
    for (int p = 0; p < PORTS; p++)
      sent[p] = port_transfers[p];
    for (int b = 0; b < 4; b++)
      frees[b] = link_frees[b];
    u_buffers.stall_link[2] = 0;
    cycles(400);
    for (int p = 0; p < PORTS; p++)
      if (port_transfers[p] == sent[p])
        fail($sformatf("port %0d sent nothing after the stalls ended", p));
    for (int b = 0; b < 4; b++)
      if (link_frees[b] == frees[b])
        fail($sformatf("free link %0d returned nothing after the stalls ended", b));
    traffic_on = 0;
    drain();
  endtask

  task automatic test_backpressure();
    int unsigned low;
    int unsigned peak;

    start();
    random_groups(24, 50);
    offer_percent = 100;
    traffic_on = 1;
    cycles(100);

    // egress stalls build backlogs that are sent by replay reads
    for (int p = 0; p < 8; p++) begin
      u_partners.stall[p] = 1;
      u_partners.stall[p + 17] = 1;
      cycles(between(60, 110));
      u_partners.stall[p] = 0;
      u_partners.stall[p + 17] = 0;
      cycles(20);
    end

    // free links held off
    u_buffers.stall = 1;
    count_in_ready_low(400, low);
    u_buffers.stall = 0;
    note($sformatf("free links stalled: in_ready low %0d of 400 cycles", low));
    if (low == 0)
      fail("in_ready stayed high with every free link stalled for 400 cycles");
    cycles(100);

    // replay buffers fill; the first one full stops the ingress for all
    for (int p = 1; p < PORTS; p += 9)
      u_partners.hold[p] = 1;
    count_in_ready_low(500, low);
    peak = 0;
    for (int p = 1; p < PORTS; p += 9) begin
      u_partners.hold[p] = 0;
      if (u_partners.peak_unacked[p] > peak)
        peak = u_partners.peak_unacked[p];
    end
    note($sformatf("the fullest held port had %0d entries outstanding", peak));
    if (peak < FULL_LEAST)
      fail($sformatf("the fullest held port had %0d entries outstanding, at least %0d expected", peak, FULL_LEAST));
    note($sformatf("acknowledges held: in_ready low %0d of 500 cycles", low));
    if (low == 0)
      fail("in_ready stayed high with four ports unacknowledged for 500 cycles");
    cycles(100);

    long_stalls();
    traffic_on = 0;
    drain();
    order_fifo_fill();
    traffic_on = 1;

    // everything random
    u_partners.retry_permille = 100;
    for (int p = 0; p < PORTS; p++)
      u_partners.ready_percent[p] = 60;
    u_buffers.ready_percent = 40;
    cycles(2500);

    partners_default();
    drain();
    check_engine_counters();
    for (int p = 0; p < 8; p++) begin
      check_port_counters(p);
      check_port_status(p);
    end
  endtask

  // Set on a non-zero count: the second set overwrites the count, and the second write retires only
  // after the first, whose member is held. Each retirement takes its full count off, so a first write
  // of two members frees the handle and the second underflows, and one of a single member underflows
  // the second and the handle stays with the engine.
  task automatic set_on_nonzero(int handle, int first_port, int second_port, int third_port, int extra_port = -1);
    int first_group;
    int second_group;

    first_group = fresh_group();
    define_group(first_group, (32'h1 << first_port) | (extra_port >= 0 ? 32'h1 << extra_port : 32'h0), 0);
    second_group = fresh_group();
    define_group(second_group, (32'h1 << second_port) | (32'h1 << third_port), 0);

    u_partners.hold[first_port] = 1;
    if (send(first_group, handle) < 0)
      return;
    wait_sent();
    wait_received(first_port, model.next_seq(first_port));
    void'(send(second_group, handle, 1));
    u_buffers.reserved[handle] = 1;
    wait_sent();
    wait_received(second_port, model.next_seq(second_port));
    wait_received(third_port, model.next_seq(third_port));
    cycles(60);
    if (!u_buffers.held(handle))
      fail($sformatf("handle %03h freed while the first of its two writes was unacknowledged", handle));
    u_partners.hold[first_port] = 0;
    cycles(100);
    if (u_buffers.held(handle) != (extra_port < 0))
      fail($sformatf("handle %03h %s after both writes retired", handle, extra_port < 0 ? "freed" : "not freed"));
  endtask

  task automatic test_registers();
    bit [11:0] unused[8];
    int row_groups[4];
    int target;
    logic [31:0] data;

    start(1);
    check_reg(12'h400, 32'h4D52_4531, " (ID)");
    foreach (row_groups[k])
      row_groups[k] = 4 * 37 + k;

    // unused addresses
    unused = '{12'h406, 12'h4FF, 12'h7FF, 12'h822, 12'h83F, 12'h8A2, 12'h900, 12'hFFF};
    foreach (unused[i]) begin
      write_reg(unused[i], 32'hFFFF_FFFF);
      check_reg(unused[i], 32'h0, " (unused)");
    end

    // error injection fields without arming
    write_reg(12'h820, 32'h7FE);
    check_reg(12'h820, 32'h7FE, " (ERR_INJECT)");
    write_reg(12'h8E0, 32'h55A);
    check_reg(12'h8E0, 32'h55A, " (ERR_INJECT of slice 3)");
    write_reg(12'h820, 32'h0);
    write_reg(12'h8E0, 32'h0);

    // boundaries and one row shared by four groups
    define_group(0, 32'h0000_0001);
    define_group(1023, 32'h8000_0000);
    foreach (row_groups[k])
      define_group(row_groups[k], random_members(50));
    random_groups(12, 50);
    check_reg(12'h000, 32'h0000_0001, " (group 0)");
    check_reg(12'h3FF, 32'h8000_0000, " (group 1023)");

    // rewrites during traffic; old bitmap before the access, new after
    offer_percent = 100;
    traffic_on = 1;
    for (int k = 0; k < 16; k++) begin
      int other;
      target = row_groups[$urandom % 4];
      for (int n = 0; n < 4; n++)
        traffic_groups.push_back(target);
      group_write(target, random_members(between(10, 90)));
      other = programmed[$urandom % programmed.size()];
      if (!avoid[other])
        check_reg(12'(other), bitmap[other], $sformatf(" (group %0d during traffic)", other));
      cycles(between(0, 30));
    end

    // counter sources
    target = fresh_group();
    define_group(target, 32'h0);
    u_partners.retry_permille = 50;
    for (int k = 0; k < 20; k++) begin
      cycles(between(10, 40));
      inject_random_ack($urandom % PORTS);
    end
    traffic_on = 0;
    idle_ingress();
    partners_default();
    drain();
    set_on_nonzero(12'h0A7, 6, 14, 27);
    drain();

    foreach (programmed[i])
      check_reg(12'(programmed[i]), bitmap[programmed[i]], $sformatf(" (group %0d)", programmed[i]));
    check_engine_counters();
    for (int p = 0; p < PORTS; p++) begin
      check_port_counters(p);
      check_port_status(p);
    end

    // write-clears, then counting again from zero
    for (int a = 'h402; a <= 'h405; a++)
      clear_counter(12'(a));
    for (int p = 0; p < 8; p++) begin
      clear_counter(slice_reg(p, 1));
      clear_counter(slice_reg(p, 2));
      write_reg(slice_reg(p, 3), 32'h1);
      check_reg(slice_reg(p, 3), 32'h0, " (ECC after clearing)");
    end
    traffic_on = 1;
    u_partners.retry_permille = 100;
    for (int k = 0; k < 10; k++) begin
      cycles(between(10, 40));
      inject_random_ack($urandom % 8);
    end
    partners_default();
    drain();
    check_engine_counters();
    for (int p = 0; p < 8; p++)
      check_port_counters(p);
    read_reg(12'h401, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS %h when idle", data));
  endtask

  // core reset alone
  task automatic core_reset_pulse(int unsigned length);
    @(negedge clk);
    rst_n = 0;
    cycles(length);
    rst_n = 1;
  endtask

  // both reads fall inside the clear, before any write is accepted
  task automatic check_restarted(int port);
    logic [31:0] data;
    check_reg(slice_reg(port, 0), 32'h0, $sformatf(" (PORT_STATUS of port %0d after a core reset)", port));
    read_reg(12'h401, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h read in the clear after a core reset", data));
  endtask

  task automatic test_reset_core();
    int target;
    bit [31:0] members;

    start();
    random_groups(20, 50);
    define_group(fresh_group(), 32'h0000_0008);
    define_group(fresh_group(), 32'h0100_0008);
    offer_percent = 100;
    traffic_on = 1;

    // port 3 builds up its outstanding entries, then a core reset cuts a group write
    u_partners.hold[3] = 1;
    cycles(150);
    note($sformatf("port 3 has %0d entries outstanding", u_partners.unacked(3)));
    target = traffic_groups[$urandom % 20];
    members = random_members(50);
    fork
      group_write(target, members);
      begin
        @(posedge reg_req);
        repeat (between(0, 4))
          @(posedge reg_clk);
        core_reset_pulse(20);
        u_partners.hold[3] = 0;
      end
    join
    if (accepted_writes == 0)
      fail("no writes accepted");
    check_reg(12'(target), members, " (group written across a core reset)");

    // restart: in_ready low through the clear, then a write at once
    traffic_on = 0;
    idle_ingress();
    drain();
    core_reset_pulse(12);
    traffic_on = 1;
    check_restarted(3);
    cycles(300);

    // reset with free links and egress stalled
    u_buffers.stall = 1;
    for (int p = 0; p < PORTS; p++)
      u_partners.ready_percent[p] = 50;
    cycles(200);
    core_reset_pulse(30);
    u_buffers.stall = 0;
    partners_default();
    cycles(300);

    // reset while every port takes a burst of acknowledgements
    for (int p = 0; p < PORTS; p++)
      u_partners.hold[p] = 1;
    cycles(60);
    for (int p = 0; p < PORTS; p++)
      u_partners.hold[p] = 0;
    cycles(between(4, 8));
    core_reset_pulse(10);
    cycles(300);

    drain();
    check_engine_counters();
    for (int p = 0; p < 8; p++) begin
      check_port_counters(p);
      check_port_status(p);
    end
    if (u_buffers.reclaimed == 0)
      fail("no handles were reclaimed at the core resets");
  endtask

  // register-port reset alone
  task automatic reg_reset_pulse(int unsigned length);
    @(posedge reg_clk);
    #0.3;
    reg_rst_n = 0;
    repeat (length)
      @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1;
  endtask

  task automatic test_reset_reg();
    int target;
    bit [31:0] old_members;
    bit [31:0] new_members;
    logic [31:0] data;
    bit done;
    longint unsigned accepted_before;

    start();
    random_groups(16, 50);
    offer_percent = 80;
    traffic_on = 1;
    cycles(100);

    for (int k = 0; k < 6; k++) begin
      target = traffic_groups[$urandom % traffic_groups.size()];
      old_members = bitmap[target];
      new_members = random_members(50);
      avoid[target] = 1;
      cycles(2);
      while (in_valid_q && in_desc_q[21:12] == 10'(target) || directed_has(target))
        @(negedge clk);

      // cut a group write at a different phase each time
      accepted_before = accepted_writes;
      fork
        begin
          logic [31:0] ignored;
          u_reg.access(1, 12'(target), new_members, ignored, done);
        end
        begin
          repeat (k + 1)
            @(posedge reg_clk);
          reg_reset_pulse(between(4, 8));
        end
      join

      // an access in the first register cycle after the reset
      check_reg(12'h400, 32'h4D52_4531, " (ID right after a register-port reset)");
      if (accepted_writes == accepted_before)
        fail("no writes accepted during the register-port reset");

      read_reg(12'(target), data);
      if (done && data !== new_members)
        fail($sformatf("group %0d reads %h after a completed write of %h", target, data, new_members));
      if (data !== old_members && data !== new_members)
        fail($sformatf("group %0d reads %h after a cut write, neither old %h nor new %h", target, data,
                       old_members, new_members));
      model.group_write(target, data);
      bitmap[target] = data;
      avoid[target] = 0;
      cycles(between(5, 50));
    end

    // cut a read, then reset while idle
    fork
      begin
        logic [31:0] ignored;
        u_reg.access(0, 12'h405, '0, ignored, done);
      end
      begin
        repeat (2)
          @(posedge reg_clk);
        reg_reset_pulse(4);
      end
    join
    check_reg(12'h400, 32'h4D52_4531, " (ID after a cut read)");
    cycles(50);
    reg_reset_pulse(4);
    target = traffic_groups[0];
    group_write(target, random_members(50));
    check_reg(12'(target), bitmap[target], " (group written after a register-port reset)");
    cycles(200);

    drain();
    foreach (programmed[i])
      check_reg(12'(programmed[i]), bitmap[programmed[i]], $sformatf(" (group %0d)", programmed[i]));
    check_engine_counters();
    for (int p = 0; p < 8; p++)
      check_port_status(p);
  endtask

  // same-row count updates, set on a non-zero count, empty groups, full replay buffers
  int unsigned full_count[129];

  task automatic fill_ports(int group, bit [31:0] ports, int unsigned count);
    int unsigned stalled = 0;
    int unsigned total;
    int unsigned last = 0;

    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        u_partners.hold[p] = 1;
    repeat (count)
      void'(send(group));
    while (stalled < 150) begin
      @(negedge clk);
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += u_partners.received[p];
      stalled = (total == last) ? stalled + 1 : 0;
      last = total;
    end
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        if (u_partners.unacked(p) < FULL_LEAST || u_partners.unacked(p) > 128)
          fail($sformatf("port %0d stopped at %0d outstanding entries, %0d to 128 expected", p,
                         u_partners.unacked(p), FULL_LEAST));
        else
          full_count[u_partners.unacked(p)]++;
      end
    if (in_ready !== 1'b0)
      fail("in_ready high with full replay buffers");
    for (int p = 0; p < PORTS; p++)
      u_partners.hold[p] = 0;
    wait_sent();
  endtask

  // every port of one slice acknowledges 32 distinct writes in the same cycles, after the other members,
  // so the frees follow that slice's retirements, at most two a cycle
  task automatic slice_decrement_rate(int slice, inout real worst_rate);
    longint unsigned frees_before;
    longint unsigned seen;
    longint unsigned first_free = 0;
    longint unsigned last_free = 0;
    int unsigned waited = 0;
    int unsigned owed;
    real rate;

    for (int i = 0; i < 8; i++)
      u_partners.hold[8 * slice + i] = 1;
    repeat (32)
      for (int i = 0; i < 8; i++)
        void'(send(lane_group[i]));
    wait_sent();
    for (int p = 0; p < PORTS; p++)
      wait_received(p, model.next_seq(p));
    cycles(60);
    owed = model.outstanding();
    if (owed != 256)
      fail($sformatf("slice %0d: %0d frees owed before the release, 256 expected", slice, owed));

    frees_before = free_transfers;
    seen = free_transfers;
    for (int i = 0; i < 8; i++)
      u_partners.hold[8 * slice + i] = 0;
    while (free_transfers - frees_before < owed && waited < 1000) begin
      @(negedge clk);
      waited++;
      if (free_transfers != seen) begin
        if (seen == frees_before)
          first_free = cycle;
        last_free = cycle;
        seen = free_transfers;
      end
    end
    if (free_transfers - frees_before != owed) begin
      fail($sformatf("slice %0d: %0d of %0d handles freed", slice, free_transfers - frees_before, owed));
      return;
    end

    rate = real'(owed) / real'(last_free - first_free + 1);
    note($sformatf("slice %0d: %0d frees in %0d cycles", slice, owed, last_free - first_free + 1));
    if (rate < worst_rate)
      worst_rate = rate;
  endtask

  // A handle issued twice before it is freed, first to three members and then to one. The second set
  // overwrites 3 with 1, and both decrements underflow, so the handle stays with the engine.
  task automatic issued_twice(int handle);
    int first_group;
    int second_group;

    clear_counter(12'h402);
    clear_counter(12'h403);
    first_group = fresh_group();
    define_group(first_group, 32'h0002_0202, 0);
    second_group = fresh_group();
    define_group(second_group, 32'h0200_0000, 0);
    u_partners.hold[1] = 1;
    if (send(first_group, handle) < 0)
      return;
    wait_sent();
    wait_received(1, model.next_seq(1));
    void'(send(second_group, handle, 1));
    u_buffers.reserved[handle] = 1;
    wait_sent();
    wait_received(25, model.next_seq(25));
    cycles(40);
    u_partners.hold[1] = 0;
    drain();
    if (!u_buffers.held(handle))
      fail($sformatf("handle %03h freed after a set of 1 on its count of 3", handle));
    check_reg(12'h402, 32'h1, " (SET_NONZERO after a handle issued twice)");
    check_reg(12'h403, 32'h2, " (UNDERFLOW after a handle issued twice)");
  endtask

  task automatic test_limits();
    bit [7:0] first_seq;
    int all_group;
    int empty_group;
    real rate = 2.0;

    start();
    for (int s = 0; s < 4; s++)
      single_port_group(8 * s);
    single_port_group(5);
    empty_group = fresh_group();
    define_group(empty_group, 32'h0, 0);
    all_group = fresh_group();
    define_group(all_group, 32'hFFFF_FFFF, 0);

    // back-to-back sets and decrements on one count-bank row
    for (int s = 0; s < 4; s++)
      u_partners.hold[8 * s] = 1;
    void'(send(single_group[0], 12'h040));
    void'(send(single_group[8], 12'h044));
    void'(send(single_group[16], 12'h048));
    void'(send(single_group[24], 12'h05C));
    void'(send(single_group[0], 12'h041));
    void'(send(single_group[8], 12'h045));
    void'(send(single_group[16], 12'h07D));
    void'(send(single_group[24], 12'h061));
    wait_sent();
    for (int s = 0; s < 4; s++)
      wait_received(8 * s, model.next_seq(8 * s));
    @(negedge clk);
    for (int s = 0; s < 4; s++)
      u_partners.hold[8 * s] = 0;
    drain();

    // a set of zero right behind a set of one on the same row (count-bank model C2)
    u_partners.hold[0] = 1;
    void'(send(single_group[0], 12'h040));
    void'(send(empty_group, 12'h044));
    wait_sent();
    wait_received(0, model.next_seq(0));
    cycles(20);
    if (u_buffers.held(12'h044))
      fail("handle 044 of an empty group not freed");
    if (!u_buffers.held(12'h040))
      fail("handle 040 freed before its member acknowledged");
    u_partners.hold[0] = 0;
    drain();

    // handles crowded into a few rows
    random_groups(6, 8);
    random_groups(4, 50);
    u_buffers.limit = 128;
    offer_percent = 100;
    traffic_on = 1;
    cycles(1500);
    drain();
    u_buffers.limit = 4096;

    // edge handles, empty group, full group
    void'(send(empty_group, 12'h000));
    void'(send(all_group, 12'hFFF));
    void'(send(empty_group));
    void'(send(empty_group));
    void'(send(all_group));
    drain();

    // every port retires the same handles in the same cycles
    for (int p = 0; p < PORTS; p++)
      u_partners.hold[p] = 1;
    repeat (12)
      void'(send(all_group));
    wait_sent();
    for (int p = 0; p < PORTS; p++)
      wait_received(p, model.next_seq(p));
    @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      u_partners.hold[p] = 0;
    drain();

    // decrements on both links of every slice
    define_lane_groups();
    for (int s = 0; s < 4; s++)
      slice_decrement_rate(s, rate);
    drain();
    $display("FIGURE slice_decrements_per_cycle %0.3f", rate);
    if (rate < 1.2)
      fail($sformatf("a slice returned %0.3f decrements a cycle from eight ports, at least 1.2 expected", rate));

    set_on_nonzero(12'h123, 5, 12, 21, 30);
    drain();
    issued_twice(12'h2C6);

    // 128 outstanding, twice round the sequence space
    traffic_on = 0;
    first_seq = model.next_seq(5);
    fill_ports(single_group[5], 32'h20, 140);
    fill_ports(single_group[5], 32'h20, 140);
    drain();
    if (model.next_seq(5) != 8'(first_seq + 8'd24))
      fail($sformatf("port 5 next sequence %0d, %0d expected after 280 writes", model.next_seq(5), 8'(first_seq + 8'd24)));
    fill_ports(all_group, '1, 140);
    drain();
    for (int n = FULL_LEAST; n <= 128; n++)
      if (full_count[n] != 0)
        note($sformatf("%0d full ports stopped at %0d outstanding entries", full_count[n], n));
    check_engine_counters();
    for (int p = 0; p < 8; p++) begin
      check_port_counters(p);
      check_port_status(p);
    end
    check_port_status(24);
  endtask


  task automatic finish_run(bit drained);
    string text;
    if (drained) begin
      text = model.final_check();
      if (text != "")
        fail({"reference model: ", text});
    end
    $display("summary: %0d writes, %0d egress transfers, %0d acknowledges, %0d frees, %0d register accesses",
             accepted_writes, egress_transfers, ack_transfers, free_transfers, u_reg.accesses);
    $display("summary: after retries, %0d restart entries sent twice, %0d earlier restarts, %0d restarts at an acknowledgement, %0d acknowledged entries sent again",
             model.repeated_restarts, model.earlier_restarts, model.restarts_at_ack, model.acknowledged_resends);
    $display("finished at %0.1f ns", $realtime);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // gate-level runs fill uninitialised bench variables at random
  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      avoid[g] = 0;
      bitmap[g] = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < 256; q++)
        poison_allowed[p][q] = 0;
      valid_since[p] = 0;
      single_group[p] = -1;
      corrected[p] = 0;
      uncorrectable[p] = 0;
    end
    for (int h = 0; h < 4096; h++)
      accept_edge[h] = 0;
    for (int p = 0; p < PORTS; p++)
      port_transfers[p] = 0;
    for (int b = 0; b < 4; b++)
      link_frees[b] = 0;
    watch_done = 0;
    watch_count = 0;
    turn_armed = 0;
    turn_cycles = -1;
  end

  // one process a test keeps each compiled routine small
  initial begin
    partners_default();
    #1;
    note($sformatf("test %s, seed %0d, clock period %0.4f ns", test_name, seed, period_ns));
    if (!(test_name inside {"workload", "latency", "retry", "ecc", "backpressure", "registers", "reset_core",
                            "reset_reg", "limits"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run(0);
    end
  end

  initial begin
    #2;
    if (test_name == "workload") begin
      test_workload();
      finish_run(1);
    end
  end

  initial begin
    #2;
    if (test_name == "latency") begin
      test_latency();
      finish_run(1);
    end
  end

  initial begin
    #2;
    if (test_name == "retry") begin
      test_retry();
      finish_run(1);
    end
  end

  initial begin
    #2;
    if (test_name == "ecc") begin
      test_ecc();
      finish_run(1);
    end
  end

  initial begin
    #2;
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run(1);
    end
  end

  initial begin
    #2;
    if (test_name == "registers") begin
      test_registers();
      finish_run(1);
    end
  end

  initial begin
    #2;
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run(1);
    end
  end

  initial begin
    #2;
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finish_run(1);
    end
  end

  initial begin
    #2;
    if (test_name == "limits") begin
      test_limits();
      finish_run(1);
    end
  end

endmodule
