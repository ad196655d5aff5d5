`timescale 1ns/1ps

module mre_test_mode_tb;

  localparam int DESC_W = 57;
  localparam int ENGINE_PORTS = 32;
  localparam int ROWS = 4;
  localparam int WORDS = 4;
  localparam int ROUNDS = 18;
  localparam int STRETCHES = 6;
  localparam int STRETCH_EDGES = 4;
  localparam int ACK_BOUND = 24;
  localparam int TIMEOUT = 200;
  localparam int MESSAGE_LIMIT = 20;
  localparam real WATCHDOG_NS = 20000.0;

  // clocks and resets
  real         period_ns = 0.8888;
  real         reg_period_ns = 5.0;
  int unsigned seed = 1;
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;

  // engine pins
  logic                           in_ready;
  logic [DESC_W-1:0]              in_desc = '0;
  logic [3:0]                     fr_valid;
  logic [47:0]                    fr_handle;
  logic                           reg_req = 1'b0;
  logic                           reg_write = 1'b0;
  logic [11:0]                    reg_addr = '0;
  logic [31:0]                    reg_wdata = '0;
  logic                           reg_ack;
  logic [31:0]                    reg_rdata;
  logic [ENGINE_PORTS-1:0]        eg_valid;
  logic [ENGINE_PORTS*DESC_W-1:0] eg_desc;
  logic [ENGINE_PORTS*8-1:0]      eg_seq;
  logic [ENGINE_PORTS-1:0]        eg_poison;
  logic [ENGINE_PORTS-1:0]        ack_ready;
  logic                           test_mode = 1'b0;
  logic [19:0]                    scan_out;

  mre_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_desc   (in_desc),
    .fr_valid  (fr_valid),
    .fr_ready  (4'hF),
    .fr_handle (fr_handle),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .eg_valid  (eg_valid),
    .eg_ready  ('1),
    .eg_desc   (eg_desc),
    .eg_seq    (eg_seq),
    .eg_poison (eg_poison),
    .ack_valid ('0),
    .ack_ready (ack_ready),
    .ack_seq   ('0),
    .ack_retry ('0),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // errors
  int unsigned errors = 0;
  int unsigned reg_edges = 0;

  always @(posedge reg_clk) reg_edges = reg_edges + 1;

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= MESSAGE_LIMIT)
      $error("reg_clk edge %0d: %s", reg_edges, text);
  endfunction

  // nothing is offered on any link, in either mode
  bit links_checked = 1'b0;

  always @(negedge clk) begin
    if (links_checked && (eg_valid !== '0 || fr_valid !== '0))
      fail($sformatf("eg_valid %h, fr_valid %h with no write taken", eg_valid, fr_valid));
  end

  // random numbers, the same sequence in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned draw(int unsigned range);
    return random_word() % range;
  endfunction

  // group table model: ROWS rows of four groups each, every word of a column different
  logic [7:0]  rows [ROWS];
  logic [31:0] groups [ROWS][WORDS];

  function automatic logic [11:0] group_address(int row, int word);
    return {2'b00, rows[row], 2'(word)};
  endfunction

  function automatic logic [31:0] fresh_word(int word);
    logic [31:0] value;
    bit          taken;
    do begin
      value = random_word();
      taken = value == '0;
      for (int row = 0; row < ROWS; row++)
        taken = taken || groups[row][word] === value;
    end while (taken);
    return value;
  endfunction

  // The table holds its last read on an idle cycle, a write cycle returning the old row. With test_mode
  // high every gated register loads at every edge, so reg_rdata follows the held row's word that the
  // ingress register's group selects.
  logic [31:0] held [WORDS];
  int          held_row = -1;
  int          in_row = 0;
  int          in_word = 0;
  logic [31:0] expected_now = '0;
  logic [31:0] expected_before = '0;

  function automatic void hold_row(int row);
    held_row = row;
    for (int word = 0; word < WORDS; word++)
      held[word] = groups[row][word];
  endfunction

  // reach
  int unsigned functional_reads = 0;
  int unsigned test_reads = 0;
  int unsigned test_writes = 0;
  int unsigned idle_checks = 0;
  int unsigned access_checks = 0;

  task automatic require(int unsigned value, int unsigned least, string what);
    if (value < least)
      fail($sformatf("the stimulus reached only %0d %s, %0d wanted", value, what, least));
  endtask

  // a new descriptor on in_desc with in_valid low, applied between two core edges
  task automatic offer_group(int row, int word);
    logic [DESC_W-1:0] desc;
    desc = {random_word(), random_word()};
    desc[21:12] = {rows[row], 2'(word)};
    @(negedge clk);
    in_desc = desc;
    in_row = row;
    in_word = word;
  endtask

  // idle stretches in test mode, in_desc on a group of another row than the one held in each
  task automatic idle(int stretches);
    int row;
    for (int stretch = 0; stretch < stretches; stretch++) begin
      row = (held_row + 1 + draw(ROWS - 1)) % ROWS;
      expected_before = expected_now;
      offer_group(row, draw(WORDS));
      expected_now = held[in_word];

      // the ingress, lookup, member and read data registers take four core edges, so the first
      // reg_clk edge may still show the word before
      for (int edge_index = 1; edge_index <= STRETCH_EDGES; edge_index++) begin
        @(negedge reg_clk);
        if (reg_rdata !== expected_now && !(edge_index == 1 && reg_rdata === expected_before))
          fail($sformatf("idle, group %03h held, in_desc on group %03h: reg_rdata %h, %h expected",
                         group_address(held_row, in_word), group_address(in_row, in_word), reg_rdata,
                         expected_now));
        if (edge_index > 1)
          idle_checks = idle_checks + 1;
      end
    end
  endtask

  // four-phase register access, driven and sampled at the falling edge of reg_clk
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [31:0] passing [3], output logic [31:0] rdata);
    int          waited;
    logic [31:0] last_rdata;

    last_rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;

    // before the acknowledge: held in functional mode, a word of the old or the new row in test mode
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (reg_ack !== 1'b1) begin
        if (!test_mode && reg_rdata !== last_rdata)
          fail($sformatf("reg_rdata %h changed to %h before the acknowledge of %03h", last_rdata, reg_rdata, addr));
        if (test_mode) begin
          if (reg_rdata !== passing[0] && reg_rdata !== passing[1] && reg_rdata !== passing[2])
            fail($sformatf("reg_rdata %h during the access to %03h, one of %h %h %h expected", reg_rdata, addr,
                           passing[0], passing[1], passing[2]));
          access_checks = access_checks + 1;
        end
      end
      if (waited > TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to %03h", addr));
        $display("BENCH FAIL: register port hung");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    if (waited > ACK_BOUND)
      fail($sformatf("reg_ack rose %0d edges after reg_req, over %0d", waited, ACK_BOUND));
    rdata = reg_rdata;
    reg_req = 1'b0;

    // acknowledge phase
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (reg_ack === 1'b1 && reg_rdata !== rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata, reg_rdata));
      if (waited > TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after the access to %03h", addr));
        $display("BENCH FAIL: register port hung");
        $finish;
      end
    end while (reg_ack !== 1'b0);
    if (waited != 1)
      fail($sformatf("reg_ack fell %0d edges after reg_req, not at the first", waited));
    if (reg_rdata !== rdata)
      fail($sformatf("reg_rdata changed from %h to %h as reg_ack fell", rdata, reg_rdata));
  endtask

  task automatic functional_write(int row, int word, logic [31:0] value);
    logic [31:0] passing [3];
    logic [31:0] rdata;
    access(1'b1, group_address(row, word), value, passing, rdata);
    groups[row][word] = value;
  endtask

  task automatic functional_read(int row, int word);
    logic [31:0] passing [3];
    logic [31:0] rdata;
    access(1'b0, group_address(row, word), '0, passing, rdata);
    if (rdata !== groups[row][word])
      fail($sformatf("GROUP[%03h] read %h, %h written", group_address(row, word), rdata, groups[row][word]));
    hold_row(row);
    functional_reads = functional_reads + 1;
  endtask

  // a group access in test mode, with in_desc on a group of another row throughout
  task automatic test_access(bit write, int row, int word);
    logic [31:0] passing [3];
    logic [31:0] value;
    logic [31:0] rdata;

    value = write ? fresh_word(word) : '0;
    passing[0] = expected_now;
    passing[1] = groups[row][word];
    passing[2] = groups[row][in_word];
    access(write, group_address(row, word), value, passing, rdata);
    hold_row(row);
    expected_before = expected_now;
    expected_now = held[in_word];
    if (write) begin
      groups[row][word] = value;
      test_writes = test_writes + 1;
    end else begin
      if (rdata !== expected_now)
        fail($sformatf("GROUP[%03h] read %h in test mode with in_desc on group %03h, word %0d of row %02h (%h) expected",
                       group_address(row, word), rdata, group_address(in_row, in_word), in_word, rows[row],
                       expected_now));
      test_reads = test_reads + 1;
    end
  endtask

  initial begin
    int row;
    int word;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = {32'h2545_f491, seed} ^ 64'h9e37_79b9_7f4a_7c15;
    for (int i = 0; i < 8; i++)
      void'(random_word());

    // the register clock starts at an odd phase so its edges drift across the core clock
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.3 + 0.1 * (seed % 17));
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // watchdog
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    $display("test mode: seed %0d, clock period %0.4f ns", seed, period_ns);

    // rows of the table, apart
    for (int r = 0; r < ROWS; r++) begin
      bit taken;
      do begin
        rows[r] = 8'(random_word());
        taken = 1'b0;
        for (int other = 0; other < r; other++)
          taken = taken || rows[other] == rows[r];
      end while (taken);
      for (int w = 0; w < WORDS; w++)
        groups[r][w] = 'x;
    end

    // reset both domains
    repeat (8) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    links_checked = 1'b1;
    repeat (4) @(negedge reg_clk);

    // load and read back the groups in functional mode
    for (int r = 0; r < ROWS; r++)
      for (int w = 0; w < WORDS; w++)
        functional_write(r, w, fresh_word(w));
    for (int r = 0; r < ROWS; r++)
      for (int w = 0; w < WORDS; w++)
        functional_read(r, w);

    // test mode, with scan_en low
    offer_group((held_row + 1) % ROWS, draw(WORDS));
    expected_now = held[in_word];
    test_mode = 1'b1;
    repeat (3) @(negedge reg_clk);
    idle(STRETCHES);

    // group accesses, each read and written row followed by idle stretches
    for (int round = 0; round < ROUNDS; round++) begin
      row = draw(ROWS);
      word = draw(WORDS);
      expected_before = expected_now;
      offer_group((row + 1 + draw(ROWS - 1)) % ROWS, draw(2) == 0 ? word : draw(WORDS));
      expected_now = held[in_word];
      repeat (2) @(negedge reg_clk);
      test_access(round % 3 == 2, row, word);
      idle(STRETCHES);
    end

    // back to functional mode, every group as last written
    @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(negedge reg_clk);
    for (int r = 0; r < ROWS; r++)
      for (int w = 0; w < WORDS; w++)
        functional_read(r, w);

    require(functional_reads, 2 * ROWS * WORDS, "group reads in functional mode");
    require(test_reads, ROUNDS / 2, "group reads in test mode");
    require(test_writes, ROUNDS / 4, "group writes in test mode");
    require(idle_checks, ROUNDS * STRETCHES * (STRETCH_EDGES - 1), "idle checks in test mode");
    require(access_checks, ROUNDS * 3, "checks during accesses in test mode");

    $display("summary: %0d group reads in functional mode, %0d reads and %0d writes in test mode",
             functional_reads, test_reads, test_writes);
    $display("summary: %0d idle checks in test mode with in_desc on another row, %0d during accesses",
             idle_checks, access_checks);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
