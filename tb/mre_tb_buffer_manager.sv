module mre_tb_buffer_manager
  import mre_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  fr_valid,
  output logic [3:0]  fr_ready,
  input  logic [47:0] fr_handle
);

  localparam int HANDLES = 4096;
  localparam byte POOL = 0;
  localparam byte OFFERED = 1;
  localparam byte ENGINE = 2;

  // controls
  int unsigned ready_percent = 100;
  bit stall = 0;
  bit stall_link[4] = '{0, 0, 0, 0};
  int unsigned limit = HANDLES;

  byte state[HANDLES];
  bit reserved[HANDLES];
  int unsigned in_engine;
  int unsigned frees;
  int unsigned reclaimed;
  logic [3:0] ready_q;

  assign fr_ready = ready_q & {4{rst_n}};

  initial begin
    for (int h = 0; h < HANDLES; h++) begin
      state[h] = POOL;
      reserved[h] = 0;
    end
    in_engine = 0;
    frees = 0;
    reclaimed = 0;
  end

  // a random free handle below the limit, or -1
  function automatic int take();
    int h;
    for (int tries = 0; tries < 64; tries++) begin
      h = $urandom % limit;
      if (state[h] == POOL && !reserved[h]) begin
        state[h] = OFFERED;
        return h;
      end
    end
    for (int k = 0; k < limit; k++) begin
      h = (k + int'($urandom % limit)) % limit;
      if (state[h] == POOL && !reserved[h]) begin
        state[h] = OFFERED;
        return h;
      end
    end
    return -1;
  endfunction

  // a chosen handle, also one that the engine still holds
  function automatic bit take_handle(int h, bit held_too = 0);
    if (state[h] == POOL || (held_too && state[h] == ENGINE)) begin
      if (state[h] == ENGINE)
        in_engine--;
      state[h] = OFFERED;
      return 1;
    end
    return 0;
  endfunction

  function automatic void accepted(int h);
    state[h] = ENGINE;
    in_engine++;
  endfunction

  function automatic void withdraw(int h);
    if (state[h] == OFFERED)
      state[h] = POOL;
  endfunction

  function automatic bit held(int h);
    return state[h] == ENGINE;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < HANDLES; h++) begin
        if (state[h] != POOL)
          reclaimed++;
        state[h] = POOL;
      end
      in_engine = 0;
      ready_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (fr_valid[b] && ready_q[b]) begin
          int h;
          h = int'(fr_handle[12*b +: 12]);
          assert (state[h] == ENGINE)
            else fail($sformatf("free link %0d returned handle %03h, which the engine does not hold", b, h));
          if (state[h] == ENGINE) begin
            state[h] = POOL;
            in_engine--;
          end
          frees++;
          if (h[1:0] != b[1:0])
            fail($sformatf("handle %03h returned on free link %0d", h, b));
        end
      end
      for (int b = 0; b < 4; b++)
        ready_q[b] <= !stall && !stall_link[b] && chance(ready_percent);
    end
  end

endmodule
