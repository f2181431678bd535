diff -ruN a/rtl/fme_cost.sv b/rtl/fme_cost.sv
--- a/rtl/fme_cost.sv	2026-12-24 17:22:26.082726025 +0000
+++ b/rtl/fme_cost.sv	2026-12-24 17:22:49.657161917 +0000
@@ -46,7 +46,9 @@
   // Stage jobs
   // ---------------------------------------------------------------------------
 
+  // The barrier mark leads, so that the other fields keep their bits
   typedef struct packed {
+    logic               barrier;
     logic signed [7:0]  mvx;
     logic signed [7:0]  mvy;
     logic signed [11:0] base_x;
@@ -79,6 +81,7 @@
     job_incoming.base_y  = (12'(job.mvy) <<< 2) - 12'(job.pmvy);
     job_incoming.li      = job.li;
     job_incoming.tag     = job.tag;
+    job_incoming.barrier = job.barrier;
     job_incoming.clamped = job.clamped;
     job_incoming.cqx     = job.cqx;
     job_incoming.cqy     = job.cqy;
@@ -372,6 +375,7 @@
     .in_mvx             (job_store[total_entry].mvx),
     .in_mvy             (job_store[total_entry].mvy),
     .in_tag             (job_store[total_entry].tag),
+    .in_barrier         (job_store[total_entry].barrier),
     .in_clamped         (job_store[total_entry].clamped),
     .win_valid          (win_valid),
     .win_ctx            (win_ctx),
diff -ruN a/rtl/fme_ctrl_ahb.sv b/rtl/fme_ctrl_ahb.sv
--- a/rtl/fme_ctrl_ahb.sv	2026-12-24 17:22:26.090057284 +0000
+++ b/rtl/fme_ctrl_ahb.sv	2026-12-24 17:22:28.199065539 +0000
@@ -38,6 +38,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h464D_4501;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // ---------------------------------------------------------------------------
   // Address phase decode
@@ -90,6 +91,7 @@
     end
     if (is_config) begin
       local_rdata[3:0] = 4'(LANES);
+      local_rdata[7:4] = REVISION;
     end
     if (is_control) begin
       local_rdata[0] = hold_now;
diff -ruN a/rtl/fme_minimum.sv b/rtl/fme_minimum.sv
--- a/rtl/fme_minimum.sv	2026-12-24 17:22:26.083128781 +0000
+++ b/rtl/fme_minimum.sv	2026-12-24 17:22:49.659141091 +0000
@@ -22,6 +22,7 @@
   input  logic signed [7:0]   in_mvx,
   input  logic signed [7:0]   in_mvy,
   input  logic [7:0]          in_tag,
+  input  logic                in_barrier,
   input  logic                in_clamped,
 
   output logic                win_valid,
@@ -119,6 +120,7 @@
   logic signed [7:0] task_mvx;
   logic signed [7:0] task_mvy;
   logic [7:0]        task_tag;
+  logic              task_barrier;
   logic              task_clamped;
 
   always_ff @(posedge clk) begin
@@ -128,6 +130,7 @@
       task_mvx     <= in_mvx;
       task_mvy     <= in_mvy;
       task_tag     <= in_tag;
+      task_barrier <= in_barrier;
       task_clamped <= in_clamped;
     end
   end
@@ -237,8 +240,9 @@
     end
   end
 
-  // Result word, bits 47 and 63:56 are zero
+  // Result word, bits 63:56 are zero
   logic [7:0]  result_tag;
+  logic        result_barrier;
   logic [46:0] result_fields;
 
   always_ff @(posedge clk) begin
@@ -248,6 +252,7 @@
       win_qx                  <= best_qx;
       win_qy                  <= best_qy;
       result_tag              <= task_tag;
+      result_barrier          <= task_barrier;
       result_fields           <= {task_clamped, best_filter, result_my, result_mx, best_cost};
       stored_cost[task_ctx]   <= best_cost;
       stored_qx[task_ctx]     <= best_qx;
@@ -256,6 +261,6 @@
     end
   end
 
-  assign res_data = {8'd0, result_tag, 1'b0, result_fields};
+  assign res_data = {8'd0, result_tag, result_barrier, result_fields};
 
 endmodule
diff -ruN a/rtl/fme_pkg.sv b/rtl/fme_pkg.sv
--- a/rtl/fme_pkg.sv	2026-12-24 17:22:26.083243236 +0000
+++ b/rtl/fme_pkg.sv	2026-12-24 17:22:33.121051059 +0000
@@ -52,8 +52,11 @@
     logic       last_tile;
   } vtag_t;
 
-  // Stage job, one per stage task, from the sequencer to the cost unit
+  // Stage job, one per stage task, from the sequencer to the cost unit. The
+  // barrier mark leads, so that the other fields keep their bits and their
+  // register names.
   typedef struct packed {
+    logic              barrier;
     logic              ctx;
     logic [1:0]        stage;
     logic signed [7:0] mvx;
diff -ruN a/rtl/fme_seq.sv b/rtl/fme_seq.sv
--- a/rtl/fme_seq.sv	2026-12-24 17:22:26.083553308 +0000
+++ b/rtl/fme_seq.sv	2026-12-24 17:22:49.653824784 +0000
@@ -80,6 +80,7 @@
   logic [1:0][9:0] pmvy;
   logic [1:0][3:0] lambda_index;
   logic [1:0][7:0] tag;
+  logic [1:0]      barrier;
   logic [1:0][2:0] block_x;
   logic [1:0][2:0] block_y;
   logic [1:0][1:0] last_column;
@@ -120,6 +121,7 @@
     .pmvy         (pmvy),
     .lambda_index (lambda_index),
     .tag          (tag),
+    .barrier      (barrier),
     .block_x      (block_x),
     .block_y      (block_y),
     .last_column  (last_column),
@@ -162,6 +164,7 @@
     .pmvy           (pmvy),
     .lambda_index   (lambda_index),
     .tag            (tag),
+    .barrier        (barrier),
     .block_x        (block_x),
     .block_y        (block_y),
     .last_column    (last_column),
diff -ruN a/rtl/fme_seq_context.sv b/rtl/fme_seq_context.sv
--- a/rtl/fme_seq_context.sv	2026-12-24 17:22:26.083635943 +0000
+++ b/rtl/fme_seq_context.sv	2026-12-24 17:29:47.083607486 +0000
@@ -9,10 +9,7 @@
   input  logic                    rst,
 
   input  logic                    d_valid,
-  // Bit 55 of a descriptor is reserved
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [63:0]             d_data,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic                    d_ready,
 
   input  logic [1:0]              win_full,
@@ -40,6 +37,7 @@
   output logic [1:0][9:0]         pmvy,
   output logic [1:0][3:0]         lambda_index,
   output logic [1:0][7:0]         tag,
+  output logic [1:0]              barrier,
   output logic [1:0][2:0]         block_x,
   output logic [1:0][2:0]         block_y,
   output logic [1:0][1:0]         last_column,
@@ -92,8 +90,10 @@
   logic        desc_last;
   logic        desc_ctu_end;
   logic [7:0]  desc_tag;
+  logic        desc_barrier;
   logic        desc_clamped;
   logic        desc_take;
+  logic        barrier_waiting;
 
   assign d_ready   = ~desc_valid;
   assign desc_take = d_valid & ~desc_valid;
@@ -110,12 +110,23 @@
     end
   end
 
+  // A ctu_end descriptor gives no result, so its barrier mark waits until the
+  // next block descriptor is taken and joins that block's barrier bit
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      barrier_waiting <= 1'b0;
+    end else if (desc_take) begin
+      barrier_waiting <= d_data[54] & (d_data[55] | barrier_waiting);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (desc_take) begin
       desc         <= d_data[52:0];
       desc_last    <= d_data[53];
       desc_ctu_end <= d_data[54];
       desc_tag     <= d_data[63:56];
+      desc_barrier <= d_data[55] | barrier_waiting;
       desc_clamped <= axis_clamped(d_data[42:40], d_data[47:46], d_data[7:0])
                     | axis_clamped(d_data[45:43], d_data[49:48], d_data[15:8]);
     end
@@ -282,6 +293,7 @@
         last_row[index]     <= last_tile_index(desc[49:48]);
         filter_set[index]   <= desc[52:50];
         tag[index]          <= desc_tag;
+        barrier[index]      <= desc_barrier;
         clamped[index]      <= desc_clamped;
       end
       if (win_valid && (win_ctx == index[0]) && (win_stage == STAGE_A)) begin
diff -ruN a/rtl/fme_seq_horizontal.sv b/rtl/fme_seq_horizontal.sv
--- a/rtl/fme_seq_horizontal.sv	2026-12-24 17:22:26.083765075 +0000
+++ b/rtl/fme_seq_horizontal.sv	2026-12-24 17:22:33.121988579 +0000
@@ -16,6 +16,7 @@
   input  logic [1:0][9:0]   pmvy,
   input  logic [1:0][3:0]   lambda_index,
   input  logic [1:0][7:0]   tag,
+  input  logic [1:0]        barrier,
   input  logic [1:0][2:0]   block_x,
   input  logic [1:0][2:0]   block_y,
   input  logic [1:0][1:0]   last_column,
@@ -384,6 +385,7 @@
       job.pmvy    <= pmvy[next_ctx];
       job.li      <= lambda_index[next_ctx];
       job.tag     <= tag[next_ctx];
+      job.barrier <= barrier[next_ctx];
       job.clamped <= clamped[next_ctx];
       job.cqx     <= '0;
       job.cqy     <= '0;
