--- a/tb/dmm_tb.sv
+++ b/tb/dmm_tb.sv
@@ -477,6 +477,7 @@
   // buffer, so with at most one of them the buffer has room and req_ready must be high.
   int unconfirmed;
   int handed_unconfirmed;
+  longint last_accept_edge;
   int anchored_count;
 
   // Expected values of the core's counters, counted from the last core reset.
@@ -492,6 +493,13 @@
   bit seen_overflow;
   bit seen_conservative;
 
+  // A clear of STATUS leaves a sticky bit unknown where an event may fall on either side of its
+  // clear edge, so each bit has a certain value (seen_*) and a possible one (maybe_*).
+  bit maybe_overflow;
+  bit maybe_conservative;
+  longint overflow_clear_edge;
+  longint conservative_clear_edge;
+
   // run totals
   longint total_accepted;
   longint total_done;
@@ -612,6 +620,10 @@
     parents_exact = 1'b1;
     seen_overflow = 1'b0;
     seen_conservative = 1'b0;
+    maybe_overflow = 1'b0;
+    maybe_conservative = 1'b0;
+    overflow_clear_edge = -1;
+    conservative_clear_edge = -1;
     watch_armed = 1'b0;
     accept_due_edge = -1;
     beat_held = 1'b0;
@@ -792,7 +804,11 @@
       if (level != 0 || tag_records[tag] != 1)
         fail($sformatf("conservative ray sent %s, expected its root alone", record_name(record)));
     end else begin
-      seen_overflow = 1'b1;
+      // The event came before the record, and after the ray's request was accepted.
+      if (edge_number > overflow_clear_edge)
+        maybe_overflow = 1'b1;
+      if (tag_accept_edge[tag] >= overflow_clear_edge)
+        seen_overflow = 1'b1;
       parents_exact = 1'b0;
       total_overflow_coarse = total_overflow_coarse + 1;
       if (!coarse_allowed)
@@ -921,6 +937,7 @@
     int ray;
     tag = req_data[357:352];
     request_taken = 1'b1;
+    last_accept_edge = edge_number;
     if (!presenting) begin
       fail("a request was accepted while the bench offered none");
       return;
@@ -946,6 +963,7 @@
     if (ray_conservative[ray * 6 + limit]) begin
       count_conservative = count_conservative + 1;
       seen_conservative = 1'b1;
+      maybe_conservative = 1'b1;
     end
 
     if (tag_busy[tag] || tag_waiting(tag)) begin
@@ -986,6 +1004,8 @@
   task automatic watch_limit_writes(input longint n);
     if (write_handshake_edge >= 0 && write_bvalid_edge < 0 && s_axi_bvalid) begin
       write_bvalid_edge = n;
+      if (write_address[7:2] == 1 && write_strobes[0])
+        clear_sticky(write_data, n);
       if (write_changes && write_value != limit_settled) begin
         limit_before = limit_settled;
         limit_settled = write_value;
@@ -1016,6 +1036,43 @@
     end
   endtask
 
+  // A STATUS write clears at the clk edge where s_axi_bvalid is first sampled high (W + 1).
+  task automatic clear_sticky(input logic [31:0] data, input longint edge_number);
+    if (data[2]) begin
+      seen_overflow = 1'b0;
+      maybe_overflow = 1'b0;
+      overflow_clear_edge = edge_number;
+    end
+    if (data[3]) begin
+      seen_conservative = 1'b0;
+      maybe_conservative = conservative_open();
+      conservative_clear_edge = edge_number;
+    end
+  endtask
+
+  // A STATUS write met by an AXI reset after its handshakes may or may not have cleared.
+  task automatic clear_sticky_unsure(input logic [31:0] data, input longint edge_number);
+    if (data[2]) begin
+      seen_overflow = 1'b0;
+      overflow_clear_edge = edge_number + 4;
+    end
+    if (data[3]) begin
+      seen_conservative = 1'b0;
+      conservative_clear_edge = edge_number + 4;
+    end
+  endtask
+
+  // A conservative ray that has not sent its root may not have been marked yet.
+  function automatic bit conservative_open();
+    for (int t = 0; t < TAGS; t++)
+      if (tag_busy[t] && tag_conservative[t] && tag_records[t] == 0)
+        return 1'b1;
+    foreach (waiting_ray[i])
+      if (ray_conservative[waiting_ray[i] * 6 + waiting_limit[i]])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   task automatic clear_limit_writes();
     write_address_done = 1'b0;
     write_data_done = 1'b0;
@@ -1059,6 +1116,8 @@
         axi_reset_edges = axi_reset_edges + 1;
         axi_release_edge = -1;
         if (axi_reset_edges == 1) begin
+          if (write_handshake_edge >= 0 && write_bvalid_edge < 0 && write_address[7:2] == 1 && write_strobes[0])
+            clear_sticky_unsure(write_data, n);
           clear_limit_writes();
           limit_before = limit_settled;
           limit_settled = 5;
@@ -1269,6 +1328,8 @@
 
   function automatic logic [1:0] write_outcome(input logic [7:0] address, input logic [31:0] data,
                                                input logic [3:0] strobes);
+    if (address[7:2] == 1)
+      return OKAY;
     if (address[7:2] != 0)
       return SLVERR;
     if (!strobes[0])
@@ -1493,22 +1554,27 @@
     axi_write(LEVEL_LIMIT, limit, 4'hF);
   endtask
 
-  function automatic logic [31:0] status_word(input bit busy, input bit core_in_reset, input int rays);
-    logic [31:0] word;
-    word = '0;
-    word[0] = busy;
-    word[1] = core_in_reset;
-    word[2] = seen_overflow;
-    word[3] = seen_conservative;
-    word[14:8] = rays[6:0];
-    return word;
+  function automatic bit sticky_wrong(input logic [31:0] data);
+    return (seen_overflow && !data[2]) || (!maybe_overflow && data[2]) || (seen_conservative && !data[3]) ||
+           (!maybe_conservative && data[3]);
+  endfunction
+
+  function automatic string sticky_text();
+    string text;
+    text = "overflow ";
+    text = {text, seen_overflow ? "1" : maybe_overflow ? "0 or 1" : "0"};
+    text = {text, ", conservative "};
+    text = {text, seen_conservative ? "1" : maybe_conservative ? "0 or 1" : "0"};
+    return text;
   endfunction
 
   // Compares every register with the bench's own count once no ray is in flight.
   task automatic check_counters(input string when);
     logic [31:0] data;
     longint tolerance;
-    expect_register(STATUS, status_word(1'b0, 1'b0, 0), {"STATUS ", when});
+    axi_read(STATUS, data);
+    if ((data & ~32'h0000_000C) !== 0 || sticky_wrong(data))
+      fail($sformatf("STATUS %s reads %08h, expected idle (%s)", when, data, sticky_text()));
     expect_register(RAYS_ACCEPTED, count_accepted[31:0], {"RAYS_ACCEPTED ", when});
     axi_read(PARENTS_EXPANDED, data);
     if (parents_exact) begin
@@ -1541,9 +1607,9 @@
       least = 0;
     axi_read(STATUS, data);
     if (data[14:8] < least || data[14:8] > in_flight || data[0] != (data[14:8] != 0) || data[1] != 1'b0 ||
-        data[2] != seen_overflow || data[3] != seen_conservative || data[7:4] != 0 || data[31:15] != 0)
-      fail($sformatf("STATUS %s reads %08h, expected %0d to %0d rays in flight (overflow %b, conservative %b)", when,
-                     data, least, in_flight, seen_overflow, seen_conservative));
+        sticky_wrong(data) || data[7:4] != 0 || data[31:15] != 0)
+      fail($sformatf("STATUS %s reads %08h, expected %0d to %0d rays in flight (%s)", when, data, least, in_flight,
+                     sticky_text()));
     else
       note($sformatf("STATUS %s: %0d rays in flight, %0d accepted requests open", when, data[14:8],
                      in_flight + waiting_tag.size()));
@@ -1580,6 +1646,500 @@
                    end_parents - start_parents, end_edge - start_edge, first_count, last_count));
   endtask
 
+  // sticky bits
+  // A STATUS write placed so that its clear edge C (W + 1, with W the axi_clk edge after its
+  // handshakes) lands on a planned clk edge. A request, a STATUS read, the end of a core reset and
+  // the start of an AXI reset can be placed at edges counted from C. With plan_write low the other
+  // actions still run around the same C.
+  localparam int PLAN_LEAD = 40;
+
+  bit plan_write;
+  logic [31:0] plan_data;
+  logic [3:0] plan_strobes;
+  int plan_ray;
+  int plan_ray_offset;
+  bit plan_read;
+  int plan_read_offset;
+  bit plan_release;
+  int plan_release_offset;
+  bit plan_axi_reset;
+  int plan_axi_reset_offset;
+  longint plan_clear_edge;
+  longint plan_done_edge;
+  bit plan_responded;
+  logic [1:0] plan_response;
+  longint plan_read_edge;
+  logic [31:0] plan_read_data;
+
+  task automatic plan_defaults();
+    plan_write = 1'b0;
+    plan_data = '0;
+    plan_strobes = 4'hF;
+    plan_ray = -1;
+    plan_ray_offset = 0;
+    plan_read = 1'b0;
+    plan_read_offset = 1;
+    plan_release = 1'b0;
+    plan_release_offset = 0;
+    plan_axi_reset = 1'b0;
+    plan_axi_reset_offset = 1;
+  endtask
+
+  task automatic run_plan();
+    longint write_edge;
+    longint n;
+    bit address_done;
+    bit data_done;
+    bit both_before;
+    bit read_done;
+    bit read_before;
+    bit have_read;
+    bit ray_queued;
+    bit finished;
+    longint address_edge;
+    longint data_edge;
+    axi_tick();
+    write_edge = edge_count + 1 + 2 * PLAN_LEAD;
+    plan_clear_edge = write_edge + 3;
+    plan_done_edge = -1;
+    plan_responded = 1'b0;
+    plan_response = 2'bxx;
+    plan_read_edge = -1;
+    plan_read_data = 'x;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    read_done = 1'b0;
+    have_read = !plan_read;
+    ray_queued = (plan_ray < 0);
+    address_edge = 0;
+    data_edge = 0;
+    forever begin
+      @(tick);
+      n = edge_count + 1;
+      if (axi_clk == 1'b0 && !(plan_axi_reset && n > plan_clear_edge + plan_axi_reset_offset)) begin
+        both_before = address_done && data_done;
+        read_before = read_done;
+        if (plan_write && !address_done && s_axi_awvalid && s_axi_awready) begin
+          address_done = 1'b1;
+          address_edge = n;
+        end
+        if (plan_write && !data_done && s_axi_wvalid && s_axi_wready) begin
+          data_done = 1'b1;
+          data_edge = n;
+        end
+        if (s_axi_bvalid && !plan_responded) begin
+          if (!both_before)
+            fail("AXI bvalid before the STATUS write was accepted");
+          plan_responded = 1'b1;
+          plan_response = s_axi_bresp;
+        end
+        if (plan_read && !read_done && s_axi_arvalid && s_axi_arready) begin
+          read_done = 1'b1;
+          plan_read_edge = n;
+        end
+        if (s_axi_rvalid && !have_read) begin
+          if (!read_before)
+            fail("AXI rvalid before the STATUS read address was accepted");
+          have_read = 1'b1;
+          plan_read_data = s_axi_rdata;
+        end
+      end
+      if (address_done && data_done && plan_done_edge < 0)
+        plan_done_edge = ((address_edge > data_edge) ? address_edge : data_edge) + 2;
+      if (!ray_queued && n == plan_clear_edge + plan_ray_offset - 1) begin
+        queue_ray(plan_ray, -1);
+        driver_on = 1'b1;
+        ray_queued = 1'b1;
+      end
+      finished = n >= plan_clear_edge + 2 && ray_queued && have_read && (!plan_write || plan_responded);
+      if (plan_axi_reset && n > plan_clear_edge + plan_axi_reset_offset)
+        finished = ray_queued;
+      if (finished)
+        break;
+      if (n > plan_clear_edge + 2 * AXI_TIMEOUT) begin
+        fail($sformatf("the planned STATUS access (write %b, read %b) did not complete", plan_write, plan_read));
+        break;
+      end
+      @(negedge clk);
+      s_axi_awaddr = STATUS;
+      s_axi_awvalid = plan_write && !address_done && n + 1 >= write_edge;
+      s_axi_wdata = plan_data;
+      s_axi_wstrb = plan_strobes;
+      s_axi_wvalid = plan_write && !data_done && n + 1 >= write_edge;
+      s_axi_bready = 1'b1;
+      s_axi_araddr = STATUS;
+      s_axi_arvalid = plan_read && !read_done && n + 1 >= plan_clear_edge + plan_read_offset;
+      s_axi_rready = 1'b1;
+      if (plan_release && n + 1 == plan_clear_edge + plan_release_offset)
+        rst_n = 1'b1;
+      if (plan_axi_reset && n + 1 == plan_clear_edge + plan_axi_reset_offset)
+        axi_rst_n = 1'b0;
+    end
+    @(negedge clk);
+    axi_idle_inputs();
+    if (plan_write && plan_done_edge >= 0 && plan_done_edge + 1 != plan_clear_edge)
+      fail($sformatf("bench: the STATUS write was done at cycle %0d, not on its planned edge %0d",
+                     plan_done_edge - run_start_edge, plan_clear_edge - 1 - run_start_edge));
+    if (plan_read && plan_read_edge >= 0 && plan_read_edge != plan_clear_edge + plan_read_offset)
+      fail($sformatf("bench: the STATUS read was accepted %0d cycles after the clear edge, not %0d",
+                     plan_read_edge - plan_clear_edge, plan_read_offset));
+  endtask
+
+  // The first conservative ray of the invalid case, at limit 5
+  function automatic int conservative_ray();
+    int c;
+    c = find_case("invalid");
+    if (c >= 0)
+      for (int i = 0; i < case_count[c]; i++)
+        if (ray_conservative[case_ray(c, i) * 6 + 5])
+          return case_ray(c, i);
+    return -1;
+  endfunction
+
+  task automatic send_conservative();
+    if (conservative_ray() < 0) begin
+      fail("bench: no conservative ray at limit 5 is loaded");
+      return;
+    end
+    queue_ray(conservative_ray(), -1);
+    driver_on = 1'b1;
+    wait_drained();
+  endtask
+
+  // Sends thick rays, sixteen at a time, until the first coarse record of an ordinary ray. A
+  // thick ray queues 256 parents at level 4, so about eight of them in one pass fill a set.
+  task automatic make_overflow();
+    int c;
+    bit allowed;
+    longint coarse_before;
+    longint start;
+    c = find_case("thick");
+    allowed = coarse_allowed;
+    plan_coarse(c, 0, case_count[c], 5);
+    coarse_before = total_overflow_coarse;
+    start = edge_count;
+    ready_mode = READY_HIGH;
+    for (int first = 0; first < case_count[c] && total_overflow_coarse == coarse_before; first = first + 16) begin
+      queue_case(c, first, 16, 1'b0);
+      driver_on = 1'b1;
+      wait_drained();
+    end
+    note($sformatf("overflow bit set by thick rays in %0d cycles", edge_count - start));
+    if (total_overflow_coarse == coarse_before)
+      fail("bench: the thick rays sent no coarse record, so the overflow bit was never set");
+    coarse_allowed = allowed;
+  endtask
+
+  // STATUS when idle, with both sticky bits given
+  task automatic expect_sticky(input bit overflow, input bit conservative, input string when);
+    logic [31:0] data;
+    logic [31:0] expected;
+    expected = '0;
+    expected[2] = overflow;
+    expected[3] = conservative;
+    axi_read(STATUS, data);
+    if (data !== expected)
+      fail($sformatf("STATUS %s reads %08h, expected %08h", when, data, expected));
+    else if (sticky_wrong(data))
+      fail($sformatf("bench: STATUS %s reads %08h as expected, but the bench's own count gives %s", when, data,
+                     sticky_text()));
+  endtask
+
+  task automatic core_reset_short();
+    wait_drained();
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (RESET_SETTLE) @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(RESET_SETTLE);
+  endtask
+
+  // A conservative request accepted k cycles before a STATUS read, with the bit cleared by a core
+  // reset first
+  task automatic read_after_conservative(input int k, output bit seen);
+    core_reset_short();
+    plan_defaults();
+    plan_ray = conservative_ray();
+    plan_ray_offset = 1 - k;
+    plan_read = 1'b1;
+    plan_read_offset = 1;
+    run_plan();
+    if (last_accept_edge != plan_clear_edge + plan_ray_offset)
+      fail($sformatf("bench: the conservative request was accepted %0d cycles off its planned edge",
+                     last_accept_edge - plan_clear_edge - plan_ray_offset));
+    seen = plan_read_data[3];
+    wait_drained();
+  endtask
+
+  // The edge at which a conservative ray sets its bit, counted from the edge that accepts its
+  // request. A read accepted at edge R shows the events of every cycle up to the one that ends at
+  // R - 1, so the first read offset that shows the bit, found by bisection, is one more.
+  task automatic find_conservative_latency(output int latency);
+    int low;
+    int high;
+    int k;
+    bit seen;
+    low = 0;
+    high = 64;
+    while (high - low > 1) begin
+      k = (low + high) / 2;
+      read_after_conservative(k, seen);
+      if (seen)
+        high = k;
+      else
+        low = k;
+    end
+    if (high == 64) begin
+      read_after_conservative(high, seen);
+      if (!seen) begin
+        fail("bench: no STATUS read up to 64 cycles after a conservative request showed its bit");
+        latency = -1;
+        return;
+      end
+    end
+    latency = high - 1;
+    note($sformatf("a conservative ray accepted at edge A sets its bit at edge A + %0d", latency));
+  endtask
+
+  // An event near the clear edge C: a conservative ray accepted at C - offset sets its bit at
+  // C - offset + latency. The bit must stay set for an event in the cycle that ends at C or later.
+  task automatic clear_against_event(input int latency, input int offset, input string what);
+    logic [31:0] data;
+    bit expected;
+    core_reset_short();
+    plan_defaults();
+    plan_write = 1'b1;
+    plan_data = 32'h0000_0008;
+    plan_ray = conservative_ray();
+    plan_ray_offset = -offset;
+    run_plan();
+    if (plan_response !== OKAY)
+      fail($sformatf("STATUS clear with %s: response %0d, expected OKAY", what, plan_response));
+    if (last_accept_edge != plan_clear_edge - offset)
+      fail($sformatf("bench: the conservative request was accepted %0d cycles off its planned edge",
+                     last_accept_edge - plan_clear_edge + offset));
+    wait_drained();
+    expected = (latency - offset >= 0);
+    axi_read(STATUS, data);
+    if (data[3] !== expected || data[2] !== 1'b0)
+      fail($sformatf("STATUS after a clear with %s (event at C %s %0d) reads %08h, expected conservative bit %0d",
+                     what, (latency - offset < 0) ? "-" : "+", (latency - offset < 0) ? offset - latency :
+                     latency - offset, data, expected));
+    else
+      note($sformatf("clear with %s: STATUS %08h", what, data));
+  endtask
+
+  // Every row of the outcomes table for a STATUS write, at idle
+  task automatic test_sticky_clears();
+    int latency;
+    set_limit(5);
+    make_overflow();
+    send_conservative();
+    expect_sticky(1'b1, 1'b1, "with both sticky bits set");
+    axi_write(STATUS, 32'hFFFF_FFF3, 4'hF);
+    expect_sticky(1'b1, 1'b1, "after a write with wdata bits 3:2 clear");
+    axi_write(STATUS, 32'hFFFF_FFFF, 4'b1110);
+    expect_sticky(1'b1, 1'b1, "after a write of all ones with wstrb[0] low");
+    axi_write(STATUS, 32'h0000_0008, 4'hF);
+    expect_sticky(1'b1, 1'b0, "after clearing bit 3 alone");
+    send_conservative();
+    axi_write(STATUS, 32'hFFFF_FFF7, 4'b0001);
+    expect_sticky(1'b0, 1'b1, "after clearing bit 2 alone");
+
+    // the edge from which a read shows the clear
+    plan_defaults();
+    plan_write = 1'b1;
+    plan_data = 32'h0000_0008;
+    plan_read = 1'b1;
+    plan_read_offset = -1;
+    run_plan();
+    if (plan_response !== OKAY)
+      fail($sformatf("STATUS clear with a read at W: response %0d, expected OKAY", plan_response));
+    if (plan_read_data !== 32'h0000_0008)
+      fail($sformatf("STATUS read accepted at W, the edge its clear is done, reads %08h, expected the bit before the clear (00000008)",
+                     plan_read_data));
+    expect_sticky(1'b0, 1'b0, "after the clear with a read at W");
+    send_conservative();
+    plan_defaults();
+    plan_write = 1'b1;
+    plan_data = 32'h0000_0008;
+    plan_read = 1'b1;
+    plan_read_offset = 1;
+    run_plan();
+    if (plan_response !== OKAY)
+      fail($sformatf("STATUS clear with a read at W + 2: response %0d, expected OKAY", plan_response));
+    if (plan_read_data !== 32'h0000_0000)
+      fail($sformatf("STATUS read accepted at the first axi_clk edge after W reads %08h, expected the bit clear",
+                     plan_read_data));
+    expect_sticky(1'b0, 1'b0, "after the clear with a read at W + 2");
+
+    // events on either side of the clear edge
+    find_conservative_latency(latency);
+    if (latency >= 0) begin
+      clear_against_event(latency, latency + 2, "an event two cycles before the clear edge");
+      clear_against_event(latency, latency + 1, "an event in the cycle that ends one edge before the clear edge");
+      clear_against_event(latency, latency, "an event in the cycle that ends at the clear edge");
+      clear_against_event(latency, latency - 1, "an event in the cycle that ends at W + 2 ns");
+    end
+    core_reset_short();
+    check_counters("after the clears at idle");
+  endtask
+
+  // A clear in traffic with overflow and conservative events, then a core reset with rays in
+  // flight, a clear in the reset, and a clear that acts in the first cycle after it
+  task automatic test_sticky_core_reset();
+    int t;
+    int ray;
+    logic [31:0] data;
+    set_limit(5);
+    make_overflow();
+    send_conservative();
+    check_counters("with both sticky bits set");
+    t = find_case("thick");
+    plan_coarse(t, 0, case_count[t], 5);
+    ray = conservative_ray();
+    for (int i = 0; i < 48; i++) begin
+      queue_ray(case_ray(t, i), -1);
+      if (i % 6 == 5)
+        queue_ray(ray, -1);
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 50;
+    driver_on = 1'b1;
+    wait_accepted(total_accepted + 24);
+    axi_write(STATUS, 32'h0000_000C, 4'hF);
+    wait_cycles(40);
+    driver_on = 1'b0;
+    ready_mode = READY_LOW;
+    wait_cycles(50);
+    check_status_in_flight("after a clear in traffic");
+
+    // the core reset with rays in flight
+    ready_mode = READY_RANDOM;
+    note($sformatf("core reset after a clear in traffic, %0d rays in flight", in_flight));
+    core_reset_pulse(1'b0);
+    stream_ray.delete();
+    stream_tag.delete();
+    axi_write(STATUS, 32'h0000_000C, 4'hF);
+    expect_register(STATUS, 32'h0000_0002, "STATUS after a clear in core reset");
+
+    // the reset ends at C - 3, so the clear acts in the first cycle after it, and a conservative
+    // request held from that cycle is accepted at C
+    queue_ray(ray, -1);
+    request_on_release = 1'b1;
+    plan_defaults();
+    plan_write = 1'b1;
+    plan_data = 32'h0000_000C;
+    plan_release = 1'b1;
+    plan_release_offset = -3;
+    run_plan();
+    if (plan_response !== OKAY)
+      fail($sformatf("STATUS clear acting in the first cycle after the core reset: response %0d, expected OKAY",
+                     plan_response));
+    if (core_release_edge != plan_clear_edge - 3)
+      fail("bench: the core reset did not end on its planned edge");
+    wait_drained();
+    axi_read(STATUS, data);
+    if (data !== 32'h0000_0008)
+      fail($sformatf("STATUS after a clear acting in the first cycle after the core reset and a conservative ray accepted then reads %08h, expected 00000008",
+                     data));
+    check_counters("after the clear in the first cycle after the core reset");
+  endtask
+
+  // An AXI reset right after a clear is done, with rays in flight, then a write that the AXI reset
+  // drops, then a clear held from the first cycle after the reset ends
+  task automatic test_sticky_axi_reset();
+    int k;
+    int ray;
+    int cycles;
+    logic [31:0] data;
+    logic [1:0] response;
+    set_limit(5);
+    make_overflow();
+    send_conservative();
+    check_counters("with both sticky bits set");
+    k = find_case("limits");
+    ray = conservative_ray();
+    for (int i = 0; i < 24; i++) begin
+      queue_ray(case_ray(k, i % case_count[k]), -1);
+      if (i % 4 == 3)
+        queue_ray(ray, -1);
+    end
+    ready_mode = READY_HIGH;
+    driver_on = 1'b1;
+    wait_accepted(total_accepted + 12);
+
+    // the reset input sampled low at W + 2, one axi_clk edge after the write is done
+    plan_defaults();
+    plan_write = 1'b1;
+    plan_data = 32'h0000_0004;
+    plan_axi_reset = 1'b1;
+    plan_axi_reset_offset = 1;
+    run_plan();
+    if (plan_responded && plan_response !== OKAY)
+      fail($sformatf("STATUS clear met by an AXI reset: response %0d, expected OKAY or none", plan_response));
+    note($sformatf("STATUS clear met by an AXI reset at W + 2, %0d rays in flight, response %s", in_flight,
+                   plan_responded ? "given" : "lost"));
+    repeat (32) @(negedge clk);
+    axi_tick();
+    @(negedge clk);
+    axi_rst_n = 1'b1;
+    wait_drained();
+    axi_read(STATUS, data);
+    if (data !== 32'h0000_0008)
+      fail($sformatf("STATUS after a clear of bit 2 done before an AXI reset reads %08h, expected 00000008", data));
+    check_counters("after a clear met by an AXI reset");
+
+    // an address accepted alone, then the AXI reset: no response and nothing cleared
+    axi_tick();
+    @(negedge clk);
+    s_axi_awaddr = STATUS;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = 32'h0000_000C;
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b1;
+    cycles = 0;
+    do begin
+      axi_tick();
+      cycles = cycles + 1;
+    end while (!s_axi_awready && cycles < AXI_TIMEOUT);
+    @(negedge clk);
+    s_axi_awvalid = 1'b0;
+    axi_rst_n = 1'b0;
+    repeat (32) @(negedge clk);
+    axi_tick();
+    @(negedge clk);
+    axi_rst_n = 1'b1;
+    axi_idle_inputs();
+    s_axi_bready = 1'b1;
+    for (int i = 0; i < 16; i++) begin
+      axi_tick();
+      if (s_axi_bvalid)
+        fail("a STATUS write whose data never came was answered after the AXI reset");
+    end
+    axi_idle_inputs();
+    expect_sticky(1'b0, 1'b1, "after a STATUS write dropped by the AXI reset");
+
+    // the clear held from the first axi_clk cycle after another reset
+    axi_tick();
+    @(negedge clk);
+    axi_rst_n = 1'b0;
+    repeat (16) @(negedge clk);
+    axi_tick();
+    @(negedge clk);
+    axi_rst_n = 1'b1;
+    axi_tick();
+    axi_write_timed(STATUS, 32'h0000_000C, 4'hF, 0, 0, 0, response);
+    if (response !== OKAY)
+      fail($sformatf("the STATUS clear after the AXI reset got response %0d", response));
+    if (axi_address_edge != axi_release_edge + 6 || axi_data_edge != axi_release_edge + 6)
+      fail($sformatf("the STATUS clear after the AXI reset had its address accepted %0d and its data %0d axi_clk edges after the reset ended, expected 3",
+                     (axi_address_edge - axi_release_edge) / 2, (axi_data_edge - axi_release_edge) / 2));
+    expect_sticky(1'b0, 1'b0, "after the clear held from the first cycle after the AXI reset");
+    check_counters("after the clear after the AXI reset");
+  endtask
+
   // resets
   task automatic core_reset_pulse(input bit post_request);
     @(negedge clk);
@@ -2091,6 +2651,7 @@
     expect_register(LEVEL_LIMIT, 3, "LEVEL_LIMIT after an idle core reset");
     wait_drained();
     check_counters("after an idle core reset");
+    test_sticky_core_reset();
   endtask
 
   task automatic test_reset_axi();
@@ -2159,6 +2720,7 @@
                      (axi_address_edge - axi_release_edge) / 2, (axi_data_edge - axi_release_edge) / 2));
     expect_register(LEVEL_LIMIT, 2, "LEVEL_LIMIT written after the AXI reset");
     check_counters("after the second AXI reset");
+    test_sticky_axi_reset();
   endtask
 
   task automatic test_registers();
@@ -2205,14 +2767,20 @@
     axi_write(8'h02, 4, 4'hF);
     expect_register(LEVEL_LIMIT, 4, "LEVEL_LIMIT after a write to 02");
 
-    // writes elsewhere are refused and change nothing
+    // STATUS clears, then all ones written from 04 to 1C with both sticky bits set: STATUS
+    // answers OKAY and clears both, and every other write is refused and changes nothing
+    test_sticky_clears();
+    make_overflow();
+    send_conservative();
+    set_limit(4);
+    expect_sticky(1'b1, 1'b1, "before the writes of all ones");
     for (address = 8'h04; address <= 8'h1C; address = address + 4)
       axi_write(address, 32'hFFFF_FFFF, 4'hF);
     axi_write(8'h20, 1, 4'hF);
     axi_write(8'hFC, 1, 4'hF);
     expect_register(LEVEL_LIMIT, 4, "LEVEL_LIMIT after writes to other addresses");
-    expect_register(STATUS, 0, "STATUS after writes to it");
-    check_zero_counters("after writes to them");
+    expect_register(STATUS, 0, "STATUS after writes of all ones to it");
+    check_counters("after writes to them");
 
     // channel timing
     axi_write_timed(LEVEL_LIMIT, 1, 4'hF, 0, 3, 0, response);
@@ -2433,6 +3001,7 @@
     last_progress_edge = 0;
     slot_count = 8;
     late_since_edge = -1;
+    last_accept_edge = -1;
     flush_core();
     rst_n = 1'b0;
     axi_rst_n = 1'b0;
@@ -2475,9 +3044,9 @@
       "workload": needed = '{"workload"};
       "narrow": needed = '{"narrow"};
       "backpressure": needed = '{"workload", "limits", "credits"};
-      "reset_core": needed = '{"workload", "limits"};
-      "reset_axi": needed = '{"limits"};
-      "registers": needed = '{"limits"};
+      "reset_core": needed = '{"workload", "limits", "thick", "invalid"};
+      "reset_axi": needed = '{"limits", "thick", "invalid"};
+      "registers": needed = '{"limits", "thick", "invalid"};
       "far": needed = '{"far", "offsets"};
       "vertical": needed = '{"vertical"};
       "invalid": needed = '{"invalid"};
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -135,7 +135,7 @@
    * - Register
      - Expected
    * - STATUS
-     - busy 0, not in reset, overflow seen if an ordinary ray sent a coarse record, conservative seen if a conservative ray was accepted, 0 rays in flight, other bits 0
+     - busy 0, not in reset, overflow seen if an ordinary ray sent a coarse record, conservative seen if a conservative ray was accepted, both counted since the last core reset or clear of the bit (see Clearing the sticky bits), 0 rays in flight, other bits 0
    * - RAYS_ACCEPTED
      - requests accepted
    * - PARENTS_EXPANDED
@@ -179,16 +179,16 @@
      - DR-7, DR-12
    * - ``+test=reset_core``
      - workload rays with random resp_ready until all 64 tags are busy, then rst_n low for 40 cycles with a request offered from its seventh cycle, then limits rays at limit 4, then an idle core reset with a request offered from the first cycle after it
-     - ports closed through the reset, no record of a flushed ray afterwards, STATUS reads 2 and every counter 0 while AXI answers during the reset, a LEVEL_LIMIT write during the reset holds, both requests accepted on edge e + 3 and not before, LEVEL_LIMIT survives a core reset
-     - DR-8
+     - ports closed through the reset, no record of a flushed ray afterwards, STATUS reads 2 and every counter 0 while AXI answers during the reset, a LEVEL_LIMIT write during the reset holds, both requests accepted on edge e + 3 and not before, LEVEL_LIMIT survives a core reset. Then both sticky bits set, a clear of both in traffic of thick and conservative rays under random resp_ready, and a core reset with those rays in flight: STATUS in flight after the clear, OKAY and STATUS 2 for a clear during the reset, and a clear whose edge is e + 3 (the first cycle after the reset) with a conservative request accepted on that edge, after which STATUS reads 8
+     - DR-8, R12-1
    * - ``+test=reset_axi``
      - limits rays at limit 3, then axi_rst_n low for 16 axi_clk cycles with rays in flight, then the rest at limit 5, then a second AXI reset
-     - AXI ports closed through the reset, records keep arriving during it, rays in flight finish at their own limit, a LEVEL_LIMIT read held from the first axi_clk cycle after the reset returns 5 and is accepted on edge e + 3, a write held from the first cycle after the second reset has its address and data accepted on edge e + 3, the counters are not cleared
-     -
+     - AXI ports closed through the reset, records keep arriving during it, rays in flight finish at their own limit, a LEVEL_LIMIT read held from the first axi_clk cycle after the reset returns 5 and is accepted on edge e + 3, a write held from the first cycle after the second reset has its address and data accepted on edge e + 3, the counters are not cleared. Then both sticky bits set and limits and conservative rays in flight: a clear of bit 2 done at W with axi_rst_n sampled low at W + 2 clears bit 2 and keeps bit 3 (its response, if any, OKAY), a write whose address alone was accepted before an AXI reset gets no response and clears nothing, and a clear of both held from the first cycle after a third reset is accepted on edge e + 3 and clears both
+     - R12-1
    * - ``+test=registers``
      - every register and decode case, then 128 limits rays with random resp_ready (70%) and a LEVEL_LIMIT write every 20 to 80 cycles
-     - reset values, aliases of the low address bits, SLVERR and zero data for reads from 0x20 up, SLVERR for writes of 0, 6 and 7 and for writes to any other address (nothing changes), OKAY without a change for wstrb[0] low, address and data in either order, late bready and rready. In traffic every ray is judged at the limit in force when its request was accepted
-     - DR-9
+     - reset values, aliases of the low address bits, SLVERR and zero data for reads from 0x20 up, SLVERR for writes of 0, 6 and 7 and for writes to any other address from 0x08 up (nothing changes), OKAY without a change for wstrb[0] low, address and data in either order, late bready and rready. The STATUS clears of Clearing the sticky bits, and all ones written to 0x04 with both bits set answers OKAY and leaves STATUS 0 with every counter unchanged. In traffic every ray is judged at the limit in force when its request was accepted
+     - DR-9, R12-1, R12-2
    * - ``+test=far``
      - six rays from far away or grazing (o_h = 20, 1e3 and 1e6, and the review's extreme cases) followed by their twins started at the upper shell crossing, then the offsets case
      - no ray conservative in the model or the counter, no coarse record, each far ray's leaves include all of its twin's (equality is reported per pair)
@@ -214,6 +214,68 @@
      - coverage and completion, which is all the ports show of a pass that ends with a partial row behind a full one (its timing is asserted in the RTL). The corners case is judged leaf for leaf like every other ray
      - DR-4, DR-11
 
+Clearing the sticky bits
+------------------------
+
+A write to STATUS answers OKAY. With wstrb[0] high it clears bit 2 where wdata
+bit 2 is 1 and bit 3 where wdata bit 3 is 1, at the clear edge C, which is the
+first clk edge after the axi_clk edge W at which the write is done (W + 1 ns,
+where s_axi_bvalid is first sampled high). The monitor follows every clear it
+sees. An event counts as certain when the ray behind it was accepted at C or
+later, and the bit is taken as possibly set when a coarse record of an ordinary
+ray is accepted after C, or a conservative ray had sent no record yet at C.
+Where only the second holds, STATUS may show the bit either way.
+
+Overflow bits come from thick rays, sixteen at a time, until the first coarse
+record, and conservative bits from the first conservative ray of the invalid
+case. The registers run then checks at idle:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Write or case
+     - Expected
+   * - 0xFFFF_FFF3, wstrb 1111 (wdata bits 3:2 = 00)
+     - OKAY, both bits stay set
+   * - all ones, wstrb 1110
+     - OKAY, both bits stay set
+   * - 0x8, then 0xFFFF_FFF7 with wstrb 0001
+     - OKAY, bit 3 alone clears, then bit 2 alone
+   * - 0x8 with a STATUS read accepted at W
+     - the read shows bit 3 set, a later read shows it clear
+   * - 0x8 with a STATUS read accepted at W + 2 ns
+     - the read shows bit 3 clear
+   * - 0x8 with a conservative event ending at C - 2 or C - 1
+     - bit 3 clear afterwards
+   * - 0x8 with a conservative event ending at C (W + 1 ns) or at C + 1 (W + 2 ns)
+     - bit 3 set afterwards, so an event in the cycle of the clear, or in the one after it, is not lost
+
+The event tests need the edge of the event, which the ports do not show. The
+bench measures it first. It sends one conservative ray after a core reset,
+with its request accepted k edges before a STATUS read, and finds the smallest
+k whose read shows bit 3 by bisection over 1 to 64. By the interface a read
+accepted at edge R shows the events of every cycle up to the one that ends at
+R - 1, so the ray's event ends at its acceptance edge plus k - 1, which the
+bench prints. The same rule fixes the two read tests above, so a design
+that meets them is measured correctly. Each event test starts from a core
+reset and places the request and the write on exact edges counted from C.
+Overflow events can't be placed on an exact edge from the ports, because when
+a queue set fills depends on the lanes, so the exact-edge tests use
+conservative events only. The overflow bit is checked at idle, in the write
+of all ones, and in traffic (reset_core and reset_axi runs), where the rule
+above decides it.
+
+Near the resets, two cases of the outcomes table can't be made from the ports
+exactly. An event in the first clk cycle after a core reset can't happen,
+because the first request is accepted on edge e + 3 and its event comes
+later, so the bench tests the clear acting at e + 3 with a conservative
+request accepted on the same edge, and expects the bit set. For the AXI reset
+the bench tests a write done before the reset input is sampled low
+(axi_rst_n low at W + 2, after the clear edge) and a write whose data never
+came. It leaves out a write whose last handshake comes on the edge that
+samples the reset low. That write is done while the port is already closed,
+so its response is lost and the monitor can't see it finish.
+
 Every run also prints ``FIGURE cycles`` with its length in clk cycles. The
 workload run gives the activity for power, and its window ends are printed as
 ``FIGURE parents_per_cycle_window_start_ns`` and ``..._window_end_ns``.
@@ -239,6 +301,11 @@
 - A beat held in the response FIFO is offered in every cycle until it is
   accepted, so with resp_ready high the beats held through a stall are
   accepted on consecutive edges.
+- "A sticky bit reads as set from the cycle after its event" is read as exact:
+  a read accepted at the edge that ends the event's cycle shows the bit as it
+  was, and one accepted at the next edge shows it set.
+- A conservative ray accepted on a given edge of an idle core, right after a
+  core reset, always sets its bit the same number of edges later.
 
 Running it
 ----------
