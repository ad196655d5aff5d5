package mre_ref_pkg;

  localparam int unsigned ENGINE_PORTS = 32;
  localparam int unsigned GROUPS = 1024;
  localparam int unsigned HANDLES = 4096;
  localparam int unsigned SEQS = 256;
  localparam int unsigned REPLAY_DEPTH = 128;

  // Transaction-level model of the engine for the scoreboard. Every call is made
  // at the pins, in the cycle of the transfer (valid & ready). Within one cycle,
  // call egress() before ack() for the same port, because the port sees an egress
  // transfer before it evaluates an acknowledge taken in the same cycle.
  class mre_ref_model;

    // expected counters
    int unsigned set_nonzero;
    int unsigned underflow;
    int unsigned empty_group;
    int unsigned writes;
    int unsigned ack_drop[ENGINE_PORTS];
    int unsigned retry[ENGINE_PORTS];

    // set by every ack() call: 1 when the model predicts the port drops it
    bit last_ack_dropped;

    // old-stream words that may still leave after the ack() that accepted a retry
    int unsigned retry_slack = 2;

    protected bit [31:0] group_table[GROUPS];

    // port streams, indexed by sequence number
    protected bit [56:0] entry_desc[ENGINE_PORTS][SEQS];
    protected bit entry_poisoned[ENGINE_PORTS][SEQS];
    protected bit [7:0] wr_ptr[ENGINE_PORTS];
    protected bit [7:0] ack_ptr[ENGINE_PORTS];
    protected bit [7:0] high_ptr[ENGINE_PORTS];
    protected bit [7:0] next_send[ENGINE_PORTS];
    protected bit retry_pending[ENGINE_PORTS];
    protected bit [7:0] retry_seq[ENGINE_PORTS];
    protected int unsigned retry_old_words[ENGINE_PORTS];

    // handles: count mirrors the count bank, stuck counts poisoned retirements
    protected int unsigned count[HANDLES];
    protected int unsigned stuck[HANDLES];
    protected int unsigned frees_owed[HANDLES];
    protected bit freed_since_issue[HANDLES];

    protected string errors[$];

    function void core_reset();
      set_nonzero = 0;
      underflow = 0;
      empty_group = 0;
      writes = 0;
      for (int p = 0; p < ENGINE_PORTS; p++) begin
        ack_drop[p] = 0;
        retry[p] = 0;
        wr_ptr[p] = 0;
        ack_ptr[p] = 0;
        high_ptr[p] = 0;
        next_send[p] = 0;
        retry_pending[p] = 0;
        retry_seq[p] = 0;
        retry_old_words[p] = 0;
        for (int s = 0; s < SEQS; s++) begin
          entry_desc[p][s] = '0;
          entry_poisoned[p][s] = 0;
        end
      end
      for (int h = 0; h < HANDLES; h++) begin
        count[h] = 0;
        stuck[h] = 0;
        frees_owed[h] = 0;
        freed_since_issue[h] = 0;
      end
      last_ack_dropped = 0;
    endfunction

    function new();
      for (int g = 0; g < GROUPS; g++)
        group_table[g] = '0;
      core_reset();
    endfunction

    // group table
    function void group_write(int unsigned group, bit [31:0] bitmap);
      group_table[group % GROUPS] = bitmap;
    endfunction

    function bit [31:0] group_read(int unsigned group);
      return group_table[group % GROUPS];
    endfunction

    // ingress
    function void write_accepted(bit [56:0] desc);
      bit [11:0] handle;
      bit [31:0] members;
      int unsigned size;

      handle = desc[11:0];
      members = group_table[desc[21:12]];
      size = $countones(members);
      writes++;

      if (count[handle] != 0)
        set_nonzero++;
      count[handle] = size;
      stuck[handle] = 0;
      freed_since_issue[handle] = 0;
      if (size == 0) begin
        empty_group++;
        frees_owed[handle]++;
      end

      for (int p = 0; p < ENGINE_PORTS; p++) begin
        if (members[p]) begin
          if (int'(8'(wr_ptr[p] - ack_ptr[p])) >= REPLAY_DEPTH)
            errors.push_back($sformatf("port %0d: write %h accepted with %0d entries unacknowledged",
                                       p, desc, REPLAY_DEPTH));
          entry_desc[p][wr_ptr[p]] = desc;
          wr_ptr[p]++;
        end
      end
    endfunction

    // egress transfer, first or repeated
    function string egress(int unsigned port, bit [56:0] desc, bit [7:0] seq, bit poison);
      string text;

      if (port >= ENGINE_PORTS)
        return $sformatf("egress on port %0d, which does not exist", port);

      if (8'(seq - ack_ptr[port]) >= 8'(wr_ptr[port] - ack_ptr[port]))
        return $sformatf("port %0d: egress seq %0d is not outstanding (ack_ptr %0d, next write %0d)",
                         port, seq, ack_ptr[port], wr_ptr[port]);

      // order: in sequence, or the restart point of an accepted retry
      text = "";
      if (retry_pending[port] && seq == retry_seq[port]) begin
        retry_pending[port] = 0;
      end else if (seq == next_send[port]) begin
        if (retry_pending[port]) begin
          retry_old_words[port]++;
          if (retry_old_words[port] > retry_slack)
            text = $sformatf("port %0d: seq %0d sent, retry from %0d accepted %0d words ago",
                             port, seq, retry_seq[port], retry_old_words[port]);
        end
      end else if (retry_pending[port]) begin
        text = $sformatf("port %0d: egress seq %0d, expected %0d or the retry restart %0d",
                         port, seq, next_send[port], retry_seq[port]);
      end else begin
        text = $sformatf("port %0d: egress seq %0d, expected %0d", port, seq, next_send[port]);
      end
      next_send[port] = seq + 8'd1;
      if (8'(seq + 8'd1 - ack_ptr[port]) > 8'(high_ptr[port] - ack_ptr[port]))
        high_ptr[port] = seq + 8'd1;

      if (!poison && desc != entry_desc[port][seq]) begin
        if (text != "")
          text = {text, "; "};
        text = {text, $sformatf("port %0d seq %0d: descriptor %h, expected %h",
                                port, seq, desc, entry_desc[port][seq])};
      end
      return text;
    endfunction

    // acknowledge transfer
    function string ack(int unsigned port, bit [7:0] ack_seq, bit retry);
      bit [11:0] handle;

      if (port >= ENGINE_PORTS)
        return $sformatf("acknowledge on port %0d, which does not exist", port);

      if (8'(ack_seq - ack_ptr[port]) > 8'(high_ptr[port] - ack_ptr[port])) begin
        last_ack_dropped = 1;
        ack_drop[port]++;
        return "";
      end
      last_ack_dropped = 0;

      // retire acknowledged entries
      while (ack_ptr[port] != ack_seq) begin
        handle = entry_desc[port][ack_ptr[port]][11:0];
        if (entry_poisoned[port][ack_ptr[port]]) begin
          entry_poisoned[port][ack_ptr[port]] = 0;
          stuck[handle]++;
        end else begin
          decrement(handle);
        end
        ack_ptr[port]++;
      end

      if (retry) begin
        this.retry[port]++;
        retry_pending[port] = 1;
        retry_seq[port] = ack_seq;
        retry_old_words[port] = 0;
      end
      return "";
    endfunction

    protected function void decrement(bit [11:0] handle);
      if (count[handle] == 0) begin
        underflow++;
      end else begin
        count[handle]--;
        if (count[handle] == 0)
          frees_owed[handle]++;
      end
    endfunction

    // handle returned on a free link
    function string freed(bit [11:0] handle);
      if (frees_owed[handle] != 0) begin
        frees_owed[handle]--;
        if (frees_owed[handle] == 0 && count[handle] == 0)
          freed_since_issue[handle] = 1;
        return "";
      end
      if (count[handle] != 0 && count[handle] == stuck[handle])
        return $sformatf("handle %03h freed, but a poisoned retirement holds its count", handle);
      if (count[handle] != 0)
        return $sformatf("handle %03h freed before every member acknowledged:%s",
                         handle, pending_entries(handle));
      if (freed_since_issue[handle])
        return $sformatf("handle %03h freed twice", handle);
      return $sformatf("handle %03h freed, but it is not outstanding", handle);
    endfunction

    protected function string pending_entries(bit [11:0] handle);
      string text;
      text = "";
      for (int p = 0; p < ENGINE_PORTS; p++)
        for (bit [7:0] s = ack_ptr[p]; s != wr_ptr[p]; s++)
          if (entry_desc[p][s][11:0] == handle)
            text = {text, $sformatf(" port %0d seq %0d", p, s)};
      return text;
    endfunction

    // The mark may come before the entry is written (the seq that the armed
    // injection will hit) or while it is outstanding, never after it retired.
    function void set_poisoned(int unsigned port, bit [7:0] seq);
      if (port >= ENGINE_PORTS) begin
        errors.push_back($sformatf("set_poisoned on port %0d, which does not exist", port));
        return;
      end
      if (8'(seq - ack_ptr[port]) >= 8'(wr_ptr[port] - ack_ptr[port])
          && int'(8'(wr_ptr[port] - seq)) <= REPLAY_DEPTH && 8'(wr_ptr[port] - seq) != 0)
        errors.push_back($sformatf("set_poisoned: port %0d seq %0d has already retired", port, seq));
      entry_poisoned[port][seq] = 1;
    endfunction

    // frees still owed, counting handles whose members have not all acknowledged
    function int unsigned outstanding();
      int unsigned total;
      total = 0;
      for (int h = 0; h < HANDLES; h++) begin
        total += frees_owed[h];
        if (count[h] > stuck[h])
          total++;
      end
      return total;
    endfunction

    // handles held for good by poisoned retirements
    function int unsigned held_by_poison();
      int unsigned total;
      total = 0;
      for (int h = 0; h < HANDLES; h++)
        if (count[h] != 0 && count[h] == stuck[h])
          total++;
      return total;
    endfunction

    function string final_check();
      string text;
      int unsigned listed;

      text = "";
      listed = 0;
      foreach (errors[i])
        text = {text, errors[i], "\n"};
      for (int h = 0; h < HANDLES; h++) begin
        if (frees_owed[h] != 0 || count[h] > stuck[h]) begin
          if (listed < 8)
            text = {text, $sformatf("handle %03h not freed (count %0d, frees owed %0d):%s\n",
                                    h, count[h], frees_owed[h], pending_entries(12'(h)))};
          listed++;
        end
      end
      if (listed > 8)
        text = {text, $sformatf("%0d more handles not freed\n", listed - 8)};
      return text;
    endfunction

    // first error found inside a void call, or ""
    function string take_error();
      if (errors.size() == 0)
        return "";
      return errors.pop_front();
    endfunction

    // port pointers as the model sees them
    function bit [7:0] next_seq(int unsigned port);
      return wr_ptr[port];
    endfunction

    function bit [7:0] acked_seq(int unsigned port);
      return ack_ptr[port];
    endfunction

    function bit [7:0] unsent_seq(int unsigned port);
      return high_ptr[port];
    endfunction

    // register writes that change modelled state
    function void reg_write(bit [11:0] addr, bit [31:0] data);
      int unsigned port;

      if (addr < 12'h400)
        group_write(int'(addr), data);
      else if (addr == 12'h402)
        set_nonzero = 0;
      else if (addr == 12'h403)
        underflow = 0;
      else if (addr == 12'h404)
        empty_group = 0;
      else if (addr == 12'h405)
        writes = 0;
      else if (addr >= 12'h800 && addr < 12'h900 && addr[5] == 0) begin
        port = 8 * int'(addr[7:6]) + int'(addr[4:2]);
        if (addr[1:0] == 2'd1)
          ack_drop[port] = 0;
        if (addr[1:0] == 2'd2)
          retry[port] = 0;
      end
    endfunction

    // Expected read data. Returns 0 where the value depends on timing that the
    // model does not follow (STATUS, PORT_STATUS, ECC, ERR_INJECT, POISON_LOG).
    function bit reg_expect(bit [11:0] addr, output bit [31:0] value);
      int unsigned port;

      value = '0;
      if (addr < 12'h400) begin
        value = group_table[addr[9:0]];
        return 1;
      end
      case (addr)
        12'h400: value = 32'h4D52_4531;
        12'h401: return 0;
        12'h402: value = saturate16(set_nonzero);
        12'h403: value = saturate16(underflow);
        12'h404: value = saturate16(empty_group);
        12'h405: value = writes;
        default: ;
      endcase
      if (addr >= 12'h800 && addr < 12'h900) begin
        if (addr[5:0] == 6'h20 || addr[5:0] == 6'h21)
          return 0;
        if (addr[5] == 0) begin
          port = 8 * int'(addr[7:6]) + int'(addr[4:2]);
          case (addr[1:0])
            2'd1: value = saturate16(ack_drop[port]);
            2'd2: value = saturate16(retry[port]);
            default: return 0;
          endcase
        end
      end
      return 1;
    endfunction

    protected function bit [31:0] saturate16(int unsigned value);
      return (value > 32'hFFFF) ? 32'hFFFF : value;
    endfunction

  endclass

endpackage
