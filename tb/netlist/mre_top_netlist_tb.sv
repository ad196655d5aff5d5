`timescale 1ns/1ps

module mre_top_netlist_tb;

  localparam int CHAINS = 20;
  localparam realtime CORE_PERIOD = 0.8888ns;
  localparam realtime REGISTER_PERIOD = 5ns;
  localparam realtime SHIFT_PERIOD = 10ns;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  logic in_valid = 1'b0;
  logic [56:0] in_desc = '0;
  logic [3:0] fr_ready = '1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] eg_ready = '1;
  logic [31:0] ack_valid = '0;
  logic [255:0] ack_seq = '0;
  logic [31:0] ack_retry = '0;

  wire in_ready;
  wire [3:0] fr_valid;
  wire [47:0] fr_handle;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [31:0] eg_valid;
  wire [1823:0] eg_desc;
  wire [255:0] eg_seq;
  wire [31:0] eg_poison;
  wire [31:0] ack_ready;
  wire [CHAINS-1:0] scan_out;

  mre_top dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .in_valid(in_valid), .in_ready(in_ready), .in_desc(in_desc),
    .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_handle(fr_handle),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_desc(eg_desc), .eg_seq(eg_seq), .eg_poison(eg_poison),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_seq(ack_seq), .ack_retry(ack_retry),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  string stimulus_file, response_file, trace_file;
  int cycles, reset_cycles, run_cycles;
  int stimulus, response, trace;
  int core_edges = 0;
  int register_edges = 0;
  bit reset_mode = 1'b0;

  // shift: both clocks from one edge, input set and output read while the clocks are low
  task automatic shift();
    scan_en = 1'b1;
    test_mode = 1'b1;
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0) $fatal(1, "cannot open %s or %s", stimulus_file, response_file);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(stimulus, "%b\n", scan_in) != 1) $fatal(1, "stimulus ends at cycle %0d", cycle);
      #(SHIFT_PERIOD / 4);
      $fwrite(response, "%b\n", scan_out);
      #(SHIFT_PERIOD / 4);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
    $fclose(response);
  endtask

  // reset from power-up: both resets low together with the clocks at speed, outputs read at each falling edge
  always #(CORE_PERIOD / 2) if (reset_mode) clk = ~clk;
  always #(REGISTER_PERIOD / 2) if (reset_mode) reg_clk = ~reg_clk;

  always @(posedge clk) if (reset_mode) core_edges++;
  always @(posedge reg_clk) if (reset_mode) register_edges++;

  always @(negedge clk) begin
    if (reset_mode) begin
      $fwrite(trace, "C %0d in_ready=%b fr_valid=%b eg_valid=%b ack_ready=%b fr_handle=%b eg_seq=%b eg_poison=%b eg_desc=%b\n",
              core_edges, in_ready, fr_valid, eg_valid, ack_ready, fr_handle, eg_seq, eg_poison, eg_desc);
    end
  end

  always @(negedge reg_clk) begin
    if (reset_mode) $fwrite(trace, "R %0d reg_ack=%b reg_rdata=%b\n", register_edges, reg_ack, reg_rdata);
  end

  task automatic reset_run();
    trace = $fopen(trace_file, "w");
    if (trace == 0) $fatal(1, "cannot open %s", trace_file);
    reset_mode = 1'b1;
    repeat (2) @(negedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $fwrite(trace, "E rst_n=0 reg_rst_n=0 C %0d R %0d\n", core_edges, register_edges);
    repeat (reset_cycles) @(negedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $fwrite(trace, "E rst_n=1 reg_rst_n=1 C %0d R %0d\n", core_edges, register_edges);
    repeat (run_cycles) @(negedge clk);
    #(CORE_PERIOD / 4);
    $fclose(trace);
  endtask

  initial begin
    if ($value$plusargs("stimulus=%s", stimulus_file)) begin
      if (!$value$plusargs("response=%s", response_file) || !$value$plusargs("cycles=%d", cycles))
        $fatal(1, "shift needs +response and +cycles");
      shift();
    end else if ($value$plusargs("trace=%s", trace_file)) begin
      if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("run_cycles=%d", run_cycles))
        $fatal(1, "reset run needs +reset_cycles and +run_cycles");
      reset_run();
    end else begin
      $fatal(1, "give +stimulus or +trace");
    end
    $finish;
  end

endmodule
