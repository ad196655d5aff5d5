module mre_discard_tb;

  localparam int PORTS = 8;
  localparam int DESC_W = 57;
  localparam int SEQ_W = 8;
  localparam int SATURATED = 65535;
  localparam logic [5:0] PORT_DOWN = 6'h22;
  localparam logic [5:0] DISCARD = 6'h28;
  localparam longint unsigned CYCLE_LIMIT = 100000;

  // ports 3 and 5 go out of service, and their partners never acknowledge
  localparam logic [PORTS-1:0] SILENT = 8'b0010_1000;
  localparam int COUNTED = 3;
  localparam int JUMPING = 5;

  // clock and reset
  real period_ns = 0.8888;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // slice pins
  logic                    ds_valid = 1'b0;
  logic                    ds_ready;
  logic [DESC_W-1:0]       ds_desc = '0;
  logic [PORTS-1:0]        ds_members = '0;
  logic [1:0]              dec_valid;
  logic                    rg_valid = 1'b0;
  logic                    rg_write = 1'b0;
  logic [5:0]              rg_addr = '0;
  logic [31:0]             rg_wdata = '0;
  logic                    rg_done;
  logic [31:0]             rg_rdata;
  logic [PORTS-1:0]        eg_valid;
  logic [PORTS-1:0]        eg_ready = '1;
  logic [PORTS*DESC_W-1:0] eg_desc;
  logic [PORTS*SEQ_W-1:0]  eg_seq;
  logic [PORTS-1:0]        eg_poison;
  logic [PORTS-1:0]        ack_valid = '0;
  logic [PORTS-1:0]        ack_ready;
  logic [PORTS*SEQ_W-1:0]  ack_seq = '0;
  logic [PORTS-1:0]        ack_retry = '0;
  logic [3:0]              scan_out;

  mre_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out),
    .ds_valid  (ds_valid),
    .ds_ready  (ds_ready),
    .ds_desc   (ds_desc),
    .ds_members(ds_members),
    .dec_valid (dec_valid),
    .rg_valid  (rg_valid),
    .rg_write  (rg_write),
    .rg_addr   (rg_addr),
    .rg_wdata  (rg_wdata),
    .rg_done   (rg_done),
    .rg_rdata  (rg_rdata),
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

  longint unsigned cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // descriptor source
  bit                traffic = 1'b0;
  int                words_left = 0;
  bit                full_rate = 1'b0;
  logic [PORTS-1:0]  members_base = '0;
  int unsigned       words_sent = 0;
  int unsigned       words_retired = 0;
  logic [7:0]        ready_history = '0;
  logic [PORTS-1:0]  previous_members = '0;
  logic [DESC_W-1:0] previous_desc = '0;

  function automatic logic [PORTS-1:0] members_of(int unsigned number);
    logic [PORTS-1:0] members;
    members = members_base;
    members[0] = number % 2 == 0;
    members[1] = number % 3 == 0;
    return members;
  endfunction

  // expected state: PORT_DOWN in this cycle and the one before, DISCARD in the next two
  logic [PORTS-1:0] down_now = '0;
  logic [PORTS-1:0] down_before = '0;
  int               held[PORTS];
  int               discard_next[PORTS];
  int               discard_after[PORTS];
  int               last_amount[PORTS];

  // link partners
  logic [DESC_W-1:0] expected_desc[PORTS][$];
  logic [SEQ_W-1:0]  expected_seq[PORTS];
  logic [SEQ_W-1:0]  received_next[PORTS];
  logic [SEQ_W-1:0]  acked[PORTS];
  logic [PORTS-1:0]  ack_taken = '0;

  // register master, one access at a time
  bit              request_waiting = 1'b0;
  bit              request_write;
  logic [5:0]      request_addr;
  logic [31:0]     request_data;
  string           request_what;
  bit              access_open = 1'b0;
  longint unsigned access_start = 0;
  bit              access_write;
  logic [5:0]      access_addr;
  logic [31:0]     access_data;
  logic [31:0]     access_expected;
  string           access_what;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      held[p] = 0;
      discard_next[p] = 0;
      discard_after[p] = 0;
      last_amount[p] = 0;
      expected_seq[p] = '0;
      received_next[p] = '0;
      acked[p] = '0;
    end
  end

  // one clock cycle: outputs are read and inputs driven at the falling edge
  task automatic step();
    logic [PORTS-1:0] down_written;
    bit               down_changes;
    int               cleared;

    @(negedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d cycles", CYCLE_LIMIT));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    // PORT_DOWN takes a write at the edge that ends its rg_done cycle
    down_changes = access_open && access_write && access_addr == PORT_DOWN && cycle == access_start + 3;
    down_written = access_data[PORTS-1:0];
    down_before = down_now;
    if (down_changes) begin
      down_now = down_written;
    end

    // egress and acknowledgement links
    for (int p = 0; p < PORTS; p++) begin
      if (down_before[p] && (eg_valid[p] || ack_ready[p])) begin
        fail($sformatf("port %0d out of service: eg_valid %b, ack_ready %b", p, eg_valid[p], ack_ready[p]));
      end

      if (!SILENT[p]) begin
        if (!(ack_valid[p] && !ack_taken[p])) begin
          ack_valid[p] = received_next[p] != acked[p];
          ack_seq[p*SEQ_W +: SEQ_W] = received_next[p];
        end
        ack_taken[p] = ack_valid[p] && ack_ready[p];
        if (ack_taken[p]) begin
          acked[p] = ack_seq[p*SEQ_W +: SEQ_W];
        end
      end

      if (eg_valid[p] && eg_ready[p]) begin
        if (expected_desc[p].size() == 0) begin
          fail($sformatf("port %0d sent descriptor %h, seq %0d, with none due", p, eg_desc[p*DESC_W +: DESC_W],
                         eg_seq[p*SEQ_W +: SEQ_W]));
        end else begin
          if (eg_desc[p*DESC_W +: DESC_W] !== expected_desc[p][0] || eg_seq[p*SEQ_W +: SEQ_W] !== expected_seq[p]) begin
            fail($sformatf("port %0d sent %h seq %0d, expected %h seq %0d", p, eg_desc[p*DESC_W +: DESC_W],
                           eg_seq[p*SEQ_W +: SEQ_W], expected_desc[p][0], expected_seq[p]));
          end
          void'(expected_desc[p].pop_front());
          expected_seq[p]++;
        end
        received_next[p] = eg_seq[p*SEQ_W +: SEQ_W] + 1'b1;
      end
    end

    // retirements
    case (dec_valid)
      2'b00: ;
      2'b01: words_retired += 1;
      2'b11: words_retired += 2;
      default: fail($sformatf("dec_valid %b is not thermometer coded", dec_valid));
    endcase

    // discards: a word on ds_ in cycle t is written at edge t + 2 and reaches retirement in cycle t + 2,
    // so DISCARD counts it from cycle t + 3. What counts from cycle c + 2 is therefore known now.
    cleared = -1;
    if (access_open && access_write && access_addr[5:3] == DISCARD[5:3] && cycle + 1 == access_start + 2) begin
      cleared = access_addr[2:0];
    end
    for (int p = 0; p < PORTS; p++) begin
      int amount;
      amount = 0;
      if (down_now[p]) begin
        if (!SILENT[p]) begin
          $fatal(1, "bench setup: port %0d is taken out of service with an acknowledging partner", p);
        end
        if (!down_before[p]) begin
          amount = held[p];
          held[p] = 0;
          expected_desc[p].delete();
          expected_seq[p] = '0;
        end
        amount += int'(previous_members[p]);
      end else if (previous_members[p]) begin
        expected_desc[p].push_back(previous_desc);
        if (SILENT[p]) begin
          held[p]++;
        end
      end
      last_amount[p] = amount;
      discard_next[p] = discard_after[p];
      if (cleared == p) begin
        discard_after[p] = amount;
      end else begin
        discard_after[p] = discard_after[p] + amount > SATURATED ? SATURATED : discard_after[p] + amount;
      end
    end

    // descriptor source, held to ds_ready six cycles back
    ready_history = {ready_history[6:0], ds_ready};
    previous_members = '0;
    ds_valid = 1'b0;
    ds_members = '0;
    if (traffic && words_left != 0) begin
      if (ready_history[6]) begin
        previous_members = members_of(words_sent);
        previous_desc = {words_sent, ~words_sent[24:0]};
        ds_valid = 1'b1;
        ds_members = previous_members;
        ds_desc = previous_desc;
        words_sent++;
        if (words_left > 0) begin
          words_left--;
        end
      end else if (full_rate) begin
        fail("ds_ready held off a descriptor while ports were out of service");
      end
    end

    // register bus
    if (access_open && cycle == access_start + 2) begin
      if (!rg_done) begin
        fail($sformatf("%s: no rg_done two cycles after rg_valid", access_what));
      end else if (!access_write && rg_rdata !== access_expected) begin
        fail($sformatf("%s: register 0x%h read 0x%h, expected 0x%h", access_what, access_addr, rg_rdata,
                       access_expected));
      end
    end else if (rg_done || rg_rdata !== '0) begin
      fail($sformatf("rg_done %b, rg_rdata 0x%h with no access due", rg_done, rg_rdata));
    end
    if (access_open && cycle == access_start + 3) begin
      access_open = 1'b0;
    end

    rg_valid = 1'b0;
    if (request_waiting && !access_open) begin
      request_waiting = 1'b0;
      access_open = 1'b1;
      access_start = cycle;
      access_write = request_write;
      access_addr = request_addr;
      access_data = request_data;
      access_what = request_what;
      access_expected = '0;
      if (request_addr == PORT_DOWN) begin
        access_expected = {24'b0, down_now};
      end else if (request_addr[5:3] == DISCARD[5:3]) begin
        access_expected = {16'b0, 16'(discard_next[request_addr[2:0]])};
      end
      rg_valid = 1'b1;
      rg_write = request_write;
      rg_addr = request_addr;
      rg_wdata = request_data;
    end
  endtask

  // an access issued in the next cycle, returning in its rg_done cycle
  task automatic access(bit write, logic [5:0] addr, logic [31:0] data, string what);
    request_waiting = 1'b1;
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_what = what;
    while (request_waiting) begin
      step();
    end
    while (cycle < access_start + 2) begin
      step();
    end
  endtask

  task automatic read_discard(int port, string what);
    access(1'b0, DISCARD + 6'(port), '0, $sformatf("DISCARD[%0d], %s", port, what));
  endtask

  task automatic read_every_discard(string what);
    for (int p = 0; p < PORTS; p++) begin
      read_discard(p, what);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic stream(int count, logic [PORTS-1:0] base);
    members_base = base;
    words_left = count;
    while (words_left != 0) begin
      step();
    end
  endtask

  initial begin
    int jump_from;
    int jump_by;

    // reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);

    // entries held by the silent ports before they go out of service
    traffic = 1'b1;
    stream(20, 8'h28);
    stream(80, 8'h08);
    read_every_discard("all ports in service");
    access(1'b0, PORT_DOWN, '0, "PORT_DOWN after reset");

    // ports 3 and 5 out of service, the stream going on
    // words_left below 0 streams without end
    members_base = 8'h28;
    words_left = -1;
    access(1'b1, PORT_DOWN, 32'hA5A5_A528, "ports 3 and 5 down");
    full_rate = 1'b1;
    read_discard(COUNTED, "first cycle after going down");
    read_discard(COUNTED, "held entries counted");
    read_discard(JUMPING, "held entries counted");
    access(1'b0, PORT_DOWN, '0, "PORT_DOWN, ports 3 and 5 down");

    // count up to saturation, one discard a cycle
    while (discard_after[COUNTED] < SATURATED - 200) begin
      for (int i = 0; i < 4000 && discard_after[COUNTED] < SATURATED - 200; i++) begin
        step();
      end
      read_discard(COUNTED, "counting");
      read_discard(JUMPING, "counting");
    end
    read_every_discard("close to saturation");
    while (discard_after[COUNTED] != SATURATED) begin
      step();
    end
    if (discard_next[COUNTED] >= SATURATED || last_amount[COUNTED] != 1) begin
      $fatal(1, "bench setup: DISCARD[%0d] does not step onto saturation", COUNTED);
    end
    read_discard(COUNTED, "first cycle after saturation");

    // port 5 back for a while, then down again with more held than it has room to count
    access(1'b1, PORT_DOWN, 32'h08, "port 5 up, port 3 left down");
    repeat (20) begin
      read_discard(COUNTED, "saturated, descriptors arriving");
    end
    read_discard(JUMPING, "port 5 in service");
    while (held[JUMPING] < 100) begin
      step();
    end
    access(1'b1, PORT_DOWN, 32'h28, "port 5 down again");
    while (discard_after[JUMPING] != SATURATED) begin
      step();
    end
    jump_from = discard_next[JUMPING];
    jump_by = last_amount[JUMPING];
    if (jump_from >= SATURATED - 1 || jump_from + jump_by <= SATURATED + 1) begin
      $fatal(1, "bench setup: DISCARD[%0d] does not jump past saturation (from %0d by %0d)", JUMPING, jump_from,
             jump_by);
    end
    read_discard(JUMPING, "first cycle after a jump past saturation");
    read_discard(JUMPING, "saturated by a jump");
    read_every_discard("ports 3 and 5 saturated");
    wait_cycles(1000);
    read_every_discard("ports 3 and 5 saturated, later");
    $display("DISCARD[%0d] saturated from %0d by a step of %0d", JUMPING, jump_from, jump_by);

    // clear while descriptors arrive: counting starts again from the cycle of the clear
    access(1'b1, DISCARD + 6'(COUNTED), 32'hFFFF_FFFF, "clear DISCARD[3]");
    read_discard(COUNTED, "first cycle after the clear");
    read_discard(JUMPING, "after another port's clear");
    for (int i = 0; i < 10; i++) begin
      wait_cycles(200);
      read_discard(COUNTED, "counting again");
    end
    read_every_discard("after the clear");

    // clear with no descriptor arriving, then a single one
    full_rate = 1'b0;
    traffic = 1'b0;
    wait_cycles(8);
    access(1'b1, DISCARD + 6'(COUNTED), 32'h0, "clear DISCARD[3], idle");
    read_discard(COUNTED, "first cycle after an idle clear");
    access(1'b1, DISCARD + 6'(JUMPING), 32'h1, "clear DISCARD[5], idle");
    read_discard(JUMPING, "first cycle after an idle clear");
    traffic = 1'b1;
    stream(1, 8'h28);
    traffic = 1'b0;
    wait_cycles(8);
    read_every_discard("one descriptor after the clears");

    // every write retires, and the ports in service sent all they were given
    for (int i = 0; i < 2000 && words_retired != words_sent; i++) begin
      step();
    end
    if (words_retired != words_sent) begin
      fail($sformatf("%0d of %0d writes retired", words_retired, words_sent));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!SILENT[p] && expected_desc[p].size() != 0) begin
        fail($sformatf("port %0d still owes %0d descriptors", p, expected_desc[p].size()));
      end
    end
    read_every_discard("drained");
    access(1'b0, PORT_DOWN, '0, "PORT_DOWN at the end");

    $display("%0d descriptors in %0d cycles", words_sent, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
