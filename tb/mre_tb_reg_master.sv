module mre_tb_reg_master
  import mre_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT = 400;

  // acknowledge bounds hold only with both domains running; the bench clears this around core resets
  bit strict = 1;

  logic req_q = 0;
  bit busy = 0;
  int unsigned accesses = 0;
  int unsigned idle_edges = 0;
  int unsigned since_reset = 0;

  assign reg_req = req_q & reg_rst_n;

  initial begin
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // four-phase access; done is 0 when a register-port reset cut it short
  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waited;
    int bound;
    bit checked;

    busy = 1;
    done = 0;
    rdata = '0;

    waited = 0;
    @(posedge reg_clk);
    while (!reg_rst_n || reg_ack !== 1'b0) begin
      if (++waited > TIMEOUT) begin
        fail($sformatf("register port: reg_ack still high before an access to %03h", addr));
        busy = 0;
        return;
      end
      @(posedge reg_clk);
    end

    req_q <= 1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    bound = since_reset < 8 ? 24 : 16;
    checked = strict;

    waited = 0;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        req_q <= 0;
        busy = 0;
        return;
      end
      checked &= strict;
      if (++waited > TIMEOUT) begin
        fail($sformatf("register port: no reg_ack for the access to %03h", addr));
        req_q <= 0;
        busy = 0;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (checked && waited > bound)
      fail($sformatf("register port: reg_ack rose %0d cycles after reg_req, over %0d", waited, bound));

    req_q <= 0;
    checked = strict;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        busy = 0;
        done = 1;
        return;
      end
      checked &= strict;
      if (waited == 0 && reg_ack !== 1'b1)
        fail($sformatf("register port: reg_ack of %03h fell before reg_req", addr));
      if (!write && reg_ack === 1'b1 && reg_rdata !== rdata)
        fail($sformatf("register port: reg_rdata of %03h changed while reg_ack was high", addr));
      if (++waited > TIMEOUT) begin
        fail($sformatf("register port: reg_ack stuck high after the access to %03h", addr));
        busy = 0;
        return;
      end
    end while (reg_ack !== 1'b0);
    if (waited != 2)
      fail($sformatf("register port: reg_ack fell %0d edges after reg_req, not at the first edge that saw it low",
                     waited - 1));
    accesses++;
    busy = 0;
    done = 1;
  endtask

  // no acknowledge without a request
  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      since_reset = 0;
    else if (since_reset < 1000)
      since_reset++;
    if (!reg_rst_n || req_q || busy)
      idle_edges = 0;
    else if (idle_edges < 1000)
      idle_edges++;
    if (idle_edges > 8 && reg_ack !== 1'b0)
      fail("register port: reg_ack high with no request");
  end

endmodule
