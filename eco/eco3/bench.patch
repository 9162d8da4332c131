--- a/tb/gironde_smu_tb.sv
+++ b/tb/gironde_smu_tb.sv
@@ -363,8 +363,9 @@
   // Depth model
   // ---------------------------------------------------------------------------------------------
 
-  // Each tile keeps the values it may legally have captured: clear_depth at its opening and
-  // resolve_base at its closing, plus the value of any write of them still unacknowledged then
+  // Each tile keeps the values it may legally have captured: resolve_base at its closing, plus
+  // the value of a write of it still unacknowledged then, and clear_depth at its opening, plus
+  // the value of any write of it still unacknowledged then
   // or raised before the tile's first beat. Its beats must then match one pair throughout.
   localparam int CANDIDATES = 4;
 
@@ -434,11 +435,10 @@
       for (int n = first_waiting; n < tiles_pending.size(); n++)
         add_clear(tiles_pending[n], data[15:0]);
     end
+    // A tile already closed keeps the base it took
     if (address == REG_RESOLVE_BASE) begin
       base_write_pending = 1;
       base_write_value = data & 32'hFFFF_FFF0;
-      for (int n = first_waiting; n < tiles_pending.size(); n++)
-        add_base(tiles_pending[n], data & 32'hFFFF_FFF0);
     end
   endfunction
 
@@ -2001,6 +2001,8 @@
   endtask
 
   task automatic run_resolve();
+    int     first_beat;
+    longint quads_before;
     start_up();
 
     // Tiles back to back under random backpressure
@@ -2060,6 +2062,53 @@
     check_resolve_share(8, 4'h0);
     check_resolve_share(8, 4'h3);
     check_resolve_share(4, 4'hC);
+
+    // Base of a tile whose last beat waits for a slot. With rsv_ready low, tiles 001 and 002
+    // keep both slots busy and tile 003 stays in the input buffer.
+    core_reset(6);
+    reg_write_plain(REG_RESOLVE_BASE, 32'h1000_0000);
+    rsv_mode = RSV_NEVER;
+    first_beat = got_beats.size();
+    quads_before = quads_accepted;
+    for (int n = 0; n < 3; n++)
+      rast_queue.push_back(make_quad(4'(n), 4'(n), 4'hF, random_depths(RNG_GEN), 1, 14'(n + 1)));
+    while (quads_accepted < quads_before + 3)
+      @(core_tick);
+    core_cycles(20);
+    reg_write_plain(REG_RESOLVE_BASE, 32'h2000_0000);
+    rsv_mode = RSV_ALWAYS;
+    while (got_beats.size() <= first_beat + 256)
+      @(core_tick);
+    say($sformatf("resolve_base written while tile 003 waits behind two busy slots: first beat at %h, expected 10001800",
+                  got_beats[first_beat + 256].addr));
+    if (got_beats[first_beat + 256].addr !== 32'h1000_1800)
+      fail($sformatf("tile 003, accepted before the resolve_base write, starts at %h, expected 10001800",
+                     got_beats[first_beat + 256].addr));
+    wait_quiet();
+
+    // Base of a tile whose last beat the share holds. With a share of 1 the resolve of tile 001
+    // takes every read cycle, so tile 002 cannot be tested before tile 001 has been read out.
+    core_reset(6);
+    reg_write_plain(REG_CONTROL, {CONTROL_RESET[31:12], 4'd1, CONTROL_RESET[7:0]});
+    reg_write_plain(REG_RESOLVE_BASE, 32'h1000_0000);
+    first_beat = got_beats.size();
+    quads_before = quads_accepted;
+    rast_queue.push_back(make_quad(4'd0, 4'd0, 4'hF, random_depths(RNG_GEN), 1, 14'd1));
+    rast_queue.push_back(make_gap(12));
+    rast_queue.push_back(make_quad(4'd1, 4'd1, 4'hF, random_depths(RNG_GEN), 1, 14'd2));
+    while (quads_accepted < quads_before + 2)
+      @(core_tick);
+    reg_write_plain(REG_RESOLVE_BASE, 32'h2000_0000);
+    if (got_beats.size() >= first_beat + 120)
+      fail($sformatf("tile 001 had sent %0d beats at the resolve_base acknowledge, so tile 002 may have been tested before it",
+                     got_beats.size() - first_beat));
+    while (got_beats.size() <= first_beat + 128)
+      @(core_tick);
+    say($sformatf("resolve_base written while the share holds tile 002 behind tile 001's resolve: first beat at %h, expected 10001000",
+                  got_beats[first_beat + 128].addr));
+    if (got_beats[first_beat + 128].addr !== 32'h1000_1000)
+      fail($sformatf("tile 002, accepted before the resolve_base write, starts at %h, expected 10001000",
+                     got_beats[first_beat + 128].addr));
   endtask
 
   // Lookups whose footprint covers four blocks, all cold
