`timescale 1ns/1ps

module mre_slice_netlist_tb;

  localparam int CHAINS = 4;
  localparam realtime CORE_PERIOD = 0.8888ns;
  localparam realtime SHIFT_PERIOD = 10ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  logic ds_valid = 1'b0;
  logic [56:0] ds_desc = '0;
  logic [7:0] ds_members = '0;
  logic rg_valid = 1'b0;
  logic rg_write = 1'b0;
  logic [5:0] rg_addr = '0;
  logic [31:0] rg_wdata = '0;
  logic [7:0] eg_ready = '1;
  logic [7:0] ack_valid = '0;
  logic [63:0] ack_seq = '0;
  logic [7:0] ack_retry = '0;

  wire ds_ready;
  wire [1:0] dec_valid;
  wire rg_done;
  wire [31:0] rg_rdata;
  wire [7:0] eg_valid;
  wire [455:0] eg_desc;
  wire [63:0] eg_seq;
  wire [7:0] eg_poison;
  wire [7:0] ack_ready;
  wire [CHAINS-1:0] scan_out;

  mre_slice dut (
    .clk(clk), .rst_n(rst_n),
    .ds_valid(ds_valid), .ds_ready(ds_ready), .ds_desc(ds_desc), .ds_members(ds_members),
    .dec_valid(dec_valid),
    .rg_valid(rg_valid), .rg_write(rg_write), .rg_addr(rg_addr), .rg_wdata(rg_wdata),
    .rg_done(rg_done), .rg_rdata(rg_rdata),
    .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_desc(eg_desc), .eg_seq(eg_seq), .eg_poison(eg_poison),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_seq(ack_seq), .ack_retry(ack_retry),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  string stimulus_file, response_file, trace_file;
  int cycles, reset_cycles, run_cycles;
  int stimulus, response, trace;
  int core_edges = 0;
  bit reset_mode = 1'b0;

  // shift: input set and output read while the clock is low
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
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
    end
    $fclose(response);
  endtask

  // reset from power-up with the clock at speed, outputs read at each falling edge
  always #(CORE_PERIOD / 2) if (reset_mode) clk = ~clk;

  always @(posedge clk) if (reset_mode) core_edges++;

  always @(negedge clk) begin
    if (reset_mode) begin
      $fwrite(trace, "C %0d ds_ready=%b dec_valid=%b rg_done=%b eg_valid=%b ack_ready=%b rg_rdata=%b eg_seq=%b eg_poison=%b eg_desc=%b\n",
              core_edges, ds_ready, dec_valid, rg_done, eg_valid, ack_ready, rg_rdata, eg_seq, eg_poison, eg_desc);
    end
  end

  task automatic reset_run();
    trace = $fopen(trace_file, "w");
    if (trace == 0) $fatal(1, "cannot open %s", trace_file);
    reset_mode = 1'b1;
    repeat (2) @(negedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b0;
    $fwrite(trace, "E rst_n=0 C %0d\n", core_edges);
    repeat (reset_cycles) @(negedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    $fwrite(trace, "E rst_n=1 C %0d\n", core_edges);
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
