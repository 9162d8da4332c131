diff -ruN a/tb/gironde_smu_tb.sv b/tb/gironde_smu_tb.sv
--- a/tb/gironde_smu_tb.sv
+++ b/tb/gironde_smu_tb.sv
@@ -51,7 +51,7 @@
   localparam logic [5:0] REG_SMAP_BASE = 6'd5;
   localparam logic [5:0] REG_CACHE_CONTROL = 6'd6;
   localparam logic [5:0] REG_STATUS = 6'd7;
-  localparam logic [31:0] ID_VALUE = {24'h534D55, 4'h1, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h534D55, 4'h2, 4'(LANES)};
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0830;
   localparam logic [31:0] CLEAR_RESET = 32'h0000_FFFF;
 
@@ -325,7 +325,7 @@
 
   function automatic logic [31:0] register_mask(logic [5:0] address);
     case (address)
-      REG_CONTROL: return 32'h0000_0F73;
+      REG_CONTROL: return 32'h0000_0F77;
       REG_CLEAR_DEPTH: return 32'h0000_FFFF;
       REG_BIAS: return 32'h0000_FFFF;
       REG_RESOLVE_BASE: return 32'hFFFF_FFF0;
@@ -371,8 +371,8 @@
   // A quad accepted while its depth function may still change can use either of two
   typedef struct packed {
     quad_t      quad;
-    logic [1:0] func;
-    logic [1:0] other_func;
+    logic [2:0] func;
+    logic [2:0] other_func;
   } logged_quad_t;
 
   typedef struct packed {
@@ -398,7 +398,7 @@
   beat_t        got_beats [$];
   int           tiles_closed;
   bit           func_change_open;
-  logic [1:0]   func_change_value;
+  logic [2:0]   func_change_value;
 
   // Tile being received
   bit           rx_active;
@@ -408,12 +408,14 @@
   logic [127:0] rx_other [CANDIDATES][128];
   int           free_overlap;
 
-  function automatic bit depth_passes(logic [1:0] func, logic [15:0] depth, logic [15:0] stored);
+  // Codes 4 to 7 are ALWAYS, whatever bits 1:0 hold
+  function automatic bit depth_passes(logic [2:0] func, logic [15:0] depth, logic [15:0] stored);
     case (func)
-      2'd0: return depth < stored;
-      2'd1: return depth <= stored;
-      2'd2: return depth > stored;
-      default: return depth >= stored;
+      3'd0: return depth < stored;
+      3'd1: return depth <= stored;
+      3'd2: return depth > stored;
+      3'd3: return depth >= stored;
+      default: return 1'b1;
     endcase
   endfunction
 
@@ -475,8 +477,8 @@
         add_clear(open_tile, clear_write_value);
     end
     entry.quad = quad;
-    entry.func = shadow_control[1:0];
-    entry.other_func = func_change_open ? func_change_value : shadow_control[1:0];
+    entry.func = shadow_control[2:0];
+    entry.other_func = func_change_open ? func_change_value : shadow_control[2:0];
     quad_log.push_back(entry);
     open_tile.count++;
     if (quad.last) begin
@@ -1328,7 +1330,7 @@
     hold_tex = 0;
     case (address)
       REG_CONTROL: begin
-        hold_depth = data[1:0] != shadow_control[1:0];
+        hold_depth = data[2:0] != shadow_control[2:0];
         hold_tex = data[6:4] != shadow_control[6:4];
       end
       REG_BIAS, REG_SMAP_BASE: hold_tex = 1;
@@ -1556,8 +1558,8 @@
     logic [15:0] value;
     int          index;
     int          delta;
-    logic [1:0]  func;
-    func = shadow_control[1:0];
+    logic [2:0]  func;
+    func = shadow_control[2:0];
     for (int i = 0; i < 1024; i++)
       texels[i] = shadow_clear[15:0];
     for (int n = 0; n < quads; n++) begin
@@ -1610,6 +1612,25 @@
     return d16_to_fp32(16'(value));
   endfunction
 
+  // Under ALWAYS, a depth that the function in bits 1:0 would fail against the stored value, or
+  // any other value where none fails. An equal depth would hide a lane that did not write.
+  function automatic logic [31:0] depth_apart(logic [15:0] stored, int stream);
+    int value;
+    int room;
+    bit above;
+    above = !shadow_control[1];
+    if (stored == (above ? 16'hFFFF : 16'h0000))
+      above = !above;
+    room = above ? 65535 - int'(stored) : int'(stored);
+    value = int'(rnd_range(stream, 1, chance(stream, 50) && room > 40 ? 40 : room));
+    value = above ? int'(stored) + value : int'(stored) - value;
+    if (value == 0 && chance(stream, 50))
+      return chance(stream, 50) ? 32'h7FC0_0000 | (rnd(stream) & 32'h003F_FFFF) : {1'(rnd(stream)), 8'd0, 23'(rnd(stream))};
+    if (value == 65535 && chance(stream, 50))
+      return 32'h3F80_0000 + (rnd(stream) % 32'h0100_0000);
+    return d16_to_fp32(16'(value));
+  endfunction
+
   function automatic quad_t planned_quad(logic [3:0] qx, logic [3:0] qy, int stream);
     logic [3:0]   mask;
     logic [127:0] depth;
@@ -1618,14 +1639,48 @@
     mask = chance(stream, 80) ? 4'hF : 4'(rnd(stream));
     for (int k = 0; k < 4; k++) begin
       index = 32 * (2 * int'(qy) + k / 2) + 2 * int'(qx) + k % 2;
-      depth[32*k +: 32] = depth_near(planned[index], stream);
+      depth[32*k +: 32] = shadow_control[2] ? depth_apart(planned[index], stream) : depth_near(planned[index], stream);
       converted = to_d16(depth[32*k +: 32]);
-      if (mask[k] && depth_passes(shadow_control[1:0], converted, planned[index]))
+      if (mask[k] && depth_passes(shadow_control[2:0], converted, planned[index]))
         planned[index] = converted;
     end
     return make_quad(qx, qy, mask, depth);
   endfunction
 
+  // Quads whose every lane, covered or not, differs from the value its texel holds, so a lane
+  // that writes when it must not, or fails to write, changes the tile. Each item is a quad
+  // position (16 * qy + qx), its mask and the idle cycles before it.
+  int apart_items [$];
+
+  function automatic void add_apart(int position, logic [3:0] mask, int gap = 0);
+    apart_items.push_back(position + 256 * int'(mask) + 4096 * gap);
+  endfunction
+
+  task automatic queue_apart(int stream);
+    logic [3:0]   qx;
+    logic [3:0]   qy;
+    logic [3:0]   mask;
+    logic [127:0] depth;
+    logic [15:0]  converted;
+    int           index;
+    foreach (apart_items[n]) begin
+      if (apart_items[n] >= 4096)
+        rast_queue.push_back(make_gap(apart_items[n] / 4096));
+      qx = 4'(apart_items[n] % 16);
+      qy = 4'((apart_items[n] / 16) % 16);
+      mask = 4'((apart_items[n] / 256) % 16);
+      for (int k = 0; k < 4; k++) begin
+        index = 32 * (2 * int'(qy) + k / 2) + 2 * int'(qx) + k % 2;
+        depth[32*k +: 32] = depth_apart(planned[index], stream);
+        converted = to_d16(depth[32*k +: 32]);
+        if (mask[k] && depth_passes(shadow_control[2:0], converted, planned[index]))
+          planned[index] = converted;
+      end
+      rast_queue.push_back(make_quad(qx, qy, mask, depth));
+    end
+    apart_items.delete();
+  endtask
+
   // Quads on one word in each of the 24 orders of its four texel positions, at distances 1 to 4,
   // and the last position once more. Back to back, d words take turns, so that quads on one
   // word are d apart. With gaps, one word at a time waits d - 1 idle cycles between quads.
@@ -1742,12 +1797,12 @@
   // Case files
   // ---------------------------------------------------------------------------------------------
 
-  localparam int DEPTH_CASE_COUNT = 6;
+  localparam int DEPTH_CASE_COUNT = 7;
   localparam string DEPTH_CASES [DEPTH_CASE_COUNT] = '{"depth_convert", "depth_forward", "depth_regs", "depth_slot_reuse", "depth_traces",
-                                                      "depth_functions"};
+                                                      "depth_functions", "depth_always"};
   localparam int SAMPLER_CASE_COUNT = 3;
   localparam string SAMPLER_CASES [SAMPLER_CASE_COUNT] = '{"sampler_basic", "sampler_miss", "sampler_tags"};
-  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
+  localparam string CASE_FOLDER = "build/eco2/src/tests/cases/";
 
   task automatic compare_file_beats(string name);
     int count;
@@ -2102,6 +2157,49 @@
         queue_word_orders(step >= 10, RNG_GEN);
       end
     end
+    run_always_cases();
+  endtask
+
+  task automatic always_tile_start(logic [15:0] clear, logic [2:0] func);
+    wait_depth_drained();
+    reg_write_safe(REG_CLEAR_DEPTH, {16'd0, clear});
+    reg_write_safe(REG_CONTROL, {CONTROL_RESET[31:3], func});
+    for (int i = 0; i < 1024; i++)
+      planned[i] = clear;
+  endtask
+
+  task automatic run_always_cases();
+    // Codes 4 to 7 on tiles cleared to 0 and to 65535. Two rounds over four rows, fresh words
+    // and then written ones, with depths that the function in bits 1:0 would fail.
+    for (int step = 0; step < 8; step++) begin
+      always_tile_start(step < 4 ? 16'h0000 : 16'hFFFF, 3'(4 + step % 4));
+      for (int n = 0; n < 128; n++)
+        add_apart(n % 64 + 64 * (step % 2), 4'hF);
+      queue_apart(RNG_GEN);
+      queue_random_tile(40, RNG_GEN);
+    end
+
+    // Coverage 0x1 and 0x6 in turn, mostly with idle cycles between quads. Every lane, covered
+    // or not, carries a depth unlike its texel's, so a write outside the coverage, or in an idle
+    // cycle after a quad, changes the tile. Rows 0 and 1 are written first, rows 2 and 3 start
+    // fresh.
+    for (int step = 0; step < 2; step++) begin
+      always_tile_start(step == 0 ? 16'h8000 : 16'h0000, step == 0 ? 3'd4 : 3'd6);
+      for (int n = 0; n < 32; n++)
+        add_apart(n, 4'hF);
+      for (int n = 0; n < 96; n++)
+        add_apart(int'(rnd_range(RNG_GEN, 0, 63)), n % 2 == 0 ? 4'h1 : 4'h6, chance(RNG_GEN, 25) ? 0 : int'(rnd_range(RNG_GEN, 1, 6)));
+      queue_apart(RNG_GEN);
+      rast_queue.push_back(make_gap(5));
+      rast_queue.push_back(make_quad(4'd0, 4'd0, 4'h0, 128'd0, 1, 14'(rnd(RNG_GEN))));
+    end
+
+    // One word in every texel order, back to back and then with idle cycles. Every covered lane
+    // writes, so the newest write to each texel must be the one resolved.
+    for (int step = 0; step < 2; step++) begin
+      always_tile_start(step == 0 ? 16'hFFFF : 16'h0000, step == 0 ? 3'd5 : 3'd7);
+      queue_word_orders(step == 1, RNG_GEN);
+    end
   endtask
 
   // Resolve rate against the depth pass: tile A closes while tile B streams at full rate. A beat
@@ -2357,6 +2455,15 @@
     end
     reg_write_plain(REG_ID, 32'h0);
     reg_check(REG_ID, ID_VALUE, "after a write ");
+    if (LANES == 3)
+      reg_check(REG_ID, 32'h534D_5523, "at LANES = 3 ");
+
+    // Every depth function code, with the reserved bit 3 written as 1. Codes 4 to 7 keep bits
+    // 1:0 as written.
+    for (int code = 0; code < 8; code++) begin
+      reg_write_plain(REG_CONTROL, {20'd0, 4'(code + 1), 1'b1, 3'(7 - code), 1'b1, 3'(code)});
+      reg_check(REG_CONTROL, {20'd0, 4'(code + 1), 1'b0, 3'(7 - code), 1'b0, 3'(code)}, "back ");
+    end
 
     // Unused addresses
     for (int address = 8; address < 64; address++) begin
@@ -2447,6 +2554,9 @@
     queue_random_tile(50, RNG_GEN);
     wait_quiet();
     check_function_in_flight();
+    check_always_in_flight(3'd0, 3'd4);
+    check_always_in_flight(3'd6, 3'd2);
+    check_always_in_flight(3'd7, 3'd1);
     for (int address = 0; address <= 6; address++)
       reg_check(6'(address), shadow_read(6'(address)), "at the end ");
   endtask
@@ -2478,7 +2588,7 @@
       quads[n] = make_quad(4'(n), 4'(n >> 4), 4'hF, depths, n == 255, 14'h2A5);
       rast_queue.push_back(quads[n]);
     end
-    func_change_value = 2'd2;
+    func_change_value = 3'd2;
     func_change_open = 1;
     first = quads_accepted;
     while (quads_accepted < first + 24)
@@ -2505,6 +2615,63 @@
     say($sformatf("function change in flight: %0d of 256 quads used GREATER", quads_new));
   endtask
 
+  // ALWAYS set or cleared with a tile streaming, one function of the change being ALWAYS and the
+  // other a compare. Every depth fails that compare against the clear value, so each covered lane
+  // shows which function its quad used, and the quads accepted before the acknowledge may use
+  // either, but one for all their lanes. Uncovered lanes keep the clear value.
+  task automatic check_always_in_flight(logic [2:0] func_from, logic [2:0] func_to);
+    quad_t        quads [256];
+    logic [127:0] depths;
+    logic [15:0]  depth;
+    logic [15:0]  texel;
+    logic [3:0]   mask;
+    bit           above;
+    int           lanes_new;
+    int           quads_new;
+    longint       first;
+    above = !(func_from[2] ? func_to[1] : func_from[1]);
+    reg_write_safe(REG_CONTROL, {shadow_control[31:3], func_from});
+    reg_write_plain(REG_CLEAR_DEPTH, 32'h0000_8000);
+    got_beats.delete();
+    for (int n = 0; n < 256; n++) begin
+      for (int k = 0; k < 4; k++) begin
+        depth = 16'(rnd_range(RNG_GEN, 1, 16'h7000));
+        depths[32*k +: 32] = d16_to_fp32(above ? 16'h8000 + depth : 16'h8000 - depth);
+      end
+      mask = chance(RNG_GEN, 75) ? 4'hF : 4'(rnd_range(RNG_GEN, 1, 14));
+      quads[n] = make_quad(4'(n), 4'(n >> 4), mask, depths, n == 255, 14'h2A6);
+      rast_queue.push_back(quads[n]);
+    end
+    func_change_value = func_to;
+    func_change_open = 1;
+    first = quads_accepted;
+    while (quads_accepted < first + 24)
+      @(core_tick);
+    reg_write_plain(REG_CONTROL, {shadow_control[31:3], func_to});
+    func_change_open = 0;
+    wait_quiet();
+    if (got_beats.size() != 128) begin
+      fail($sformatf("ALWAYS change in flight: %0d resolve beats, expected 128", got_beats.size()));
+      return;
+    end
+    quads_new = 0;
+    for (int n = 0; n < 256; n++) begin
+      lanes_new = 0;
+      for (int k = 0; k < 4; k++) begin
+        depth = to_d16(quads[n].depth[32*k +: 32]);
+        texel = resolved_texel(2 * (n % 16) + k % 2, 2 * (n / 16) + k / 2);
+        if (!quads[n].mask[k] && texel != 16'h8000)
+          fail($sformatf("ALWAYS change in flight: uncovered lane %0d of quad %0d holds %h", k, n, texel));
+        lanes_new += int'(quads[n].mask[k] && texel == depth);
+      end
+      if (lanes_new != 0 && lanes_new != $countones(quads[n].mask))
+        fail($sformatf("ALWAYS change in flight: quad %0d wrote %0d of its %0d covered lanes", n, lanes_new,
+                       $countones(quads[n].mask)));
+      quads_new += int'(lanes_new != 0);
+    end
+    say($sformatf("depth function %0d to %0d in flight: %0d of 256 quads used ALWAYS", func_from, func_to, quads_new));
+  endtask
+
   // Paired hits at full rate, each lookup's visibility unlike the one before it in its lane, so
   // a result field that moves between results shows in both visibility and tag
   task automatic queue_hit_stream(int count);
@@ -2571,6 +2738,19 @@
     wait_quiet();
     reg_check(REG_CONTROL, CONTROL_RESET, "after a core reset under GREATER ");
 
+    // Mid-tile under ALWAYS, then LESS again from the first cycle after the reset
+    reg_write_plain(REG_CLEAR_DEPTH, 32'h0000_4000);
+    reg_write_plain(REG_CONTROL, 32'h0000_0836);
+    data = 32'(quads_accepted);
+    queue_random_tile(150, RNG_GEN);
+    while (quads_accepted < longint'(data) + 60)
+      @(core_tick);
+    core_reset_begin(5);
+    queue_less_restart();
+    core_reset_finish();
+    reg_check(REG_CONTROL, CONTROL_RESET, "in the first cfg cycle after a core reset under ALWAYS ");
+    wait_quiet();
+
     // With a fill outstanding and no beat sent
     fill_beats_hold = 1;
     tex_queue[0].push_back(make_lookup({9'd12, 3'd1}, {9'd12, 3'd1}, 8'd3, 8'd5, 32'h3F00_0000, take_tag(0)));
@@ -2713,6 +2893,18 @@
     wait_quiet();
   endtask
 
+  // Four quads on one position from the first cycle after a reset, back to back. Under LESS only
+  // the first writes, since each depth is above the last, and ALWAYS would leave the fourth's.
+  task automatic queue_less_restart();
+    logic [127:0] depths;
+    for (int n = 0; n < 4; n++) begin
+      for (int k = 0; k < 4; k++)
+        depths[32*k +: 32] = d16_to_fp32(16'h4000 + 16'h1000 * 16'(n) + 16'(k));
+      rast_queue.push_back(make_quad(4'd0, 4'd0, 4'hF, depths));
+    end
+    queue_random_tile(30, RNG_GEN);
+  endtask
+
   // What each interface presents in the first cycle after a core reset
   task automatic queue_restart_traffic();
     queue_random_tile(30, RNG_GEN);
@@ -2726,8 +2918,10 @@
     logic [31:0] data;
     bit          done;
     bit          stop;
+    logic [31:0] control;
     start_up();
-    reg_write_plain(REG_CONTROL, 32'h0000_0531);
+    control = 32'h0000_0531;
+    reg_write_plain(REG_CONTROL, control);
     rsv_mode = RSV_RANDOM;
     rsv_percent = 70;
     fill_mode = FILL_RANDOM;
@@ -2745,72 +2939,80 @@
         end
       end
       begin
-        // Idle
-        core_cycles(100);
-        cfg_reset_left = 4;
-        @(cfg_tick);
-        while (!cfg_release_step)
-          @(cfg_tick);
-        reg_lock();
-        reg_access(0, REG_ID, 32'd0, data, done, 1);
-        reg_unlock();
-        if (!done || data !== ID_VALUE)
-          fail($sformatf("id read in the first cycle after a cfg reset: ack %b data %h", done, data));
+        // Both passes run with traffic, the second with ALWAYS set, which a cfg reset must keep
+        for (int pass = 0; pass < 2; pass++) begin
+          if (pass == 1) begin
+            control = 32'h0000_0536;
+            reg_write_safe(REG_CONTROL, control);
+          end
 
-        // During a read
-        for (int offset = 0; offset <= 2; offset++) begin
-          fork
-            begin
-              reg_lock();
-              reg_access(0, REG_CONTROL, 32'd0, data, done);
-              if (done && data !== 32'h0000_0531)
-                fail($sformatf("control read just before a cfg reset gave %h", data));
-              reg_unlock();
-            end
-            begin
-              @(cfg_tick);
-              repeat (offset) @(cfg_tick);
-              cfg_reset_left = 4;
-            end
-          join
+          // Idle
+          core_cycles(100);
+          cfg_reset_left = 4;
+          @(cfg_tick);
           while (!cfg_release_step)
             @(cfg_tick);
           reg_lock();
-          reg_access(0, REG_CONTROL, 32'd0, data, done, 1);
+          reg_access(0, REG_ID, 32'd0, data, done, 1);
           reg_unlock();
-          if (!done || data !== 32'h0000_0531)
-            fail($sformatf("control read in the first cycle after a cfg reset: ack %b data %h", done, data));
-        end
+          if (!done || data !== ID_VALUE)
+            fail($sformatf("id read in the first cycle after a cfg reset: ack %b data %h", done, data));
 
-        // During a write, with the tile opens held while its outcome is open
-        for (int offset = 0; offset <= 2; offset++) begin
-          rast_open_block = 1;
-          settle_rast_blocks();
-          fork
-            begin
-              reg_lock();
-              reg_access(1, REG_CLEAR_DEPTH, 32'h0000_3000 + 32'(offset), data, done);
-              reg_unlock();
-            end
-            begin
+          // During a read
+          for (int offset = 0; offset <= 2; offset++) begin
+            fork
+              begin
+                reg_lock();
+                reg_access(0, REG_CONTROL, 32'd0, data, done);
+                if (done && data !== control)
+                  fail($sformatf("control read just before a cfg reset gave %h", data));
+                reg_unlock();
+              end
+              begin
+                @(cfg_tick);
+                repeat (offset) @(cfg_tick);
+                cfg_reset_left = 4;
+              end
+            join
+            while (!cfg_release_step)
               @(cfg_tick);
-              repeat (offset) @(cfg_tick);
-              cfg_reset_left = 4;
-            end
-          join
-          while (!cfg_release_step)
-            @(cfg_tick);
-          reg_lock();
-          reg_access(0, REG_CLEAR_DEPTH, 32'd0, data, done, 1);
-          reg_unlock();
-          if (!done || (data !== shadow_clear && data !== 32'h0000_3000 + 32'(offset)))
-            fail($sformatf("clear_depth read after a cfg reset during its write: ack %b data %h", done, data));
-          shadow_clear = data;
-          note_write_end(REG_CLEAR_DEPTH);
-          rast_open_block = 0;
-          core_cycles(200);
+            reg_lock();
+            reg_access(0, REG_CONTROL, 32'd0, data, done, 1);
+            reg_unlock();
+            if (!done || data !== control)
+              fail($sformatf("control read in the first cycle after a cfg reset: ack %b data %h", done, data));
+          end
+
+          // During a write, with the tile opens held while its outcome is open
+          for (int offset = 0; offset <= 2; offset++) begin
+            rast_open_block = 1;
+            settle_rast_blocks();
+            fork
+              begin
+                reg_lock();
+                reg_access(1, REG_CLEAR_DEPTH, 32'h0000_3000 + 32'(offset), data, done);
+                reg_unlock();
+              end
+              begin
+                @(cfg_tick);
+                repeat (offset) @(cfg_tick);
+                cfg_reset_left = 4;
+              end
+            join
+            while (!cfg_release_step)
+              @(cfg_tick);
+            reg_lock();
+            reg_access(0, REG_CLEAR_DEPTH, 32'd0, data, done, 1);
+            reg_unlock();
+            if (!done || (data !== shadow_clear && data !== 32'h0000_3000 + 32'(offset)))
+              fail($sformatf("clear_depth read after a cfg reset during its write: ack %b data %h", done, data));
+            shadow_clear = data;
+            note_write_end(REG_CLEAR_DEPTH);
+            rast_open_block = 0;
+            core_cycles(200);
+          end
+          reg_check(REG_CONTROL, control, "after cfg resets ");
         end
-        reg_check(REG_CONTROL, 32'h0000_0531, "after cfg resets ");
         stop = 1;
       end
     join
@@ -2867,7 +3069,7 @@
         for (phase = 0; phase < 40; phase++) begin
           core_cycles(rnd_range(RNG_TEST, 100, 700));
           case (rnd(RNG_TEST) % 8)
-            0: reg_write_safe(REG_CONTROL, {20'd0, 4'(rnd(RNG_TEST)), 1'b0, 3'(rnd(RNG_TEST)), 2'd0, 2'(rnd(RNG_TEST))});
+            0: reg_write_safe(REG_CONTROL, {20'd0, 4'(rnd(RNG_TEST)), 1'b0, 3'(rnd(RNG_TEST)), 1'(rnd(RNG_TEST)), chance(RNG_TEST, 25), 2'(rnd(RNG_TEST))});
             1: reg_write_safe(REG_CLEAR_DEPTH, rnd(RNG_TEST));
             2: reg_write_safe(REG_BIAS, chance(RNG_TEST, 50) ? 32'(rnd_range(RNG_TEST, 0, 4000)) - 32'd2000 : rnd(RNG_TEST));
             3: reg_write_safe(REG_RESOLVE_BASE, rnd(RNG_TEST));
@@ -2940,7 +3142,7 @@
     clear_write_pending = 0;
     base_write_pending = 0;
     func_change_open = 0;
-    func_change_value = 2'd0;
+    func_change_value = 3'd0;
     rast_presented = 0;
     rast_gap_left = 0;
     rast_hold = 0;
@@ -3002,6 +3204,7 @@
       "workload": max_edges = 20000;
       "random": max_edges = 60000;
       "registers": max_edges = 40000;
+      "depth_cases": max_edges = 40000;
       default: max_edges = 25000;
     endcase
     say($sformatf("run %s, seed %0d, core period %0.3f ns, cfg period %0.3f ns, %0d lanes",
