diff -ruN a/rtl/top/config_registers.sv b/rtl/top/config_registers.sv
--- a/rtl/top/config_registers.sv	2026-12-25 23:54:17.000000000 +0000
+++ b/rtl/top/config_registers.sv	2026-12-26 04:06:10.150384677 +0000
@@ -13,6 +13,7 @@
     input  wire         clk_core,
     input  wire         core_rst_n,
     input  wire         bx_reset_seen_core,
+    input  wire  [2:0]  parity_blocks,      // flagged group blocks to count
     output logic [7:0]  latency,
     output logic [1:0]  format,
     output logic [11:0] straw_mask0,
@@ -34,6 +35,7 @@
     localparam logic [5:0] ADDRESS_MASK1 = 6'h03;
     localparam logic [5:0] ADDRESS_MASK2 = 6'h04;
     localparam logic [5:0] ADDRESS_MASK3 = 6'h05;
+    localparam logic [5:0] ADDRESS_PARITY_ERRORS = 6'h06;
 
     logic        request_pending;
     logic        acknowledge_seen;
@@ -55,6 +57,10 @@
     logic [11:0] straw_mask2_next;
     logic [11:0] straw_mask3_next;
     logic [15:0] value_after;
+    logic [15:0] parity_errors;
+    logic        parity_clear;
+    logic [16:0] parity_sum;
+    logic [15:0] parity_errors_next;
 
     // REQUEST SIDE
     // The held fields have no reset. A bx reset in mid-handshake then leaves
@@ -111,7 +117,7 @@
     end
 
     // ACCESS DECODE
-    assign address_known = (held_address <= ADDRESS_MASK3);
+    assign address_known = (held_address <= ADDRESS_PARITY_ERRORS);
     assign latency_in_range = (held_data >= LATENCY_MIN) & (held_data <= LATENCY_MAX);
     assign rejected = ~address_known | (held_write & (held_address == ADDRESS_LATENCY) & ~latency_in_range);
     assign write_enable = execute & held_write & ~rejected;
@@ -136,7 +142,17 @@
         end
     end
 
-    // Reply value is read from the next-state registers
+    // PARITY ERROR COUNT
+    // A write clears the count first, so blocks counted at the same edge
+    // are kept. The clear selects after the adder, which keeps the request
+    // fields from clk_bx off the carry chain. A write to this address is
+    // never rejected, so the clear leaves out the latency range check.
+    assign parity_clear = execute & held_write & (held_address == ADDRESS_PARITY_ERRORS);
+    assign parity_sum = {1'b0, parity_errors} + 17'(parity_blocks);
+    assign parity_errors_next = parity_clear ? 16'(parity_blocks) : (parity_sum[16] ? 16'hFFFF : parity_sum[15:0]);
+
+    // Reply value is read from the next-state registers, except the parity
+    // count, which replies with its value before the access.
     always_comb begin
         case (held_address)
             ADDRESS_LATENCY: value_after = {8'd0, latency_next};
@@ -145,6 +161,7 @@
             ADDRESS_MASK1: value_after = {4'd0, straw_mask1_next};
             ADDRESS_MASK2: value_after = {4'd0, straw_mask2_next};
             ADDRESS_MASK3: value_after = {4'd0, straw_mask3_next};
+            ADDRESS_PARITY_ERRORS: value_after = held_write ? 16'd0 : parity_errors;
             default: value_after = '0;
         endcase
     end
@@ -158,6 +175,7 @@
             straw_mask1 <= '0;
             straw_mask2 <= '0;
             straw_mask3 <= '0;
+            parity_errors <= '0;
         end else begin
             latency <= latency_next;
             format <= format_next;
@@ -165,6 +183,7 @@
             straw_mask1 <= straw_mask1_next;
             straw_mask2 <= straw_mask2_next;
             straw_mask3 <= straw_mask3_next;
+            parity_errors <= parity_errors_next;
         end
     end
 
diff -ruN a/rtl/top/event_merger.sv b/rtl/top/event_merger.sv
--- a/rtl/top/event_merger.sv	2026-12-25 23:54:17.000000000 +0000
+++ b/rtl/top/event_merger.sv	2026-12-26 01:22:25.070178386 +0000
@@ -17,6 +17,7 @@
     input  wire  [GROUPS-1:0]      group_last,
     input  wire  [GROUPS-1:0][31:0] group_data,
 
+    output logic [2:0]             header_parity_blocks,
     output logic                   frame_write_valid,
     output logic [31:0]            frame_write_data,
     output logic                   frame_commit
@@ -118,6 +119,7 @@
     logic [GROUPS-1:0][2:0] head_word_count;
     logic [4:0]            head_word_sum;
     logic                  head_parity_error;
+    logic [2:0]            head_parity_blocks;
 
     logic [GROUPS-1:0][2:0] block_data_words;
     logic [4:0]            frame_words;
@@ -135,11 +137,13 @@
         head_word_sum = 5'd6;
         head_data = '0;
         head_parity_error = 1'b0;
+        head_parity_blocks = '0;
         for (int g = 0; g < GROUPS; g++) begin
             head_data = receive_data[g];
             head_word_count[g] = head_data[31:29];
             head_word_sum = head_word_sum + 5'(head_word_count[g]);
             head_parity_error = head_parity_error | (|head_data[26:24]);
+            head_parity_blocks = head_parity_blocks + 3'(|head_data[26:24]);
         end
     end
 
@@ -154,6 +158,17 @@
         end
     end
 
+    // PARITY BLOCK COUNT
+    // Headers are taken once, at frame_start, so a stalled block is not
+    // counted twice.
+    always_ff @(posedge clk_core or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            header_parity_blocks <= '0;
+        end else begin
+            header_parity_blocks <= frame_start ? head_parity_blocks : 3'd0;
+        end
+    end
+
     // LOST TRIGGER COUNT
 
     logic        first_after_core_reset;
diff -ruN a/rtl/top/jodhpur_src.sv b/rtl/top/jodhpur_src.sv
--- a/rtl/top/jodhpur_src.sv	2026-12-25 23:54:17.000000000 +0000
+++ b/rtl/top/jodhpur_src.sv	2026-12-26 01:22:28.181816607 +0000
@@ -121,6 +121,7 @@
     wire        reply_valid;
     wire [31:0] reply_word;
     wire        reply_taken;
+    wire [2:0]  header_parity_blocks;
 
     config_registers u_config_registers (
         .clk_bx(clk_bx_root),
@@ -134,6 +135,7 @@
         .clk_core(clk_core_root),
         .core_rst_n(core_rst_n),
         .bx_reset_seen_core(bx_reset_seen_core),
+        .parity_blocks(header_parity_blocks),
         .latency(latency),
         .format(format),
         .straw_mask0(straw_mask0),
@@ -283,6 +285,7 @@
         .group_valid(group_valid),
         .group_last(group_last),
         .group_data(group_data),
+        .header_parity_blocks(header_parity_blocks),
         .frame_write_valid(frame_write_valid),
         .frame_write_data(frame_write_data),
         .frame_commit(frame_commit)
