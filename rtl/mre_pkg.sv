package mre_pkg;

  // descriptor
  localparam int DESC_W = 57;
  localparam int HANDLE_W = 12;
  localparam int GROUP_W = 10;
  localparam int GROUP_LSB = 12;

  // engine organisation
  localparam int SLICES = 4;
  localparam int PORTS = 8;
  localparam int ENGINE_PORTS = SLICES * PORTS;
  localparam int BANKS = 4;
  localparam int DEC_LINKS = 2;
  localparam int GROUPS = 1024;

  // port link and replay buffer
  localparam int SEQ_W = 8;
  localparam int CODE_W = 64;
  localparam int REPLAY_DEPTH = 128;
  localparam int REPLAY_ADDR_W = 7;
  localparam int WINDOW = 16;
  localparam int PREFETCH_DEPTH = 2;

  // reference counts and retirement
  localparam int COUNT_W = 6;
  localparam int COALESCE_DEPTH = 16;
  localparam int MERGE_DEPTH = 16;
  localparam int CLEAR_CYCLES = 128;
  localparam int SLICE_ORDER_DEPTH = 256;
  localparam int TOP_ORDER_DEPTH = 256;
  localparam int BANK_QUEUE_DEPTH = 2;

  // ingress to slice pipeline depth seen by ds_ready
  localparam int DS_READY_LEAD = 6;
  localparam int DEC_READY_LEAD = 2;

  // register map, engine
  localparam int REG_ADDR_W = 12;
  localparam int REG_DATA_W = 32;
  localparam logic [11:0] REG_ID = 12'h400;
  localparam logic [11:0] REG_STATUS = 12'h401;
  localparam logic [11:0] REG_SET_NONZERO = 12'h402;
  localparam logic [11:0] REG_UNDERFLOW = 12'h403;
  localparam logic [11:0] REG_EMPTY_GROUP = 12'h404;
  localparam logic [11:0] REG_WRITES = 12'h405;
  localparam logic [11:0] REG_SLICE_BASE = 12'h800;
  localparam logic [31:0] ENGINE_ID = 32'h4D52_4531;

  // register map, slice (rg_addr)
  localparam int SLICE_ADDR_W = 6;
  localparam logic [1:0] SREG_PORT_STATUS = 2'd0;
  localparam logic [1:0] SREG_ACK_DROP = 2'd1;
  localparam logic [1:0] SREG_RETRY = 2'd2;
  localparam logic [1:0] SREG_ECC = 2'd3;
  localparam logic [5:0] SREG_ERR_INJECT = 6'h20;
  localparam logic [5:0] SREG_POISON_LOG = 6'h21;

  // top queue sizes
  localparam int FREE_DEPTH = 8;

  // sec-ded (64,57): bit 0 overall parity, bits 1..63 hamming positions
  function automatic int secded_position(input int index);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int position = 1; position < CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = position;
        end
        count = count + 1;
      end
    end
    return result;
  endfunction

  function automatic logic [CODE_W-1:0] secded_check_mask(input int check);
    logic [CODE_W-1:0] mask;
    for (int position = 0; position < CODE_W; position++) begin
      mask[position] = ((position >> check) & 1) == 1;
    end
    return mask;
  endfunction

  // data positions that reach the overall parity an odd number of times
  function automatic logic [CODE_W-1:0] secded_overall_mask();
    logic [CODE_W-1:0] mask;
    for (int position = 0; position < CODE_W; position++) begin
      mask[position] = ((position & (position - 1)) != 0) && ($countones(position) % 2 == 0);
    end
    return mask;
  endfunction

endpackage
