--- a/rtl/spu_apb_regs.sv
+++ b/rtl/spu_apb_regs.sv
@@ -31,7 +31,7 @@
   output logic                                 window_update
 );
 
-  localparam logic [31:0] ID = 32'h5350_0013;         // release 1.3
+  localparam logic [31:0] ID = 32'h5350_0014;         // release 1.4
   localparam logic [4:0]  LATENCY_RESET = 5'd8;
   localparam logic [23:0] ROUTE_RESET = 24'hFAC688;
   localparam logic [3:0]  WINDOW_RESET = 4'd3;
--- a/rtl/spu_correlator.sv
+++ b/rtl/spu_correlator.sv
@@ -452,4 +452,32 @@
     end
   end
 
+  // CHECKS
+`ifndef SYNTHESIS
+  // The checks wait for a first reset, because gate-level runs start this RTL from a random state.
+  // The guard is a variable with an initial value, not a flop, so those runs cannot start it set.
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+    if (reset_seen && rst_n) begin
+      assert (!(stub_valid && crossing_finished)) else $error("correlator: stub in the finishing cycle");
+      assert (!(phase != PHASE_DONE && elapsed == 5'(SLOT_CYCLES) && !stop))
+        else $error("correlator: compare past cycle 28");
+    end
+    if (reset_seen && rst_n && phase != PHASE_DONE && phase != PHASE_EMPTY) begin
+      assert (current_seed.valid) else $error("correlator: no seed in a compare phase");
+      // masked entries that were never written leave the pointer unknown in a four-state simulation
+      assert (!(((look_pointer & (look_pointer - POSITIONS'(1))) != '0) === 1'b1))
+        else $error("correlator: look-ahead pointer not one-hot");
+    end
+    if (reset_seen && rst_n && capture_valid && !second_source) begin
+      assert (view_pointer != '0 && (view_pointer & (view_pointer - POSITIONS'(1))) == '0)
+        else $error("correlator: view pointer not one-hot");
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/spu_deskew.sv
+++ b/rtl/spu_deskew.sv
@@ -217,4 +217,21 @@
     end
   end
 
+  // CHECKS
+`ifndef SYNTHESIS
+  // The checks wait for a first reset, because gate-level runs start this RTL from a random state.
+  // The guard is a variable with an initial value, not a flop, so those runs cannot start it set.
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+    if (reset_seen && rst_n) begin
+      assert (!(push_valid & (used == 4'(DEPTH)) & !write_go))
+        else $error("deskew: push into a full queue without a head write");
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/spu_formatter.sv
+++ b/rtl/spu_formatter.sv
@@ -164,4 +164,27 @@
     end
   end
 
+  // CHECKS
+`ifndef SYNTHESIS
+  // The checks wait for a first reset, because gate-level runs start this RTL from a random state.
+  // The guard is a variable with an initial value, not a flop, so those runs cannot start it set.
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+    if (reset_seen && rst_n) begin
+      assert (!(stub_valid & crossing_finished)) else $error("formatter: stub in the finishing cycle");
+      assert (!(header_pending & (pair | flush))) else $error("formatter: stub word beside the header");
+      assert (!(stub_valid & (described_count == 2'd0)))
+        else $error("formatter: stub of no described crossing");
+      assert (!(describe & !retire & (described_count == 2'd2)))
+        else $error("formatter: third described crossing");
+      assert (!(retire & !describe & (described_count == 2'd0)))
+        else $error("formatter: finish of no described crossing");
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/spu_link_out.sv
+++ b/rtl/spu_link_out.sv
@@ -97,4 +97,20 @@
     end
   end
 
+  // CHECKS
+`ifndef SYNTHESIS
+  // The checks wait for a first reset, because gate-level runs start this RTL from a random state.
+  // The guard is a variable with an initial value, not a flop, so those runs cannot start it set.
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+    if (reset_seen && rst_n && header && current) begin
+      assert (header_words <= 4'(MAX_STUBS / 2)) else $error("link: header with more than 12 stub words");
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/spu_nearest_select.sv
+++ b/rtl/spu_nearest_select.sv
@@ -134,4 +134,21 @@
     end
   end
 
+  // CHECKS
+`ifndef SYNTHESIS
+  // The checks wait for a first reset, because gate-level runs start this RTL from a random state.
+  // The guard is a variable with an initial value, not a flop, so those runs cannot start it set.
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+    if (reset_seen && rst_n && near_valid) begin
+      assert ((wins & (wins - CHOICES'(1))) == '0) else $error("nearest select: more than one winner");
+      assert (found == |wins) else $error("nearest select: found flag and winner disagree");
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/spu_unpacker.sv
+++ b/rtl/spu_unpacker.sv
@@ -425,4 +425,25 @@
     end
   end
 
+  // CHECKS
+`ifndef SYNTHESIS
+  // The checks wait for a first reset, because gate-level runs start this RTL from a random state.
+  // The guard is a variable with an initial value, not a flop, so those runs cannot start it set.
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+    // Writes go to the half that the correlator does not read, except that the first word of the
+    // next crossing lands at the hand-over edge in the half just released.
+    if (reset_seen && rst_n && stage_valid) begin
+      assert (write_half == (read_half ^ !(handover & handover_older)))
+        else $error("unpacker: write into the read half");
+      assert (!(handover & handover_older) | stage_first)
+        else $error("unpacker: hand-over beside a continuing word");
+    end
+  end
+`endif
+
 endmodule
