diff --git a/rtl/ebe.sv b/rtl/ebe.sv
index 0710d53..4f4a677 100644
--- a/rtl/ebe.sv
+++ b/rtl/ebe.sv
@@ -147,13 +147,12 @@ module ebe #(
   logic [12*7-1:0]     sp_addr;
   logic [12*64-1:0]    sp_wd;
   logic [12*64-1:0]    sp_rd;
-  logic [7:0]          tp_select;
-  logic [7:0]          tp_ren;
-  logic [8*7-1:0]      tp_raddr;
-  logic [7:0]          tp_wen;
-  logic [8*7-1:0]      tp_waddr;
-  logic [8*64-1:0]     tp_wd;
-  logic [8*64-1:0]     tp_rd;
+  logic [7:0]          dist_select;
+  logic [7:0]          dist_ce;
+  logic [7:0]          dist_we;
+  logic [8*7-1:0]      dist_addr;
+  logic [8*64-1:0]     dist_wd;
+  logic [8*64-1:0]     dist_rd;
 
   // line window
 
@@ -224,13 +223,12 @@ module ebe #(
     .read_first(read_first),
     .r_prev(r_prev),
     .r_new(r_new),
-    .bist_en(tp_select),
-    .bist_ren(tp_ren),
-    .bist_raddr(tp_raddr),
-    .bist_wen(tp_wen),
-    .bist_waddr(tp_waddr),
-    .bist_wd(tp_wd),
-    .bist_rd(tp_rd)
+    .bist_en(dist_select),
+    .bist_ce(dist_ce),
+    .bist_we(dist_we),
+    .bist_addr(dist_addr),
+    .bist_wd(dist_wd),
+    .bist_rd(dist_rd)
   );
 
   // lane groups, each on its own gated clock
@@ -396,13 +394,12 @@ module ebe #(
     .sp_addr(sp_addr),
     .sp_wd(sp_wd),
     .sp_rd(sp_rd),
-    .tp_select(tp_select),
-    .tp_ren(tp_ren),
-    .tp_raddr(tp_raddr),
-    .tp_wen(tp_wen),
-    .tp_waddr(tp_waddr),
-    .tp_wd(tp_wd),
-    .tp_rd(tp_rd)
+    .dist_select(dist_select),
+    .dist_ce(dist_ce),
+    .dist_we(dist_we),
+    .dist_addr(dist_addr),
+    .dist_wd(dist_wd),
+    .dist_rd(dist_rd)
   );
 
   ebe_tap u_tap (
diff --git a/rtl/ebe_distance_row.sv b/rtl/ebe_distance_row.sv
index 9a9fc27..f32e6da 100644
--- a/rtl/ebe_distance_row.sv
+++ b/rtl/ebe_distance_row.sv
@@ -19,10 +19,9 @@ module ebe_distance_row #(
 
   // memory BIST
   input  logic [7:0]            bist_en,
-  input  logic [7:0]            bist_ren,
-  input  logic [8*7-1:0]        bist_raddr,
-  input  logic [7:0]            bist_wen,
-  input  logic [8*7-1:0]        bist_waddr,
+  input  logic [7:0]            bist_ce,
+  input  logic [7:0]            bist_we,
+  input  logic [8*7-1:0]        bist_addr,
   input  logic [8*64-1:0]       bist_wd,
   output logic [8*64-1:0]       bist_rd
 );
@@ -35,15 +34,6 @@ module ebe_distance_row #(
   // and the distance-lane stage, when the lanes hold the slot's new run.
   localparam int WRITE_DELAY = 3;
 
-  // function side of the macros
-
-  logic [MACROS-1:0] dist_ren;
-  logic [MACROS-1:0] dist_wen;
-  logic [6:0]        dist_raddr;
-  logic [6:0]        dist_waddr;
-  logic [63:0]       dist_wd [MACROS];
-  logic [63:0]       dist_rd [MACROS];
-
   // write-back pipeline, stage 0 selects the read data
 
   logic [BANKS-1:0] write_bank [WRITE_DELAY];
@@ -73,72 +63,129 @@ module ebe_distance_row #(
     end
   end
 
-  // read and write ports, no read in row 0
+  // reads and due write-backs by bank, no read in row 0
+
+  logic [BANKS-1:0] bank_read;
+  logic [BANKS-1:0] bank_due;
+  logic [BANKS-1:0] bank_clash;
+
+  assign bank_read = (read_valid & ~read_first) ? read_bank : '0;
+  assign bank_due = write_bank[WRITE_DELAY-1];
+  assign bank_clash = bank_read & bank_due;
+
+  // A macro has one port, so a write-back that meets a read of its bank is
+  // held for one advancing cycle. A bank is read at most once in every two
+  // slots and written three slots after its read, so the next slot leaves
+  // the held bank free and at most one write is held at a time.
+  logic [BANKS-1:0]      held_bank;
+  logic [6:0]            held_address;
+  logic [LANES*8-1:0]    held_data;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held_bank <= '0;
+    end else if (advance) begin
+      held_bank <= bank_clash;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (advance && |bank_clash) begin
+      held_address <= write_address[WRITE_DELAY-1];
+      held_data <= r_new;
+    end
+  end
+
+  // macro port of each bank: the read, else the held write, else the due write
+
+  logic [BANKS-1:0] bank_write;
+  logic [6:0]       bank_address [BANKS];
+
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      bank_write[b] = held_bank[b] | (bank_due[b] & ~bank_read[b]);
+      if (bank_read[b]) begin
+        bank_address[b] = read_address;
+      end else if (held_bank[b]) begin
+        bank_address[b] = held_address;
+      end else begin
+        bank_address[b] = write_address[WRITE_DELAY-1];
+      end
+    end
+  end
 
-  assign dist_raddr = read_address;
-  assign dist_waddr = write_address[WRITE_DELAY-1];
+  logic [MACROS-1:0] dist_ce;
+  logic [MACROS-1:0] dist_we;
+  logic [6:0]        dist_addr [MACROS];
+  logic [63:0]       dist_wd [MACROS];
+  logic [63:0]       dist_rd [MACROS];
 
   always_comb begin
     for (int m = 0; m < MACROS; m++) begin
-      dist_ren[m] = advance & read_valid & ~read_first & read_bank[m / GROUPS];
-      dist_wen[m] = advance & write_bank[WRITE_DELAY-1][m / GROUPS];
-      dist_wd[m] = r_new[64*(m % GROUPS) +: 64];
+      dist_ce[m] = advance & (bank_read[m / GROUPS] | bank_write[m / GROUPS]);
+      dist_we[m] = bank_write[m / GROUPS] & ~bank_read[m / GROUPS];
+      dist_addr[m] = bank_address[m / GROUPS];
+      if (held_bank[m / GROUPS]) begin
+        dist_wd[m] = held_data[64*(m % GROUPS) +: 64];
+      end else begin
+        dist_wd[m] = r_new[64*(m % GROUPS) +: 64];
+      end
     end
   end
 
-  ebe_sram_tp u_dist0 (
-    .clk(clk), .ren(dist_ren[0]), .raddr(dist_raddr), .wen(dist_wen[0]), .waddr(dist_waddr), .wd(dist_wd[0]),
-    .bist_en(bist_en[0]), .bist_ren(bist_ren[0]), .bist_raddr(bist_raddr[0 +: 7]), .bist_wen(bist_wen[0]),
-    .bist_waddr(bist_waddr[0 +: 7]), .bist_wd(bist_wd[0 +: 64]),
+  ebe_sram_sp u_dist0 (
+    .clk(clk), .ce(dist_ce[0]), .we(dist_we[0]), .addr(dist_addr[0]), .wd(dist_wd[0]),
+    .bist_en(bist_en[0]), .bist_ce(bist_ce[0]), .bist_we(bist_we[0]), .bist_addr(bist_addr[0 +: 7]),
+    .bist_wd(bist_wd[0 +: 64]),
     .rd(dist_rd[0])
   );
 
-  ebe_sram_tp u_dist1 (
-    .clk(clk), .ren(dist_ren[1]), .raddr(dist_raddr), .wen(dist_wen[1]), .waddr(dist_waddr), .wd(dist_wd[1]),
-    .bist_en(bist_en[1]), .bist_ren(bist_ren[1]), .bist_raddr(bist_raddr[7 +: 7]), .bist_wen(bist_wen[1]),
-    .bist_waddr(bist_waddr[7 +: 7]), .bist_wd(bist_wd[64 +: 64]),
+  ebe_sram_sp u_dist1 (
+    .clk(clk), .ce(dist_ce[1]), .we(dist_we[1]), .addr(dist_addr[1]), .wd(dist_wd[1]),
+    .bist_en(bist_en[1]), .bist_ce(bist_ce[1]), .bist_we(bist_we[1]), .bist_addr(bist_addr[7 +: 7]),
+    .bist_wd(bist_wd[64 +: 64]),
     .rd(dist_rd[1])
   );
 
-  ebe_sram_tp u_dist2 (
-    .clk(clk), .ren(dist_ren[2]), .raddr(dist_raddr), .wen(dist_wen[2]), .waddr(dist_waddr), .wd(dist_wd[2]),
-    .bist_en(bist_en[2]), .bist_ren(bist_ren[2]), .bist_raddr(bist_raddr[14 +: 7]), .bist_wen(bist_wen[2]),
-    .bist_waddr(bist_waddr[14 +: 7]), .bist_wd(bist_wd[128 +: 64]),
+  ebe_sram_sp u_dist2 (
+    .clk(clk), .ce(dist_ce[2]), .we(dist_we[2]), .addr(dist_addr[2]), .wd(dist_wd[2]),
+    .bist_en(bist_en[2]), .bist_ce(bist_ce[2]), .bist_we(bist_we[2]), .bist_addr(bist_addr[14 +: 7]),
+    .bist_wd(bist_wd[128 +: 64]),
     .rd(dist_rd[2])
   );
 
-  ebe_sram_tp u_dist3 (
-    .clk(clk), .ren(dist_ren[3]), .raddr(dist_raddr), .wen(dist_wen[3]), .waddr(dist_waddr), .wd(dist_wd[3]),
-    .bist_en(bist_en[3]), .bist_ren(bist_ren[3]), .bist_raddr(bist_raddr[21 +: 7]), .bist_wen(bist_wen[3]),
-    .bist_waddr(bist_waddr[21 +: 7]), .bist_wd(bist_wd[192 +: 64]),
+  ebe_sram_sp u_dist3 (
+    .clk(clk), .ce(dist_ce[3]), .we(dist_we[3]), .addr(dist_addr[3]), .wd(dist_wd[3]),
+    .bist_en(bist_en[3]), .bist_ce(bist_ce[3]), .bist_we(bist_we[3]), .bist_addr(bist_addr[21 +: 7]),
+    .bist_wd(bist_wd[192 +: 64]),
     .rd(dist_rd[3])
   );
 
-  ebe_sram_tp u_dist4 (
-    .clk(clk), .ren(dist_ren[4]), .raddr(dist_raddr), .wen(dist_wen[4]), .waddr(dist_waddr), .wd(dist_wd[4]),
-    .bist_en(bist_en[4]), .bist_ren(bist_ren[4]), .bist_raddr(bist_raddr[28 +: 7]), .bist_wen(bist_wen[4]),
-    .bist_waddr(bist_waddr[28 +: 7]), .bist_wd(bist_wd[256 +: 64]),
+  ebe_sram_sp u_dist4 (
+    .clk(clk), .ce(dist_ce[4]), .we(dist_we[4]), .addr(dist_addr[4]), .wd(dist_wd[4]),
+    .bist_en(bist_en[4]), .bist_ce(bist_ce[4]), .bist_we(bist_we[4]), .bist_addr(bist_addr[28 +: 7]),
+    .bist_wd(bist_wd[256 +: 64]),
     .rd(dist_rd[4])
   );
 
-  ebe_sram_tp u_dist5 (
-    .clk(clk), .ren(dist_ren[5]), .raddr(dist_raddr), .wen(dist_wen[5]), .waddr(dist_waddr), .wd(dist_wd[5]),
-    .bist_en(bist_en[5]), .bist_ren(bist_ren[5]), .bist_raddr(bist_raddr[35 +: 7]), .bist_wen(bist_wen[5]),
-    .bist_waddr(bist_waddr[35 +: 7]), .bist_wd(bist_wd[320 +: 64]),
+  ebe_sram_sp u_dist5 (
+    .clk(clk), .ce(dist_ce[5]), .we(dist_we[5]), .addr(dist_addr[5]), .wd(dist_wd[5]),
+    .bist_en(bist_en[5]), .bist_ce(bist_ce[5]), .bist_we(bist_we[5]), .bist_addr(bist_addr[35 +: 7]),
+    .bist_wd(bist_wd[320 +: 64]),
     .rd(dist_rd[5])
   );
 
-  ebe_sram_tp u_dist6 (
-    .clk(clk), .ren(dist_ren[6]), .raddr(dist_raddr), .wen(dist_wen[6]), .waddr(dist_waddr), .wd(dist_wd[6]),
-    .bist_en(bist_en[6]), .bist_ren(bist_ren[6]), .bist_raddr(bist_raddr[42 +: 7]), .bist_wen(bist_wen[6]),
-    .bist_waddr(bist_waddr[42 +: 7]), .bist_wd(bist_wd[384 +: 64]),
+  ebe_sram_sp u_dist6 (
+    .clk(clk), .ce(dist_ce[6]), .we(dist_we[6]), .addr(dist_addr[6]), .wd(dist_wd[6]),
+    .bist_en(bist_en[6]), .bist_ce(bist_ce[6]), .bist_we(bist_we[6]), .bist_addr(bist_addr[42 +: 7]),
+    .bist_wd(bist_wd[384 +: 64]),
     .rd(dist_rd[6])
   );
 
-  ebe_sram_tp u_dist7 (
-    .clk(clk), .ren(dist_ren[7]), .raddr(dist_raddr), .wen(dist_wen[7]), .waddr(dist_waddr), .wd(dist_wd[7]),
-    .bist_en(bist_en[7]), .bist_ren(bist_ren[7]), .bist_raddr(bist_raddr[49 +: 7]), .bist_wen(bist_wen[7]),
-    .bist_waddr(bist_waddr[49 +: 7]), .bist_wd(bist_wd[448 +: 64]),
+  ebe_sram_sp u_dist7 (
+    .clk(clk), .ce(dist_ce[7]), .we(dist_we[7]), .addr(dist_addr[7]), .wd(dist_wd[7]),
+    .bist_en(bist_en[7]), .bist_ce(bist_ce[7]), .bist_we(bist_we[7]), .bist_addr(bist_addr[49 +: 7]),
+    .bist_wd(bist_wd[448 +: 64]),
     .rd(dist_rd[7])
   );
 
@@ -173,10 +220,10 @@ module ebe_distance_row #(
   // rst drops to 0 while every register is still unknown. Checks therefore
   // run only where rst is 0 on both sides of the edge.
 
-  // a column is read once a row, so a read never meets its own write-back
-  for (genvar m = 0; m < MACROS; m++) begin : g_check
-    assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
-      !(dist_ren[m] && dist_wen[m] && dist_raddr == dist_waddr));
-  end
+  // a held write never meets a read or another write-back of its bank
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
+    advance |-> (held_bank & (bank_read | bank_due)) == '0);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
+    $onehot0(held_bank));
 
 endmodule
diff --git a/rtl/ebe_mbist.sv b/rtl/ebe_mbist.sv
index 8197592..30c4cbc 100644
--- a/rtl/ebe_mbist.sv
+++ b/rtl/ebe_mbist.sv
@@ -15,13 +15,12 @@ module ebe_mbist (
   output logic [12*7-1:0]    sp_addr,
   output logic [12*64-1:0]   sp_wd,
   input  logic [12*64-1:0]   sp_rd,
-  output logic [7:0]         tp_select,
-  output logic [7:0]         tp_ren,
-  output logic [8*7-1:0]     tp_raddr,
-  output logic [7:0]         tp_wen,
-  output logic [8*7-1:0]     tp_waddr,
-  output logic [8*64-1:0]    tp_wd,
-  input  logic [8*64-1:0]    tp_rd
+  output logic [7:0]         dist_select,
+  output logic [7:0]         dist_ce,
+  output logic [7:0]         dist_we,
+  output logic [8*7-1:0]     dist_addr,
+  output logic [8*64-1:0]    dist_wd,
+  input  logic [8*64-1:0]    dist_rd
 );
 
   localparam int LINE_MACROS = 12;
@@ -192,18 +191,18 @@ module ebe_mbist (
       sp_select <= '0;
       sp_ce <= '0;
       sp_we <= '0;
-      tp_select <= '0;
-      tp_ren <= '0;
-      tp_wen <= '0;
+      dist_select <= '0;
+      dist_ce <= '0;
+      dist_we <= '0;
     end else begin
       bus_read <= plan_read;
       bus_write <= issue_write;
       sp_select <= {LINE_MACROS{run_next}};
       sp_ce <= {LINE_MACROS{plan_read | issue_write}};
       sp_we <= {LINE_MACROS{issue_write}};
-      tp_select <= {DISTANCE_MACROS{run_next}};
-      tp_ren <= {DISTANCE_MACROS{plan_read}};
-      tp_wen <= {DISTANCE_MACROS{issue_write}};
+      dist_select <= {DISTANCE_MACROS{run_next}};
+      dist_ce <= {DISTANCE_MACROS{plan_read | issue_write}};
+      dist_we <= {DISTANCE_MACROS{issue_write}};
     end
   end
 
@@ -226,9 +225,8 @@ module ebe_mbist (
       sp_wd[WORD*k +: WORD] = {WORD{line_data[k]}};
     end
     for (int k = 0; k < DISTANCE_MACROS; k++) begin
-      tp_raddr[7*k +: 7] = distance_address[k];
-      tp_waddr[7*k +: 7] = distance_address[k];
-      tp_wd[WORD*k +: WORD] = {WORD{distance_data[k]}};
+      dist_addr[7*k +: 7] = distance_address[k];
+      dist_wd[WORD*k +: WORD] = {WORD{distance_data[k]}};
     end
   end
 
@@ -268,7 +266,7 @@ module ebe_mbist (
   );
 
   always_ff @(posedge capture_clk) begin
-    read_data <= {tp_rd, sp_rd};
+    read_data <= {dist_rd, sp_rd};
   end
 
   // Compare words
@@ -328,12 +326,12 @@ module ebe_mbist (
 
   // Copies equal to the operation at the macros
   assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
-    sp_select == {LINE_MACROS{running}} && tp_select == {DISTANCE_MACROS{running}});
+    sp_select == {LINE_MACROS{running}} && dist_select == {DISTANCE_MACROS{running}});
   assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
     sp_ce == {LINE_MACROS{marching}} && sp_we == {LINE_MACROS{bus_write}}
-    && tp_ren == {DISTANCE_MACROS{bus_read}} && tp_wen == {DISTANCE_MACROS{bus_write}});
+    && dist_ce == {DISTANCE_MACROS{marching}} && dist_we == {DISTANCE_MACROS{bus_write}});
   assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
-    marching |-> sp_addr == {LINE_MACROS{line_address[0]}} && tp_raddr == {DISTANCE_MACROS{line_address[0]}}
+    marching |-> sp_addr == {LINE_MACROS{line_address[0]}} && dist_addr == {DISTANCE_MACROS{line_address[0]}}
     && line_data == {LINE_MACROS{bus_value}} && distance_data == {DISTANCE_MACROS{bus_value}});
 
 endmodule
diff --git a/rtl/ebe_sram_sp.sv b/rtl/ebe_sram_sp.sv
index 66ee1b8..ba4037f 100644
--- a/rtl/ebe_sram_sp.sv
+++ b/rtl/ebe_sram_sp.sv
@@ -1,4 +1,4 @@
-// Line macro wrapper
+// Single-port macro wrapper
 module ebe_sram_sp (
   input  logic        clk,
   input  logic        ce,
diff --git a/rtl/ebe_sram_tp.sv b/rtl/ebe_sram_tp.sv
deleted file mode 100644
index d9ee09b..0000000
--- a/rtl/ebe_sram_tp.sv
+++ /dev/null
@@ -1,44 +0,0 @@
-// Distance macro wrapper
-module ebe_sram_tp (
-  input  logic        clk,
-  input  logic        ren,
-  input  logic [6:0]  raddr,
-  input  logic        wen,
-  input  logic [6:0]  waddr,
-  input  logic [63:0] wd,
-  input  logic        bist_en,
-  input  logic        bist_ren,
-  input  logic [6:0]  bist_raddr,
-  input  logic        bist_wen,
-  input  logic [6:0]  bist_waddr,
-  input  logic [63:0] bist_wd,
-  output logic [63:0] rd
-);
-
-  logic        macro_ren;
-  logic [6:0]  macro_raddr;
-  logic        macro_wen;
-  logic [6:0]  macro_waddr;
-  logic [63:0] macro_wd;
-
-  // Select the BIST side
-  assign macro_ren = bist_en ? bist_ren : ren;
-  assign macro_raddr = bist_en ? bist_raddr : raddr;
-  assign macro_wen = bist_en ? bist_wen : wen;
-  assign macro_waddr = bist_en ? bist_waddr : waddr;
-  assign macro_wd = bist_en ? bist_wd : wd;
-
-  // Both ports on the core clock, every bit written
-  fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .ren_in    (macro_ren),
-    .raddr_in  (macro_raddr),
-    .rdata_out (rd),
-    .wclk      (clk),
-    .wen_in    (macro_wen),
-    .waddr_in  (macro_waddr),
-    .wdata_in  (macro_wd),
-    .wmask_in  ({64{1'b1}})
-  );
-
-endmodule
diff --git a/rtl/files.f b/rtl/files.f
index a8959d9..2f4441b 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -4,7 +4,6 @@ rtl/ebe_reset_sync.sv
 rtl/ebe_clock_gate.sv
 rtl/ebe_clock_mux.sv
 rtl/ebe_sram_sp.sv
-rtl/ebe_sram_tp.sv
 rtl/ebe_distance_lane.sv
 rtl/ebe_bias_lane.sv
 rtl/ebe_window.sv
