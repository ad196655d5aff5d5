module mre_tb_partners
  import mre_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [31:0]   eg_valid,
  output logic [31:0]   eg_ready,
  input  logic [1823:0] eg_desc,
  input  logic [255:0]  eg_seq,
  input  logic [31:0]   eg_poison,
  output logic [31:0]   ack_valid,
  input  logic [31:0]   ack_ready,
  output logic [255:0]  ack_seq,
  output logic [31:0]   ack_retry
);

  localparam int N = 32;

  typedef struct {
    longint unsigned due;
    bit [7:0] value;
    bit retry;
  } ack_entry_t;

  typedef struct {
    int offset;
    bit retry;
    bit keep;
    bit absolute;
    bit [7:0] value;
  } inject_entry_t;

  typedef struct {
    bit [7:0] seq;
    longint unsigned arrival;
  } arrival_t;

  // controls
  int unsigned ready_percent[N];
  bit stall[N];
  bit hold[N];
  int unsigned ack_min = 2;
  int unsigned ack_max = 8;
  int unsigned retry_permille = 0;
  bit rewind_request[N];
  int unsigned retry_burst[N];
  bit [7:0] retry_burst_seq[N];

  // link state
  bit [7:0] expected[N];
  bit [7:0] seen_high[N];
  bit [7:0] sent_value[N];
  int unsigned peak_unacked[N];
  int unsigned received[N];
  int unsigned losses[N];
  int unsigned duplicates[N];
  int unsigned first_words[N];
  int unsigned retries_owed[N];
  ack_entry_t ack_queue[N][$];
  inject_entry_t inject_queue[N][$];

  // delays from a descriptor's transfer to the transfer of the acknowledge that covers it
  bit measuring = 0;
  longint unsigned ack_delay_sum;
  longint unsigned ack_delay_count;
  longint unsigned retry_delay_sum;
  longint unsigned retry_delay_count;
  int unsigned ack_delay_hist[16];
  int unsigned retry_delay_hist[16];
  arrival_t accepted[N][$];
  arrival_t lost[N][$];

  logic [31:0] ready_q;
  logic [31:0] valid_q;
  logic [255:0] seq_q;
  logic [31:0] retry_q;
  logic [31:0] valid_next;
  logic [255:0] seq_next;
  logic [31:0] retry_next;
  logic [31:0] ready_next;
  logic [31:0] held_valid;
  logic [1823:0] held_desc;
  logic [255:0] held_seq;
  logic [31:0] held_poison;
  longint unsigned now;

  assign eg_ready = ready_q & {N{rst_n}};
  assign ack_valid = valid_q & {N{rst_n}};
  assign ack_seq = seq_q;
  assign ack_retry = retry_q;

  initial begin
    for (int p = 0; p < N; p++) begin
      ready_percent[p] = 100;
      stall[p] = 0;
      hold[p] = 0;
      rewind_request[p] = 0;
      retry_burst[p] = 0;
      retry_burst_seq[p] = 0;
      received[p] = 0;
      losses[p] = 0;
      duplicates[p] = 0;
      first_words[p] = 0;
    end
    now = 0;
    clear();
    clear_delays();
  end

  function automatic void clear();
    for (int p = 0; p < N; p++) begin
      expected[p] = 0;
      seen_high[p] = 0;
      sent_value[p] = 0;
      peak_unacked[p] = 0;
      retries_owed[p] = 0;
      ack_queue[p].delete();
      inject_queue[p].delete();
      accepted[p].delete();
      lost[p].delete();
      retry_burst[p] = 0;
    end
    held_valid = '0;
  endfunction

  function automatic void clear_delays();
    ack_delay_sum = 0;
    ack_delay_count = 0;
    retry_delay_sum = 0;
    retry_delay_count = 0;
    for (int k = 0; k < 16; k++) begin
      ack_delay_hist[k] = 0;
      retry_delay_hist[k] = 0;
    end
  endfunction

  function automatic string delay_spread(int unsigned hist[16]);
    string text = "";
    for (int k = 0; k < 16; k++)
      if (hist[k] != 0)
        text = {text, $sformatf(" %0d%s:%0d", k, k == 15 ? "+" : "", hist[k])};
    return text;
  endfunction

  function automatic bit earlier(bit [7:0] seq, bit [7:0] value);
    return 8'(value - seq) != 0 && 8'(value - seq) <= 128;
  endfunction

  // delay figures of an acknowledge taken at this edge
  function automatic void covered(int p, bit [7:0] value, bit retry);
    int unsigned delay;
    while (accepted[p].size() != 0 && earlier(accepted[p][0].seq, value)) begin
      delay = int'(now - accepted[p][0].arrival);
      if (measuring) begin
        ack_delay_sum += delay;
        ack_delay_count++;
        ack_delay_hist[delay < 15 ? delay : 15]++;
      end
      void'(accepted[p].pop_front());
    end
    while (lost[p].size() != 0 && earlier(lost[p][0].seq, value))
      void'(lost[p].pop_front());
    if (retry && lost[p].size() != 0 && lost[p][0].seq == value) begin
      delay = int'(now - lost[p][0].arrival);
      if (measuring) begin
        retry_delay_sum += delay;
        retry_delay_count++;
        retry_delay_hist[delay < 15 ? delay : 15]++;
      end
      void'(lost[p].pop_front());
    end
  endfunction

  function automatic int unsigned unacked(int p);
    return int'(8'(expected[p] - sent_value[p]));
  endfunction

  function automatic bit quiet(int p);
    return ack_queue[p].size() == 0 && inject_queue[p].size() == 0 && !valid_q[p] && !rewind_request[p]
           && retry_burst[p] == 0;
  endfunction

  function automatic bit all_quiet();
    for (int p = 0; p < N; p++)
      if (!quiet(p))
        return 0;
    return 1;
  endfunction

  // an acknowledge out of turn; keep leaves the receiver as it is after a retry in the window
  function automatic void inject(int p, int offset, bit retry, bit keep = 0);
    inject_entry_t entry;
    entry.offset = offset;
    entry.retry = retry;
    entry.keep = keep;
    entry.absolute = 0;
    entry.value = 0;
    inject_queue[p].push_back(entry);
  endfunction

  // an acknowledge of a given sequence number, taken at the next edge when the queue is empty
  function automatic void inject_seq(int p, bit [7:0] value, bit retry);
    inject_entry_t entry;
    entry.offset = 0;
    entry.retry = retry;
    entry.keep = 1;
    entry.absolute = 1;
    entry.value = value;
    inject_queue[p].push_back(entry);
  endfunction

  // retries of one sequence number in consecutive cycles, leaving the receiver as it is
  function automatic void burst(int p, bit [7:0] value, int unsigned count);
    retry_burst_seq[p] = value;
    retry_burst[p] = count;
  endfunction

  function automatic void forget_retries();
    for (int p = 0; p < N; p++)
      retries_owed[p] = 0;
  endfunction

  // Each word draws its own delay, counted from the descriptor's transfer to the acknowledge's, and is
  // loaded onto the pins one edge ahead of that.
  function automatic void schedule(int p, bit [7:0] value, bit retry);
    ack_entry_t entry;
    entry.due = now + between(ack_min, ack_max) - 1;
    entry.value = value;
    entry.retry = retry;
    ack_queue[p].push_back(entry);
  endfunction

  // go-back-N receiver
  // every first transmission draws; a draw on one that is discarded waits for the next that arrives in order
  function automatic void receive(int p, bit [7:0] seq);
    bit first;
    first = (seq == seen_high[p]);
    if (first) begin
      seen_high[p]++;
      first_words[p]++;
      if (($urandom % 1000) < retry_permille)
        retries_owed[p]++;
    end
    if (seq != expected[p]) begin
      duplicates[p]++;
      return;
    end
    if (first && retries_owed[p] != 0) begin
      retries_owed[p]--;
      losses[p]++;
      lost[p].push_back('{seq, now});
      schedule(p, expected[p], 1);
      return;
    end
    accepted[p].push_back('{seq, now});
    expected[p]++;
    received[p]++;
    schedule(p, expected[p], 0);
    if (unacked(p) > peak_unacked[p])
      peak_unacked[p] = unacked(p);
  endfunction

  function automatic void load_ack(int p);
    inject_entry_t injected;
    bit found;
    bit [7:0] value;
    bit retry;
    ack_entry_t waiting[$];
    int unsigned back;
    int unsigned least_back;

    if (retry_burst[p] != 0) begin
      retry_burst[p]--;
      valid_next[p] = 1;
      seq_next[8*p +: 8] = retry_burst_seq[p];
      retry_next[p] = 1;
      return;
    end

    if (rewind_request[p]) begin
      rewind_request[p] = 0;
      ack_queue[p].delete();
      accepted[p].delete();
      lost[p].delete();
      expected[p] = sent_value[p];
      valid_next[p] = 1;
      seq_next[8*p +: 8] = sent_value[p];
      retry_next[p] = 1;
      return;
    end

    if (inject_queue[p].size() != 0) begin
      injected = inject_queue[p].pop_front();

      // a retry inside the window restarts the receiver too, so no later acknowledge overtakes it
      if (injected.retry && injected.offset == 0 && !injected.keep) begin
        ack_queue[p].delete();
        accepted[p].delete();
        lost[p].delete();
        expected[p] = sent_value[p];
      end
      valid_next[p] = 1;
      seq_next[8*p +: 8] = injected.absolute ? injected.value : 8'(int'(sent_value[p]) + injected.offset);
      retry_next[p] = injected.retry;
      return;
    end

    // Of the words due, the highest number goes and acknowledges the rest. A retry wins over an
    // acknowledge of the same number, and an acknowledge at or below the last one sent is dropped.
    found = 0;
    retry = 0;
    value = 0;
    least_back = 0;
    if (!hold[p]) begin
      waiting = ack_queue[p];
      ack_queue[p].delete();
      foreach (waiting[i]) begin
        if (waiting[i].due > now) begin
          ack_queue[p].push_back(waiting[i]);
          continue;
        end
        back = int'(8'(expected[p] - waiting[i].value));
        if (!waiting[i].retry && back >= unacked(p))
          continue;
        if (!found || back < least_back || back == least_back && waiting[i].retry) begin
          found = 1;
          least_back = back;
          value = waiting[i].value;
          retry = waiting[i].retry;
        end
      end
    end
    valid_next[p] = found;
    if (found) begin
      seq_next[8*p +: 8] = value;
      retry_next[p] = retry;
      sent_value[p] = value;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
      ready_q <= '0;
      valid_q <= '0;
      seq_q <= '0;
      retry_q <= '0;
    end else begin
      now++;
      valid_next = valid_q;
      seq_next = seq_q;
      retry_next = retry_q;
      for (int p = 0; p < N; p++) begin

        // egress stays put until taken
        if (held_valid[p]) begin
          if (!eg_valid[p])
            fail($sformatf("port %0d: eg_valid fell before eg_ready", p));
          else if (eg_desc[57*p +: 57] !== held_desc[57*p +: 57] || eg_seq[8*p +: 8] !== held_seq[8*p +: 8]
                   || eg_poison[p] !== held_poison[p])
            fail($sformatf("port %0d: egress word changed while it waited for eg_ready", p));
        end
        held_valid[p] = eg_valid[p] && !ready_q[p];
        held_desc[57*p +: 57] = eg_desc[57*p +: 57];
        held_seq[8*p +: 8] = eg_seq[8*p +: 8];
        held_poison[p] = eg_poison[p];

        if (valid_q[p] && ack_ready[p])
          covered(p, seq_q[8*p +: 8], retry_q[p]);

        if (eg_valid[p] && ready_q[p])
          receive(p, eg_seq[8*p +: 8]);

        if (!valid_q[p] || ack_ready[p])
          load_ack(p);

        ready_next[p] = !stall[p] && chance(ready_percent[p]);
      end
      ready_q <= ready_next;
      valid_q <= valid_next;
      seq_q <= seq_next;
      retry_q <= retry_next;
    end
  end

endmodule
