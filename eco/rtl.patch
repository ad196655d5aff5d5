--- a/rtl/mre_pkg.sv
+++ b/rtl/mre_pkg.sv
@@ -55,6 +55,8 @@
   localparam logic [1:0] SREG_ECC = 2'd3;
   localparam logic [5:0] SREG_ERR_INJECT = 6'h20;
   localparam logic [5:0] SREG_POISON_LOG = 6'h21;
+  localparam logic [5:0] SREG_PORT_DOWN = 6'h22;
+  localparam logic [2:0] SREG_DISCARD = 3'b101;
 
   // top queue sizes
   localparam int FREE_DEPTH = 8;
--- a/rtl/mre_port.sv
+++ b/rtl/mre_port.sv
@@ -5,6 +5,7 @@
   input  logic                rst_n,
   input  logic                data_rst_n,
   input  logic                test_enable,
+  input  logic                down,
 
   input  logic                issue_valid,
   input  logic [CODE_W-1:0]   issue_code,
@@ -26,6 +27,7 @@
   input  logic                ack_retry,
 
   output logic [SEQ_W-1:0]    ack_advance,
+  output logic                event_discard,
 
   output logic [SEQ_W-1:0]    wr_ptr,
   output logic [SEQ_W-1:0]    ack_ptr,
@@ -279,9 +281,15 @@
   assign read_enable = pin_retry | port_read;
   assign read_row = pin_retry ? ack_seq[REPLAY_ADDR_W-1:0] : port_row;
 
+  // a port out of service holds its link state as after a reset, so it sends nothing, takes no
+  // acknowledgement and starts empty from sequence number 0 when it returns
+  logic link_rst_n;
+
+  assign link_rst_n = rst_n & ~down;
+
   // pointers
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!link_rst_n) begin
       wr_ptr <= '0;
       send_ptr <= '0;
       fetch_ptr <= '0;
@@ -309,25 +317,17 @@
 
   // control state
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!link_rst_n) begin
       issue_held <= 1'b0;
       ack_ready <= 1'b0;
       ack_held <= 1'b0;
       eg_valid <= 1'b0;
       fetch_pending <= 1'b0;
       retry_pending <= 1'b0;
-      head_made <= 1'b0;
       head_sent <= 1'b0;
       head_parked <= 1'b0;
       rewind <= 1'b0;
       prefetch_count <= '0;
-      room <= 1'b0;
-      ack_advance <= '0;
-      event_ack_drop <= 1'b0;
-      event_retry <= 1'b0;
-      event_corrected <= 1'b0;
-      event_uncorrectable <= 1'b0;
-      event_poison <= 1'b0;
     end else begin
       issue_held <= issue_valid;
       ack_ready <= 1'b1;
@@ -335,13 +335,38 @@
       eg_valid <= eg_load | (eg_open & head_take) | (eg_valid & ~eg_ready);
       fetch_pending <= fetch_granted;
       retry_pending <= follow_read & ~pin_retry;
-      head_made <= pin_retry & pin_clean;
       head_sent <= eg_open & head_take;
       head_parked <= ~eg_open & head_take;
       rewind <= rewind_request;
       prefetch_count <= prefetch_base + LEVEL_W'(prefetch_push) - LEVEL_W'(prefetch_pop);
+    end
+  end
+
+  // room, advances and events
+  // while the port is down, every entry it holds and every descriptor that reaches it counts
+  // as acknowledged, so the writes it is a member of go on retiring. head_made follows the pins
+  // each cycle and acts only with the acknowledgement register, which is held empty, so it keeps
+  // the slice reset alone and the pins' path to it gains no gate.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      head_made <= 1'b0;
+      room <= 1'b0;
+      ack_advance <= '0;
+      event_discard <= 1'b0;
+      event_ack_drop <= 1'b0;
+      event_retry <= 1'b0;
+      event_corrected <= 1'b0;
+      event_uncorrectable <= 1'b0;
+      event_poison <= 1'b0;
+    end else begin
+      head_made <= pin_retry & pin_clean;
       room <= SEQ_W'(wr_ptr - ack_ptr) <= ROOM_LIMIT;
-      ack_advance <= ack_take ? ack_offset : '0;
+      if (down) begin
+        ack_advance <= SEQ_W'(wr_ptr - ack_ptr) + SEQ_W'(issue_valid);
+      end else begin
+        ack_advance <= ack_take ? ack_offset : '0;
+      end
+      event_discard <= down;
       event_ack_drop <= ack_held & ~ack_in_window;
       event_retry <= retry_take;
       event_corrected <= (landing | head_read) & read_corrected;
--- a/rtl/mre_slice.sv
+++ b/rtl/mre_slice.sv
@@ -59,6 +59,8 @@
   logic [PORTS-1:0]                 inject_done;
   logic                             order_room;
   logic [PORTS-1:0][SEQ_W-1:0]      ack_advance;
+  logic [PORTS-1:0]                 event_discard;
+  logic [PORTS-1:0]                 port_down;
   logic [PORTS-1:0][SEQ_W-1:0]      wr_ptr;
   logic [PORTS-1:0][SEQ_W-1:0]      ack_ptr;
   logic [PORTS-1:0][SEQ_W-1:0]      send_ptr;
@@ -93,6 +95,7 @@
       .rst_n              (rst_n),
       .data_rst_n         (port_data_rst_n[p]),
       .test_enable        (test_enable),
+      .down               (port_down[p]),
       .issue_valid        (issue_valid[p]),
       .issue_code         (issue_code),
       .room               (port_room[p]),
@@ -109,6 +112,7 @@
       .ack_seq            (ack_seq[p*SEQ_W +: SEQ_W]),
       .ack_retry          (ack_retry[p]),
       .ack_advance        (ack_advance[p]),
+      .event_discard      (event_discard[p]),
       .wr_ptr             (wr_ptr[p]),
       .ack_ptr            (ack_ptr[p]),
       .send_ptr           (send_ptr[p]),
@@ -155,6 +159,9 @@
     .event_uncorrectable(event_uncorrectable),
     .event_poison       (event_poison),
     .poison_seq         (poison_seq),
+    .ack_advance        (ack_advance),
+    .event_discard      (event_discard),
+    .port_down          (port_down),
     .inject_enable      (inject_enable),
     .inject_mask        (inject_mask),
     .inject_done        (inject_done)
--- a/rtl/mre_slice_regs.sv
+++ b/rtl/mre_slice_regs.sv
@@ -25,6 +25,10 @@
   input  logic [PORTS-1:0]             event_poison,
   input  logic [PORTS-1:0][SEQ_W-1:0]  poison_seq,
 
+  input  logic [PORTS-1:0][SEQ_W-1:0]  ack_advance,
+  input  logic [PORTS-1:0]             event_discard,
+  output logic [PORTS-1:0]             port_down,
+
   output logic [PORTS-1:0]             inject_enable,
   output logic [CODE_W-1:0]            inject_mask,
   input  logic [PORTS-1:0]             inject_done
@@ -75,8 +79,12 @@
   logic [PORTS-1:0] ecc_clear;
   logic             inject_write;
   logic             poison_write;
+  logic             down_write;
+  logic             discard_space;
+  logic [PORTS-1:0] discard_clear;
 
   assign port_space = ~addr[5];
+  assign discard_space = addr[5:3] == SREG_DISCARD;
   assign port_select = addr[4:2];
   assign port_register = addr[1:0];
 
@@ -87,6 +95,8 @@
       ecc_clear <= '0;
       inject_write <= 1'b0;
       poison_write <= 1'b0;
+      down_write <= 1'b0;
+      discard_clear <= '0;
     end else begin
       for (int p = 0; p < PORTS; p++) begin
         logic selected;
@@ -97,6 +107,10 @@
       end
       inject_write <= request & write & (addr == SREG_ERR_INJECT);
       poison_write <= request & write & (addr == SREG_POISON_LOG);
+      down_write <= request & write & (addr == SREG_PORT_DOWN);
+      for (int p = 0; p < PORTS; p++) begin
+        discard_clear[p] <= request & write & discard_space & (addr[2:0] == 3'(p));
+      end
     end
   end
 
@@ -134,6 +148,40 @@
     end
   end
 
+  // ports out of service
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port_down <= '0;
+    end else if (down_write) begin
+      port_down <= wdata[PORTS-1:0];
+    end
+  end
+
+  // discarded entries, up to 128 in the cycle a port goes down
+  function automatic logic [COUNTER_W-1:0] add_next(input logic [COUNTER_W-1:0] count,
+                                                   input logic clear,
+                                                   input logic [SEQ_W-1:0] amount);
+    logic [COUNTER_W:0] sum;
+    if (clear) begin
+      return COUNTER_W'(amount);
+    end
+    sum = (COUNTER_W + 1)'(count) + (COUNTER_W + 1)'(amount);
+    return sum[COUNTER_W] ? '1 : sum[COUNTER_W-1:0];
+  endfunction
+
+  logic [PORTS-1:0][COUNTER_W-1:0] discard_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      discard_count <= '0;
+    end else begin
+      for (int p = 0; p < PORTS; p++) begin
+        discard_count[p] <= add_next(discard_count[p], discard_clear[p],
+                                     event_discard[p] ? ack_advance[p] : '0);
+      end
+    end
+  end
+
   // poison log, lowest port first
   logic             poison_logged;
   logic [2:0]       poison_port;
@@ -214,6 +262,10 @@
       read_data = {21'b0, inject_position, inject_double, inject_port, inject_armed};
     end else if (addr == SREG_POISON_LOG) begin
       read_data = {poison_logged, 12'b0, poison_port, 8'b0, poison_logged_seq};
+    end else if (addr == SREG_PORT_DOWN) begin
+      read_data = {24'b0, port_down};
+    end else if (discard_space) begin
+      read_data = {16'b0, discard_count[addr[2:0]]};
     end
   end
 
