--- a/model/cor_model.sv
+++ b/model/cor_model.sv
@@ -17,8 +17,11 @@
   localparam int FLIP_SLACK = 16;
 
   typedef enum int {RUNNING, KEPT, DROPPED, ABANDONED} fate_e;
-  typedef enum int {F_READY, F_OVERRUN, F_ABANDONED, F_BUSY, F_SEQ, F_IRQ_EN} field_e;
-  localparam int FIELDS = 6;
+  typedef enum int {F_READY, F_OVERRUN, F_ABANDONED, F_BUSY, F_SEQ, F_IRQ_EN, F_DROPPED,
+                    F_OVERRUN_IRQ_EN} field_e;
+  localparam int FIELDS = 8;
+  localparam int DROPPED_MAX = 'hFFFF;
+  localparam int OPEN = 32'h7FFF_FFFF;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -147,6 +150,7 @@
     bit enable;
     bit align;
     bit irq_en;
+    bit overrun_irq_en;
     int dumps_reg;
     byte unsigned thresh[8];
 
@@ -164,6 +168,9 @@
     int thresh_changes[$];
     cor_integration current;
     cor_integration pending_flip;
+    cor_integration fate_pending;
+    int fate_boundary;
+    cor_change overrun_pending;
     cor_integration integrations[$];
     bit ready;
     bit overrun;
@@ -186,6 +193,7 @@
       enable = 0;
       align = 0;
       irq_en = 0;
+      overrun_irq_en = 0;
       dumps_reg = 0;
       foreach (thresh[s]) thresh[s] = 0;
       epoch = 0;
@@ -210,6 +218,9 @@
       thresh_changes.delete();
       current = null;
       pending_flip = null;
+      fate_pending = null;
+      fate_boundary = -1;
+      overrun_pending = null;
       integrations.delete();
       ready = 0;
       overrun = 0;
@@ -223,6 +234,7 @@
         changes[f].delete();
       end
       init_value[F_IRQ_EN] = irq_en;
+      init_value[F_OVERRUN_IRQ_EN] = overrun_irq_en;
       buffer_changes.delete();
       count_changes.delete();
     endfunction
@@ -237,9 +249,11 @@
     function void axi_reset(int at);
       if (enable || align) control_event(at, "AXI reset");
       if (irq_en) log_change(F_IRQ_EN, at - SETTLE, at + SETTLE, 0, null);
+      if (overrun_irq_en) log_change(F_OVERRUN_IRQ_EN, at - SETTLE, at + SETTLE, 0, null);
       enable = 0;
       align = 0;
       irq_en = 0;
+      overrun_irq_en = 0;
       dumps_reg = 0;
       foreach (thresh[s]) begin
         if (thresh[s] != 0 && at >= 0) thresh_changes.push_back(at);
@@ -357,7 +371,6 @@
     function void boundary(int b, bit named, bit moved);
       bit completed = 0;
       bit was_busy = (current != null);
-      cor_change entry;
 
       if (b - last_control <= GUARD)
         report($sformatf("boundary %0d is %0d cycles after a control write at %0d", b,
@@ -370,24 +383,9 @@
         if (b == current.stop) begin
           completed = 1;
           if (verbose) $display("model: integration %0d..%0d kept %0d", current.start, b, !ready);
-          if (!ready) begin
-            seq++;
-            current.fate = KEPT;
-            current.seq = seq;
-            ready = 1;
-            pending_flip = current;
-            log_change(F_READY, b + 1, b + FLIP_LIMIT + FLIP_SLACK, 1, null);
-            log_change(F_SEQ, b + 1, b + FLIP_LIMIT + FLIP_SLACK, seq, null);
-            entry = new(b - GUARD, b + GUARD, 0, current);
-            count_changes.push_back(entry);
-            entry = new(b + 1, b + FLIP_LIMIT + FLIP_SLACK, 0, current);
-            buffer_changes.push_back(entry);
-          end else begin
-            current.fate = DROPPED;
-            dropped_count++;
-            if (!overrun) log_change(F_OVERRUN, b - GUARD, b + GUARD, 1, null);
-            overrun = 1;
-          end
+          if (fate_boundary == b) fate_pending = current;
+          else if (!ready) keep(current, b);
+          else drop(current, b);
           current = null;
         end else if (named || !enable) begin
           if (verbose) $display("model: integration %0d..%0d abandoned at %0d", current.start, current.stop, b);
@@ -414,6 +412,70 @@
                  running_start(), running_start() + running_dumps() * DUMP);
     endfunction
 
+    function void keep(cor_integration rec, int b);
+      cor_change entry;
+      seq++;
+      rec.fate = KEPT;
+      rec.seq = seq;
+      ready = 1;
+      pending_flip = rec;
+      log_change(F_READY, b + 1, b + FLIP_LIMIT + FLIP_SLACK, 1, null);
+      log_change(F_SEQ, b + 1, b + FLIP_LIMIT + FLIP_SLACK, seq, null);
+      entry = new(b - GUARD, b + GUARD, 0, rec);
+      count_changes.push_back(entry);
+      entry = new(b + 1, b + FLIP_LIMIT + FLIP_SLACK, 0, rec);
+      buffer_changes.push_back(entry);
+    endfunction
+
+    // DROPPED counts every drop and holds at its top
+    function void drop(cor_integration rec, int b);
+      rec.fate = DROPPED;
+      dropped_count++;
+      if (dropped_count <= DROPPED_MAX) log_change(F_DROPPED, b - GUARD, b + GUARD, dropped_count, null);
+      if (!overrun) log_change(F_OVERRUN, b - GUARD, b + GUARD, 1, null);
+      overrun = 1;
+    endfunction
+
+    // A RELEASE that the bench writes at boundary b, where it meets the fate
+    // decision. Either order is allowed, so the integration that completes
+    // there waits for fate_seen, which gives the outcome that the bench read.
+    function void fate_free(int b);
+      fate_boundary = b;
+      fate_pending = null;
+    endfunction
+
+    function void fate_seen(int at, bit kept);
+      cor_integration rec = fate_pending;
+      int b = fate_boundary;
+      fate_boundary = -1;
+      fate_pending = null;
+      if (rec == null) begin
+        report($sformatf("no integration completed at the contested boundary %0d", b));
+        return;
+      end
+      if (ready) begin
+        ready = 0;
+        log_change(F_READY, at - SETTLE, at + SETTLE, 0, null);
+      end
+      if (kept) keep(rec, b);
+      else drop(rec, b);
+    endfunction
+
+    // A STATUS W1C of OVERRUN that the bench writes at a drop. Until
+    // overrun_seen gives the outcome, any value may be read from 'from' on.
+    function void overrun_free(int from);
+      overrun_pending = new(from, OPEN, overrun, null);
+      changes[F_OVERRUN].push_back(overrun_pending);
+    endfunction
+
+    function void overrun_seen(int at, bit value);
+      if (overrun_pending == null) return;
+      overrun_pending.to = at;
+      overrun_pending.value = value;
+      overrun_pending = null;
+      overrun = value;
+    endfunction
+
     // READY seen high by the bench (irq or STATUS) at core index 'at'
     function void flip_seen(int at);
       if (pending_flip == null) return;
@@ -445,9 +507,12 @@
         'h004: begin
           if (data[0] != enable || data[1] != align) control_event(at, "CTRL write");
           if (data[2] != irq_en) log_change(F_IRQ_EN, at - SETTLE, at + SETTLE, data[2], null);
+          if (data[3] != overrun_irq_en)
+            log_change(F_OVERRUN_IRQ_EN, at - SETTLE, at + SETTLE, data[3], null);
           enable = data[0];
           align = data[1];
           irq_en = data[2];
+          overrun_irq_en = data[3];
         end
         'h008: begin
           if (data[13:0] != dumps_reg) control_event(at, "DUMPS write");
@@ -647,7 +712,7 @@
       end else begin
         case (a)
           'h000: data = 32'h434F0000 + lags;
-          'h004: data = {irq_en, align, enable};
+          'h004: data = {overrun_irq_en, irq_en, align, enable};
           'h008: data = dumps_reg;
           'h00C: begin
             expect_field(F_READY, at, value, c);
@@ -668,25 +733,66 @@
             data = value;
             care = c ? '1 : '0;
           end
+          'h018: expect_dropped(at, data, care);
           default: data = 0;
         endcase
       end
     endfunction
 
-    function void irq_expect(int at, output bit value, output bit care);
-      int ready_value, enable_value;
-      bit ready_care, enable_care;
-      expect_field(F_READY, at, ready_value, ready_care);
-      expect_field(F_IRQ_EN, at, enable_value, enable_care);
-      if ((ready_care && ready_value == 0) || (enable_care && enable_value == 0)) begin
+    // DROPPED near a drop reads the old or the new count, so only the bits
+    // that the two share are compared there
+    function void expect_dropped(int at, output logic [31:0] data, output logic [31:0] care);
+      int older = 0;
+      data = 0;
+      care = '1;
+      foreach (changes[F_DROPPED][i]) begin
+        cor_change entry = changes[F_DROPPED][i];
+        if (at > entry.to) begin
+          data = entry.value;
+        end else if (at >= entry.from) begin
+          older = data;
+          data = entry.value;
+          care[15:0] = ~(older[15:0] ^ data[15:0]);
+        end
+      end
+    endfunction
+
+    // One source of irq, a status bit and its enable; care is low where
+    // either may be mid-change
+    function void irq_term(field_e status, field_e mask, int at, output bit value, output bit care);
+      int status_value, mask_value;
+      bit status_care, mask_care;
+      expect_field(status, at, status_value, status_care);
+      expect_field(mask, at, mask_value, mask_care);
+      if ((status_care && status_value == 0) || (mask_care && mask_value == 0)) begin
         value = 0;
         care = 1;
       end else begin
         value = 1;
-        care = ready_care && enable_care;
+        care = status_care && mask_care;
       end
     endfunction
 
+    function void irq_expect(int at, output bit value, output bit care);
+      bit ready_value, ready_care, overrun_value, overrun_care;
+      irq_term(F_READY, F_IRQ_EN, at, ready_value, ready_care);
+      irq_term(F_OVERRUN, F_OVERRUN_IRQ_EN, at, overrun_value, overrun_care);
+      if ((ready_care && ready_value) || (overrun_care && overrun_value)) begin
+        value = 1;
+        care = 1;
+      end else begin
+        value = 0;
+        care = ready_care && overrun_care;
+      end
+    endfunction
+
+    // irq high shows READY only where the overrun source is known to be off
+    function bit irq_shows_ready(int at);
+      bit value, care;
+      irq_term(F_OVERRUN, F_OVERRUN_IRQ_EN, at, value, care);
+      return care && !value;
+    endfunction
+
     // Next boundary that the current state can reach, for the bench's timing
     function int next_boundary();
       if (strobe_pending && strobe_boundary <= next_grid) return strobe_boundary;
--- a/tb/chabahar_cor_tb.sv
+++ b/tb/chabahar_cor_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [12:0] A_STATUS = 13'h00C;
   localparam logic [12:0] A_RELEASE = 13'h010;
   localparam logic [12:0] A_SEQ = 13'h014;
+  localparam logic [12:0] A_DROPPED = 13'h018;
   localparam logic [12:0] A_THRESH = 13'h020;
   localparam logic [12:0] A_COUNT = 13'h100;
   localparam logic [12:0] A_BUFFER = 13'h1000;
@@ -22,6 +23,7 @@
   localparam logic [31:0] ENABLE = 32'h1;
   localparam logic [31:0] ALIGN = 32'h2;
   localparam logic [31:0] IRQ_EN = 32'h4;
+  localparam logic [31:0] OVERRUN_IRQ_EN = 32'h8;
 
   localparam int READ_LOST = 1;
   localparam int READ_CORE_RESET = 2;
@@ -406,6 +408,27 @@
     axi_rst_n = 1;
   endtask
 
+  // axi_rst_n alone on an idle bus, low for nine axi_clk edges. The pin
+  // changes late in an axi_clk cycle, so the next edge is the first to see
+  // it: arready falls at the third edge that sees it low and rises again at
+  // the third that sees it high.
+  task automatic axi_reset_idle();
+    do late(); while (!model.quiet(now_index(), 8));
+    if (s_axi_arready !== 1'b1) fail("arready low on the idle bus before the AXI reset");
+    axi_reset_assert();
+    for (int edges = 1; edges <= 8; edges++) begin
+      late();
+      if (s_axi_arready !== (edges < 3))
+        fail($sformatf("arready %b at axi_clk edge %0d with axi_rst_n low", s_axi_arready, edges));
+    end
+    axi_reset_release();
+    for (int edges = 1; edges <= 4; edges++) begin
+      late();
+      if (s_axi_arready !== (edges >= 3))
+        fail($sformatf("arready %b at axi_clk edge %0d with axi_rst_n high", s_axi_arready, edges));
+    end
+  endtask
+
   // Power-up with both resets low for 'hold' axi_clk cycles
   task automatic power_up(bit core_first, int hold);
     repeat (hold) @(posedge axi_clk);
@@ -663,7 +686,7 @@
   always @(negedge clk) begin
     bit value, care;
     if (axi_clk === 1'b0 && core_live && model != null && now_index() >= 0 && rst_n === 1'b1) begin
-      if (irq === 1'b1) model.flip_seen(now_index());
+      if (irq === 1'b1 && model.irq_shows_ready(now_index())) model.flip_seen(now_index());
       model.irq_expect(now_index(), value, care);
       if (care && irq !== value) fail($sformatf("irq %b, expected %b", irq, value));
       if (irq === 1'b1 && !irq_before) begin
@@ -904,6 +927,261 @@
   endfunction
 
   // ---------------------------------------------------------------------
+  // DROPPED and the overrun interrupt
+
+  localparam int CLEAR_BEFORE = 0;
+  localparam int CLEAR_MET = 1;
+  localparam int CLEAR_AFTER = 2;
+
+  function automatic int running_end();
+    if (model.running_start() < 0) return -1;
+    return model.running_start() + model.running_dumps() * DUMP;
+  endfunction
+
+  // past the running integration's end, clear of its boundary
+  task automatic pass_end();
+    int stop = running_end();
+    if (stop < 0) fail("no integration runs");
+    else wait_index(stop + GUARD + 16);
+  endtask
+
+  task automatic wait_ready(input int limit);
+    logic [31:0] status;
+    int start = now_index();
+    do begin
+      wait_cycles(100);
+      reg_read(A_STATUS, status);
+    end while (status[0] !== 1'b1 && now_index() < start + limit);
+    if (status[0] !== 1'b1) fail($sformatf("READY not set within %0d cycles", limit));
+  endtask
+
+  // A write that moves irq: irq keeps its level in the cycle in which bvalid
+  // rises and shows 'after' one axi_clk cycle later
+  task automatic irq_write(input logic [12:0] addr, input logic [31:0] data, input bit after);
+    fork
+      reg_write(addr, data);
+      begin
+        logic level;
+        do begin
+          level = irq;
+          late();
+        end while (s_axi_bvalid !== 1'b1);
+        if (irq !== level)
+          fail($sformatf("irq went %b in the cycle in which the write of %h to %h answered", irq, data, addr));
+        late();
+        if (irq !== after)
+          fail($sformatf("irq %b one axi_clk cycle after the write of %h to %h, expected %b", irq, data, addr, after));
+      end
+    join
+  endtask
+
+  // irq under each pair of enables, with READY and OVERRUN as they stand
+  // and the other CTRL bits kept
+  task automatic irq_matrix(input logic [31:0] ctrl, input bit ready, input bit overrun);
+    logic [31:0] status;
+    reg_read(A_STATUS, status);
+    if (status[1:0] !== {overrun, ready})
+      fail($sformatf("STATUS %h before the interrupt matrix, the test expects READY %b and OVERRUN %b",
+                     status, ready, overrun));
+    for (int i = 0; i < 4; i++) begin
+      logic [31:0] enables;
+      enables = (i[0] ? IRQ_EN : 0) | (i[1] ? OVERRUN_IRQ_EN : 0);
+      irq_write(A_CTRL, ctrl | enables, (ready && i[0]) || (overrun && i[1]));
+    end
+  endtask
+
+  // Reads of DROPPED back to back across the boundary b of the next drop,
+  // started 'shift' axi_clk cycles later than the plain burst. A read's data
+  // edge is the axi_clk edge that ends the cycle after its AR handshake; it
+  // reads the old count when that edge is at or before core edge b + 1 and
+  // the new one after it. last_old and first_new return the data edges of
+  // the reads on either side of the change, counted from b.
+  task automatic dropped_across(input logic [31:0] count, input int shift, output int last_old,
+                                output int first_new);
+    logic [12:0] addr[$];
+    logic [31:0] data[$];
+    logic [1:0] resp[$];
+    int edge_at[$];
+    int flags[$];
+    int b, cycles;
+    bit counted = 0;
+    for (int i = 0; i < 32; i++) addr.push_back(A_DROPPED);
+    b = running_end();
+    last_old = -DUMP;
+    first_new = DUMP;
+    wait_index(b - 96 + 2 * shift);
+    master.read_burst(addr, data, resp, edge_at, flags, cycles);
+    foreach (addr[i]) begin
+      int data_edge;
+      logic [31:0] expected;
+      check_read(addr[i], data[i], resp[i], edge_at[i], flags[i]);
+      if (data[i] === count + 1) counted = 1;
+      else if (data[i] !== count || counted)
+        fail($sformatf("DROPPED read %h at the drop, after %0d of %0d reads; the count was %0d", data[i],
+                       i, addr.size(), count));
+
+      data_edge = edge_at[i] - core_base + 2 - b;
+      expected = (data_edge <= 1) ? count : count + 1;
+      if (flags[i] != 0) fail($sformatf("read %0d of DROPPED across the drop at %0d lost", i, b));
+      else if (data[i] !== expected)
+        fail($sformatf("DROPPED read %h with its data edge at b %s %0d for the drop at b = %0d, expected %h",
+                       data[i], data_edge < 0 ? "-" : "+", data_edge < 0 ? -data_edge : data_edge, b,
+                       expected));
+      if (data_edge <= 1 && data_edge > last_old) last_old = data_edge;
+      if (data_edge > 1 && data_edge < first_new) first_new = data_edge;
+    end
+    if (data[0] !== count || data[addr.size() - 1] !== count + 1)
+      fail($sformatf("DROPPED reads across the drop went from %h to %h, not %0d to %0d", data[0],
+                     data[addr.size() - 1], count, count + 1));
+  endtask
+
+  // One burst across each of three drops, each one axi_clk cycle later than
+  // the one before, so that together they read DROPPED at every axi_clk edge
+  // near its change. Returns the last data edge that read the old count.
+  task automatic dropped_sweep(input logic [31:0] count, output int last_old);
+    int old_edge, new_edge;
+    int first_new = DUMP;
+    last_old = -DUMP;
+    for (int shift = 0; shift < 3; shift++) begin
+      dropped_across(count + shift, shift, old_edge, new_edge);
+      if (old_edge > last_old) last_old = old_edge;
+      if (new_edge < first_new) first_new = new_edge;
+    end
+    note($sformatf("DROPPED read the old count up to data edge b + %0d and the new one from b + %0d",
+                   last_old, first_new));
+    if (first_new - last_old != 2)
+      fail($sformatf("the reads of DROPPED left the axi_clk edges from b + %0d to b + %0d unread", last_old,
+                     first_new));
+  endtask
+
+  // A STATUS W1C of OVERRUN that answers about 'offset' cycles from the
+  // boundary of the next drop, with OVERRUN set and shown alone on irq.
+  // A clear ahead of the drop leaves OVERRUN low for a cycle or more, which
+  // irq shows; one after it leaves OVERRUN low. Where the two meet, OVERRUN
+  // stays set and irq never falls. The drop counts in every case.
+  task automatic clear_at_drop(input int offset, output int write_at, output int outcome);
+    logic [31:0] count, status;
+    logic [1:0] resp;
+    int b, edge_at;
+    bit ok;
+    bit dipped = 0;
+    b = running_end();
+    wait_index(b + offset - 64);
+    reg_read(A_DROPPED, count);
+    reg_read(A_STATUS, status);
+    if (status[1] !== 1'b1 || irq !== 1'b1) fail("OVERRUN and irq should be set before the clear");
+    wait_index(b + offset);
+    model.overrun_free(now_index());
+    fork
+      master.write(A_STATUS, 32'h2, resp, edge_at, ok);
+      while (now_index() < b + GUARD + 8) begin
+        late();
+        if (irq !== 1'b1) dipped = 1;
+      end
+    join
+    write_at = edge_at - core_base;
+    if (!ok || resp !== OKAY) fail($sformatf("STATUS W1C at the drop answered %b", resp));
+    reg_read(A_STATUS, status);
+    model.overrun_seen(now_index(), status[1]);
+    reg_expect(A_DROPPED, count + 1);
+    if (status[1] !== 1'b1) outcome = CLEAR_AFTER;
+    else if (dipped) outcome = CLEAR_BEFORE;
+    else outcome = CLEAR_MET;
+    if ((outcome == CLEAR_AFTER) != (irq !== 1'b1))
+      fail($sformatf("irq %b with OVERRUN %b after the clear", irq, status[1]));
+  endtask
+
+  // W1C launched at a range of offsets from the drop; returns how many met it
+  task automatic clear_sweep(output int met);
+    int outcome, write_at;
+    int last = CLEAR_BEFORE;
+    int seen[3] = '{0, 0, 0};
+    string names[3] = '{"before", "with", "after"};
+    for (int offset = -10; offset <= -2; offset += 2) begin
+      int b;
+      if (!model.overrun) pass_end();
+      b = running_end();
+      clear_at_drop(offset, write_at, outcome);
+      note($sformatf("OVERRUN cleared %s the drop at %0d, by the write at %0d", names[outcome], b, write_at));
+      if (outcome < last)
+        fail($sformatf("a clear at %0d acted %s the drop at %0d, after one that acted %s", write_at,
+                       names[outcome], b, names[last]));
+      last = outcome;
+      seen[outcome]++;
+    end
+    if (seen[CLEAR_BEFORE] == 0 || seen[CLEAR_AFTER] == 0)
+      fail("the clears did not straddle the drop");
+    met = seen[CLEAR_MET];
+  endtask
+
+  // RELEASE that answers about 'offset' cycles from the boundary that decides
+  // the running integration's fate, with READY set and OVERRUN clear. Either
+  // fate is allowed; DROPPED, OVERRUN, READY and SEQ must all tell the same one.
+  task automatic release_at_fate(input int offset, output int write_at, output bit kept);
+    logic [31:0] seq, count, status, data;
+    logic [1:0] resp;
+    int b, edge_at, flags;
+    bit ok;
+    b = running_end();
+    wait_index(b + offset - 64);
+    reg_read(A_SEQ, seq);
+    reg_read(A_DROPPED, count);
+    reg_expect(A_STATUS, 32'h9);
+    model.fate_free(b);
+    wait_index(b + offset);
+    master.write(A_RELEASE, 32'h1, resp, edge_at, ok);
+    write_at = edge_at - core_base;
+    if (!ok || resp !== OKAY) fail($sformatf("RELEASE at the boundary answered %b", resp));
+
+    // the model learns the fate from these reads
+    wait_index(b + GUARD + 16);
+    master.read(A_DROPPED, data, resp, edge_at, flags);
+    master.read(A_STATUS, status, resp, edge_at, flags);
+    kept = (data === count);
+    if (!kept && data !== count + 1)
+      fail($sformatf("DROPPED went from %0d to %h at one boundary", count, data));
+    if (status[1] !== !kept)
+      fail($sformatf("OVERRUN %b, but DROPPED went from %0d to %0d", status[1], count, data));
+    if (status[0] !== 1'b0) fail("READY still set after the release");
+    model.fate_seen(write_at, kept);
+    foreach (readout_at[i])
+      if (readout_at[i] == b) begin
+        readout_written[i] = kept;
+        readout_flip[i] = kept;
+      end
+
+    // a kept result flips with the next SEQ, a dropped one leaves READY low
+    if (kept) wait_ready(FLIP_LIMIT + FLIP_SLACK);
+    wait_index(b + FLIP_LIMIT + FLIP_SLACK + 8);
+    reg_expect(A_SEQ, seq + kept);
+    reg_expect(A_DROPPED, count + !kept);
+    reg_expect(A_STATUS, kept ? 32'h9 : 32'hA);
+    if (!kept) reg_write(A_STATUS, 32'h2);
+  endtask
+
+  task automatic release_sweep();
+    int write_at;
+    int outcomes[2] = '{0, 0};
+    bit kept;
+    bit dropped_before = 0;
+    for (int offset = -10; offset <= -2; offset += 2) begin
+      int b;
+      if (!model.ready) begin
+        pass_end();
+        wait_ready(FLIP_LIMIT + FLIP_SLACK);
+      end
+      b = running_end();
+      release_at_fate(offset, write_at, kept);
+      note($sformatf("RELEASE at %0d, at the end %0d: %s", write_at, b, kept ? "kept" : "dropped"));
+      if (kept && dropped_before)
+        fail($sformatf("the integration that ends at %0d was kept after an earlier release dropped one", b));
+      dropped_before |= !kept;
+      outcomes[kept]++;
+    end
+    if (outcomes[0] == 0 || outcomes[1] == 0) fail("the releases did not straddle the fate");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Runs
 
   task automatic run_workload();
@@ -999,6 +1277,7 @@
     reg_check(A_THRESH + 4);
     reg_check(A_STATUS);
     reg_check(A_SEQ);
+    reg_check(A_DROPPED);
   endtask
 
   task automatic run_dr2();
@@ -1185,6 +1464,7 @@
   // DR-5: whole reads at the stated rate against N = 1 and N = 2
   task automatic run_dr5();
     cor_integration rec;
+    int met_first, met_second;
     int thresholds[8] = '{25, 25, 25, 25, 25, 25, 25, 25};
     stim_correlated();
     bring_up();
@@ -1204,13 +1484,35 @@
       reg_write(A_STATUS, 32'h2);
     end
     if (model.count_fate(DROPPED) == 0) fail("the test expected dropped integrations");
+
+    // A STATUS W1C of OVERRUN and a RELEASE, each written over a range of
+    // cycles around the boundary of a drop. The clears run on both axi_clk
+    // phases of the core, since a clear can act in the cycle of the drop on
+    // one of them only.
+    foreach (valid_pct[s]) valid_pct[s] = 0;
+    reg_write(A_DUMPS, 0);
+    reg_write(A_CTRL, ENABLE | OVERRUN_IRQ_EN);
+    wait_ready(4000);
+    pass_end();
+    clear_sweep(met_first);
+    reg_write(A_CTRL, ENABLE);
+    reg_write(A_STATUS, 32'h2);
+    release_sweep();
+
+    core_reset_in_dump(20, 1);
+    reg_write(A_CTRL, ENABLE | OVERRUN_IRQ_EN);
+    wait_ready(4000);
+    pass_end();
+    clear_sweep(met_second);
+    if (met_first + met_second == 0) fail("no clear met a drop in its cycle on either phase");
   endtask
 
   // Each reset alone in traffic
   task automatic run_resets();
     cor_integration rec;
     logic [12:0] addr[$];
-    int at, cycles;
+    logic [31:0] status, count;
+    int at, cycles, stop;
     int thresholds[8] = '{35, 35, 35, 35, 35, 35, 35, 35};
     stim_correlated();
     bring_up();
@@ -1339,6 +1641,65 @@
     reg_write(A_CTRL, ENABLE | IRQ_EN);
     deliver(1, 256, rec);
     reg_check(A_STATUS);
+
+    // rst_n alone with drops counted: DROPPED starts again from 0, and CTRL
+    // keeps both interrupt enables
+    foreach (valid_pct[s]) valid_pct[s] = 0;
+    reg_write(A_STATUS, 32'h6);
+    reg_write(A_CTRL, ENABLE | IRQ_EN | OVERRUN_IRQ_EN);
+    wait_irq(4000, at);
+    reg_read(A_DROPPED, count);
+    pass_end();
+    pass_end();
+    reg_expect(A_DROPPED, count + 2);
+    core_reset_in_dump(20);
+    reg_expect(A_DROPPED, 0);
+    reg_expect(A_STATUS, 32'h0);
+    reg_expect(A_CTRL, ENABLE | IRQ_EN | OVERRUN_IRQ_EN);
+    if (irq !== 1'b0) fail("irq high after the core reset");
+    wait_irq(4000, at);
+    pass_end();
+    reg_expect(A_DROPPED, 1);
+    reg_expect(A_STATUS, 32'hB);
+
+    // axi_rst_n alone with OVERRUN set: OVERRUN and DROPPED stay, both
+    // enables fall, and irq stays low until OVERRUN_IRQ_EN is written back
+    wait_quiet();
+    axi_reset_idle();
+    reg_expect(A_CTRL, 0);
+    reg_expect(A_DROPPED, 1);
+    reg_read(A_STATUS, status);
+    if (status[1] !== 1'b1) fail("OVERRUN cleared by the AXI reset");
+    repeat (32) begin
+      late();
+      if (irq !== 1'b0) fail("irq high after the AXI reset");
+    end
+    irq_write(A_CTRL, OVERRUN_IRQ_EN, 1);
+
+    // axi_rst_n alone inside the last window of an integration of N = 1,
+    // with READY held. ENABLE falls, but the next boundary is the scheduled
+    // end, so rule 1 drops the integration there instead of abandoning it.
+    if (model.running_start() >= 0) pass_end();
+    irq_write(A_STATUS, 32'h2, 0);
+    reg_read(A_DROPPED, count);
+    reg_write(A_DUMPS, 0);
+    reg_write(A_CTRL, ENABLE);
+    while (model.running_start() < 0) @(negedge clk);
+    rec = model.current;
+    stop = running_end();
+    wait_index(rec.start + GUARD + 16);
+    reg_expect(A_STATUS, 32'h9);
+    wait_quiet();
+    if (model.next_boundary() != stop)
+      fail($sformatf("the next boundary %0d is not the scheduled end %0d", model.next_boundary(), stop));
+    axi_reset_idle();
+    wait_index(stop + GUARD + 16);
+    if (rec.fate != DROPPED)
+      fail($sformatf("the model gave the integration %0d..%0d fate %s, not a drop", rec.start, rec.stop,
+                     rec.fate.name()));
+    reg_expect(A_DROPPED, count + 1);
+    reg_expect(A_STATUS, 32'h3);
+    reg_expect(A_CTRL, 0);
   endtask
 
   // Valid gaps at N = 1, then one integration of 128 dumps. In that one
@@ -1425,10 +1786,10 @@
     cor_integration rec;
     logic [31:0] data, previous;
     logic [1:0] resp;
-    int read_edge, write_edge, at;
+    int read_edge, write_edge, at, old_edge, other_old_edge;
     bit read_first;
-    logic [12:0] read_only[$] = '{13'h000, 13'h014, 13'h100, 13'h1FC, 13'h1000, 13'h1FFC};
-    logic [12:0] unlisted[$] = '{13'h018, 13'h01C, 13'h040, 13'h080, 13'h0FC, 13'h200, 13'h800, 13'hFFC};
+    logic [12:0] read_only[$] = '{13'h000, 13'h014, 13'h018, 13'h100, 13'h1FC, 13'h1000, 13'h1FFC};
+    logic [12:0] unlisted[$] = '{13'h01C, 13'h040, 13'h080, 13'h0FC, 13'h200, 13'h800, 13'hFFC};
     stim_correlated();
     bring_up();
 
@@ -1438,9 +1799,10 @@
     reg_expect(A_STATUS, 0);
     reg_expect(A_RELEASE, 0);
     reg_expect(A_SEQ, 0);
+    reg_expect(A_DROPPED, 0);
     for (int s = 0; s < 8; s++) reg_expect(A_THRESH + 4 * s, 0);
     reg_write(A_CTRL, 32'hFFFF_FFF8);
-    reg_expect(A_CTRL, 0);
+    reg_expect(A_CTRL, OVERRUN_IRQ_EN);
     reg_write(A_DUMPS, 32'hFFFF_FFFF);
     reg_expect(A_DUMPS, 32'h3FFF);
     reg_write(A_DUMPS, 0);
@@ -1485,6 +1847,7 @@
     if (rec == null) return;
     wait_index(rec.stop + 2 * DUMP + GUARD + 16);
     reg_expect(A_STATUS, 32'hB);
+    reg_expect(A_DROPPED, 1);
     foreach (read_only[i]) begin
       reg_read(read_only[i], previous);
       reg_write(read_only[i], 32'hFFFF_FFFF);
@@ -1498,6 +1861,7 @@
     reg_expect(A_STATUS, 32'hB);
     reg_write(A_STATUS, 32'h2);
     reg_expect(A_STATUS, 32'h9);
+    reg_expect(A_DROPPED, 1);
 
     // ENABLE low in the first window abandons the integration at the next boundary
     while (model.running_start() < 0 || now_index() < model.running_start() + 200 ||
@@ -1526,6 +1890,52 @@
     if (resp !== 2'b00) fail($sformatf("write beside the read answered %b", resp));
     model.write(write_edge - core_base, A_CTRL, IRQ_EN | ALIGN);
     reg_expect(A_CTRL, IRQ_EN | ALIGN);
+
+    // DROPPED counts each drop, with OVERRUN set before or not, and irq
+    // follows each source under each pair of enables
+    foreach (valid_pct[s]) valid_pct[s] = 0;
+    reg_write(A_DUMPS, 0);
+    reg_write(A_CTRL, ENABLE | IRQ_EN);
+    wait_irq(4000, at);
+    reg_expect(A_SEQ, 2);
+    irq_matrix(ENABLE, 1, 0);
+    pass_end();
+    reg_expect(A_DROPPED, 2);
+    irq_matrix(ENABLE, 1, 1);
+    pass_end();
+    reg_expect(A_DROPPED, 3);
+    reg_expect(A_STATUS, 32'hB);
+
+    // W1C of OVERRUN with its interrupt on leaves DROPPED, and the next
+    // drops set OVERRUN again
+    reg_write(A_CTRL, ENABLE | OVERRUN_IRQ_EN);
+    irq_write(A_STATUS, 32'h2, 0);
+    reg_expect(A_DROPPED, 3);
+    dropped_sweep(3, old_edge);
+    reg_expect(A_STATUS, 32'hB);
+    if (irq !== 1'b1) fail("irq low with OVERRUN and OVERRUN_IRQ_EN set");
+
+    // RELEASE leaves OVERRUN alone on irq, and the W1C then clears both
+    irq_write(A_RELEASE, 32'h1, 1);
+    irq_matrix(ENABLE, 0, 1);
+    irq_write(A_STATUS, 32'h2, 0);
+    irq_matrix(ENABLE, 0, 0);
+    reg_expect(A_DROPPED, 6);
+    wait_irq(2000, at);
+    reg_expect(A_SEQ, 3);
+    reg_expect(A_DROPPED, 6);
+
+    // DROPPED at its change with the core's edge 0 on the other axi_clk
+    // phase, where the data edges fall on the other parity of core edges
+    core_reset_in_dump(20, 1);
+    wait_irq(4000, at);
+    reg_expect(A_SEQ, 1);
+    reg_expect(A_DROPPED, 0);
+    dropped_sweep(0, other_old_edge);
+    if (other_old_edge == old_edge)
+      fail($sformatf("both sweeps read DROPPED last at data edge b + %0d, on one phase", old_edge));
+    reg_expect(A_DROPPED, 3);
+    reg_expect(A_STATUS, 32'hB);
   endtask
 
   // ---------------------------------------------------------------------
--- a/tests/dropped_count_tb.sv
+++ b/tests/dropped_count_tb.sv
@@ -0,0 +1,204 @@
+// DROPPED of integration_ctrl through its whole range, with every boundary a drop
+module dropped_count_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int DUMP = 1024;
+  localparam int TOP = 'hFFFF;
+  localparam int EXTRA_DROPS = 3;
+  localparam longint WATCHDOG = longint'(TOP + 8) * DUMP;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        flip = 1'b0;
+  logic [2:0]  status_clear = 3'b000;
+
+  logic        sample_enable;
+  logic [1:0]  ctl_req;
+  logic        readout_start;
+  logic [1:0]  readout_mode;
+  logic        readout_flip;
+  logic        count_clear;
+  logic        count_snap;
+  logic        ready;
+  logic        overrun;
+  logic        abandoned;
+  logic        busy;
+  logic [31:0] seq;
+  logic [15:0] dropped;
+
+  // N = 1 back to back, and READY never released once set
+  integration_ctrl dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .integ_strobe  (1'b0),
+    .enable        (1'b1),
+    .align         (1'b0),
+    .dumps         (14'd0),
+    .flip          (flip),
+    .status_clear  (status_clear),
+    .sample_enable (sample_enable),
+    .ctl_req       (ctl_req),
+    .readout_start (readout_start),
+    .readout_mode  (readout_mode),
+    .readout_flip  (readout_flip),
+    .count_clear   (count_clear),
+    .count_snap    (count_snap),
+    .ready         (ready),
+    .overrun       (overrun),
+    .abandoned     (abandoned),
+    .busy          (busy),
+    .seq           (seq),
+    .dropped       (dropped)
+  );
+
+  always #0.5 clk = ~clk;
+
+  // rising edges since the start; the checks run on falling edges
+  longint cycle = 0;
+  always @(posedge clk) cycle <= cycle + 1;
+
+  int errors = 0;
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 20) $display("FAIL dropped_count (edge %0d, DROPPED %0d): %s", cycle, dropped, text);
+  endfunction
+
+  // Every change of DROPPED is one up, comes with OVERRUN and lands exactly
+  // DUMP edges after the one before; at the top it never moves again.
+  bit     watching = 0;
+  int     last = 0;
+  longint last_edge = -1;
+  int     top_drops = 0;
+
+  always @(negedge clk) begin
+    if (watching) begin
+      if ($isunknown(dropped)) begin
+        fail("unknown bits");
+      end else if (dropped != last) begin
+        if (last == TOP) fail("moved off the top");
+        else if (dropped != last + 1) fail($sformatf("went from %0d", last));
+        else if (last_edge >= 0 && cycle - last_edge != DUMP)
+          fail($sformatf("counted %0d edges after the last drop, not %0d", cycle - last_edge, DUMP));
+        if (overrun !== 1'b1) fail("counted without OVERRUN");
+        last = dropped;
+        last_edge = cycle;
+      end else if (last != TOP && last_edge >= 0 && cycle - last_edge > DUMP) begin
+        fail($sformatf("no drop %0d edges after the last one", cycle - last_edge));
+        last_edge = cycle;
+      end
+    end
+  end
+
+  task automatic wait_edge(longint target);
+    while (cycle < target) @(negedge clk);
+  endtask
+
+  // A STATUS clear of OVERRUN as the AXI side sends it, high for two core
+  // edges, so that it acts at rising edge 'target'
+  task automatic clear_overrun(longint target);
+    wait_edge(target - 1);
+    status_clear[1] = 1'b1;
+    wait_edge(target + 1);
+    status_clear[1] = 1'b0;
+  endtask
+
+  task automatic expect_overrun(longint at, logic value, string when);
+    wait_edge(at);
+    if (overrun !== value) fail($sformatf("OVERRUN %b %s", overrun, when));
+  endtask
+
+  initial begin
+    wait (cycle >= WATCHDOG + 8 * DUMP);
+    fail("watchdog");
+    $display("FAIL dropped_count: %0d checks failed", errors);
+    $error("dropped_count failed");
+    $finish;
+  end
+
+  initial begin
+    longint drop_edge;
+
+    repeat (16) @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    flip = 1'b1;
+    @(negedge clk);
+    flip = 1'b0;
+    if (dropped !== 16'd0) fail("not 0 after the reset");
+    watching = 1;
+
+    // first drop, then the clears one edge before, at and one edge after a drop
+    while (last == 0 && cycle < 4 * DUMP) @(negedge clk);
+    if (last != 1) begin
+      fail("no drop within four dumps");
+      $finish;
+    end
+    drop_edge = last_edge + DUMP;
+
+    fork
+      clear_overrun(drop_edge - 1);
+      begin
+        expect_overrun(drop_edge - 1, 1'b0, "after a clear one edge ahead of the drop");
+        expect_overrun(drop_edge, 1'b1, "at the drop after the clear");
+      end
+    join
+    drop_edge += DUMP;
+
+    fork
+      clear_overrun(drop_edge);
+      for (longint at = drop_edge - 2; at <= drop_edge + 2; at++)
+        expect_overrun(at, 1'b1, "with a clear in the cycle of the drop");
+    join
+    drop_edge += DUMP;
+
+    fork
+      clear_overrun(drop_edge + 1);
+      begin
+        expect_overrun(drop_edge, 1'b1, "at the drop before the clear");
+        expect_overrun(drop_edge + 1, 1'b0, "after a clear one edge after the drop");
+        expect_overrun(drop_edge + DUMP - 1, 1'b0, "until the next drop");
+      end
+    join
+    if (dropped !== 16'd4) fail("the clears changed the count");
+
+    // up to the top; we show progress at each power of two
+    for (int mark = 16; mark <= 'h10000; mark *= 2) begin
+      while (last < mark - 1 && errors == 0 && cycle < WATCHDOG) @(negedge clk);
+      if (errors != 0 || cycle >= WATCHDOG) break;
+      $display("dropped_count: DROPPED %0d at edge %0d", last, cycle);
+    end
+    if (last != TOP) fail("the top was not reached");
+
+    // It stays at the top while the drops go on; a clear before each shows
+    // that they still come.
+    drop_edge = last_edge;
+    for (int i = 0; i < EXTRA_DROPS; i++) begin
+      clear_overrun(drop_edge + 1);
+      expect_overrun(drop_edge + 2, 1'b0, "after a clear at the top");
+      drop_edge += DUMP;
+      expect_overrun(drop_edge, 1'b1, "at a drop at the top");
+      top_drops++;
+    end
+    if (dropped !== 16'hFFFF) fail("left the top");
+
+    // rst_n alone brings it back to 0, and no drop comes without READY
+    rst_n = 1'b0;
+    watching = 0;
+    repeat (16) @(negedge clk);
+    if (dropped !== 16'd0 || overrun !== 1'b0) fail("not cleared by rst_n");
+    rst_n = 1'b1;
+    wait_edge(cycle + 3 * DUMP);
+    if (dropped !== 16'd0) fail("counted after the reset with READY low");
+
+    if (errors == 0) begin
+      $display("PASS dropped_count: DROPPED counted 0 to %0d one drop at a time, held there for %0d more, cleared by rst_n only",
+               TOP, top_drops);
+    end else begin
+      $display("FAIL dropped_count: %0d checks failed", errors);
+      $error("dropped_count failed");
+    end
+    $finish;
+  end
+endmodule
