package mre_tb_pkg;

  import mre_ref_pkg::*;

  int unsigned errors = 0;
  int unsigned shown = 0;
  longint unsigned cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (shown < 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      shown++;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int unsigned between(int unsigned low, int unsigned high);
    return low + $urandom % (high - low + 1);
  endfunction

  // The reference model takes the first copy of a restart sequence number as the restart, refuses
  // acknowledged entries, and knows no restart at an acknowledgement. The interface allows more
  // streams after a retry: the old word that leaves before the restart may be the restart entry
  // itself or the restart of the retry before (the egress register or that restart held it); an
  // acknowledgement past every entry taken for sending restarts at it after at most two old words;
  // and acknowledged entries already taken for sending still leave.
  class mre_tb_model extends mre_ref_model;

    protected bit restart_taken[ENGINE_PORTS];
    protected bit retry_seen[ENGINE_PORTS];
    protected int unsigned since_retry[ENGINE_PORTS];
    protected bit [7:0] jump_points[ENGINE_PORTS][$];
    protected int unsigned jump_age[ENGINE_PORTS][$];
    protected bit [7:0] earlier_points[ENGINE_PORTS][$];
    protected bit [7:0] floor_seq[ENGINE_PORTS];
    int unsigned repeated_restarts;
    int unsigned acknowledged_resends;
    int unsigned restarts_at_ack;
    int unsigned earlier_restarts;

    function void core_reset();
      super.core_reset();
      for (int p = 0; p < ENGINE_PORTS; p++) begin
        restart_taken[p] = 0;
        retry_seen[p] = 0;
        since_retry[p] = 0;
        jump_points[p].delete();
        jump_age[p].delete();
        earlier_points[p].delete();
        floor_seq[p] = 0;
      end
    endfunction

    function string ack(int unsigned port, bit [7:0] ack_seq, bit retry);
      string text;
      bit [7:0] send_point;
      bit [7:0] ack_before;
      bit [7:0] earlier;
      bit recent;

      if (port >= ENGINE_PORTS)
        return super.ack(port, ack_seq, retry);
      send_point = retry_pending[port] ? retry_seq[port] : next_send[port];
      ack_before = ack_ptr[port];
      earlier = retry_seq[port];
      recent = retry_seen[port] && (retry_pending[port] || since_retry[port] <= retry_slack + 1);
      text = super.ack(port, ack_seq, retry);
      if (last_ack_dropped)
        return text;

      if (retry) begin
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
      end else if (retry_seen[port] && ack_seq != send_point && 8'(ack_seq - send_point) <= 8'd128) begin
        jump_points[port].push_back(ack_seq);
        jump_age[port].push_back(0);
      end
      return text;
    endfunction

    function string egress(int unsigned port, bit [56:0] desc, bit [7:0] seq, bit poison);
      string text;
      bit [7:0] acked;
      bit [7:0] stream;
      bit pending;

      if (port >= ENGINE_PORTS)
        return super.egress(port, desc, seq, poison);

      since_retry[port]++;
      if (since_retry[port] > retry_slack + 1) begin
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
      // a restart at an acknowledgement comes after at most two old words, and not once the stream reached it
      stream = retry_pending[port] ? retry_seq[port] : next_send[port];
      for (int i = jump_points[port].size() - 1; i >= 0; i--) begin
        jump_age[port][i]++;
        if (jump_age[port][i] > 3 || 8'(jump_points[port][i] - stream) == 0
            || 8'(jump_points[port][i] - stream) > 8'd128) begin
          jump_points[port].delete(i);
          jump_age[port].delete(i);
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
            jump_points[port] = jump_points[port][i + 1:$];
            jump_age[port] = jump_age[port][i + 1:$];
            restarts_at_ack++;
            break;
          end

      pending = retry_pending[port];
      acked = ack_ptr[port];
      if (retry_seen[port] && 8'(seq - floor_seq[port]) < 8'(acked - floor_seq[port])) begin
        ack_ptr[port] = seq;
        acknowledged_resends++;
      end
      text = super.egress(port, desc, seq, poison);
      ack_ptr[port] = acked;

      if (pending && !retry_pending[port] && since_retry[port] <= retry_slack)
        restart_taken[port] = 1;
      return text;
    endfunction

  endclass

endpackage
