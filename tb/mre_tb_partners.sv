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
  } inject_entry_t;

  // controls
  int unsigned ready_percent[N];
  bit stall[N];
  bit hold[N];
  int unsigned ack_min = 2;
  int unsigned ack_max = 8;
  int unsigned retry_permille = 0;
  bit rewind_request[N];

  // link state
  bit [7:0] expected[N];
  bit [7:0] seen_high[N];
  bit [7:0] sent_value[N];
  int unsigned peak_unacked[N];
  int unsigned received[N];
  int unsigned losses[N];
  int unsigned duplicates[N];
  longint unsigned last_due[N];
  ack_entry_t ack_queue[N][$];
  inject_entry_t inject_queue[N][$];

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
      received[p] = 0;
      losses[p] = 0;
      duplicates[p] = 0;
    end
    now = 0;
    clear();
  end

  function automatic void clear();
    for (int p = 0; p < N; p++) begin
      expected[p] = 0;
      seen_high[p] = 0;
      sent_value[p] = 0;
      peak_unacked[p] = 0;
      last_due[p] = 0;
      ack_queue[p].delete();
      inject_queue[p].delete();
    end
    held_valid = '0;
  endfunction

  function automatic int unsigned unacked(int p);
    return int'(8'(expected[p] - sent_value[p]));
  endfunction

  function automatic bit quiet(int p);
    return ack_queue[p].size() == 0 && inject_queue[p].size() == 0 && !valid_q[p] && !rewind_request[p];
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
    inject_queue[p].push_back(entry);
  endfunction

  function automatic void schedule(int p, bit [7:0] value, bit retry);
    ack_entry_t entry;
    longint unsigned due;
    due = now + between(ack_min, ack_max);
    if (due < last_due[p])
      due = last_due[p];
    last_due[p] = due;
    entry.due = due;
    entry.value = value;
    entry.retry = retry;
    ack_queue[p].push_back(entry);
  endfunction

  // go-back-N receiver
  function automatic void receive(int p, bit [7:0] seq);
    bit first;
    first = (seq == seen_high[p]);
    if (first)
      seen_high[p]++;
    if (seq != expected[p]) begin
      duplicates[p]++;
      return;
    end
    if (first && ($urandom % 1000) < retry_permille) begin
      losses[p]++;
      schedule(p, expected[p], 1);
      return;
    end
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

    if (rewind_request[p]) begin
      rewind_request[p] = 0;
      ack_queue[p].delete();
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
        expected[p] = sent_value[p];
      end
      valid_next[p] = 1;
      seq_next[8*p +: 8] = 8'(int'(sent_value[p]) + injected.offset);
      retry_next[p] = injected.retry;
      return;
    end

    found = 0;
    retry = 0;
    value = 0;
    while (!hold[p] && ack_queue[p].size() != 0 && ack_queue[p][0].due <= now) begin
      found = 1;
      value = ack_queue[p][0].value;
      retry = retry | ack_queue[p][0].retry;
      void'(ack_queue[p].pop_front());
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
