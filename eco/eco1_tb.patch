--- a/tb/ofdr_tb.v
+++ b/tb/ofdr_tb.v
@@ -373,22 +373,31 @@
 reg        last_ack = 1'b0;
 reg        last_req = 1'b0;
 reg [31:0] last_rdata = 0;
-integer    reg_reset_edges = 0;
 
 always @(negedge rst_n or negedge reg_rst_n)
     port_resets = port_resets + 1;
 
-// reg_ack may take one reg_clk edge to fall after reg_rst_n, which clears only the request flag.
+// As after rst_n, reg_ack must be low 0.5 ns after reg_rst_n falls and stay low until both
+// resets are high. It is checked on its own changes rather than on reg_clk, because reg_clk
+// may be stopped through a reset or fall in the same step as one.
+always @(negedge reg_rst_n) begin
+    #0.5;
+    if (started && reg_ack !== 1'b0) begin
+        $display("ERROR cycle %0d: reg_ack %b just after reg_rst_n fell", cycle, reg_ack);
+        error_found;
+    end
+end
+
+always @(reg_ack) begin
+    if (started && (!rst_n || !reg_rst_n) && reg_ack !== 1'b0) begin
+        $display("ERROR cycle %0d: reg_ack went to %b with rst_n %b and reg_rst_n %b",
+                 cycle, reg_ack, rst_n, reg_rst_n);
+        error_found;
+    end
+end
+
 always @(negedge reg_clk) begin
     if (started) begin
-        if (!rst_n && reg_ack !== 1'b0) begin
-            $display("ERROR cycle %0d: reg_ack %b while rst_n is low", cycle, reg_ack);
-            error_found;
-        end
-        if (!reg_rst_n && reg_reset_edges > 0 && reg_ack !== 1'b0) begin
-            $display("ERROR cycle %0d: reg_ack %b while reg_rst_n is low", cycle, reg_ack);
-            error_found;
-        end
         if (port_resets == port_resets_seen && rst_n && reg_rst_n) begin
             if (reg_ack === 1'b1 && !last_ack && !last_req) begin
                 $display("ERROR cycle %0d: reg_ack rose without reg_req", cycle);
@@ -408,7 +417,6 @@
             error_found;
         end
     end
-    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
     last_ack = (reg_ack === 1'b1);
     last_req = reg_req;
     last_rdata = reg_rdata;
@@ -526,6 +534,10 @@
 endtask
 
 // RESETS
+localparam RESET_PORT = 0;
+localparam RESET_CORE = 1;
+localparam RESET_BOTH = 2;
+
 task automatic core_reset_pulse;
     begin
         core_reset_time = $realtime;
@@ -580,6 +592,73 @@
     end
 endtask
 
+// A read of STEP is acknowledged and reg_req is still high when the reset falls, 5 ns
+// after a falling reg_clk edge. With stop set, reg_clk stays low from that edge until
+// 40 ns after the reset ends. A request that rst_n alone cuts is still pending and
+// completes again on the reset value, otherwise its acknowledge is discarded.
+task automatic reset_during_ack(input integer kind, input stop, input [31:0] written);
+    integer    waited;
+    reg [31:0] expected;
+    begin
+        reg_write_word(ADDR_STEP, written);
+        expected = (kind == RESET_PORT) ? written : 32'h40;
+        waited = 0;
+        @(negedge reg_clk);
+        reg_req = 1'b1;
+        reg_write = 1'b0;
+        reg_addr = ADDR_STEP;
+        reg_wdata = 32'd0;
+        @(negedge reg_clk);
+        while (reg_ack !== 1'b1 && waited < 40) begin
+            @(negedge reg_clk);
+            waited = waited + 1;
+        end
+        if (reg_ack !== 1'b1 || reg_rdata !== written) begin
+            $display("ERROR cycle %0d: read of STEP before the reset gave reg_ack %b reg_rdata %h, expected %h",
+                     cycle, reg_ack, reg_rdata, written);
+            error_found;
+        end
+
+        // reset with reg_ack high
+        reg_clk_running = !stop;
+        #5.0;
+        case (kind)
+            RESET_PORT: reg_reset_pulse;
+            RESET_CORE: core_reset_pulse;
+            default:    both_reset_pulse;
+        endcase
+        #40.0;
+        reg_clk_running = 1'b1;
+
+        // outcome of the cut read
+        waited = 0;
+        if (kind == RESET_CORE) begin
+            while (reg_ack !== 1'b1 && waited < 40) begin
+                @(negedge reg_clk);
+                waited = waited + 1;
+            end
+            if (reg_ack !== 1'b1 || reg_rdata !== expected) begin
+                $display("ERROR cycle %0d: read pending across rst_n with reg_clk %0s gave reg_ack %b reg_rdata %h, expected %h",
+                         cycle, stop ? "stopped" : "running", reg_ack, reg_rdata, expected);
+                error_found;
+            end
+            reg_req = 1'b0;
+        end else begin
+            @(negedge reg_clk);
+            while (reg_ack === 1'b0 && waited < 10) begin
+                @(negedge reg_clk);
+                waited = waited + 1;
+            end
+            if (reg_ack !== 1'b0) begin
+                $display("ERROR cycle %0d: acknowledge of a read cut by %0s with reg_clk %0s reached reg_ack",
+                         cycle, kind == RESET_PORT ? "reg_rst_n" : "both resets", stop ? "stopped" : "running");
+                error_found;
+            end
+        end
+        reg_expect(ADDR_STEP, expected);
+    end
+endtask
+
 // ADC DRIVER
 integer pair_index = 0;
 reg     stop_traffic = 1'b0;
@@ -1209,6 +1288,10 @@
                      cycle, value, baseline);
             error_found;
         end
+
+        // rst_n with reg_ack high
+        reset_during_ack(RESET_CORE, 1'b0, 32'h3C5A);
+        reset_during_ack(RESET_CORE, 1'b1, 32'hC3A5);
     end
 endtask
 
@@ -1326,14 +1409,14 @@
         // an access in the first cycle after reg_rst_n
         check_request_release;
         reg_expect(ADDR_STEP, {16'd0, step});
+
+        // reg_rst_n with reg_ack high
+        reset_during_ack(RESET_PORT, 1'b0, 32'h5A3C);
+        reset_during_ack(RESET_PORT, 1'b1, 32'hA5C3);
     end
 endtask
 
 // BOTH RESETS
-localparam RESET_PORT = 0;
-localparam RESET_CORE = 1;
-localparam RESET_BOTH = 2;
-
 // The reset falls offset clk periods after reg_req rises for a write or read of STEP, and
 // STEP is read back by a request raised in the first reg_clk cycle after the reset ends.
 // A request that rst_n alone interrupts is still pending at the release and goes first.
@@ -1472,6 +1555,12 @@
 
         // each clk cycle of a write and of a read, under each reset
         step_resets_through_access;
+
+        // each reset with reg_ack high, reg_clk running and stopped
+        for (k = RESET_PORT; k <= RESET_BOTH; k = k + 1) begin
+            reset_during_ack(k, 1'b0, 32'h6000 + k);
+            reset_during_ack(k, 1'b1, 32'h7000 + k);
+        end
         configure_engine;
         drive_sweep(GOOD, 0, 1);
         wait_sweeps(3, 12000);
