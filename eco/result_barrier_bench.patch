diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 17:40:13.274790585 +0000
+++ b/design.json	2026-12-24 17:40:13.286838245 +0000
@@ -78,7 +78,7 @@
       "+test=large +seed=12",
       "+test=edges +seed=3",
       "+test=stream +seed=4",
-      "+test=stream,barrier,barrier_race,barrier_reset +seed=5,13,14,15",
+      "+test=stream,barrier,barrier_race,barrier_reset,barrier_mark +seed=5,13,14,15,16",
       "+test=registers +seed=6",
       "+test=race +seed=7",
       "+test=clk_reset +seed=8",
diff -ruN a/model/fme_model.sv b/model/fme_model.sv
--- a/model/fme_model.sv	2026-12-24 17:40:13.277067869 +0000
+++ b/model/fme_model.sv	2026-12-24 17:40:13.288713715 +0000
@@ -388,4 +388,27 @@
 
   endclass
 
+  // ---------------------------------------------------------------------------
+  // Barrier mark of the results (revision B)
+  // ---------------------------------------------------------------------------
+
+  // Descriptors in the order taken. A ctu_end barrier gives no result, so its
+  // mark waits for the next block, and several such marks merge into one. The
+  // caller keeps the waiting mark and clears it at a clk reset. No object is
+  // made, so that the bench's random sequence stays as it was.
+  class fme_marks;
+
+    // Result bit 47 for a block descriptor, 0 for a ctu_end
+    static function bit take(logic [63:0] data, inout bit waiting);
+      bit mark;
+      if (data[54]) begin
+        waiting = waiting | data[55];
+        return 1'b0;
+      end
+      mark    = data[55] | waiting;
+      waiting = 1'b0;
+      return mark;
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/achillea_fme_tb.sv b/tb/achillea_fme_tb.sv
--- a/tb/achillea_fme_tb.sv	2026-12-24 17:40:13.277427163 +0000
+++ b/tb/achillea_fme_tb.sv	2026-12-24 17:40:13.289998135 +0000
@@ -440,6 +440,8 @@
     fme_tables   alternative;
     int          write_id;
     int          index;
+    bit          mark;
+    bit          carried;
   } expected_t;
 
   expected_t expected [$];
@@ -493,6 +495,20 @@
   bit          hold_written   = 1'b0;
   real         reference_ns   = 0.0;
 
+  // Result bit 47 and CONFIG of revision B. With +barrier_clear the release
+  // 1.1 tests send every descriptor with the barrier clear.
+  localparam logic [15:0] CONFIG_ADDRESS = 16'h0008;
+  localparam logic [31:0] CONFIG_VALUE   = {24'd0, 4'd1, 4'(LANES)};
+
+  bit          mark_waiting     = 1'b0;
+  bit          barrier_clear    = 1'b0;
+  bit          expected_mark [int];
+  int          first_taken_edge = 0;
+  int          marked_results   = 0;
+  int          carried_results  = 0;
+  int          merged_marks     = 0;
+  int          lost_marks       = 0;
+
   // hclk phase requests, and the edge at which the hclk reset takes effect
   real         hclk_phase_request = -1.0;
   int          hresetn_low_edges  = 0;
@@ -739,6 +755,7 @@
       logic [63:0] data;
       data     = {$urandom(), $urandom()};
       data[54] = 1'b1;
+      data[55] = data[55] & ~barrier_clear;
       send_descriptor(ctu, data);
     endfunction
 
@@ -757,7 +774,7 @@
       data[49:48] = 2'(hcode);
       data[52:50] = 3'(set);
       data[53]    = last;
-      data[55]    = 1'($urandom());
+      data[55]    = 1'($urandom()) & ~barrier_clear;
       data[63:56] = 8'(next_tag);
       next_tag++;
       return data;
@@ -815,12 +832,19 @@
         return;
       end
       ctu = descriptor_ctus.pop_front();
+      if (descriptor_count == 0) begin
+        first_taken_edge = clk_high_edges;
+      end
       accept_ns[descriptor_count] = $realtime;
       accepted_data.push_back(data);
       descriptor_count++;
+      merged_marks  += (data[54] && data[55] && mark_waiting);
+      entry.carried  = (!data[54] && mark_waiting);
+      entry.mark     = fme_marks::take(data, mark_waiting);
       if (data[54]) begin
         return;
       end
+      expected_mark[descriptor_count - 1] = entry.mark;
       entry.index       = descriptor_count - 1;
       entry.ctu         = ctu;
       entry.descriptor  = data;
@@ -836,17 +860,20 @@
       logic [63:0] want;
       logic [63:0] other;
       descriptor_t d;
+      string       cause;
       if (expected.size() == 0) begin
         fail($sformatf("result %h with no block outstanding", got));
         return;
       end
       entry = expected.pop_front();
       if (frames_mode) begin
-        want = fme_search::search(entry.ctu, frame_tables(entry.index), entry.descriptor);
+        want     = fme_search::search(entry.ctu, frame_tables(entry.index), entry.descriptor);
+        want[47] = entry.mark;
         if (other_tables.exists(entry.index)) begin
-          other = fme_search::search(entry.ctu, other_tables[entry.index], entry.descriptor);
+          other     = fme_search::search(entry.ctu, other_tables[entry.index], entry.descriptor);
+          other[47] = entry.mark;
           other_differs[entry.index] = (other !== want);
-          if (got !== want && got === other) begin
+          if (!same_result(got, want) && same_result(got, other)) begin
             want                    = other;
             other_used[entry.index] = 1'b1;
           end
@@ -855,10 +882,12 @@
           fail($sformatf("descriptor %0d gave a result while barrier %0d waited under hold 1", entry.index, closed_from));
         end
       end else begin
-        want = fme_search::search(entry.ctu, entry.tables, entry.descriptor);
-        if (got !== want && entry.alternative != null) begin
-          other = fme_search::search(entry.ctu, entry.alternative, entry.descriptor);
-          if (got === other) begin
+        want     = fme_search::search(entry.ctu, entry.tables, entry.descriptor);
+        want[47] = entry.mark;
+        if (!same_result(got, want) && entry.alternative != null) begin
+          other     = fme_search::search(entry.ctu, entry.alternative, entry.descriptor);
+          other[47] = entry.mark;
+          if (same_result(got, other)) begin
             require_okay(entry.write_id);
             want = other;
           end
@@ -866,15 +895,33 @@
       end
       result_ns[entry.index] = $realtime;
       last_result_index      = entry.index;
-      if (got !== want) begin
+      if (!same_result(got, want)) begin
         fail($sformatf("result %h, model %h, descriptor %h", got, want, entry.descriptor));
       end
+      if (got[47] !== want[47]) begin
+        if (entry.descriptor[55]) begin
+          cause = "its own barrier";
+        end else if (entry.carried) begin
+          cause = "a ctu_end barrier before it";
+        end else begin
+          cause = "no barrier since the block before";
+        end
+        fail($sformatf("barrier mark: result bit 47 is %b, expected %b from %s (descriptor %0d, %h)", got[47],
+                       want[47], cause, entry.index, entry.descriptor));
+      end
+      marked_results  += entry.mark;
+      carried_results += entry.carried;
       d = fme_search::decode(entry.descriptor);
       results++;
       result_cycles.push_back(clk_cycle);
       result_tiles.push_back(fme_search::tile_count(d));
     endfunction
 
+    // Equal but for bit 47, which is checked on its own
+    static function bit same_result(logic [63:0] first, logic [63:0] second);
+      return {first[63:48], first[46:0]} === {second[63:48], second[46:0]};
+    endfunction
+
     // Tables of the frame that a descriptor belongs to
     static function fme_tables frame_tables(int index);
       for (int n = epoch_first.size() - 1; n >= 0; n--) begin
@@ -898,6 +945,9 @@
       descriptor_count  = 0;
       last_result_index = -1;
       closed_from       = -1;
+      lost_marks       += mark_waiting;
+      mark_waiting      = 1'b0;
+      expected_mark.delete();
       accepted_data.delete();
       stream_left = 0;
       accept_ns.delete();
@@ -1003,8 +1053,10 @@
       repeat (16) @(posedge clk);
     endtask
 
-    // Results of a part, counted from the reset that began it
+    // Results of a part, counted from the reset that began it. The digest
+    // of the result cycles compares two RTLs under the same bench exactly.
     static task report_part();
+      int unsigned digest;
       wait_idle();
       while (!u_ahb.idle()) begin
         @(posedge hclk);
@@ -1026,6 +1078,14 @@
                results, blocks_taken, ref_beats, org_beats, clk_cycle - part_first_cycle);
       $display("AHB responses: %0d OKAY (%0d with wait states), %0d ERROR", u_ahb_checker.okay_count - part_okay,
                u_ahb_checker.waited_count - part_waited, u_ahb_checker.error_count - part_refused);
+      $display("barrier marks: %0d of %0d results, %0d from a ctu_end barrier, %0d ctu_end barriers merged, %0d lost in clk resets",
+               marked_results, results, carried_results, merged_marks, lost_marks);
+      digest = 0;
+      foreach (result_cycles[n]) begin
+        digest = (digest * 1000003) ^ 32'(result_cycles[n] - part_first_cycle);
+      end
+      $display("result cycles: %0d results, the last at clk cycle %0d, digest %08h", result_cycles.size(),
+               (result_cycles.size() > 0) ? result_cycles[$] - part_first_cycle : 0, digest);
     endtask
 
     static function int part_failures();
@@ -1057,6 +1117,10 @@
       blocks_taken     = 0;
       ref_beats        = 0;
       org_beats        = 0;
+      marked_results   = 0;
+      carried_results  = 0;
+      merged_marks     = 0;
+      lost_marks       = 0;
       result_cycles.delete();
       result_tiles.delete();
       part_errors      = error_count + fme_bench_trace::errors;
@@ -1083,6 +1147,7 @@
         "barrier":       barrier_steps::test_barrier();
         "barrier_race":  barrier_steps::test_barrier_race();
         "barrier_reset": barrier_steps::test_barrier_reset();
+        "barrier_mark":  barrier_steps::test_barrier_mark();
         default:         fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -1163,11 +1228,18 @@
       if (aborted || error != want_error) begin
         fail($sformatf("%s at %h size %0d: %s, expected %s", write ? "write" : "read", address, size,
                        aborted ? "lost" : error ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
+      end else if (!write && !want_error && rdata !== want_data && address == CONFIG_ADDRESS) begin
+        fail($sformatf("CONFIG reads %h (revision %0d, LANES %0d), expected %h", rdata, rdata[7:4], rdata[3:0],
+                       want_data));
       end else if (!write && !want_error && rdata !== want_data) begin
         fail($sformatf("read at %h gives %h, expected %h", address, rdata, want_data));
       end
     endtask
 
+    static task expect_config();
+      expect_response(CONFIG_ADDRESS, 1'b0, 3'd2, 1'b0, CONFIG_VALUE);
+    endtask
+
     static task read_status(output logic [31:0] status);
       bit error;
       bit aborted;
@@ -1417,7 +1489,7 @@
       u_ahb.idle_percent   = 30;
       u_ahb.cancel_percent = 50;
       expect_response(16'h0000, 1'b0, 3'd2, 1'b0, ID_VALUE);
-      expect_response(16'h0008, 1'b0, 3'd2, 1'b0, 32'(LANES));
+      expect_response(CONFIG_ADDRESS, 1'b0, 3'd2, 1'b0, CONFIG_VALUE);
       read_status(status);
       if (status !== 32'd0) begin
         fail($sformatf("STATUS reads %h while idle", status));
@@ -1426,7 +1498,7 @@
         expect_response(16'(4 * n), 1'b1, 3'd2, 1'b1, '0);
       end
       expect_response(16'h0000, 1'b0, 3'd2, 1'b0, ID_VALUE);
-      expect_response(16'h0008, 1'b0, 3'd2, 1'b0, 32'(LANES));
+      expect_response(CONFIG_ADDRESS, 1'b0, 3'd2, 1'b0, CONFIG_VALUE);
 
       // CONTROL reset value, bit 0 alone, other sizes and offsets refused
       expect_response(CONTROL_ADDRESS, 1'b0, 3'd2, 1'b0, 32'd0);
@@ -3035,6 +3107,250 @@
       end
     endtask
 
+    // -------------------------------------------------------------------------
+    // Barrier mark in result bit 47
+    // -------------------------------------------------------------------------
+
+    // Blocks, each after zero to three ctu_end descriptors, with the barrier
+    // at random on every descriptor
+    static function void send_mixed(int blocks);
+      int ends;
+      for (int b = 0; b < blocks; b++) begin
+        ends = ($urandom_range(2) == 0) ? 1 + $urandom_range(2) : 0;
+        for (int n = 0; n < ends; n++) begin
+          void'(send_ctu_end(1'($urandom())));
+        end
+        void'(send_block(1'($urandom())));
+      end
+    endfunction
+
+    // The bench's own view of a case must match what the case is built for
+    static function void expect_mark(int index, bit mark, string what);
+      if (!expected_mark.exists(index)) begin
+        fail($sformatf("bench: descriptor %0d of %s is not a block", index, what));
+      end else if (expected_mark[index] != mark) begin
+        fail($sformatf("bench: descriptor %0d of %s expects mark %b", index, what, expected_mark[index]));
+      end
+    endfunction
+
+    // Under hold 1 every barrier that comes to wait at the head is released
+    // and hold armed again, until every descriptor has given its result
+    static task release_each(output int waits);
+      bit      held;
+      int      barrier;
+      realtime finished;
+      waits = 0;
+      while (expected.size() > 0 || u_desc_source.beats.size() > 0) begin
+        poll_held(400, held);
+        if (held) begin
+          drain_results();
+          barrier     = waiting_barrier();
+          closed_from = barrier;
+          release_hold(barrier, finished);
+          waits++;
+          repeat (12) @(posedge hclk);
+          write_control(1'b1, finished);
+        end
+      end
+    endtask
+
+    // A ctu_end barrier taken last, at rest in the engine, on its way
+    // behind running blocks, or waiting at the head under hold 1
+    static task leave_mark(int where);
+      int barrier;
+      realtime finished;
+      case (where)
+        0: begin
+          void'(send_block(1'($urandom())));
+          void'(send_ctu_end(1'b1));
+          steps::wait_idle();
+          repeat (50 + $urandom_range(500)) @(posedge clk);
+        end
+        1: begin
+          for (int n = 0; n < 3; n++) begin
+            void'(send_block(1'($urandom())));
+          end
+          void'(send_ctu_end(1'b1));
+          repeat (300 + $urandom_range(500)) @(posedge clk);
+          if (expected.size() == 0) begin
+            fail("bench: the blocks before the ctu_end barrier have all left");
+          end
+        end
+        default: begin
+          write_control(1'b1, finished);
+          repeat (10) @(posedge hclk);
+          void'(send_ctu_end(1'b1));
+          reach_held(8000, barrier);
+        end
+      endcase
+      if (!mark_waiting) begin
+        fail($sformatf("bench: no mark waiting (case %0d)", where));
+      end
+    endtask
+
+    static task test_barrier_mark();
+      realtime     finished;
+      int          index;
+      int          first;
+      int          barrier;
+      int          waits;
+      int          where;
+      int          after;
+      bit          error;
+      bit          aborted;
+      logic [31:0] rdata;
+      program_idle();
+      start_frames();
+      steps::expect_config();
+
+      // Hold 0: barriers on blocks and on runs of ctu_end descriptors
+      res_ready_percent = 70;
+      send_mixed(24);
+      steps::wait_drained();
+
+      // Hold 1: each barrier waits at the head in turn, with the same marks
+      write_control(1'b1, finished);
+      repeat (10) @(posedge hclk);
+      send_mixed(16);
+      release_each(waits);
+      write_control(1'b0, finished);
+      $display("barriers waited at the head under hold 1: %0d", waits);
+
+      // A ctu_end barrier last before a long idle time marks the next block,
+      // with hold 0, with hold 1 and new tables, and as the second of two
+      res_ready_percent = 100;
+      for (int k = 0; k < 3; k++) begin
+        void'(send_block(1'($urandom())));
+        steps::wait_idle();
+        if (k == 1) begin
+          write_control(1'b1, finished);
+          repeat (10) @(posedge hclk);
+          void'(send_ctu_end(1'b1));
+          reach_held(8000, barrier);
+          repeat (1000 + $urandom_range(2000)) @(posedge clk);
+          load_tables(4);
+          release_hold(barrier, finished);
+        end else begin
+          for (int n = 0; n <= k / 2; n++) begin
+            void'(send_ctu_end(1'b1));
+          end
+        end
+        steps::wait_idle();
+        repeat (2000 + $urandom_range(3000)) @(posedge clk);
+        index = send_block(1'b0);
+        first = send_block(1'b0);
+        wait_result(first, 8000);
+        expect_mark(index, 1'b1, "a block after a long idle time");
+        expect_mark(first, 1'b0, "the second block after a long idle time");
+      end
+      steps::wait_idle();
+
+      // rst_n with a mark waiting. The descriptors after it are offered
+      // through the reset and taken as the port opens. CONFIG is read in the
+      // first hclk cycle after the release, and in every other case a table
+      // read follows, which may hold desc_ready low for a few cycles.
+      for (int k = 0; k < 9; k++) begin
+        where = k % 3;
+        after = k / 3;
+        leave_mark(where);
+        first = -1;
+        fork
+          steps::pulse_rst_n(RST_N_CYCLES);
+          begin
+            wait (clk_low_edges == 3);
+            if (after == 2) begin
+              first = send_ctu_end(1'b1);
+            end
+            index = send_block(after == 1);
+          end
+        join
+        steps::expect_config();
+        if (k % 2 == 1) begin
+          steps::bus_read(stimulus::table_address(LAMBDA, k, 0), error, aborted, rdata);
+          if (aborted || (!error && rdata != 0)) begin
+            fail($sformatf("LAMBDA read after rst_n gives %h", rdata));
+          end
+        end
+        if (hold_written && after != 0) begin
+          reach_held(8000, barrier);
+          if (barrier != ((after == 2) ? first : index)) begin
+            fail($sformatf("held at descriptor %0d after rst_n, barrier sent at %0d", barrier,
+                           (after == 2) ? first : index));
+          end
+          release_hold(barrier, finished);
+        end
+        wait_result(index, 8000);
+        expect_mark(index, after != 0, "the first block after rst_n");
+        if (k % 2 == 0 && first_taken_edge != 4) begin
+          fail($sformatf("descriptor offered through rst_n taken at clk edge %0d after the release", first_taken_edge));
+        end
+        if (hold_written) begin
+          write_control(1'b0, finished);
+        end
+        steps::wait_idle();
+        steps::program_rates(1'b0);
+        open_frame(next_index());
+      end
+
+      // hresetn alone leaves the mark, even when it releases a ctu_end
+      // barrier waiting under hold 1. CONFIG is read in the first cycle after.
+      for (int k = 0; k < 6; k++) begin
+        where = k % 3;
+        if (where == 1) begin
+          for (int n = 0; n < 3; n++) begin
+            void'(send_block(1'($urandom())));
+          end
+          void'(send_ctu_end(1'b1));
+          index = send_block(1'b0);
+          repeat (100 + $urandom_range(300)) @(posedge clk);
+        end else begin
+          leave_mark(where);
+        end
+        if (where == 2) begin
+          open_frame(next_index());
+          closed_from = -1;
+        end
+        fork
+          steps::pulse_hresetn(HRESETN_CYCLES);
+          if (where != 1 && k >= 3) begin
+            index = send_block(1'b0);
+          end
+        join
+        hold_written = 1'b0;
+        steps::expect_config();
+        expect_control(1'b0);
+        if (where != 1 && k < 3) begin
+          index = send_block(1'b0);
+        end
+        wait_result(index, 8000);
+        expect_mark(index, 1'b1, "the block after hresetn");
+        steps::wait_idle();
+      end
+
+      // Both resets with a mark waiting
+      for (int k = 0; k < 2; k++) begin
+        leave_mark(0);
+        fork
+          steps::pulse_rst_n(RST_N_CYCLES);
+          begin
+            steps::random_delay(0.0, 3.0);
+            steps::pulse_hresetn(HRESETN_CYCLES);
+          end
+        join
+        hold_written = 1'b0;
+        steps::expect_config();
+        steps::program_rates(1'b0);
+        open_frame(next_index());
+        index = send_block(1'b0);
+        void'(send_ctu_end(1'b1));
+        first = send_block(1'b0);
+        wait_result(first, 8000);
+        expect_mark(index, 1'b0, "the first block after both resets");
+        expect_mark(first, 1'b1, "the block after a ctu_end barrier");
+      end
+      steps::wait_drained();
+    endtask
+
   endclass
 
   // ===========================================================================
@@ -3170,7 +3486,8 @@
     void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("seed=%s", seed_list));
     void'($value$plusargs("period_ns=%f", period_ns));
-    bound_checks = $test$plusargs("bound_checks");
+    bound_checks  = $test$plusargs("bound_checks");
+    barrier_clear = $test$plusargs("barrier_clear");
     steps::split_list(test_list, part_names);
     steps::split_list(seed_list, seed_items);
     foreach (seed_items[n]) part_seeds.push_back(seed_items[n].atoi());
diff -ruN a/tb/design_bench.json b/tb/design_bench.json
--- a/tb/design_bench.json	2026-12-24 17:40:13.277575932 +0000
+++ b/tb/design_bench.json	2026-12-24 17:40:13.289058853 +0000
@@ -20,7 +20,7 @@
       "+test=large +seed=12",
       "+test=edges +seed=3",
       "+test=stream +seed=4",
-      "+test=stream,barrier,barrier_race,barrier_reset +seed=5,13,14,15",
+      "+test=stream,barrier,barrier_race,barrier_reset,barrier_mark +seed=5,13,14,15,16",
       "+test=registers +seed=6",
       "+test=race +seed=7",
       "+test=clk_reset +seed=8",
diff -ruN a/tests/cases/fme_model_cases.sv b/tests/cases/fme_model_cases.sv
--- a/tests/cases/fme_model_cases.sv	2026-12-24 17:40:13.281952285 +0000
+++ b/tests/cases/fme_model_cases.sv	2026-12-24 17:40:13.293264345 +0000
@@ -139,6 +139,30 @@
       return (got == 64'h003c_0fea_0340_0000) ? 0 : 1;
     endfunction
 
+    // Result bit 47 over a stream of block (B) and ctu_end (E) descriptors,
+    // 1 marking the barrier. B1 marks itself only. E1 E1 B0 marks the block
+    // once, and E1 E0 B0 too, since a ctu_end without the barrier keeps the
+    // mark. E1 B1 gives one mark. An E1 taken before a clk reset is lost, one
+    // taken after it is not. Bit n of the answer is the n-th descriptor's
+    // bit, set for descriptors 1, 5, 9, 11 and 16.
+    static function int barrier_marks(output logic [63:0] got);
+      bit          waiting  = 1'b0;
+      logic [63:0] block    = 64'h5a3f_ffff_ffff_ffff;
+      logic [63:0] barrier  = 64'h5abf_ffff_ffff_ffff;
+      logic [63:0] ctu_end  = 64'hff7f_ffff_ffff_ffff;
+      logic [63:0] end_mark = 64'hffff_ffff_ffff_ffff;
+      logic [63:0] stream [18] = '{block, barrier, block, end_mark, end_mark, block, block, end_mark, ctu_end,
+                                   block, end_mark, barrier, block, end_mark, block, end_mark, block, block};
+      got = '0;
+      foreach (stream[n]) begin
+        if (n == 14 || n == 15) begin
+          waiting = 1'b0;
+        end
+        got[n] = fme_marks::take(stream[n], waiting);
+      end
+      return (got == 64'h0000_0000_0001_0a22) ? 0 : 1;
+    endfunction
+
     // -------------------------------------------------------------------------
     // All cases, returning the count of failures
     // -------------------------------------------------------------------------
@@ -167,6 +191,10 @@
         $display("model case quarter_offset gives %h", got);
         failures++;
       end
+      if (barrier_marks(got) != 0) begin
+        $display("model case barrier_marks gives %h", got);
+        failures++;
+      end
       return failures;
     endfunction
 
