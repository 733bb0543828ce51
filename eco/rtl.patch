--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -41,6 +41,7 @@
   input  logic          abandoned,
   input  logic          busy,
   input  logic [31:0]   seq,
+  input  logic [15:0]   dropped,
   input  logic [1599:0] counts,
 
   output logic          buf_rd_req,
@@ -55,6 +56,7 @@
   localparam logic [10:0] ADDR_STATUS = 11'h003;
   localparam logic [10:0] ADDR_RELEASE = 11'h004;
   localparam logic [10:0] ADDR_SEQ = 11'h005;
+  localparam logic [10:0] ADDR_DROPPED = 11'h006;
 
   localparam logic [31:0] ID_VALUE = 32'h434F_0000 + 32'(cor_pkg::LAGS);
 
@@ -155,6 +157,7 @@
   logic            write_release;
   logic            write_thresh;
   logic            irq_enable;
+  logic            overrun_irq_enable;
   logic [7:0][7:0] thresh;
 
   assign write_addr = s_axi_awaddr[12:2];
@@ -169,6 +172,7 @@
       enable <= 1'b0;
       align <= 1'b0;
       irq_enable <= 1'b0;
+      overrun_irq_enable <= 1'b0;
       dumps <= '0;
       thresh <= '0;
       status_clear <= 3'b000;
@@ -177,6 +181,7 @@
         enable <= s_axi_wdata[0];
         align <= s_axi_wdata[1];
         irq_enable <= s_axi_wdata[2];
+        overrun_irq_enable <= s_axi_wdata[3];
       end
       if (write_taken && write_dumps) begin
         dumps <= s_axi_wdata[13:0];
@@ -224,10 +229,11 @@
     end else begin
       case (read_addr)
         ADDR_ID: read_word = ID_VALUE;
-        ADDR_CTRL: read_word = {29'd0, irq_enable, align, enable};
+        ADDR_CTRL: read_word = {28'd0, overrun_irq_enable, irq_enable, align, enable};
         ADDR_DUMPS: read_word = {18'd0, dumps};
         ADDR_STATUS: read_word = {28'd0, busy, abandoned, overrun, ready};
         ADDR_SEQ: read_word = seq;
+        ADDR_DROPPED: read_word = {16'd0, dropped};
         default: read_word = '0;
       endcase
     end
@@ -244,7 +250,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= ready & irq_enable;
+      irq <= (ready & irq_enable) | (overrun & overrun_irq_enable);
     end
   end
 
--- a/rtl/chabahar_cor.sv
+++ b/rtl/chabahar_cor.sv
@@ -83,6 +83,7 @@
   logic          abandoned;
   logic          busy;
   logic [31:0]   seq;
+  logic [15:0]   dropped;
   logic          sample_enable;
   logic [1:0]    ctl_req;
   logic          readout_start;
@@ -116,7 +117,8 @@
     .overrun       (overrun),
     .abandoned     (abandoned),
     .busy          (busy),
-    .seq           (seq)
+    .seq           (seq),
+    .dropped       (dropped)
   );
 
   axi_slave u_axi_slave (
@@ -151,6 +153,7 @@
     .abandoned     (abandoned),
     .busy          (busy),
     .seq           (seq),
+    .dropped       (dropped),
     .counts        (counts),
     .buf_rd_req    (buf_rd_req),
     .buf_rd_word   (buf_rd_word),
--- a/rtl/integration_ctrl.sv
+++ b/rtl/integration_ctrl.sv
@@ -29,7 +29,8 @@
   output logic        overrun,
   output logic        abandoned,
   output logic        busy,
-  output logic [31:0] seq
+  output logic [31:0] seq,
+  output logic [15:0] dropped
 );
 
   localparam logic [1:0] MODE_DISCARD = 2'd0;
@@ -174,8 +175,10 @@
     end
   end
 
-  // Status and sequence number. The clear requests come from the AXI side and
-  // last one AXI cycle, two core edges, so only their first edge acts.
+  // Status, sequence number and count of dropped integrations. The clear
+  // requests come from the AXI side and last one AXI cycle, two core edges,
+  // so only their first edge acts. A drop sets OVERRUN ahead of a clear in
+  // the same cycle, and is counted either way.
   logic [2:0] clear_last;
   logic [2:0] clear_now;
 
@@ -188,6 +191,7 @@
       overrun <= 1'b0;
       abandoned <= 1'b0;
       seq <= '0;
+      dropped <= '0;
     end else begin
       clear_last <= status_clear;
       ready <= flip | (ready & ~clear_now[0]);
@@ -196,6 +200,9 @@
       if (flip) begin
         seq <= seq + 32'd1;
       end
+      if (boundary && drop && dropped != 16'hFFFF) begin
+        dropped <= dropped + 16'd1;
+      end
     end
   end
 
