--- a/tb/cpr_tb.sv
+++ b/tb/cpr_tb.sv
@@ -15,11 +15,20 @@
   localparam int  MAX_ERRORS = 10;
   localparam int  NO_CASE = 1 << 30;
 
+  // The core samples the request with the first clk edge after the rp_clk
+  // edge that registers it at the pins, and performs a register access in the
+  // cycle that begins two edges later. An exact read keeps its rp_clk edge
+  // this far from every clk edge, so that no simulator sees a race.
+  localparam int  ACCESS_EDGES = 2;
+  localparam longint EDGE_MARGIN_PS = 150;
+  localparam int  MAX_START_DELAY = 2048;
+
   localparam logic [9:0] ADDR_CONTROL = 10'h200;
   localparam logic [9:0] ADDR_STATUS = 10'h201;
   localparam logic [9:0] ADDR_FRAME_MISMATCH = 10'h202;
   localparam logic [9:0] ADDR_MASTER = 10'h203;
   localparam logic [9:0] ADDR_UPDATES = 10'h204;
+  localparam logic [9:0] ADDR_LOCK_LOSSES = 10'h205;
   localparam logic [31:0] CONTROL_MASK = 32'h0000_3F03;
 
   // Ports
@@ -107,6 +116,9 @@
   port_op_t     timed_writes [$];
   port_op_t     end_reads [$];
   port_op_t     preload_writes [$];
+  port_op_t     timed_reads [$];
+  port_op_t     exact_reads [$];
+  bit           starts_alone [string];
   int           stream_length;
   int           first_valid_pair;
   bit           case_active;
@@ -265,12 +277,15 @@
     logic [31:0] data;
     port_op_t operation;
     int    earlier_preloads;
+    bit    written;
 
     earlier_preloads = preload_writes.size();
     fd = $fopen({case_root, "/", name, "/setup.txt"}, "r");
     if (fd == 0) fatal($sformatf("cannot open %s/%s/setup.txt", case_root, name));
     if (!preload_only) begin
       config_writes.delete();
+      timed_reads.delete();
+      exact_reads.delete();
       timed_writes.delete();
       end_reads.delete();
     end
@@ -282,7 +297,8 @@
       count = $sscanf(line, "%s", command);
       if (count < 1 || command == "") continue;
       cycle = 0;
-      if (command == "T") count = $sscanf(line, "%s %d %h %h", command, cycle, addr, data) - 1;
+      if (command == "T" || command == "R" || command == "X")
+        count = $sscanf(line, "%s %d %h %h", command, cycle, addr, data) - 1;
       else if (command == "E") count = $sscanf(line, "%s %h %h", command, addr, data);
       else if (command == "P" || command == "C") count = $sscanf(line, "%s %h %h", command, addr, data);
       else fatal($sformatf("%s: unknown setup command '%s'", name, command));
@@ -290,15 +306,24 @@
       operation.cycle = cycle;
       operation.addr = addr[9:0];
       operation.data = data;
+      if (command == "X") starts_alone[name] = 1;
       if (command == "P") begin
+        written = 0;
         for (int i = 0; i < earlier_preloads; i++) begin
           if (preload_writes[i].addr == operation.addr && preload_writes[i].data != operation.data)
             fatal($sformatf("%s: preload of %03h conflicts with an earlier case", name, operation.addr));
+          if (preload_writes[i].addr == operation.addr) written = 1;
         end
-        preload_writes.push_back(operation);
+        if (!written) preload_writes.push_back(operation);
       end else if (!preload_only) begin
         if (command == "C") config_writes.push_back(operation);
         if (command == "E") end_reads.push_back(operation);
+        if (command == "R") begin
+          if (timed_reads.size() > 0 && cycle <= int'(timed_reads[$].cycle))
+            fatal($sformatf("%s: timed reads out of order at cycle %0d", name, cycle));
+          timed_reads.push_back(operation);
+        end
+        if (command == "X") exact_reads.push_back(operation);
         if (command == "T") begin
           if (cycle % 32 != 0) fatal($sformatf("%s: timed write at cycle %0d is not on a block", name, cycle));
           if (timed_writes.size() > 0 && cycle <= int'(timed_writes[$].cycle))
@@ -366,10 +391,12 @@
     case_name = name;
     read_setup(name, 0);
     read_stream(name);
-    $display("case %s: %0d cycles, %0d configuration writes, %0d timed writes, %0d end reads", name,
-             stream_length, config_writes.size(), timed_writes.size(), end_reads.size());
+    $display("case %s: %0d cycles, %0d configuration writes, %0d timed writes, %0d timed reads, %0d exact reads, %0d end reads",
+             name, stream_length, config_writes.size(), timed_writes.size(), timed_reads.size(), exact_reads.size(),
+             end_reads.size());
     deadline_ns = $realtime + 3.0 * (stream_length + 4000) * period_ns
-                  + 300.0 * (config_writes.size() + timed_writes.size() + end_reads.size()) + 50000.0;
+                  + 300.0 * (config_writes.size() + timed_writes.size() + timed_reads.size() + exact_reads.size()
+                             + end_reads.size()) + 50000.0;
   endtask
 
   // Longest stretch of back-to-back pairs with the given flags
@@ -702,7 +729,7 @@
       known = coef_known[addr[7:0]];
     end else if (addr == ADDR_CONTROL) begin
       want = control_shadow;
-    end else if (addr > ADDR_UPDATES) begin
+    end else if (addr > ADDR_LOCK_LOSSES) begin
       want = '0;
     end else begin
       known = 0;
@@ -751,6 +778,125 @@
     end
   endtask
 
+  // Timing of register reads. Both clocks come from fixed half periods, so
+  // the time of every later edge is known, in picoseconds.
+  function automatic longint to_ps(input real time_ns);
+    return longint'($rtoi(time_ns * 1000.0 + 0.5));
+  endfunction
+
+  function automatic longint clk_edge_ps(input int edge_number);
+    return to_ps(edge_time_ns[edge_count % 1024]) + longint'(edge_number - edge_count) * to_ps(clk_high_ns + clk_low_ns);
+  endfunction
+
+  function automatic longint rp_edge_ps(input int rp_edge_number);
+    return to_ps(RP_FIRST_EDGE_NS) + longint'(rp_edge_number - 1) * to_ps(RP_PERIOD_NS);
+  endfunction
+
+  // First rp_clk edge after a time
+  function automatic int rp_edge_after(input longint time_ps);
+    int number;
+    number = int'((time_ps - to_ps(RP_FIRST_EDGE_NS)) / to_ps(RP_PERIOD_NS)) + 1;
+    while (rp_edge_ps(number) <= time_ps) number++;
+    while (number > 1 && rp_edge_ps(number - 1) > time_ps) number--;
+    return number;
+  endfunction
+
+  // First clk edge after a time
+  function automatic int clk_edge_after(input longint time_ps);
+    int number;
+    number = edge_count;
+    while (clk_edge_ps(number) <= time_ps) number++;
+    while (clk_edge_ps(number - 1) > time_ps) number--;
+    return number;
+  endfunction
+
+  // The rp_clk edge whose request the core performs in the cycle that
+  // begins with clk edge access_edge, or 0 where none keeps the margin
+  function automatic int rp_edge_for_access(input int access_edge);
+    longint low_ps;
+    int number;
+    low_ps = clk_edge_ps(access_edge - ACCESS_EDGES - 1) + EDGE_MARGIN_PS;
+    number = rp_edge_after(low_ps);
+    if (rp_edge_ps(number) >= clk_edge_ps(access_edge - ACCESS_EDGES) - EDGE_MARGIN_PS) return 0;
+    return number;
+  endfunction
+
+  // Cycle in which the core performs a request registered at an rp_clk
+  // edge, or NO_CASE where a clk edge lies within the margin of it
+  function automatic int access_cycle(input int rp_edge_number);
+    int first;
+    first = clk_edge_after(rp_edge_ps(rp_edge_number));
+    if (clk_edge_ps(first) - rp_edge_ps(rp_edge_number) < EDGE_MARGIN_PS
+        || rp_edge_ps(rp_edge_number) - clk_edge_ps(first - 1) < EDGE_MARGIN_PS)
+      return NO_CASE;
+    return first + ACCESS_EDGES - zero_edge;
+  endfunction
+
+  // Extra reset cycles that give every exact read of the case an rp_clk edge
+  task automatic exact_read_delay(input int first_zero_edge, output int delay);
+    bit fits;
+    for (delay = 0; delay < MAX_START_DELAY; delay++) begin
+      fits = 1;
+      foreach (exact_reads[i]) begin
+        if (rp_edge_for_access(first_zero_edge + delay + int'(exact_reads[i].cycle)) == 0) fits = 0;
+      end
+      if (fits) return;
+    end
+    fatal($sformatf("%s: no start within %0d cycles suits the exact reads", case_name, MAX_START_DELAY));
+  endtask
+
+  // Reads raised just after the rising edge that begins their cycle, whose
+  // value the case keeps steady while the core may perform them
+  task automatic timed_read_loop(input int generation);
+    logic [31:0] data;
+    int performed;
+    foreach (timed_reads[i]) begin
+      wait_cycle(int'(timed_reads[i].cycle));
+      if (generation != stream_generation || finished) return;
+      if (current_cycle() != int'(timed_reads[i].cycle) || port_busy) begin
+        error($sformatf("timed read of %03h due at cycle %0d: the port is busy", timed_reads[i].addr,
+                        timed_reads[i].cycle));
+        continue;
+      end
+      #(0.01);
+      performed = access_cycle(rp_edge_after(to_ps($realtime) + 50));
+      port_read(timed_reads[i].addr, data);
+      if (performed == NO_CASE)
+        $display("read of %03h raised in cycle %0d returned %08h", timed_reads[i].addr, timed_reads[i].cycle, data);
+      else
+        $display("read of %03h raised in cycle %0d, performed in cycle %0d, returned %08h", timed_reads[i].addr,
+                 timed_reads[i].cycle, performed, data);
+      if (data !== timed_reads[i].data)
+        error($sformatf("timed read of %03h raised in cycle %0d returned %08h, expected %08h", timed_reads[i].addr,
+                        timed_reads[i].cycle, data, timed_reads[i].data));
+    end
+  endtask
+
+  // Reads that the core performs in exactly the given cycle. The request is
+  // raised 2 ns ahead of the rp_clk edge that leads to that cycle.
+  task automatic exact_read_loop(input int generation);
+    logic [31:0] data;
+    int rp_edge;
+    real raise_ns;
+    foreach (exact_reads[i]) begin
+      rp_edge = rp_edge_for_access(zero_edge + int'(exact_reads[i].cycle));
+      if (rp_edge == 0) fatal($sformatf("bench: no rp_clk edge for the exact read in cycle %0d", exact_reads[i].cycle));
+      raise_ns = (rp_edge_ps(rp_edge) - 2000) / 1000.0;
+      if (raise_ns < $realtime) fatal($sformatf("bench: exact read in cycle %0d planned too late", exact_reads[i].cycle));
+      #(raise_ns - $realtime);
+      if (generation != stream_generation || finished) return;
+      if (port_busy || rp_ack !== 1'b0)
+        fatal($sformatf("the port is busy before the exact read in cycle %0d", exact_reads[i].cycle));
+      if (access_cycle(rp_edge_after(to_ps($realtime))) != int'(exact_reads[i].cycle))
+        fatal($sformatf("bench: exact read raised at %0.3f ns misses cycle %0d", $realtime, exact_reads[i].cycle));
+      port_read(exact_reads[i].addr, data);
+      $display("read of %03h performed in cycle %0d returned %08h", exact_reads[i].addr, exact_reads[i].cycle, data);
+      if (data !== exact_reads[i].data)
+        error($sformatf("read of %03h performed in cycle %0d returned %08h, expected %08h", exact_reads[i].addr,
+                        exact_reads[i].cycle, data, exact_reads[i].data));
+    end
+  endtask
+
   // Run sequences
 
   task automatic power_up();
@@ -781,21 +927,45 @@
     $display("%0d preload writes done at %0.1f ns", preload_writes.size(), $realtime);
   endtask
 
-  // Case reset and configuration, then the stream from pair time 0
+  // Case reset and configuration, then the stream from pair time 0. A case
+  // with exact reads holds rst_n low a little longer, until pair time 0 falls
+  // where every exact read has an rp_clk edge to go with.
   task automatic start_case();
+    int delay;
+    int planned_zero_edge;
     assert_clk_reset();
-    wait_clocks(16);
+    delay = 0;
+    if (exact_reads.size() > 0) begin
+      exact_read_delay(edge_count + 21, delay);
+      $display("pair time 0 delayed by %0d cycles for the exact reads", delay);
+    end
+    planned_zero_edge = edge_count + 21 + delay;
+    wait_clocks(16 + delay);
     release_clk_reset();
+    if (exact_reads.size() > 0 && zero_edge != planned_zero_edge)
+      fatal($sformatf("bench: pair time 0 at edge %0d, planned for %0d", zero_edge, planned_zero_edge));
     case_active = 1;
     stream_driven = 1;
     stream_generation++;
   endtask
 
+  // A case with exact reads starts from a case reset of its own, once the
+  // case before it has run to its end
+  task automatic start_next_case(input string name);
+    case_active = 0;
+    stream_driven = 0;
+    stream_generation++;
+    load_case(name);
+    start_case();
+  endtask
+
   task automatic configure_case();
     int generation;
     generation = stream_generation;
     fork
       timed_write_loop(generation);
+      timed_read_loop(generation);
+      exact_read_loop(generation);
     join_none
     foreach (config_writes[i]) begin
       port_write(config_writes[i].addr, config_writes[i].data);
@@ -863,13 +1033,14 @@
   // Register port on its own: reset values, access types, stores, and a
   // request held across a reset of rst_n
   task automatic regport_idle_checks();
-    logic [9:0] register_addresses [5];
-    logic [9:0] unmapped_addresses [6];
+    logic [9:0] register_addresses [6];
+    logic [9:0] unmapped_addresses [5];
     logic [31:0] pilot_patterns [4];
     logic [7:0] pilot_entries [4];
 
-    register_addresses = '{ADDR_CONTROL, ADDR_STATUS, ADDR_FRAME_MISMATCH, ADDR_MASTER, ADDR_UPDATES};
-    unmapped_addresses = '{10'h205, 10'h206, 10'h20F, 10'h2FF, 10'h300, 10'h3FF};
+    register_addresses = '{ADDR_CONTROL, ADDR_STATUS, ADDR_FRAME_MISMATCH, ADDR_MASTER, ADDR_UPDATES,
+                           ADDR_LOCK_LOSSES};
+    unmapped_addresses = '{10'h206, 10'h20F, 10'h2FF, 10'h300, 10'h3FF};
     pilot_entries = '{8'h00, 8'h01, 8'h80, 8'hFF};
     pilot_patterns = '{32'hA5A5_5A5A, 32'h0123_4567, 32'hFFFF_FFFF, 32'h8000_0001};
 
@@ -878,7 +1049,7 @@
     foreach (unmapped_addresses[i]) read_expect(unmapped_addresses[i], '0, "(unmapped)");
 
     // Writes to read-only and unmapped addresses are ignored
-    for (int i = 1; i < 5; i++) port_write(register_addresses[i], '1);
+    for (int i = 1; i < 6; i++) port_write(register_addresses[i], '1);
     foreach (unmapped_addresses[i]) port_write(unmapped_addresses[i], '1);
     foreach (register_addresses[i]) read_expect(register_addresses[i], '0, "after writes of ones");
     foreach (unmapped_addresses[i]) read_expect(unmapped_addresses[i], '0, "after a write of ones");
@@ -905,7 +1076,7 @@
     read_and_check(ADDR_CONTROL, "after a write");
     port_write(ADDR_CONTROL, 32'h0000_0001);
     read_and_check(ADDR_CONTROL, "after a write");
-    for (int i = 1; i < 5; i++) read_expect(register_addresses[i], '0, "with CONTROL set and no traffic");
+    for (int i = 1; i < 6; i++) read_expect(register_addresses[i], '0, "with CONTROL set and no traffic");
 
     // A request raised during a reset of rst_n waits for its end and reads
     // reset values; the stores keep their contents
@@ -1047,6 +1218,44 @@
     read_and_check(ADDR_CONTROL, "after a write cut by rp_rst_n");
   endtask
 
+  // LOCK_LOSSES across the resets. A reset of rp_rst_n alone, 96 cycles
+  // after the last timed write, must keep the count for the next timed
+  // read. After the case a reset of rst_n must clear it, for a read raised
+  // in the first cycle after the reset.
+  task automatic lock_losses_rp_reset();
+    int cycle;
+    if (timed_writes.size() == 0) fatal($sformatf("%s has no timed write to place the rp_rst_n reset after", case_name));
+    cycle = int'(timed_writes[$].cycle) + 96;
+    foreach (timed_reads[i]) begin
+      if (int'(timed_reads[i].cycle) > cycle - 96 && int'(timed_reads[i].cycle) < cycle + 100)
+        fatal($sformatf("%s: timed read in cycle %0d is too close to the rp_rst_n reset", case_name,
+                        timed_reads[i].cycle));
+    end
+    wait_cycle(cycle);
+    if (port_busy) fatal($sformatf("a transfer is under way at the rp_rst_n reset in cycle %0d", cycle));
+    port_busy = 1;
+    $display("rp_rst_n reset in cycle %0d", current_cycle());
+    assert_rp_reset();
+    repeat (4) @(posedge rp_clk);
+    release_rp_reset();
+    port_busy = 0;
+  endtask
+
+  task automatic lock_losses_clear();
+    logic [31:0] data;
+    case_active = 0;
+    stream_driven = 0;
+    stream_generation++;
+    assert_clk_reset();
+    wait_clocks(4);
+    release_clk_reset();
+    @(posedge clk);
+    #(0.01);
+    port_read_waiting(ADDR_LOCK_LOSSES, data);
+    $display("read of %03h raised in the first cycle after a reset of rst_n returned %08h", ADDR_LOCK_LOSSES, data);
+    if (data !== '0) error($sformatf("LOCK_LOSSES read in the first cycle after rst_n returned %08h", data));
+  endtask
+
   // Plusargs and the cases of each run
 
   task automatic split_names(input string list);
@@ -1079,6 +1288,7 @@
     else if (test_name == "reset_clk") split_names("reset_a,reset_b");
     else if (test_name == "reset_rp") split_names("midframe");
     else if (test_name == "regport") split_names("reload");
+    else if (test_name == "midframe_restart") split_names("midframe_restart,lock_losses");
     else split_names(test_name);
   endtask
 
@@ -1157,14 +1367,19 @@
     start_case();
 
     for (int index = 0; index < case_names.size(); index++) begin
-      if (index > 0) restart_case(case_names[index]);
+      bit ends_whole;
+      ends_whole = index == case_names.size() - 1 || starts_alone.exists(case_names[index + 1]);
+      if (index > 0 && starts_alone.exists(case_names[index])) start_next_case(case_names[index]);
+      else if (index > 0) restart_case(case_names[index]);
       configure_case();
 
       if (test_name == "pilot_burst") pilot_burst_access();
       if (test_name == "reset_rp") rp_reset_sequence();
       if (test_name == "regport") regport_traffic_reads();
+      if (case_name == "lock_losses") lock_losses_rp_reset();
 
-      if (index == case_names.size() - 1) end_of_case();
+      if (ends_whole) end_of_case();
+      if (ends_whole && case_name == "lock_losses") lock_losses_clear();
     end
 
     if (test_name == "virus") begin
