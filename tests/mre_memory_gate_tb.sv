`timescale 1ns/1ps

module mre_memory_gate_tb;

  localparam int FILE_ROWS = 128;
  localparam int RAM_ROWS = 256;
  localparam int MESSAGE_LIMIT = 20;

  // stimulus segments
  localparam int MIXED = 0;
  localparam int TOGGLE = 1;
  localparam int IDLE = 2;
  localparam int BURST = 3;

  localparam int TEST_LOW = 0;
  localparam int TEST_HIGH = 1;
  localparam int TEST_TOGGLE = 2;

  // clock, with the time of its last edges taken ahead of the edge itself
  real period_ns = 0.8888;
  logic clk = 1'b0;
  realtime clk_rise_time = -1.0;
  realtime clk_fall_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk)
        clk_fall_time = $realtime;
      else
        clk_rise_time = $realtime;
      clk = ~clk;
    end
  end

  // memory pins
  logic         test_enable = 1'b0;
  logic         rd_en = 1'b0;
  logic [6:0]   rd_addr = '0;
  logic [63:0]  rd_data;
  logic         wr_en = 1'b0;
  logic [6:0]   wr_addr = '0;
  logic [63:0]  wr_data = '0;
  logic         en = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;

  mre_sram_1r1w_128x64 u_file (
    .clk        (clk),
    .test_enable(test_enable),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );

  mre_sram_1rw_256x128 u_ram (
    .clk        (clk),
    .test_enable(test_enable),
    .en         (en),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata)
  );

  // errors
  int unsigned errors = 0;
  int unsigned cycle = 0;

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= MESSAGE_LIMIT)
      $error("cycle %0d: %s", cycle, text);
  endfunction

  // edges at the macro clock pins, each at an edge of clk
  int unsigned read_edges = 0;
  int unsigned write_edges = 0;
  int unsigned ram_edges = 0;

  function automatic void check_edge(string pin, logic rising);
    if (rising && $realtime != clk_rise_time)
      fail($sformatf("%0s rose at %0.4f ns, apart from a rise of clk", pin, $realtime));
    if (!rising && $realtime != clk_fall_time)
      fail($sformatf("%0s fell at %0.4f ns, apart from a fall of clk", pin, $realtime));
  endfunction

  always @(posedge u_file.u_macro.rclk) begin
    read_edges = read_edges + 1;
    check_edge("rclk", 1'b1);
  end

  always @(posedge u_file.u_macro.wclk) begin
    write_edges = write_edges + 1;
    check_edge("wclk", 1'b1);
  end

  always @(posedge u_ram.u_macro.clk) begin
    ram_edges = ram_edges + 1;
    check_edge("RAM clk", 1'b1);
  end

  always @(negedge u_file.u_macro.rclk) check_edge("rclk", 1'b0);
  always @(negedge u_file.u_macro.wclk) check_edge("wclk", 1'b0);
  always @(negedge u_ram.u_macro.clk) check_edge("RAM clk", 1'b0);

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

  function automatic int unsigned between(int unsigned low, int unsigned high);
    return low + draw(high - low + 1);
  endfunction

  function automatic logic chance(int unsigned sixteenths);
    return draw(16) < sixteenths;
  endfunction

  // reference models
  logic [63:0]  file_rows [FILE_ROWS];
  logic         file_known [FILE_ROWS];
  logic [127:0] ram_rows [RAM_ROWS];
  logic         ram_known [RAM_ROWS];
  logic [63:0]  expected_rd_data = '0;
  logic         expected_rd_known = 1'b0;
  logic [127:0] expected_rdata = '0;
  logic         expected_rdata_known = 1'b0;

  // rows addressed by an idle write port while test_enable let its clock through, not written since
  logic         file_stray [FILE_ROWS];
  logic         ram_stray [RAM_ROWS];

  // what the last edge should have done
  logic         last_test_enable = 1'b0;
  logic         last_rd_en = 1'b0;
  logic         last_wr_en = 1'b0;
  logic         last_en = 1'b0;
  int unsigned  seen_read_edges = 0;
  int unsigned  seen_write_edges = 0;
  int unsigned  seen_ram_edges = 0;

  // what the stimulus reached
  int unsigned  reads_checked = 0;
  int unsigned  ram_reads_checked = 0;
  int unsigned  holds_checked = 0;
  int unsigned  ram_holds_checked = 0;
  int unsigned  test_holds_checked = 0;
  int unsigned  ram_test_holds_checked = 0;
  int unsigned  stray_reads = 0;
  int unsigned  ram_stray_reads = 0;
  int unsigned  toggle_cycles = 0;
  int unsigned  test_rises = 0;
  int unsigned  test_falls = 0;
  int unsigned  idle_run = 0;
  int unsigned  idle_stretches = 0;
  int unsigned  port_cycles [3][2][2];
  string        port_names [3] = '{"rd_en", "wr_en", "en"};

  // segment state
  int           segment = MIXED;
  int unsigned  segment_left = 0;
  int unsigned  read_sixteenths = 8;
  int unsigned  write_sixteenths = 8;
  int unsigned  ram_sixteenths = 8;
  int           test_segment = TEST_HIGH;
  int unsigned  test_left = 0;
  int unsigned  fill_left = RAM_ROWS;
  logic [6:0]   last_written_row = '0;
  logic [7:0]   last_ram_row = '0;

  function automatic void check_clocks();
    int unsigned reads;
    int unsigned writes;
    int unsigned ram;
    int unsigned wanted;

    reads = read_edges - seen_read_edges;
    writes = write_edges - seen_write_edges;
    ram = ram_edges - seen_ram_edges;
    seen_read_edges = read_edges;
    seen_write_edges = write_edges;
    seen_ram_edges = ram_edges;

    wanted = (last_rd_en || last_test_enable) ? 1 : 0;
    if (reads != wanted)
      fail($sformatf("register file read clock rose %0d times, %0d expected (rd_en %b, test_enable %b)",
                     reads, wanted, last_rd_en, last_test_enable));
    wanted = (last_wr_en || last_test_enable) ? 1 : 0;
    if (writes != wanted)
      fail($sformatf("register file write clock rose %0d times, %0d expected (wr_en %b, test_enable %b)",
                     writes, wanted, last_wr_en, last_test_enable));
    wanted = (last_en || last_test_enable) ? 1 : 0;
    if (ram != wanted)
      fail($sformatf("RAM clock rose %0d times, %0d expected (en %b, test_enable %b)",
                     ram, wanted, last_en, last_test_enable));
  endfunction

  function automatic void check_data();
    if (expected_rd_known) begin
      if (rd_data !== expected_rd_data)
        fail($sformatf("rd_data %h, %h expected (%0s)", rd_data, expected_rd_data,
                       last_rd_en ? "read" : "idle, holding"));
      if (last_rd_en)
        reads_checked = reads_checked + 1;
      else
        holds_checked = holds_checked + 1;
      if (!last_rd_en && last_test_enable)
        test_holds_checked = test_holds_checked + 1;
    end
    if (expected_rdata_known) begin
      if (rdata !== expected_rdata)
        fail($sformatf("rdata %h, %h expected (%0s)", rdata, expected_rdata,
                       last_en ? "access" : "idle, holding"));
      if (last_en)
        ram_reads_checked = ram_reads_checked + 1;
      else
        ram_holds_checked = ram_holds_checked + 1;
      if (!last_en && last_test_enable)
        ram_test_holds_checked = ram_test_holds_checked + 1;
    end
  endfunction

  // every kind of segment comes once in each round, in random order
  logic [3:0] kinds_used = '0;

  function automatic void next_segment();
    int unsigned levels [5] = '{1, 4, 8, 12, 15};

    if (kinds_used == 4'b1111)
      kinds_used = '0;
    do
      segment = draw(4);
    while (kinds_used[segment]);
    kinds_used[segment] = 1'b1;

    case (segment)
      TOGGLE: segment_left = between(32, 160);
      IDLE: segment_left = between(64, 400);
      BURST: segment_left = between(16, 96);
      default: begin
        segment_left = between(50, 400);
        read_sixteenths = levels[draw(5)];
        write_sixteenths = levels[draw(5)];
        ram_sixteenths = levels[draw(5)];
      end
    endcase
  endfunction

  // a low stretch, then a high or toggling one
  function automatic void next_test_segment();
    if (test_segment != TEST_LOW) begin
      test_segment = TEST_LOW;
      test_left = between(100, 600);
    end else if (chance(11)) begin
      test_segment = TEST_HIGH;
      test_left = between(20, 300);
    end else begin
      test_segment = TEST_TOGGLE;
      test_left = between(8, 40);
    end
  endfunction

  // the inputs for the next edge, which change while clk is high as a register's output would
  function automatic void drive();
    logic next_rd_en;
    logic next_wr_en;
    logic next_en;
    logic next_test_enable;

    if (fill_left == 0 && segment_left == 0)
      next_segment();
    if (fill_left == 0 && test_left == 0)
      next_test_segment();

    // enables
    if (fill_left != 0) begin
      next_rd_en = chance(8);
      next_wr_en = fill_left > RAM_ROWS - FILE_ROWS;
      next_en = 1'b1;
    end else begin
      case (segment)
        TOGGLE: begin
          next_rd_en = !rd_en;
          next_wr_en = !wr_en;
          next_en = !en;
        end
        IDLE: begin
          next_rd_en = 1'b0;
          next_wr_en = 1'b0;
          next_en = 1'b0;
        end
        BURST: begin
          next_rd_en = 1'b1;
          next_wr_en = 1'b1;
          next_en = 1'b1;
        end
        default: begin
          next_rd_en = chance(read_sixteenths);
          next_wr_en = chance(write_sixteenths);
          next_en = chance(ram_sixteenths);
        end
      endcase
    end

    // test enable
    case (test_segment)
      TEST_HIGH: next_test_enable = 1'b1;
      TEST_TOGGLE: next_test_enable = !test_enable;
      default: next_test_enable = 1'b0;
    endcase
    if (fill_left != 0)
      next_test_enable = 1'b0;

    // register file, addresses and data driven on idle ports too
    wr_data[63:32] = random_word();
    wr_data[31:0] = random_word();
    wr_addr = fill_left != 0 ? 7'(RAM_ROWS - fill_left) : 7'(draw(FILE_ROWS));
    rd_addr = chance(4) ? last_written_row : 7'(draw(FILE_ROWS));

    // a read of the row written at the same edge is undefined, so the read moves to the next row
    if (next_rd_en && next_wr_en && rd_addr == wr_addr)
      rd_addr = rd_addr + 7'd1;

    // RAM
    for (int word = 0; word < 4; word++)
      wdata[32 * word +: 32] = random_word();
    we = fill_left != 0 ? 1'b1 : chance(6);
    addr = fill_left != 0 ? 8'(RAM_ROWS - fill_left) : (chance(4) ? last_ram_row : 8'(draw(RAM_ROWS)));

    rd_en = next_rd_en;
    wr_en = next_wr_en;
    en = next_en;
    if (next_test_enable && !test_enable)
      test_rises = test_rises + 1;
    if (!next_test_enable && test_enable)
      test_falls = test_falls + 1;
    test_enable = next_test_enable;

    // what the edge will do
    if (rd_en) begin
      expected_rd_data = file_rows[rd_addr];
      expected_rd_known = file_known[rd_addr];
      if (file_stray[rd_addr] && file_known[rd_addr])
        stray_reads = stray_reads + 1;
      file_stray[rd_addr] = 1'b0;
    end
    if (wr_en) begin
      file_rows[wr_addr] = wr_data;
      file_known[wr_addr] = 1'b1;
      file_stray[wr_addr] = 1'b0;
      last_written_row = wr_addr;
    end else if (test_enable) begin
      file_stray[wr_addr] = 1'b1;
    end
    // a RAM write returns the old word
    if (en) begin
      expected_rdata = ram_rows[addr];
      expected_rdata_known = ram_known[addr];
      if (ram_stray[addr] && ram_known[addr])
        ram_stray_reads = ram_stray_reads + 1;
      ram_stray[addr] = 1'b0;
      if (we) begin
        ram_rows[addr] = wdata;
        ram_known[addr] = 1'b1;
        last_ram_row = addr;
      end
    end else if (test_enable && we) begin
      ram_stray[addr] = 1'b1;
    end

    last_rd_en = rd_en;
    last_wr_en = wr_en;
    last_en = en;
    last_test_enable = test_enable;

    // reach
    port_cycles[0][test_enable][rd_en] = port_cycles[0][test_enable][rd_en] + 1;
    port_cycles[1][test_enable][wr_en] = port_cycles[1][test_enable][wr_en] + 1;
    port_cycles[2][test_enable][en] = port_cycles[2][test_enable][en] + 1;
    if (fill_left == 0 && segment == TOGGLE)
      toggle_cycles = toggle_cycles + 1;
    if (!rd_en && !en && expected_rd_known && expected_rdata_known) begin
      idle_run = idle_run + 1;
      if (idle_run == 64)
        idle_stretches = idle_stretches + 1;
    end else begin
      idle_run = 0;
    end

    if (fill_left != 0)
      fill_left = fill_left - 1;
    else begin
      segment_left = segment_left - 1;
      test_left = test_left - 1;
    end
  endfunction

  task automatic require(int unsigned value, int unsigned least, string what);
    if (value < least)
      fail($sformatf("the stimulus reached only %0d %s, %0d wanted", value, what, least));
  endtask

  int unsigned seed = 1;
  int unsigned cycle_count = 6000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_count));
    random_state = {32'h9e3779b9, seed} ^ 64'h5851_f42d_4c95_7f2d;
    for (int i = 0; i < 8; i++)
      void'(random_word());
    for (int row = 0; row < FILE_ROWS; row++) begin
      file_known[row] = 1'b0;
      file_stray[row] = 1'b0;
    end
    for (int row = 0; row < RAM_ROWS; row++) begin
      ram_known[row] = 1'b0;
      ram_stray[row] = 1'b0;
    end
    for (int port = 0; port < 3; port++)
      for (int mode = 0; mode < 2; mode++)
        for (int level = 0; level < 2; level++)
          port_cycles[port][mode][level] = 0;
    $display("memory clock gates: seed %0d, %0d cycles, clock period %0.4f ns", seed, cycle_count, period_ns);

    // watchdog
    fork
      begin
        #(period_ns * (cycle_count + 1000));
        fail("watchdog: the run did not end");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // each cycle: check the edge just taken, then set up the next one
    repeat (cycle_count) begin
      @(posedge clk);
      #(period_ns / 8.0);
      check_clocks();
      check_data();
      #(period_ns / 8.0);
      drive();
      cycle = cycle + 1;
    end

    // settle with every port idle and the test enable low
    @(posedge clk);
    #(period_ns / 8.0);
    check_clocks();
    check_data();
    #(period_ns / 8.0);
    rd_en = 1'b0;
    wr_en = 1'b0;
    en = 1'b0;
    test_enable = 1'b0;
    last_rd_en = 1'b0;
    last_wr_en = 1'b0;
    last_en = 1'b0;
    last_test_enable = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #(period_ns / 8.0);
      check_clocks();
      check_data();
    end

    // reach of the stimulus
    require(reads_checked, cycle_count / 8, "register file reads checked");
    require(holds_checked, cycle_count / 8, "register file idle cycles checked");
    require(ram_reads_checked, cycle_count / 8, "RAM accesses checked");
    require(ram_holds_checked, cycle_count / 8, "RAM idle cycles checked");
    require(test_holds_checked, cycle_count / 20, "register file idle cycles checked with test_enable high");
    require(ram_test_holds_checked, cycle_count / 20, "RAM idle cycles checked with test_enable high");
    require(stray_reads, cycle_count / 60, "register file reads of rows under an idle write port with test_enable high");
    require(ram_stray_reads, cycle_count / 60, "RAM reads of rows under an idle write port with test_enable high");
    require(toggle_cycles, cycle_count / 40, "cycles with the enables toggling");
    require(idle_stretches, 2, "idle stretches of 64 cycles");
    require(test_rises, 3, "rises of test_enable");
    require(test_falls, 3, "falls of test_enable");
    for (int port = 0; port < 3; port++)
      for (int mode = 0; mode < 2; mode++)
        for (int level = 0; level < 2; level++)
          require(port_cycles[port][mode][level], mode ? 10 : 100,
                  $sformatf("cycles with test_enable %0d and %0s %0d", mode, port_names[port], level));

    $display("summary: %0d reads and %0d held cycles of the register file, %0d accesses and %0d held cycles of the RAM",
             reads_checked, holds_checked, ram_reads_checked, ram_holds_checked);
    $display("summary: with test_enable high, %0d held cycles of the register file and %0d of the RAM",
             test_holds_checked, ram_test_holds_checked);
    $display("summary: %0d register file and %0d RAM reads of rows under an idle write port with test_enable high",
             stray_reads, ram_stray_reads);
    $display("summary: %0d toggling cycles, %0d idle stretches, test_enable rose %0d and fell %0d times",
             toggle_cycles, idle_stretches, test_rises, test_falls);
    $display("summary: %0d read, %0d write and %0d RAM clock edges", read_edges, write_edges, ram_edges);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
