ECO 1 on release 1.1, RTL: IRQ_STATUS bit 6 (RESYNC acted on), its enable,
the read-after-write bypass of both, and ID version 2 (0x4A450002).
Applied with patch -p1 to a copy of the sources (eco/eco.mk).

diff -ru a/rtl/erb_regs.sv b/rtl/erb_regs.sv
--- a/rtl/erb_regs.sv
+++ b/rtl/erb_regs.sv
@@ -35,7 +35,7 @@
 
     input  logic [17:0]  stat_event,
     input  logic [15:0]  stat_skip_count,
-    input  logic [5:0]   irq_event,
+    input  logic [6:0]   irq_event,
     input  logic         tx_init_done,
     input  logic         rx_init_done,
 
@@ -50,7 +50,7 @@
     input  logic [63:0]  rx_table_rdata
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4A45_0001;
+    localparam logic [31:0] ID_VALUE = 32'h4A45_0002;
 
     // plain register word indexes, address bits 6:2
     localparam logic [4:0] INDEX_ID           = 5'd0;
@@ -120,10 +120,10 @@
     logic [31:0] bypass_value;
     logic [31:0] stat_value;
     logic        bypass;
-    logic [5:0]  irq_status;
-    logic [5:0]  irq_status_next;
-    logic [5:0]  irq_clear;
-    logic [5:0]  irq_pending;
+    logic [6:0]  irq_status;
+    logic [6:0]  irq_status_next;
+    logic [6:0]  irq_clear;
+    logic [6:0]  irq_pending;
     logic        write_phase;
 
     assign write_phase = (phase == PHASE_WRITE) & write_index_valid;
@@ -219,7 +219,7 @@
     logic [7:0]  ack_threshold;
     logic [15:0] ack_holdoff;
     logic [31:0] timer_config;
-    logic [5:0]  irq_enable;
+    logic [6:0]  irq_enable;
     logic [31:0] stage_lo;
     logic [31:0] stage_hi;
     logic [31:0] flow_enable [8];
@@ -236,7 +236,7 @@
     always_ff @(posedge fab_clock or negedge fab_reset_n) begin
         if (!fab_reset_n) begin
             control <= 2'd0;
-            irq_enable <= 6'd0;
+            irq_enable <= 7'd0;
             ethertype <= 16'h88B5;
             ack_threshold <= 8'd4;
             ack_holdoff <= 16'd8;
@@ -246,7 +246,7 @@
                 control <= ahb_hwdata[1:0];
             end
             if (gate_enable[INDEX_IRQ_ENABLE]) begin
-                irq_enable <= ahb_hwdata[5:0];
+                irq_enable <= ahb_hwdata[6:0];
             end
             if (gate_enable[INDEX_ETHERTYPE]) begin
                 ethertype <= ahb_hwdata[15:0];
@@ -329,14 +329,14 @@
     // Interrupts
     // ------------------------------------------------------------------------
 
-    assign irq_clear = gate_enable[INDEX_IRQ_STATUS] ? ahb_hwdata[5:0] : 6'd0;
+    assign irq_clear = gate_enable[INDEX_IRQ_STATUS] ? ahb_hwdata[6:0] : 7'd0;
 
     // a new event wins over a clear in the same cycle
     assign irq_status_next = (irq_status & ~irq_clear) | irq_pending;
 
     always_ff @(posedge fab_clock or negedge fab_reset_n) begin
         if (!fab_reset_n) begin
-            irq_status <= 6'd0;
+            irq_status <= 7'd0;
             irq <= 1'b0;
         end else begin
             irq_status <= irq_status_next;
@@ -359,8 +359,8 @@
             INDEX_SRC_MAC_HI:   read_value = {16'd0, src_mac_hi};
             INDEX_ACK_CONFIG:   read_value = {ack_holdoff, 8'd0, ack_threshold};
             INDEX_TIMER_CONFIG: read_value = timer_config;
-            INDEX_IRQ_STATUS:   read_value = {26'd0, irq_status};
-            INDEX_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
+            INDEX_IRQ_STATUS:   read_value = {25'd0, irq_status};
+            INDEX_IRQ_ENABLE:   read_value = {25'd0, irq_enable};
             INDEX_STAGE_LO:     read_value = stage_lo;
             INDEX_STAGE_HI:     read_value = stage_hi;
             5'd12:              read_value = flow_enable[0];
@@ -384,8 +384,8 @@
             INDEX_ETHERTYPE:   bypass_value = {16'd0, ahb_hwdata[15:0]};
             INDEX_SRC_MAC_HI:  bypass_value = {16'd0, ahb_hwdata[15:0]};
             INDEX_ACK_CONFIG:  bypass_value = {ahb_hwdata[31:16], 8'd0, ahb_hwdata[7:0]};
-            INDEX_IRQ_STATUS:  bypass_value = {26'd0, irq_status_next};
-            INDEX_IRQ_ENABLE:  bypass_value = {26'd0, ahb_hwdata[5:0]};
+            INDEX_IRQ_STATUS:  bypass_value = {25'd0, irq_status_next};
+            INDEX_IRQ_ENABLE:  bypass_value = {25'd0, ahb_hwdata[6:0]};
             default:           bypass_value = ahb_hwdata;
         endcase
     end
@@ -444,10 +444,10 @@
     always_ff @(posedge core_clock or negedge core_reset_n) begin
         if (!core_reset_n) begin
             phase_seen <= 1'b0;
-            irq_pending <= 6'd0;
+            irq_pending <= 7'd0;
         end else begin
             phase_seen <= fab_phase;
-            irq_pending <= (fab_edge_next ? 6'd0 : irq_pending) | irq_event;
+            irq_pending <= (fab_edge_next ? 7'd0 : irq_pending) | irq_event;
         end
     end
 
diff -ru a/rtl/erb_retx.sv b/rtl/erb_retx.sv
--- a/rtl/erb_retx.sv
+++ b/rtl/erb_retx.sv
@@ -76,7 +76,7 @@
 
   // statistics and interrupts
   output logic [17:0]   stat_event,
-  output logic [5:0]    irq_event
+  output logic [6:0]    irq_event
 );
 
   localparam int          RESYNC_ENTRIES = 8;
@@ -1117,6 +1117,7 @@
       stat_event[7] <= rx_ctl_valid & (rx_ctl_type == TYPE_ACK);
       stat_event[14] <= giveup_start | scan_drop;
       irq_event[0] <= giveup_start | scan_drop;
+      irq_event[6] <= event_resync;
     end
   end
 
diff -ru a/rtl/jota_erb.sv b/rtl/jota_erb.sv
--- a/rtl/jota_erb.sv
+++ b/rtl/jota_erb.sv
@@ -133,13 +133,13 @@
     logic [17:0]  txsend_stat_event;
     logic [17:0]  rxparse_stat_event;
     logic [15:0]  stat_skip_count;
-    logic [5:0]   irq_event;
+    logic [6:0]   irq_event;
     logic [5:0]   encap_irq_event;
-    logic [5:0]   retx_irq_event;
+    logic [6:0]   retx_irq_event;
     logic [5:0]   rxparse_irq_event;
 
     assign stat_event = encap_stat_event | retx_stat_event | txsend_stat_event | rxparse_stat_event;
-    assign irq_event = encap_irq_event | retx_irq_event | rxparse_irq_event;
+    assign irq_event = {retx_irq_event[6], encap_irq_event | retx_irq_event[5:0] | rxparse_irq_event};
 
     logic         tx_init_done;
     logic         rx_init_done;
