package mre_ref_pkg;

  localparam int unsigned ENGINE_PORTS = 32;
  localparam int unsigned GROUPS = 1024;
  localparam int unsigned HANDLES = 4096;
  localparam int unsigned SEQS = 256;
  localparam int unsigned REPLAY_DEPTH = 128;
  localparam int unsigned BANKS = 4;

  // what a port may send after a restarting acknowledgement before the entries from ack_seq:
  // the egress register's word after a retry, that word and the next after a send restart
  localparam int unsigned RETRY_OLD_WORDS = 1;
  localparam int unsigned RESTART_OLD_WORDS = 2;

  // cycles from a retry on the ack_ pins to its first resent descriptor on the eg_ pins
  localparam int unsigned RETRY_TURNAROUND = 2;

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

    // edge of the calls, set by the bench before it makes them
    longint unsigned now;

    // streams seen after retries, for the summary
    int unsigned repeated_restarts;
    int unsigned acknowledged_resends;
    int unsigned restarts_at_ack;
    int unsigned earlier_restarts;

    protected bit [31:0] group_table[GROUPS];

    // port streams, indexed by sequence number
    protected bit [56:0] entry_desc[ENGINE_PORTS][SEQS];
    protected longint unsigned entry_write[ENGINE_PORTS][SEQS];
    protected bit [7:0] wr_ptr[ENGINE_PORTS];
    protected bit [7:0] ack_ptr[ENGINE_PORTS];
    protected bit [7:0] high_ptr[ENGINE_PORTS];
    protected bit [7:0] next_send[ENGINE_PORTS];
    protected bit retry_pending[ENGINE_PORTS];
    protected bit [7:0] retry_seq[ENGINE_PORTS];
    protected int unsigned retry_old_words[ENGINE_PORTS];

    // restarts after a retry
    protected bit restart_taken[ENGINE_PORTS];
    protected bit retry_seen[ENGINE_PORTS];
    protected int unsigned since_retry[ENGINE_PORTS];
    protected bit [7:0] jump_points[ENGINE_PORTS][$];
    protected int unsigned jump_age[ENGINE_PORTS][$];
    protected bit jump_chained[ENGINE_PORTS][$];
    protected longint unsigned restart_edge[ENGINE_PORTS];
    protected bit [7:0] earlier_points[ENGINE_PORTS][$];
    protected bit [7:0] floor_seq[ENGINE_PORTS];

    // writes with members in issue order, until every member has acknowledged them and
    // all earlier ones; the top then sends one decrement of the full count to the bank
    typedef struct {
      bit [11:0] handle;
      int unsigned size;
      int unsigned unacknowledged;
    } write_t;
    protected write_t issued[$];
    protected longint unsigned issued_first;
    protected longint unsigned issued_next;

    // handles: count mirrors the count bank
    protected int unsigned count[HANDLES];
    protected int unsigned frees_owed[HANDLES];
    protected int unsigned set_frees[HANDLES];
    protected int unsigned writes_pending[HANDLES];
    protected bit held[HANDLES];
    protected bit freed_since_issue[HANDLES];

    // frees by a decrement, per bank, in the order the counts reached zero
    protected bit [11:0] zero_order[BANKS][$];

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
        restart_taken[p] = 0;
        retry_seen[p] = 0;
        since_retry[p] = 0;
        jump_points[p].delete();
        jump_age[p].delete();
        jump_chained[p].delete();
        restart_edge[p] = 0;
        earlier_points[p].delete();
        floor_seq[p] = 0;
        for (int s = 0; s < SEQS; s++) begin
          entry_desc[p][s] = '0;
          entry_write[p][s] = 0;
        end
      end
      issued.delete();
      issued_first = 0;
      issued_next = 0;
      for (int h = 0; h < HANDLES; h++) begin
        count[h] = 0;
        frees_owed[h] = 0;
        set_frees[h] = 0;
        writes_pending[h] = 0;
        held[h] = 0;
        freed_since_issue[h] = 0;
      end
      for (int b = 0; b < BANKS; b++)
        zero_order[b].delete();
      last_ack_dropped = 0;
      now = 0;
    endfunction

    function new();
      for (int g = 0; g < GROUPS; g++)
        group_table[g] = '0;
      repeated_restarts = 0;
      acknowledged_resends = 0;
      restarts_at_ack = 0;
      earlier_restarts = 0;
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
      write_t write;

      handle = desc[11:0];
      members = group_table[desc[21:12]];
      size = $countones(members);
      writes++;

      if (count[handle] != 0)
        set_nonzero++;
      count[handle] = size;
      held[handle] = 1;
      freed_since_issue[handle] = 0;
      if (size == 0) begin
        empty_group++;
        frees_owed[handle]++;
        set_frees[handle]++;
        return;
      end

      write.handle = handle;
      write.size = size;
      write.unacknowledged = size;
      issued.push_back(write);
      writes_pending[handle]++;
      for (int p = 0; p < ENGINE_PORTS; p++) begin
        if (members[p]) begin
          if (int'(8'(wr_ptr[p] - ack_ptr[p])) >= REPLAY_DEPTH)
            errors.push_back($sformatf("port %0d: write %h accepted with %0d entries unacknowledged",
                                       p, desc, REPLAY_DEPTH));
          entry_desc[p][wr_ptr[p]] = desc;
          entry_write[p][wr_ptr[p]] = issued_next;
          wr_ptr[p]++;
        end
      end
      issued_next++;
    endfunction

    // Egress transfer, first or repeated. Besides the stream in order, a port may send after a
    // retry: the restart entry or the restart of the retry before as the old word that leaves
    // ahead of the restart (the egress register held it); a restart at an acknowledgement past
    // every entry taken for sending, after at most two old words; and acknowledged entries that
    // it had already taken for sending.
    function string egress(int unsigned port, bit [56:0] desc, bit [7:0] seq, bit poison);
      string text;
      bit [7:0] acked;
      bit [7:0] stream;
      bit pending;

      if (port >= ENGINE_PORTS)
        return $sformatf("egress on port %0d, which does not exist", port);

      since_retry[port]++;
      if (since_retry[port] > RETRY_OLD_WORDS + 1) begin
        restart_taken[port] = 0;
        earlier_points[port].delete();
      end

      // an old word may be a restart of the retry before the last one
      if (retry_pending[port] && seq != retry_seq[port] && seq != next_send[port])
        foreach (earlier_points[port][i])
          if (earlier_points[port][i] == seq) begin
            next_send[port] = seq;
            earlier_points[port].delete();
            earlier_restarts++;
            break;
          end

      // A restart at an acknowledgement comes after at most two old words, and not once the stream reached
      // it, unless the acknowledgement came while a restart was pending. That one restarts wherever the
      // stream is, and a copy of its entry among the old words does not stand for the restart.
      stream = retry_pending[port] ? retry_seq[port] : next_send[port];
      for (int i = jump_points[port].size() - 1; i >= 0; i--) begin
        jump_age[port][i]++;
        if (jump_age[port][i] > RESTART_OLD_WORDS + 1
            || (!jump_chained[port][i] && (8'(jump_points[port][i] - stream) == 0
                                           || 8'(jump_points[port][i] - stream) > 8'd128))) begin
          jump_points[port].delete(i);
          jump_age[port].delete(i);
          jump_chained[port].delete(i);
        end
      end

      // the real restart, after a copy of its entry left among the old words
      if (restart_taken[port] && !retry_pending[port] && seq == retry_seq[port]) begin
        retry_pending[port] = 1;
        restart_taken[port] = 0;
        repeated_restarts++;
      end

      // a restart at an acknowledgement past the send point; later ones stay possible
      if (!(retry_pending[port] && seq == retry_seq[port]))
        foreach (jump_points[port][i])
          if (jump_points[port][i] == seq) begin
            retry_pending[port] = 1;
            retry_seq[port] = seq;
            if (jump_chained[port][i] && jump_age[port][i] <= RESTART_OLD_WORDS) begin
              jump_points[port] = jump_points[port][i:$];
              jump_age[port] = jump_age[port][i:$];
              jump_chained[port] = jump_chained[port][i:$];
            end else begin
              jump_points[port] = jump_points[port][i + 1:$];
              jump_age[port] = jump_age[port][i + 1:$];
              jump_chained[port] = jump_chained[port][i + 1:$];
            end
            restarts_at_ack++;
            break;
          end

      // acknowledged entries taken before the acknowledgement are judged as outstanding
      pending = retry_pending[port];
      acked = ack_ptr[port];
      if (retry_seen[port] && 8'(seq - floor_seq[port]) < 8'(acked - floor_seq[port])) begin
        ack_ptr[port] = seq;
        acknowledged_resends++;
      end
      text = stream_check(port, desc, seq, poison);
      ack_ptr[port] = acked;

      if (pending && !retry_pending[port] && since_retry[port] <= RETRY_OLD_WORDS)
        restart_taken[port] = 1;
      return text;
    endfunction

    // order: in sequence, or the restart point of an accepted retry
    protected function string stream_check(int unsigned port, bit [56:0] desc, bit [7:0] seq, bit poison);
      string text;

      if (8'(seq - ack_ptr[port]) >= 8'(wr_ptr[port] - ack_ptr[port]))
        return $sformatf("port %0d: egress seq %0d is not outstanding (ack_ptr %0d, next write %0d)",
                         port, seq, ack_ptr[port], wr_ptr[port]);

      text = "";
      if (retry_pending[port] && seq == retry_seq[port]) begin
        retry_pending[port] = 0;
      end else if (seq == next_send[port]) begin
        if (retry_pending[port]) begin
          retry_old_words[port]++;
          if (retry_old_words[port] > RETRY_OLD_WORDS)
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
      bit [7:0] send_point;
      bit [7:0] ack_before;
      bit [7:0] earlier;
      bit recent;
      bit chained;
      longint unsigned write;

      if (port >= ENGINE_PORTS)
        return $sformatf("acknowledge on port %0d, which does not exist", port);

      if (8'(ack_seq - ack_ptr[port]) > 8'(high_ptr[port] - ack_ptr[port])) begin
        last_ack_dropped = 1;
        ack_drop[port]++;
        return "";
      end
      last_ack_dropped = 0;
      send_point = retry_pending[port] ? retry_seq[port] : next_send[port];
      ack_before = ack_ptr[port];
      earlier = retry_seq[port];
      recent = retry_seen[port] && (retry_pending[port] || since_retry[port] <= RETRY_OLD_WORDS + 1);

      // while a restart is pending, that is in the edge after a restarting acknowledgement, any advance restarts
      chained = retry_seen[port] && restart_edge[port] != 0 && now == restart_edge[port] + 1 && ack_seq != ack_before;

      // each acknowledged entry counts against its write
      while (ack_ptr[port] != ack_seq) begin
        write = entry_write[port][ack_ptr[port]];
        if (write < issued_first || write >= issued_next
            || issued[write - issued_first].unacknowledged == 0)
          errors.push_back($sformatf("port %0d seq %0d: acknowledged entry belongs to no open write", port,
                                     ack_ptr[port]));
        else
          issued[write - issued_first].unacknowledged--;
        ack_ptr[port]++;
      end
      retire();

      if (retry) begin
        this.retry[port]++;
        retry_pending[port] = 1;
        retry_seq[port] = ack_seq;
        retry_old_words[port] = 0;
        earlier_points[port].delete();
        if (recent) begin
          earlier_points[port].push_back(earlier);
          foreach (jump_points[port][i])
            earlier_points[port].push_back(jump_points[port][i]);
        end else begin
          floor_seq[port] = ack_before;
        end
        retry_seen[port] = 1;
        restart_taken[port] = 0;
        since_retry[port] = 0;
        jump_points[port].delete();
        jump_age[port].delete();
        jump_chained[port].delete();
        restart_edge[port] = now;
      end else if (chained || (retry_seen[port] && ack_seq != send_point && 8'(ack_seq - send_point) <= 8'd128)) begin
        jump_points[port].push_back(ack_seq);
        jump_age[port].push_back(0);
        jump_chained[port].push_back(chained);
        restart_edge[port] = now;
      end
      return "";
    endfunction

    // writes leave in issue order once all their members acknowledged
    protected function void retire();
      write_t write;
      while (issued.size() != 0 && issued[0].unacknowledged == 0) begin
        write = issued.pop_front();
        issued_first++;
        writes_pending[write.handle]--;
        decrement(write.handle, write.size);
      end
    endfunction

    protected function void decrement(bit [11:0] handle, int unsigned amount);
      if (amount > count[handle]) begin
        underflow++;
        count[handle] = 0;
      end else begin
        count[handle] -= amount;
        if (count[handle] == 0) begin
          frees_owed[handle]++;
          zero_order[handle[1:0]].push_back(handle);
        end
      end
    endfunction

    // handle returned on a free link
    function string freed(bit [11:0] handle);
      int bank;
      int place;

      bank = int'(handle[1:0]);
      place = -1;
      foreach (zero_order[bank][i])
        if (zero_order[bank][i] == handle) begin
          place = i;
          break;
        end

      if (place == 0 || set_frees[handle] != 0) begin
        if (place == 0)
          void'(zero_order[bank].pop_front());
        else
          set_frees[handle]--;
        frees_owed[handle]--;
        if (frees_owed[handle] == 0 && writes_pending[handle] == 0) begin
          held[handle] = 0;
          freed_since_issue[handle] = 1;
        end
        return "";
      end
      if (place > 0) begin
        zero_order[bank].delete(place);
        frees_owed[handle]--;
        return $sformatf("handle %03h freed on link %0d ahead of %03h, whose write was issued first", handle,
                         bank, zero_order[bank][0]);
      end
      if (writes_pending[handle] != 0)
        return $sformatf("handle %03h freed before its write retired:%s", handle, pending_entries(handle));
      if (freed_since_issue[handle])
        return $sformatf("handle %03h freed twice", handle);
      return $sformatf("handle %03h freed, but it is not outstanding", handle);
    endfunction

    // unacknowledged entries of a handle, or the first write ahead of it that holds it back
    protected function string pending_entries(bit [11:0] handle);
      string text;
      text = "";
      for (int p = 0; p < ENGINE_PORTS; p++)
        for (bit [7:0] s = ack_ptr[p]; s != wr_ptr[p]; s++)
          if (entry_desc[p][s][11:0] == handle)
            text = {text, $sformatf(" port %0d seq %0d", p, s)};
      if (text == "" && issued.size() != 0)
        text = $sformatf(" every member acknowledged, held back by the earlier write of %03h", issued[0].handle);
      return text;
    endfunction

    // frees still owed, counting writes that have not retired
    function int unsigned outstanding();
      int unsigned total;
      total = issued.size();
      for (int h = 0; h < HANDLES; h++)
        total += frees_owed[h];
      return total;
    endfunction

    // handles that the engine keeps for good, lost to a count fault
    function int unsigned held_for_good();
      int unsigned total;
      total = 0;
      for (int h = 0; h < HANDLES; h++)
        if (held[h] && frees_owed[h] == 0 && writes_pending[h] == 0)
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
        if (frees_owed[h] != 0 || writes_pending[h] != 0) begin
          if (listed < 8)
            text = {text, $sformatf("handle %03h not freed (count %0d, frees owed %0d, writes open %0d):%s\n",
                                    h, count[h], frees_owed[h], writes_pending[h], pending_entries(12'(h)))};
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
