diff --git a/tb/dmu_tb.sv b/tb/dmu_tb.sv
index a4e73c8..8963175 100644
--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -45,7 +45,7 @@ module dmu_tb;
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_FRAME_LINES = 12'h00C;
   localparam logic [11:0] REG_RING = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h444D_5502;
+  localparam logic [31:0] ID_VALUE = 32'h444D_5503;
   localparam logic [31:0] FRAME_LINES_RESET = 32'd2400;
 
   localparam logic [11:0] CONFIG_ADDRESS [CONFIG_WORDS] = '{
@@ -62,6 +62,18 @@ module dmu_tb;
     32'h0040_0040, 32'h0000_0040, 32'h0040_0040, 32'h0000_0040, 32'h0040_0040, 32'h0000_0040,
     32'h171A_0500, 32'h1712_0508};
 
+  // The whole register map; every other word of the window is unlisted
+  localparam int MAP_WORDS = 22;
+  localparam logic [11:0] MAP_ADDRESS [MAP_WORDS] = '{
+    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010,
+    12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
+    12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h070, 12'h074};
+  localparam int MAP_CTRL = 1;
+  localparam int MAP_STATUS = 2;
+  localparam int MAP_FRAME_LINES = 3;
+  localparam int MAP_RING = 4;
+  localparam int MAP_CONFIG = 5;
+
   // Clocks and resets
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -281,8 +293,10 @@ module dmu_tb;
   end
 
   // pclk starts at another phase, so the two clocks share no edges
+  localparam realtime PCLK_START = 3.1;
+
   initial begin
-    #(3.1);
+    #(PCLK_START);
     forever #(pclk_period / 2.0) pclk = ~pclk;
   end
 
@@ -875,6 +889,10 @@ module dmu_tb;
         && {apb_ready, apb_slverr, apb_rdata} !== '0)
       fail($sformatf("cycle %0d after presetn: apb_ready %b, apb_slverr %b, apb_rdata %h, expected all 0",
                      preset_cycle, apb_ready, apb_slverr, apb_rdata));
+    if (checks_on && presetn === 1'b1 && apb_slverr === 1'b1 && apb_ready !== 1'b1)
+      fail($sformatf("APB at %h: apb_slverr high without apb_ready", apb_addr));
+    if (checks_on && presetn === 1'b1 && apb_ready === 1'b1 && !(apb_sel === 1'b1 && apb_enable === 1'b1))
+      fail($sformatf("APB: apb_ready high outside an access phase (apb_sel %b, apb_enable %b)", apb_sel, apb_enable));
   end
 
   function automatic int preset_last_ready();
@@ -1963,11 +1981,15 @@ module dmu_tb;
     rw_reset[CONFIG_WORDS] = FRAME_LINES_RESET;
     start_bench();
 
-    // Reset values of the whole map
+    // Reset values of the whole map, and the unlisted words between
     for (int word = 0; word < 32; word++) begin
       logic [11:0] address;
       string what;
       address = 12'(4 * word);
+      if (!is_listed(address)) begin
+        expect_unlisted(1'b0, address, "reset value scan");
+        continue;
+      end
       value = 32'h0;
       what = "reset value";
       if (address == REG_ID) begin
@@ -2276,24 +2298,454 @@ module dmu_tb;
     expect_empty_ring();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Unlisted addresses
+
+  localparam int MAX_PHASES = 1000;
+  localparam int IDLE_CYCLES = 8;
+
+  // Both clocks come back to the same phase every phases pclk cycles (73 at 7.3 ns). Accesses that
+  // start at the same phase from an idle bridge cross alike, so an unlisted access must end after as
+  // many pclk cycles as the listed read at its phase.
+  int phases = 0;
+  int slot = 0;
+  int slot_cycles = 20;
+  int listed_span [MAX_PHASES] = '{default: -1};
+  logic [31:0] map_value [MAP_WORDS];
+  logic [31:0] map_mask [MAP_WORDS];
+
+  function automatic bit is_listed(logic [11:0] address);
+    for (int i = 0; i < MAP_WORDS; i++)
+      if (address[11:2] == MAP_ADDRESS[i][11:2])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Falling edge of pclk at or before the present time
+  function automatic int pclk_index();
+    return $rtoi($floor(($realtime - PCLK_START - pclk_period / 2.0) / pclk_period + 1.0e-6));
+  endfunction
+
+  function automatic int clock_phases();
+    longint clk_ps;
+    longint pclk_ps;
+    clk_ps = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
+    pclk_ps = longint'($rtoi(pclk_period * 1000.0 + 0.5));
+    for (int n = 1; n <= MAX_PHASES; n++)
+      if ((n * pclk_ps) % clk_ps == 0)
+        return n;
+    return 0;
+  endfunction
+
+  function automatic int greatest_divisor(int a, int b);
+    while (b != 0) begin
+      int r;
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return a;
+  endfunction
+
+  // pclk cycles from the setup phase to the cycle with apb_ready
+  function automatic int apb_span();
+    return $rtoi((apb_done_time - apb_begin_time) / pclk_period);
+  endfunction
+
+  function automatic logic [11:0] random_unlisted();
+    logic [11:0] address;
+    do
+      address = 12'(plan_random(4096));
+    while (is_listed(address));
+    return address;
+  endfunction
+
+  function automatic logic [11:0] with_low_bits(logic [11:0] address, int low);
+    return {address[11:2], 2'(low)};
+  endfunction
+
+  task automatic wait_pclk(int index);
+    do
+      @(negedge pclk);
+    while (pclk_index() < index);
+  endtask
+
+  // Next slot of the fixed spacing, at least IDLE_CYCLES after the present cycle
+  task automatic wait_slot();
+    slot += slot_cycles;
+    if (slot < pclk_index() + IDLE_CYCLES)
+      slot = pclk_index() + IDLE_CYCLES;
+    wait_pclk(slot);
+  endtask
+
+  // Next falling edge of pclk at a phase, at least IDLE_CYCLES after the present cycle
+  task automatic wait_phase(int phase);
+    int index;
+    index = pclk_index() + IDLE_CYCLES;
+    index += ((phase - index) % phases + phases) % phases;
+    wait_pclk(index);
+  endtask
+
+  function automatic int phase_now();
+    return pclk_index() % phases;
+  endfunction
+
+  task automatic map_reset();
+    map_value[0] = ID_VALUE;
+    map_mask[0] = 32'hFFFF_FFFF;
+    map_value[MAP_CTRL] = 32'h0;
+    map_mask[MAP_CTRL] = 32'h0000_0003;
+    map_value[MAP_STATUS] = 32'h0;
+    map_mask[MAP_STATUS] = 32'h0000_03FF;
+    map_value[MAP_FRAME_LINES] = FRAME_LINES_RESET;
+    map_mask[MAP_FRAME_LINES] = 32'h0000_0FFF;
+    map_value[MAP_RING] = 32'h0;
+    map_mask[MAP_RING] = 32'h0007_07FF;
+    for (int i = 0; i < CONFIG_WORDS; i++) begin
+      map_value[MAP_CONFIG + i] = CONFIG_RESET[i];
+      map_mask[MAP_CONFIG + i] = CONFIG_MASK[i];
+    end
+  endtask
+
+  function automatic string map_what(int i, string what);
+    return i == 0 ? {"ID read, ", what} : what;
+  endfunction
+
+  // Checks of the access that has just ended
+  function automatic void check_listed(int i, bit write, string what);
+    if (apb_aborted)
+      fail($sformatf("%s: %s of %h did not end", what, write ? "write" : "read", apb_addr));
+    else if (apb_error !== 1'b0)
+      fail($sformatf("%s: %s of %h ended with apb_slverr", what, write ? "write" : "read", MAP_ADDRESS[i]));
+    else if (!write && apb_result !== map_value[i])
+      fail($sformatf("%s: register %h reads %h, expected %h under mask ffffffff", map_what(i, what), MAP_ADDRESS[i],
+                     apb_result, map_value[i]));
+    else if (write && apb_result !== '0)
+      fail($sformatf("%s: write of %h returned apb_rdata %h, expected 0", what, MAP_ADDRESS[i], apb_result));
+  endfunction
+
+  function automatic void check_unlisted(bit write, logic [11:0] address, string what);
+    if (apb_aborted)
+      fail($sformatf("unlisted %s of %h, %s: did not end", write ? "write" : "read", address, what));
+    else if (apb_error !== 1'b1 || apb_result !== '0)
+      fail($sformatf("unlisted %s of %h, %s: apb_slverr %b, apb_rdata %h, expected 1 and 0",
+                     write ? "write" : "read", address, what, apb_error, apb_result));
+  endfunction
+
+  function automatic void check_span(int phase, bit write, logic [11:0] address, string what);
+    if (apb_aborted || listed_span[phase] < 0)
+      return;
+    if (apb_span() != listed_span[phase])
+      fail($sformatf("unlisted %s of %h, %s: ended after %0d pclk cycles, a listed read at the same phase after %0d",
+                     write ? "write" : "read", address, what, apb_span(), listed_span[phase]));
+  endfunction
+
+  // Access at the present falling edge of pclk
+  task automatic access_listed(int i, bit write, logic [31:0] data, string what);
+    apb_transfer(write, with_low_bits(MAP_ADDRESS[i], plan_random(4)), data, 1'b1);
+    check_listed(i, write, what);
+  endtask
+
+  task automatic access_unlisted(bit write, logic [11:0] address, string what);
+    apb_transfer(write, address, write ? 32'(junk()) : '0, 1'b1);
+    check_unlisted(write, address, what);
+  endtask
+
+  task automatic expect_unlisted(bit write, logic [11:0] address, string what);
+    @(negedge pclk);
+    access_unlisted(write, address, what);
+  endtask
+
+  // Every listed register read back, each read against the listed read of its phase
+  task automatic check_map(string what);
+    int phase;
+    for (int i = 0; i < MAP_WORDS; i++) begin
+      wait_slot();
+      phase = phase_now();
+      access_listed(i, 1'b0, '0, what);
+      if (!apb_aborted && listed_span[phase] >= 0 && apb_span() != listed_span[phase])
+        fail($sformatf("%s: read of %h ended after %0d pclk cycles, the listed read at the same phase after %0d",
+                       what, MAP_ADDRESS[i], apb_span(), listed_span[phase]));
+    end
+  endtask
+
+  // Unlisted access at a slot, against the listed read of its phase
+  task automatic timed_unlisted(bit write, logic [11:0] address, string what);
+    int phase;
+    wait_slot();
+    phase = phase_now();
+    access_unlisted(write, address, what);
+    check_span(phase, write, address, what);
+  endtask
+
+  // Pulse presetn so that it rises at a phase, and start an access in that cycle
+  task automatic preset_pulse(int phase);
+    wait_phase((phase - 4 + phases) % phases);
+    #(1.7);
+    presetn = 1'b0;
+    wait_pclk(pclk_index() + 4);
+    presetn = 1'b1;
+  endtask
+
+  // Assert rst_n and release it lead ns before a falling edge of pclk at a phase, where an access
+  // starts. A lead of -1 releases it just after the clk edge before that falling edge, so that no
+  // clk edge comes between the release and the setup phase.
+  task automatic core_pulse(int phase, realtime lead);
+    realtime edge_time;
+    realtime clk_edge;
+    wait_phase((phase - 8 + phases) % phases);
+    #(1.3);
+    rst_n = 1'b0;
+    wait_pclk(pclk_index() + 7);
+    edge_time = $realtime + pclk_period;
+    if (lead < 0.0) begin
+      clk_edge = clk_period / 2.0 + clk_period * $floor((edge_time - clk_period / 2.0) / clk_period);
+      if (clk_edge >= edge_time)
+        clk_edge -= clk_period;
+      lead = edge_time - clk_edge - 0.3;
+    end
+    #(pclk_period - lead);
+    rst_n = 1'b1;
+    @(negedge pclk);
+  endtask
+
+  task automatic run_unlisted();
+    logic [11:0] gap_first [16];
+    logic [11:0] gap_last [16];
+    logic [11:0] address;
+    int gaps;
+    int filled;
+    int count;
+    int phase;
+    int index;
+    int frame;
+    int spans [5];
+    logic [11:0] addresses [5];
+    string what;
+    string kinds [5];
+    watchdog = cycle + HARD_LIMIT;
+    phases = clock_phases();
+    if (phases == 0) begin
+      fail($sformatf("bench: clk and pclk do not come back to one phase within %0d pclk cycles", MAX_PHASES));
+      finish_run();
+    end
+    while (greatest_divisor(slot_cycles, phases) != 1)
+      slot_cycles++;
+    start_bench();
+
+    // Gaps of the map
+    gaps = 0;
+    for (int word = 1; word < 1024; word++)
+      if (!is_listed(12'(4 * word))) begin
+        if (is_listed(12'(4 * (word - 1))))
+          gap_first[gaps] = 12'(4 * word);
+        if (word == 1023 || is_listed(12'(4 * (word + 1)))) begin
+          gap_last[gaps] = 12'(4 * word);
+          $display("%s: gap %0d from %h to %h", run_name, gaps, gap_first[gaps], gap_last[gaps]);
+          gaps++;
+        end
+      end
+
+    // Fresh values in every register that keeps what is written
+    map_reset();
+    for (int i = 0; i < MAP_WORDS; i++) begin
+      logic [31:0] value;
+      value = (i == MAP_CTRL || i == MAP_STATUS) ? 32'h0 : 32'(junk());
+      wait_slot();
+      access_listed(i, 1'b1, value, "listed write");
+      if (i == MAP_FRAME_LINES || i >= MAP_CONFIG)
+        map_value[i] = value & map_mask[i];
+    end
+
+    // Listed reads at every phase, with apb_addr[1:0] varied
+    filled = 0;
+    count = 0;
+    while (filled < phases) begin
+      if (count >= 4 * phases) begin
+        fail($sformatf("bench: listed reads met %0d of %0d phases", filled, phases));
+        finish_run();
+      end
+      wait_slot();
+      phase = phase_now();
+      index = count % MAP_WORDS;
+      access_listed(index, 1'b0, '0, "listed read");
+      count++;
+      if (apb_aborted || apb_error)
+        continue;
+      if (listed_span[phase] < 0) begin
+        listed_span[phase] = apb_span();
+        filled++;
+      end else if (apb_span() != listed_span[phase])
+        fail($sformatf("listed reads at phase %0d ended after %0d and %0d pclk cycles", phase, listed_span[phase],
+                       apb_span()));
+    end
+    $display("%s: listed reads at %0d phases in %0d reads", run_name, phases, count);
+
+    // First and last word of each gap, read and written, with apb_addr[1:0] varied
+    for (int g = 0; g < gaps; g++)
+      for (int access = 0; access < 4; access++) begin
+        address = with_low_bits(access < 2 ? gap_first[g] : gap_last[g], g + access);
+        timed_unlisted(access % 2 == 1, address, $sformatf("gap %0d", g));
+      end
+
+    // A sample over the whole window
+    for (int sample = 0; sample < 48; sample++)
+      timed_unlisted(sample % 2 == 1, random_unlisted(), "sample");
+
+    // Writes to the read-only registers end without an error and change nothing
+    for (int i = 0; i <= MAP_RING; i += MAP_RING) begin
+      wait_slot();
+      access_listed(i, 1'b1, 32'(junk()), "write to a read-only register");
+    end
+    check_map("after the unlisted accesses");
+
+    // CTRL.COMMIT, then at once an ID read, an unlisted read or write, or a configuration access. The
+    // unlisted accesses must end as the ID read does. A first commit leaves one pending, so that each
+    // trial restarts a transfer.
+    kinds = '{"ID read", "unlisted read", "unlisted write", "configuration read", "configuration write"};
+    wait_slot();
+    access_listed(MAP_CTRL, 1'b1, 32'h1, "first commit");
+    frame = 0;
+    for (int trial = 0; trial < 8; trial++) begin
+      bit held;
+      held = trial >= 4;
+      phase = (trial * 19) % phases;
+      for (int kind = 0; kind < 5; kind++) begin
+        what = $sformatf("%s behind CTRL.COMMIT, trial %0d", kinds[kind], trial);
+        wait_phase(phase);
+
+        // From trial 4 on, a frame start with the commit holds the transfer for 20 clocks
+        if (held) begin
+          void'(plan_line(frame, 0, cycle + 1, KIND_SKIP));
+          frame++;
+        end
+        access_listed(MAP_CTRL, 1'b1, 32'h1, "commit");
+        index = MAP_CONFIG + plan_random(CONFIG_WORDS);
+        addresses[kind] = kind == 0 ? MAP_ADDRESS[0] : kind >= 3 ? MAP_ADDRESS[index] : random_unlisted();
+        case (kind)
+          0: access_listed(0, 1'b0, '0, what);
+          1: access_unlisted(1'b0, addresses[kind], what);
+          2: access_unlisted(1'b1, addresses[kind], what);
+          3: access_listed(index, 1'b0, '0, what);
+          default: access_listed(index, 1'b1, map_value[index], what);
+        endcase
+        spans[kind] = apb_span();
+      end
+      $display("%s: behind CTRL.COMMIT at phase %0d%s: ID read %0d, unlisted read %0d and write %0d, configuration read %0d and write %0d pclk cycles",
+               run_name, phase, held ? " with a frame start" : "", spans[0], spans[1], spans[2], spans[3], spans[4]);
+      for (int kind = 1; kind < 3; kind++)
+        if (spans[kind] != spans[0])
+          fail($sformatf("unlisted %s of %h behind CTRL.COMMIT, trial %0d: ended after %0d pclk cycles, the ID read after %0d",
+                         kind == 2 ? "write" : "read", addresses[kind], trial, spans[kind], spans[0]));
+      for (int kind = 3; kind < 5; kind++)
+        if (held && spans[kind] <= spans[0])
+          fail($sformatf("configuration %s of %h behind CTRL.COMMIT, trial %0d: ended after %0d pclk cycles, the ID read after %0d, so the transfer did not hold it",
+                         kind == 4 ? "write" : "read", addresses[kind], trial, spans[kind], spans[0]));
+    end
+
+    // The frames applied the commits before the last; their lines set STATUS.UNDERRUN
+    wait_received(exp_count - 1);
+    wait_slot();
+    access_listed(MAP_STATUS, 1'b1, 32'h3FF, "STATUS cleared");
+    map_value[MAP_CTRL] = 32'h1;
+    check_map("with a commit pending");
+
+    // An access in the first pclk cycle after presetn, at two phases
+    kinds = '{"ID read", "unlisted read", "unlisted write", "", ""};
+    for (int trial = 0; trial < 2; trial++) begin
+      phase = (11 + trial * 37) % phases;
+      for (int kind = 0; kind < 3; kind++) begin
+        what = $sformatf("%s in the first pclk cycle after presetn", kinds[kind]);
+        preset_pulse(phase);
+        if (kind == 0)
+          access_listed(0, 1'b0, '0, what);
+        else begin
+          addresses[kind] = trial == 0 ? gap_first[kind] : random_unlisted();
+          access_unlisted(kind == 2, addresses[kind], what);
+        end
+        spans[kind] = apb_span();
+        check_preset_latency(what);
+      end
+      for (int kind = 1; kind < 3; kind++)
+        if (spans[kind] != spans[0])
+          fail($sformatf("unlisted %s of %h in the first pclk cycle after presetn: ended after %0d pclk cycles, the ID read after %0d",
+                         kind == 2 ? "write" : "read", addresses[kind], spans[kind], spans[0]));
+    end
+    check_map("after presetn");
+
+    // Accesses while rst_n is asserted end with apb_slverr, a listed read as an unlisted access
+    wait_slot();
+    #(1.3);
+    rst_n = 1'b0;
+    $display("%s: rst_n asserted at clock %0d", run_name, cycle);
+    map_reset();
+    phase = (phase_now() + 30) % phases;
+    for (int kind = 0; kind < 3; kind++) begin
+      wait_phase(phase);
+      addresses[kind] = kind == 0 ? MAP_ADDRESS[MAP_FRAME_LINES] : random_unlisted();
+      apb_transfer(kind == 2, addresses[kind], 32'(junk()), 1'b1);
+      spans[kind] = apb_span();
+      if (apb_aborted || apb_error !== 1'b1 || apb_result !== '0)
+        fail($sformatf("%s of %h while rst_n is asserted: apb_slverr %b, apb_rdata %h, expected 1 and 0",
+                       kind == 2 ? "write" : "read", addresses[kind], apb_error, apb_result));
+    end
+    $display("%s: while rst_n is asserted, listed read %0d, unlisted read %0d and write %0d pclk cycles", run_name,
+             spans[0], spans[1], spans[2]);
+    for (int kind = 1; kind < 3; kind++)
+      if (spans[kind] != spans[0])
+        fail($sformatf("unlisted %s of %h while rst_n is asserted: ended after %0d pclk cycles, a listed read after %0d",
+                       kind == 2 ? "write" : "read", addresses[kind], spans[kind], spans[0]));
+
+    // The same in the first pclk cycle after presetn, which ends in cycle 38
+    for (int kind = 0; kind < 2; kind++) begin
+      preset_pulse(phase);
+      addresses[kind] = kind == 0 ? MAP_ADDRESS[MAP_FRAME_LINES] : random_unlisted();
+      apb_transfer(1'b0, addresses[kind], '0, 1'b1);
+      if (apb_aborted || apb_error !== 1'b1 || apb_result !== '0 || apb_ready_cycle != 38)
+        fail($sformatf("%s read of %h after presetn while rst_n is asserted: apb_slverr %b, apb_rdata %h in cycle %0d, expected 1 and 0 in cycle 38",
+                       kind == 0 ? "listed" : "unlisted", addresses[kind], apb_error, apb_result, apb_ready_cycle));
+    end
+    wait_slot();
+    rst_n = 1'b1;
+    wait_clocks(8);
+    check_map("after rst_n");
+
+    // An access in the first clk cycle after rst_n is released, at two phases and two leads
+    kinds = '{"ID read", "unlisted read", "unlisted write", "", ""};
+    for (int trial = 0; trial < 4; trial++) begin
+      phase = (5 + trial * 23) % phases;
+      for (int kind = 0; kind < 3; kind++) begin
+        what = $sformatf("%s in the first clk cycle after rst_n, trial %0d", kinds[kind], trial);
+        core_pulse(phase, trial % 2 == 0 ? 0.0 : -1.0);
+        if (kind == 0)
+          access_listed(0, 1'b0, '0, what);
+        else begin
+          addresses[kind] = trial == 0 ? gap_last[kind] : random_unlisted();
+          access_unlisted(kind == 2, addresses[kind], what);
+        end
+        spans[kind] = apb_span();
+
+        // Served once: the next access finds its own answer
+        wait_slot();
+        access_listed(MAP_FRAME_LINES, 1'b0, '0, {"listed read after an ", what});
+      end
+      $display("%s: first clk cycle after rst_n at phase %0d, ID read %0d, unlisted read %0d and write %0d pclk cycles",
+               run_name, phase, spans[0], spans[1], spans[2]);
+      for (int kind = 1; kind < 3; kind++)
+        if (spans[kind] != spans[0])
+          fail($sformatf("unlisted %s of %h in the first clk cycle after rst_n, trial %0d: ended after %0d pclk cycles, the ID read after %0d",
+                         kind == 2 ? "write" : "read", addresses[kind], trial, spans[kind], spans[0]));
+    end
+    check_map("after the accesses behind rst_n");
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run selection
 
-  initial begin
-    string test;
+  task automatic run_test(string test);
     string folder;
-    int seed;
-    test = "";
-    seed = 1;
-    void'($value$plusargs("test=%s", test));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("case_dir=%s", case_dir));
-    run_name = test;
-    junk_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
-    plan_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
-    $display("%s: seed %0d, cases from %s", run_name, seed, case_dir);
     case (test)
-      "workload", "skew", "resync", "cutline", "underrun", "backtoback", "shortline":
+      "workload", "skew", "resync", "cutline", "underrun", "backtoback", "shortline", "unlisted":
         folder = "workload";
       "edges": folder = "edges";
       "commit": folder = "commit";
@@ -2314,8 +2766,33 @@ module dmu_tb;
       "underrun": run_underrun();
       "backtoback": run_backtoback();
       "shortline": run_shortline();
+      "unlisted": run_unlisted();
       default: fail($sformatf("unknown run '%s'", test));
     endcase
+  endtask
+
+  initial begin
+    string test;
+    string next;
+    int seed;
+    test = "";
+    next = "";
+    seed = 1;
+    void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("then=%s", next));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("case_dir=%s", case_dir));
+    run_name = test;
+    junk_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
+    plan_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
+    $display("%s: seed %0d, cases from %s", run_name, seed, case_dir);
+    run_test(test);
+
+    // The sign-off takes twelve runs at most, so a thirteenth follows another in its simulation
+    if (next != "") begin
+      $display("%s: run %s follows at clock %0d", run_name, next, cycle);
+      run_test(next);
+    end
     finish_run();
   end
 
diff --git a/designs/dmu_top.json b/designs/dmu_top.json
index 2023aa4..fcc9fa9 100644
--- a/designs/dmu_top.json
+++ b/designs/dmu_top.json
@@ -61,7 +61,7 @@
       "+test=skew",
       "+test=commit",
       "+test=resync",
-      "+test=apb_reset",
+      "+test=apb_reset +then=unlisted",
       "+test=presetn",
       "+test=cutline",
       "+test=core_reset",