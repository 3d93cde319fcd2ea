--- a/tb/cae_tb.sv
+++ b/tb/cae_tb.sv
@@ -2096,6 +2096,201 @@
       check_counters(link);
   endtask
 
+  // TEST: LEDGER RACE
+  // Marmolada-CAE design review, Weaknesses found after RTL freeze, case 5. The last user of a set waits on
+  // desc_ while its TXOP ends, and is accepted in the clk_core cycle in which the link arms again. It belongs
+  // to the closed TXOP, so the next trigger must carry the whole TXOP limit and LEDGER_LAST of the new TXOP
+  // must show only the charges of its own set.
+  int race_hits [3] = '{0, 0, 0};
+  int race_trials [3] = '{0, 0, 0};
+
+  // desc_ready is given for one cycle at a time to a descriptor already on desc_, so the last user of the
+  // link's set is recognized before it can be accepted and stays on desc_.
+  task automatic hold_last_user(int link, real deadline, output bit held);
+    held = 1'b0;
+    ready_pinned = 1'b1;
+    ready_force_high = 1'b0;
+    while (!held && now() < deadline) begin
+      @(negedge clk_core);
+      if (ready_force_high)
+        ready_force_high = 1'b0;
+      else if (desc_valid === 1'b1) begin
+        if (desc_data[127:122] == {4'd2, link[1:0]} && desc_data[75])
+          held = 1'b1;
+        else
+          ready_force_high = 1'b1;
+      end
+    end
+  endtask
+
+  // Called at the clk_phyN edge that samples a slot event. The FIFO is written at the next clk_phyN edge,
+  // the write pointer takes two clk_core edges to cross, and the event register and the arm register add
+  // one edge each, so the arm is valid in the cycle that ends at the fifth clk_core edge after the write.
+  // desc_ready is driven high for that cycle alone.
+  task automatic release_at_arm(int link, output real arm_end);
+    phy_tick(link);
+    repeat (3) @(posedge clk_core);
+    @(negedge clk_core);
+    ready_force_high = 1'b1;
+    @(negedge clk_core);
+    ready_force_high = 1'b0;
+    arm_end = now() + 0.5;
+  endtask
+
+  // The trigger of the link that leaves next, as accepted on desc_.
+  task automatic next_trigger(int link, real deadline, output bit [127:0] word, output bit found);
+    found = 1'b0;
+    while (!found && now() < deadline) begin
+      @(negedge clk_core);
+      if (desc_valid === 1'b1 && desc_ready === 1'b1 && desc_data[127:122] == {4'd1, link[1:0]}) begin
+        word = desc_data;
+        found = 1'b1;
+      end
+    end
+  endtask
+
+  // Stations A and B are due in sweep 0 and make the set of slot 1, with B last. C is due from sweep 1
+  // on. The TX of slot 2 ends while B waits, and the link arms again at slot 3 with the list of sweep 1.
+  // Slot 3 falls inside sweep 2, so it starts no sweep and B's reload meets no sweep start.
+  task automatic race_trial(int link, int trial, int gap, bit success);
+    int station_a;
+    int station_b;
+    int station_c;
+    int seen [$];
+    int ac;
+    int limit;
+    bit held;
+    bit found;
+    bit [127:0] trigger;
+    real slot1;
+    real slot2;
+    real slot3;
+    real slot4;
+    real arm_end;
+    station_a = 200 + 32 * trial + 4 * link;
+    station_b = station_a + 257;
+    station_c = station_a + 514;
+    setup_station(station_a, 3'b001 << link, 1'b1, 2, 3000, 32'b0, 0);
+    setup_station(station_b, 3'b001 << link, 1'b1, 2, 1000, 32'b0, 0);
+    setup_station(station_c, 3'b001 << link, 1'b1, 2, 2000, 32'b0, 2);
+    next_slot[link] = now() + 100.0;
+    send_slot_at(link, 700);
+    if (slot_armed[link])
+      fail($sformatf("test set-up: link %0d armed at slot 0 of ledger race trial %0d", link, trial));
+
+    // Slot 1: the set goes out up to its last user
+    send_slot_at(link, 700);
+    slot1 = last_slot[link];
+    if (!slot_armed[link])
+      fail($sformatf("test set-up: link %0d did not arm at slot 1 of ledger race trial %0d", link, trial));
+    hold_last_user(link, slot1 + 400.0, held);
+    if (!held || desc_data[119:110] != station_b[9:0]) begin
+      fail($sformatf("test set-up: link %0d does not hold station %0d as the last user of its set", link, station_b));
+      ready_force_high = 1'b1;
+      return;
+    end
+    if (set_after(link, slot1, seen) < 0 || seen.size() != 1 || seen[0] != station_a)
+      fail($sformatf("test set-up: set of link %0d before its last user has stations%s, expected %0d", link,
+                     station_list(seen), station_a));
+
+    // Slot 2: TX of the first arm, ended while B waits
+    send_slot_at(link, gap);
+    slot2 = last_slot[link];
+    phy_wait(link, 3);
+    if (tx_seen_edge[link] <= last_slot_edge[link]) begin
+      fail($sformatf("test set-up: no TX request on link %0d at slot 2 of ledger race trial %0d", link, trial));
+      ready_force_high = 1'b1;
+      return;
+    end
+    ac = tx_seen_ac[link];
+    core_until(slot2 + 30.0);
+    phy_send(link, EV_TX_STARTED, ac);
+    core_until(slot2 + 100.0);
+    phy_send(link, EV_TX_ENDED, ac, success);
+    core_wait(24);
+    if (!model.links[link].edca_exact)
+      fail($sformatf("test set-up: contention of link %0d no longer predicted, ledger checks are masked", link));
+    axi_check(link_address(link, OFFSET_LEDGER_LAST),
+              $sformatf("LEDGER_LAST link %0d, TXOP closed with its last user on desc_", link));
+
+    // Slot 3: B is accepted in the arm cycle
+    wait_for_slot(link);
+    send_slot(link);
+    slot3 = last_slot[link];
+    next_slot[link] = slot3 + 700.0 - gap;
+    release_at_arm(link, arm_end);
+    if (!slot_armed[link])
+      fail($sformatf("test set-up: link %0d did not arm at slot 3 of ledger race trial %0d", link, trial));
+    @(negedge clk_core);
+    ready_force_high = 1'b1;
+    race_trials[link]++;
+    if (desc_seen.size() > 0 && desc_seen[$].kind == 2 && desc_seen[$].link == link
+        && desc_seen[$].value == station_b && desc_seen[$].at > arm_end - 0.1 && desc_seen[$].at < arm_end + 0.1) begin
+      race_hits[link]++;
+      $display("LEDGER RACE link %0d trial %0d: station %0d accepted at cycle %0d, the arm cycle of the slot event sampled at cycle %0d",
+               link, trial, station_b, longint'(arm_end), longint'(slot3));
+    end else
+      fail($sformatf("test set-up: last user of link %0d not accepted at cycle %0d, the arm cycle of slot 3", link,
+                     longint'(arm_end)));
+
+    // Next trigger carries the whole limit
+    limit = model.links[link].txop_limit(ac);
+    next_trigger(link, slot3 + 300.0, trigger, found);
+    if (!found)
+      fail($sformatf("link %0d sent no set after the arm of slot 3 in ledger race trial %0d", link, trial));
+    else if (int'(trigger[94:79]) != model.links[link].ledger_txop || int'(trigger[94:79]) != limit)
+      fail($sformatf("link %0d trigger after the race carries TXOP %0d, expected %0d (limit %0d)", link,
+                     trigger[94:79], model.links[link].ledger_txop, limit));
+
+    // Slot 4: TX of the second arm, LEDGER_LAST holds its own set only
+    send_slot_at(link, 700);
+    slot4 = last_slot[link];
+    phy_wait(link, 3);
+    if (tx_seen_edge[link] <= last_slot_edge[link])
+      fail($sformatf("test set-up: no TX request on link %0d at slot 4 of ledger race trial %0d", link, trial));
+    ac = tx_seen_ac[link];
+    core_until(slot4 + 30.0);
+    phy_send(link, EV_TX_STARTED, ac);
+    core_wait(rng.range(30, 60));
+    wait_set_done(link, set_limit);
+    phy_send(link, EV_TX_ENDED, ac, 1'b1);
+    core_wait(24);
+    axi_check(link_address(link, OFFSET_LEDGER_LAST),
+              $sformatf("LEDGER_LAST link %0d, TXOP opened in the race cycle", link));
+    core_until(slot4 + 610.0);
+    ready_force_high = 1'b0;
+  endtask
+
+  task automatic test_ledger_race();
+    test_start("ledger_race");
+    clear_stations();
+    guards_on = 1'b1;
+    ready_percent = 70;
+    for (int link = 0; link < 3; link++)
+      configure_fixed(link, 1, 0, 2000, 1000, 150, 40, 5);
+    fork
+      settle_ecw(0, 1);
+      settle_ecw(1, 1);
+      settle_ecw(2, 1);
+    join
+    ready_pinned = 1'b1;
+    ready_force_high = 1'b0;
+    for (int trial = 0; trial < 3; trial++)
+      for (int link = 0; link < 3; link++) begin
+        test_start($sformatf("ledger_race_link%0d_trial%0d", link, trial));
+        race_trial(link, trial, 260 + 40 * trial + 11 * link, trial != 1);
+      end
+    ready_pinned = 1'b0;
+    $display("LEDGER RACE hits: link 0 %0d of %0d, link 1 %0d of %0d, link 2 %0d of %0d", race_hits[0],
+             race_trials[0], race_hits[1], race_trials[1], race_hits[2], race_trials[2]);
+    for (int link = 0; link < 3; link++)
+      if (race_hits[link] == 0)
+        fail($sformatf("ledger race: link %0d never accepted a descriptor in its arm cycle", link));
+    core_wait(800);
+    for (int link = 0; link < 3; link++)
+      check_counters(link);
+  endtask
+
   // TEST: BACKPRESSURE
   // Marmolada-CAE design review, finding 10. desc_ready low for 2.5 slots on every link while lists keep
   // coming.
@@ -4044,6 +4239,7 @@
         "powersave": test_powersave();
         "collisions": test_collisions();
         "ledger": test_ledger();
+        "ledger_race": test_ledger_race();
         "arm_race": test_arm_race();
         "backpressure": test_backpressure();
         "queues": test_queues();
--- a/model/cae_model.sv
+++ b/model/cae_model.sv
@@ -260,6 +260,8 @@
     real arm_time;
     int accepted;
     bit presented;              // its trigger has been shown on desc_
+    bit last_shown;             // its last user has been loaded onto desc_
+    real last_shown_time;
     bit exact;
     bit orphan;                 // its ledger closed before it was complete
     int number;
@@ -733,7 +735,12 @@
         filter(list, now);
         buffer_exact = list.exact;
         if (set != null && (set.accepted > 0 || set.presented)) begin
-          list_drop++;
+          // The builder holds a list only until the last user of its set is loaded, so a list that
+          // arrives while that descriptor waits for desc_ready replaces the buffer.
+          if (set.last_shown && set.last_shown_time < list.start_time + LIST_EARLY)
+            buffer = (list.entries.size() > 0) ? list : null;
+          else
+            list_drop++;
           continue;
         end
         if (set != null) begin
@@ -878,7 +885,7 @@
     endfunction
 
     function bit backlog_valid();
-      return buffer != null && (set == null || (set.accepted == 0 && !set.presented));
+      return buffer != null && (set == null || set.last_shown || (set.accepted == 0 && !set.presented));
     endfunction
 
     function bit contends(int ac);
@@ -1645,6 +1652,8 @@
       int link;
       cae_link_model owner;
       link = int'(word[123:122]);
+      if (word[127:124] == DESC_USER && word[75] && link < LINKS)
+        last_user_shown(links[link], now);
       if (word[127:124] != DESC_TRIGGER || link >= LINKS)
         return;
       if (first)
@@ -1678,6 +1687,19 @@
       end
     endfunction
 
+    // The load of a set's last user clears the builder's list.
+    function void last_user_shown(cae_link_model owner, real now);
+      if (stream_set == null || stream_link != owner.link || stream_set.last_shown)
+        return;
+      owner.deliver(now);
+      stream_set.last_shown = 1;
+      stream_set.last_shown_time = now;
+      if (owner.set == stream_set) begin
+        owner.buffer = null;
+        owner.buffer_exact = 1;
+      end
+    endfunction
+
     // DESCRIPTOR ACCEPTED
     function void accept(bit [127:0] word, real now);
       int kind;
@@ -1717,7 +1739,9 @@
     function void accept_trigger(cae_link_model owner, bit [127:0] word, real now);
       cae_set expected;
       bit [127:0] reference;
+      bit closed;
       expected = owner.set;
+      closed = expected != null && expected.orphan;
       if (owner.edca_exact && !owner.ledger_open) begin
         if (expected != null && expected.presented && expected.orphan)
           owner.note(now, "trigger shown before its ledger closed is taken after the close");
@@ -1754,7 +1778,8 @@
       expected.number = owner.sets_sent % 256;
       owner.arm_set = expected;
       owner.sets_sent++;
-      owner.ledger_charged += int'(word[110:95]);
+      if (!closed)
+        owner.ledger_charged += int'(word[110:95]);
       stream_link = owner.link;
       stream_left = int'(word[119:115]);
       stream_set = expected;
@@ -1838,11 +1863,13 @@
       if (status_exact[station] && !status_seen(station, word[109:96], expected.arm_time, now))
         owner.fail(now, $sformatf("user station %0d status fields queue %0d ac %0d match no status word since the arm (now queue %0d ac %0d)",
                                   station, word[109:98], word[97:96], status[station][11:0], status[station][13:12]));
+      // A descriptor accepted after its TXOP closed is charged to no TXOP, even in the cycle in which
+      // the link arms again.
       if (expected.orphan) begin
         owner.orphan_descriptors++;
         owner.note(now, $sformatf("user descriptor accepted after its ledger closed: %s", describe(word)));
-      end
-      owner.ledger_charged += int'(word[95:80]);
+      end else
+        owner.ledger_charged += int'(word[95:80]);
       if (station == trace_station)
         $display("TRACE cycle %0d link %0d user accepted, set started %0d cancelled %0d", longint'(now), owner.link,
                  expected.started, expected.cancelled);
@@ -1898,8 +1925,10 @@
       sets_checked++;
       if (owner.set == stream_set) begin
         owner.set = null;
-        owner.buffer = null;
-        owner.buffer_exact = 1;
+        if (!stream_set.last_shown) begin
+          owner.buffer = null;
+          owner.buffer_exact = 1;
+        end
       end
       stream_set = null;
       stream_link = -1;
