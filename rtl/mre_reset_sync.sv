module mre_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic [1:0] release_stage;
  logic settle;

  // the only flops with an asynchronous reset, kept off the scan chains
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Two plain flops follow, so the reset also asserts on a clock edge and every
  // register in the domain sees it as an ordinary timed signal.
  always_ff @(posedge clk) begin
    settle <= release_stage[1];
    rst_n_sync <= settle;
  end

endmodule
