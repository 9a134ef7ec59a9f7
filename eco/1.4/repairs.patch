--- a/rtl/spu_correlator.sv
+++ b/rtl/spu_correlator.sv
@@ -20,6 +20,7 @@
   localparam int ENTRIES = spu_pkg::BUFFER_ENTRIES;
   localparam int POSITIONS = ENTRIES + 1;             // pointer values 0 to 32, one-hot
   localparam int RECORDS = spu_pkg::MAX_RECORDS;
+  localparam int SLOT_CYCLES = spu_pkg::SLOT_CYCLES;
 
   // The pointer registers run one step behind the compare cycles: a cycle takes the registered
   // step, then selects and registers the view of the compare cycle it leads to. So the first
@@ -133,6 +134,8 @@
 
   // STATE
   logic                 start;                 // cycle 0 of a crossing
+  logic                 stop;                  // cycle 0 of the next crossing, or cycle 28
+  logic [4:0]           elapsed;               // cycle of the crossing, held at 28
   phase_t               phase;
   seed_t                current_seed;          // compared or waited for
   seed_t                next_seed;
@@ -254,21 +257,39 @@
     end
   end
 
-  // POINTER AND SEED REGISTERS
+  // DEADLINE
+  // A crossing stops in its cycle 28 when no hand-over has come by then, as a hand-over at 28-cycle
+  // spacing would stop it, because the least read latency counts on its header being queued within
+  // that bound. The stop is a register to keep the phase logic shallow.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       start <= 1'b0;
-      phase <= PHASE_DONE;
+      stop <= 1'b0;
+      elapsed <= 5'(SLOT_CYCLES);
     end else begin
       start <= handover;
+      stop <= handover | (!start & (elapsed == 5'(SLOT_CYCLES - 1)));
       if (start) begin
-        phase <= (seed_count == 6'd0) ? PHASE_EMPTY : PHASE_RECORD_WAIT;
-      end else begin
-        phase <= phase_next;
+        elapsed <= 5'd1;
+      end else if (elapsed != 5'(SLOT_CYCLES)) begin
+        elapsed <= elapsed + 5'd1;
       end
     end
   end
 
+  // POINTER AND SEED REGISTERS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      phase <= PHASE_DONE;
+    end else if (start) begin
+      phase <= (seed_count == 6'd0) ? PHASE_EMPTY : PHASE_RECORD_WAIT;
+    end else if (stop) begin
+      phase <= PHASE_DONE;
+    end else begin
+      phase <= phase_next;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (start) begin
       current_seed <= start_seed[0];
@@ -351,7 +372,7 @@
     end
   end
 
-  assign capture_valid = !start && (phase_next == PHASE_COMPARE || phase_next == PHASE_SECOND);
+  assign capture_valid = !stop && (phase_next == PHASE_COMPARE || phase_next == PHASE_SECOND);
   assign capture_final = phase_next == PHASE_SECOND || !two_cycle(compare_window);
   assign capture_second = phase_next == PHASE_SECOND;
 
@@ -414,8 +435,8 @@
   logic [1:0] finish_delay;
   logic [1:0] not_reached_delay;
 
-  assign finish_event = phase != PHASE_DONE && (start || phase_next == PHASE_DONE);
-  assign not_reached_event = start && phase_next != PHASE_DONE;
+  assign finish_event = phase != PHASE_DONE && (stop || phase_next == PHASE_DONE);
+  assign not_reached_event = stop && phase_next != PHASE_DONE;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/spu_top.sv
+++ b/rtl/spu_top.sv
@@ -141,6 +141,7 @@
   logic [3:0][1:0]              row_flagged;
 
   // SLICES
+  logic [SLICES-1:0]            slice_ready;
   logic [SLICES-1:0][63:0]      rd_data;
   logic [SLICES-1:0]            rd_slot_valid;
   logic [SLICES-1:0]            crossing_done;
@@ -385,7 +386,7 @@
     .scan_out(slice_scan_out[3:0]),
     .in_tdata(in0_tdata),
     .in_tvalid(in0_tvalid),
-    .in_tready(in0_tready),
+    .in_tready(slice_ready[0]),
     .in_tlast(in0_tlast),
     .in_tuser(in0_tuser),
     .rd_valid(row_rd_valid[0]),
@@ -408,7 +409,7 @@
     .scan_out(slice_scan_out[7:4]),
     .in_tdata(in1_tdata),
     .in_tvalid(in1_tvalid),
-    .in_tready(in1_tready),
+    .in_tready(slice_ready[1]),
     .in_tlast(in1_tlast),
     .in_tuser(in1_tuser),
     .rd_valid(row_rd_valid[1]),
@@ -431,7 +432,7 @@
     .scan_out(slice_scan_out[11:8]),
     .in_tdata(in2_tdata),
     .in_tvalid(in2_tvalid),
-    .in_tready(in2_tready),
+    .in_tready(slice_ready[2]),
     .in_tlast(in2_tlast),
     .in_tuser(in2_tuser),
     .rd_valid(row_rd_valid[2]),
@@ -454,7 +455,7 @@
     .scan_out(slice_scan_out[15:12]),
     .in_tdata(in3_tdata),
     .in_tvalid(in3_tvalid),
-    .in_tready(in3_tready),
+    .in_tready(slice_ready[3]),
     .in_tlast(in3_tlast),
     .in_tuser(in3_tuser),
     .rd_valid(row_rd_valid[3]),
@@ -477,7 +478,7 @@
     .scan_out(slice_scan_out[19:16]),
     .in_tdata(in4_tdata),
     .in_tvalid(in4_tvalid),
-    .in_tready(in4_tready),
+    .in_tready(slice_ready[4]),
     .in_tlast(in4_tlast),
     .in_tuser(in4_tuser),
     .rd_valid(row_rd_valid[0]),
@@ -500,7 +501,7 @@
     .scan_out(slice_scan_out[23:20]),
     .in_tdata(in5_tdata),
     .in_tvalid(in5_tvalid),
-    .in_tready(in5_tready),
+    .in_tready(slice_ready[5]),
     .in_tlast(in5_tlast),
     .in_tuser(in5_tuser),
     .rd_valid(row_rd_valid[1]),
@@ -523,7 +524,7 @@
     .scan_out(slice_scan_out[27:24]),
     .in_tdata(in6_tdata),
     .in_tvalid(in6_tvalid),
-    .in_tready(in6_tready),
+    .in_tready(slice_ready[6]),
     .in_tlast(in6_tlast),
     .in_tuser(in6_tuser),
     .rd_valid(row_rd_valid[2]),
@@ -546,7 +547,7 @@
     .scan_out(slice_scan_out[31:28]),
     .in_tdata(in7_tdata),
     .in_tvalid(in7_tvalid),
-    .in_tready(in7_tready),
+    .in_tready(slice_ready[7]),
     .in_tlast(in7_tlast),
     .in_tuser(in7_tuser),
     .rd_valid(row_rd_valid[3]),
@@ -560,6 +561,18 @@
     .status_flags(status_flags[7])
   );
 
+  // STREAM READY
+  // Each port closes in the cycle in which its row reset falls, because the slice's own ready is a register that
+  // its reset clears one edge later, and a word taken at that edge would be lost
+  assign in0_tready = slice_ready[0] & row_rst_n[0];
+  assign in1_tready = slice_ready[1] & row_rst_n[1];
+  assign in2_tready = slice_ready[2] & row_rst_n[2];
+  assign in3_tready = slice_ready[3] & row_rst_n[3];
+  assign in4_tready = slice_ready[4] & row_rst_n[0];
+  assign in5_tready = slice_ready[5] & row_rst_n[1];
+  assign in6_tready = slice_ready[6] & row_rst_n[2];
+  assign in7_tready = slice_ready[7] & row_rst_n[3];
+
   // CROSSBAR
   spu_crossbar u_crossbar (
     .clk(clk),
