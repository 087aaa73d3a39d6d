--- a/tb/rems_model.sv
+++ b/tb/rems_model.sv
@@ -44,6 +44,7 @@
   localparam int WORD_PAT_HI = 33;
   localparam int WORD_MASK = 34;
   localparam int WORD_TRIG_CTRL = 35;
+  localparam int WORD_HOLDOFF = 36;
 
   // release window of rst_n in which an access may end either way
   localparam realtime RELEASE_WINDOW_NS = 40.0;
@@ -61,6 +62,7 @@
     logic [63:0]          pattern;
     logic [31:0]          mask;
     logic                 armed;
+    logic [15:0]          holdoff;
   } config_t;
 
   config_t     regs;
@@ -74,6 +76,12 @@
   logic [11:0] strobe_addr;
   logic [31:0] strobe_data;
 
+  // trigger holdoff: counter L and the edges at which a commit acted
+  logic [15:0] holdoff_left;
+  bit          commit_at  [DEPTH];
+  longint      holdoff_write_edge;
+  bit          holdoff_changed;
+
   // delay lines, indexed by edge
   config_t     config_at  [DEPTH];
   int          sample_at  [DEPTH][POSITIONS];
@@ -132,6 +140,11 @@
   int unsigned acc_low;
   int unsigned slicer_equal;
   int unsigned free_writes;
+  int unsigned held_matches;
+  int unsigned commit_ends;
+  int unsigned commit_strobes;
+  int unsigned holdoff_new_first;
+  int unsigned holdoff_old_last;
 
   function automatic int idx(longint edge_number);
     return int'(edge_number & (DEPTH - 1));
@@ -259,17 +272,14 @@
     corr_at[idx(slot)] = corr;
   endfunction
 
-  // pattern compare at 24 alignments
-  function automatic void compare_slot(longint slot, config_t committed);
+  // lowest matching alignment of a slot, or -1 when none matches or the compare is disarmed
+  function automatic int match_of(longint slot, config_t committed);
     bit          span_valid;
     bit          match;
     int          position;
     logic [1:0]  symbol;
-    trig_strobe = 1'b0;
-    trig_offset = '0;
-    trig_count = '0;
     if (!committed.armed)
-      return;
+      return -1;
     for (int a = 0; a < POSITIONS; a++) begin
       span_valid = decided_at[idx(slot)] && decided_at[idx(slot - 1)] && (a >= 7 || decided_at[idx(slot - 2)]);
       if (!span_valid)
@@ -286,13 +296,45 @@
         if (committed.mask[i] && symbol != committed.pattern[2*i +: 2])
           match = 1'b0;
       end
-      if (match) begin
-        trig_strobe = 1'b1;
-        trig_offset = 5'(a);
-        trig_count = count_at[idx(slot)];
-        triggers++;
-        return;
-      end
+      if (match)
+        return a;
+    end
+    return -1;
+  endfunction
+
+  // trigger decision of a slot at its strobe edge n+11, with the holdoff
+  // HOLDOFF and L are taken as they stand after n+10, which is regs and holdoff_left before this edge's update.
+  function automatic void trigger_slot(longint slot, config_t committed);
+    int alignment;
+    bit fresh;
+    bit held;
+    alignment = match_of(slot, committed);
+    fresh = commit_at[idx(slot + 9)];
+    held = holdoff_left != 0 && !fresh;
+    trig_strobe = 1'b0;
+    trig_offset = '0;
+    trig_count = '0;
+    if (fresh && holdoff_left != 0)
+      commit_ends++;
+    if (alignment >= 0 && held)
+      held_matches++;
+
+    if (alignment >= 0 && !held) begin
+      trig_strobe = 1'b1;
+      trig_offset = 5'(alignment);
+      trig_count = count_at[idx(slot)];
+      triggers++;
+      if (commit_at[idx(slot + 11)])
+        commit_strobes++;
+      if (holdoff_changed && holdoff_write_edge == slot + 10)
+        holdoff_new_first++;
+      if (holdoff_changed && holdoff_write_edge == slot + 11)
+        holdoff_old_last++;
+      holdoff_left = regs.holdoff;
+    end else if (fresh) begin
+      holdoff_left = '0;
+    end else if (decided_at[idx(slot)] && holdoff_left != 0) begin
+      holdoff_left = holdoff_left - 16'd1;
     end
   endfunction
 
@@ -302,9 +344,9 @@
     word = int'(address[11:2]);
     listed = 1'b1;
     case (word)
-      WORD_ID:        return 32'h5254_0001 | (32'(N) << 8);
+      WORD_ID:        return 32'h5254_0002 | (32'(N) << 8);
       WORD_CTRL:      return {25'b0, regs.step, 2'b0, regs.cursor, regs.adapt_en};
-      WORD_STATUS:    return {31'b0, regs.armed};
+      WORD_STATUS:    return {30'b0, holdoff_left != 0, regs.armed};
       WORD_CTLE:      return regs.ctle;
       WORD_THRESH_A:  return {4'b0, regs.thresh[1], 4'b0, regs.thresh[0]};
       WORD_THRESH_B:  return {20'b0, regs.thresh[2]};
@@ -314,6 +356,7 @@
       WORD_PAT_HI:    return hold_hi;
       WORD_MASK:      return hold_mask;
       WORD_TRIG_CTRL: return {31'b0, regs.armed};
+      WORD_HOLDOFF:   return {16'b0, regs.holdoff};
       default: begin
         if (word >= WORD_TAP && word < WORD_TAP + N)
           return {16'b0, regs.acc[word - WORD_TAP]};
@@ -350,6 +393,11 @@
       WORD_PAT_LO: hold_lo = data;
       WORD_PAT_HI: hold_hi = data;
       WORD_MASK: hold_mask = data;
+      WORD_HOLDOFF: begin
+        holdoff_changed = data[15:0] != next.holdoff;
+        holdoff_write_edge = edge_count;
+        next.holdoff = data[15:0];
+      end
       default: begin
         if (word == WORD_TRIG_CTRL || (word >= WORD_TAP && word < WORD_TAP + N)) begin
           strobe_pending = 1'b1;
@@ -370,6 +418,7 @@
         next.pattern = {hold_hi, hold_lo};
         next.mask = hold_mask;
         next.armed = 1'b1;
+        commit_at[idx(edge_count)] = 1'b1;
       end else if (strobe_data[1]) begin
         next.armed = 1'b0;
       end
@@ -398,7 +447,7 @@
   // compare the slot eleven edges back and output the slot nine edges back
   function automatic void drive_outputs();
     longint slot;
-    compare_slot(edge_count - 11, config_at[idx(edge_count - 2)]);
+    trigger_slot(edge_count - 11, config_at[idx(edge_count - 2)]);
     slot = edge_count - 9;
     sym_valid = decided_at[idx(slot)];
     sym_data = sym_valid ? symbols_at[idx(slot)] : '0;
@@ -420,6 +469,7 @@
     next = regs;
     updated_tap = -1;
     update_delta = 0;
+    commit_at[idx(edge_count)] = 1'b0;
 
     // update the tap of the slot eleven edges back, with CTRL as the LMS copied it at the edge before
     slot = edge_count - 11;
@@ -456,6 +506,7 @@
   // The LMS and the trigger take the reset one edge later, and the decoded symbols follow the cleared slot valid
   // bit, so the outputs of the first edge are still driven. LMS and trigger state of that edge is never seen.
   function automatic void reset_edge(bit outputs_in_reset);
+    commit_at[idx(edge_count)] = 1'b0;
     if (outputs_in_reset) begin
       sym_valid = 1'b0;
       sym_data = '0;
@@ -471,6 +522,7 @@
     hold_mask = '0;
     window_count = '0;
     strobe_pending = 1'b0;
+    holdoff_left = '0;
     for (int i = 0; i < DEPTH; i++) begin
       valid_at[i] = 1'b0;
       decided_at[i] = 1'b0;
@@ -481,6 +533,31 @@
       core_known = 1'b1;
   endfunction
 
+  // event counts start again for each test of a run
+  function automatic void clear_events();
+    for (int k = 0; k < N; k++)
+      updates_of[k] = 0;
+    write_wins = 0;
+    triggers = 0;
+    valid_slots = 0;
+    ctle_high = 0;
+    ctle_low = 0;
+    ctle_tie_up = 0;
+    ctle_tie_down = 0;
+    ffe_high = 0;
+    ffe_low = 0;
+    ffe_tie_up = 0;
+    ffe_tie_down = 0;
+    acc_high = 0;
+    acc_low = 0;
+    slicer_equal = 0;
+    held_matches = 0;
+    commit_ends = 0;
+    commit_strobes = 0;
+    holdoff_new_first = 0;
+    holdoff_old_last = 0;
+  endfunction
+
   // start state
   initial begin
     regs = reset_config();
@@ -491,7 +568,11 @@
     strobe_pending = 1'b0;
     strobe_addr = '0;
     strobe_data = '0;
+    holdoff_left = '0;
+    holdoff_write_edge = -1;
+    holdoff_changed = 1'b0;
     for (int i = 0; i < DEPTH; i++) begin
+      commit_at[i] = 1'b0;
       config_at[i] = regs;
       valid_at[i] = 1'b0;
       decided_at[i] = 1'b0;
@@ -503,8 +584,6 @@
         z_at[i][p] = 0;
       end
     end
-    for (int k = 0; k < N; k++)
-      updates_of[k] = 0;
     // start the synchronizers out of reset, so that outputs count as known only after a reset edge that the design sees too
     edge_count = 0;
     rst_meta = 1'b1;
@@ -541,21 +620,8 @@
     access_edge = 0;
     release_time = 0.0;
     released_once = 1'b0;
-    write_wins = 0;
-    triggers = 0;
-    valid_slots = 0;
-    ctle_high = 0;
-    ctle_low = 0;
-    ctle_tie_up = 0;
-    ctle_tie_down = 0;
-    ffe_high = 0;
-    ffe_low = 0;
-    ffe_tie_up = 0;
-    ffe_tie_down = 0;
-    acc_high = 0;
-    acc_low = 0;
-    slicer_equal = 0;
     free_writes = 0;
+    clear_events();
   end
 
   // core clock edge
--- a/tb/rems_tb.sv
+++ b/tb/rems_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [11:0] ADDR_PAT_HI = 12'h084;
   localparam logic [11:0] ADDR_MASK = 12'h088;
   localparam logic [11:0] ADDR_TRIG_CTRL = 12'h08C;
+  localparam logic [11:0] ADDR_HOLDOFF = 12'h090;
 
   localparam int APB_TIMEOUT = 64;
   localparam int MAX_REPORTS = 30;
@@ -462,6 +463,25 @@
       fired_at[model.edge_count - 11] = expect_trig_offset;
   end
 
+  // strobes seen at the ports, so that the holdoff checks do not rest on the model alone
+  longint      seen_edge [$];
+  logic [47:0] seen_count [$];
+  logic [4:0]  seen_offset [$];
+
+  always @(negedge clk) begin
+    if (core_known && trig_strobe === 1'b1) begin
+      seen_edge.push_back(model.edge_count);
+      seen_count.push_back(trig_count);
+      seen_offset.push_back(trig_offset);
+    end
+  end
+
+  // edge count when rst_n last fell
+  longint      reset_fall_edge = 0;
+
+  always @(negedge rst_n)
+    reset_fall_edge = model.edge_count;
+
   // decoded-symbol rate of the workload
   bit          measuring = 1'b0;
   int unsigned measured_cycles = 0;
@@ -1249,7 +1269,7 @@
   // reset values, unlisted addresses, fields and a core reset in traffic
   function automatic logic [31:0] reset_value(logic [11:0] address);
     case (address)
-      ADDR_ID:       return 32'h5254_0001 | (32'(N) << 8);
+      ADDR_ID:       return 32'h5254_0002 | (32'(N) << 8);
       ADDR_CTRL:     return 32'h0000_0040;
       ADDR_CTLE:     return 32'h0000_0040;
       ADDR_THRESH_A: return 32'h0000_0F00;
@@ -1265,7 +1285,7 @@
     logic [11:0] listed [$];
     logic [31:0] data;
     listed = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CTLE, ADDR_THRESH_A, ADDR_THRESH_B, ADDR_LEVEL_A, ADDR_LEVEL_B,
-               ADDR_PAT_LO, ADDR_PAT_HI, ADDR_MASK, ADDR_TRIG_CTRL};
+               ADDR_PAT_LO, ADDR_PAT_HI, ADDR_MASK, ADDR_TRIG_CTRL, ADDR_HOLDOFF};
     for (int k = 0; k < N; k++)
       listed.push_back(ADDR_TAP + 12'(4 * k));
     foreach (listed[i]) begin
@@ -1285,7 +1305,7 @@
     check_reset_values("after reset");
 
     progress("registers: unlisted addresses");
-    unlisted = '{12'h00C, 12'h024, 12'h028, 12'h03C, 12'h090, 12'h0FC, 12'h100, 12'h7F0, 12'hFFC};
+    unlisted = '{12'h00C, 12'h024, 12'h028, 12'h03C, 12'h094, 12'h0FC, 12'h100, 12'h7F0, 12'hFFC};
     for (int k = N; k < 16; k++)
       unlisted.push_back(ADDR_TAP + 12'(4 * k));
     for (int i = 0; i < 6; i++)
@@ -1311,6 +1331,7 @@
       write_reg(ADDR_PAT_LO, $urandom);
       write_reg(ADDR_PAT_HI | 12'h1, $urandom);
       write_reg(ADDR_MASK, $urandom);
+      write_reg(ADDR_HOLDOFF | 12'(round), $urandom);
       write_reg(ADDR_ID, $urandom);
       write_reg(ADDR_STATUS, $urandom);
       for (int a = 0; a < 9; a++)
@@ -1320,7 +1341,9 @@
       read_reg(ADDR_PAT_HI, data);
       read_reg(ADDR_MASK, data);
       read_reg(ADDR_TRIG_CTRL, data);
+      read_reg(ADDR_HOLDOFF, data);
     end
+    write_reg(ADDR_HOLDOFF, 32'h0);
 
     progress("registers: commit and disarm");
     write_reg(ADDR_TRIG_CTRL, 32'h0);
@@ -1453,17 +1476,581 @@
     read_taps();
   endtask
 
+  // holdoff helpers
+
+  function automatic void forget_strobes();
+    seen_edge.delete();
+    seen_count.delete();
+    seen_offset.delete();
+  endfunction
+
+  // index of the first strobe seen at or after an edge
+  function automatic int strobe_from(longint from_edge);
+    for (int i = 0; i < seen_edge.size(); i++)
+      if (seen_edge[i] >= from_edge)
+        return i;
+    return seen_edge.size();
+  endfunction
+
+  function automatic bit strobe_at(longint at_edge);
+    int i;
+    i = strobe_from(at_edge);
+    return i < seen_edge.size() && seen_edge[i] == at_edge;
+  endfunction
+
+  // wait for the next strobe at the ports, for at most limit cycles
+  task automatic wait_strobe(int limit, output bit seen);
+    int known;
+    known = seen_edge.size();
+    seen = 1'b0;
+    repeat (limit) begin
+      @(posedge clk);
+      if (seen_edge.size() > known) begin
+        seen = 1'b1;
+        break;
+      end
+    end
+  endtask
+
+  // valid slots between two strobes, from the window counts that they carry
+  function automatic longint strobe_gap(int first);
+    if (first + 1 >= seen_count.size())
+      return -1;
+    return longint'(seen_count[first + 1] - seen_count[first]);
+  endfunction
+
+  // every pair of strobes from index first on lies spacing valid slots apart, or at least that far
+  function automatic void check_spacing(string what, int first, longint spacing, bit exact);
+    longint gap;
+    int     pairs;
+    string  relation;
+    relation = "at least";
+    if (exact)
+      relation = "exactly";
+    pairs = 0;
+    for (int i = first; i + 1 < seen_count.size(); i++) begin
+      gap = strobe_gap(i);
+      pairs++;
+      if (exact ? gap != spacing : gap < spacing)
+        check(1'b0, $sformatf("%s: strobes at edges %0d and %0d are %0d valid slots apart, %s %0d expected",
+                              what, seen_edge[i], seen_edge[i + 1], gap, relation, spacing));
+    end
+    check(pairs > 0, $sformatf("%s: fewer than two strobes", what));
+    progress($sformatf("%s: %0d strobe pairs checked, %s %0d valid slots apart", what, pairs, relation, spacing));
+  endfunction
+
+  task automatic write_holdoff(int unsigned holdoff);
+    write_reg(ADDR_HOLDOFF, 32'(holdoff));
+  endtask
+
+  task automatic commit();
+    write_reg(ADDR_TRIG_CTRL, 32'h1);
+  endtask
+
+  task automatic disarm();
+    write_reg(ADDR_TRIG_CTRL, 32'h2);
+  endtask
+
+  task automatic expect_status(bit holdoff, bit armed, string what);
+    logic [31:0] data;
+    read_reg(ADDR_STATUS, data);
+    check(data == {30'b0, holdoff, armed}, $sformatf("%s: STATUS reads %h, %h expected", what, data, {30'b0, holdoff, armed}));
+  endtask
+
+  task automatic expect_holdoff(int unsigned holdoff, string what);
+    logic [31:0] data;
+    read_reg(ADDR_HOLDOFF, data);
+    check(data == holdoff, $sformatf("%s: HOLDOFF reads %h, %h expected", what, data, holdoff));
+  endtask
+
+  // commit with MASK = 0, so that every slot whose span is valid matches; the fresh slot strobes at X+3
+  task automatic commit_every_slot(string what, output longint fresh_edge);
+    write_reg(ADDR_MASK, 32'h0);
+    commit();
+    fresh_edge = model.access_edge + 3;
+    wait_cycles(4);
+    check(strobe_at(fresh_edge), $sformatf("%s: no strobe of the first slot after the commit at edge %0d", what, fresh_edge));
+  endtask
+
+  // commit a full-mask pattern that the traffic never carries
+  task automatic commit_no_match(logic [63:0] pattern);
+    write_reg(ADDR_PAT_LO, pattern[31:0]);
+    write_reg(ADDR_PAT_HI, pattern[63:32]);
+    write_reg(ADDR_MASK, 32'hFFFF_FFFF);
+    commit();
+  endtask
+
+  // one holdoff length with every slot matching, from the first strobe that takes the new length
+  task automatic holdoff_segment(string what, int unsigned holdoff, int cycles, bit exact);
+    int first;
+    write_holdoff(holdoff);
+    first = strobe_from(model.access_edge + 1);
+    wait_cycles(cycles);
+    check_spacing(what, first, holdoff + 1, exact);
+  endtask
+
+  // H = 1, a middle value, back-to-back matches and HOLDOFF writes against a running holdoff
+  task automatic test_holdoff_timing();
+    int unsigned middle;
+    logic [63:0] pattern;
+    longint      fresh_edge;
+    longint      base;
+    int          first;
+    int          alignment [5];
+    int          offset [5];
+    int          held_before;
+    bit          seen;
+
+    progress("holdoff timing: clean channel, MASK = 0, back-to-back matches at H = 0");
+    use_channel(64, 0, 0, 0, 0);
+    valid_percent = 100;
+    standard_setup(1'b0, 4);
+    forget_strobes();
+    commit_every_slot("holdoff timing", fresh_edge);
+    wait_cycles(100);
+    check_spacing("holdoff timing: H = 0", strobe_from(fresh_edge), 1, 1'b1);
+
+    holdoff_segment("holdoff timing: H = 1", 1, 200, 1'b1);
+    valid_percent = 70;
+    holdoff_segment("holdoff timing: H = 1 with gaps", 1, 400, 1'b0);
+    valid_percent = 100;
+
+    // the invalid slot of a cursor change is not counted
+    middle = $urandom_range(200, 400);
+    progress($sformatf("holdoff timing: H = %0d with cursor changes inside the holdoffs", middle));
+    write_holdoff(middle);
+    first = strobe_from(model.access_edge + 1);
+    for (int change = 0; change < 2; change++) begin
+      wait_strobe(middle + 50, seen);
+      wait_cycles(20);
+      write_ctrl(1'b0, change == 0, 4);
+    end
+    wait_strobe(middle + 50, seen);
+    wait_strobe(middle + 50, seen);
+    check_spacing($sformatf("holdoff timing: H = %0d", middle), first, middle + 1, 1'b1);
+
+    valid_percent = 80;
+    first = seen_edge.size();
+    for (int round = 0; round < 3; round++)
+      wait_strobe(4 * middle, seen);
+    check_spacing($sformatf("holdoff timing: H = %0d with gaps", middle), first, middle + 1, 1'b0);
+    valid_percent = 100;
+
+    // matches placed at the edges of a short holdoff: the (H+1)-th valid slot strobes, the H-th and
+    // the slot right after a strobe do not
+    progress("holdoff timing: full-mask matches placed around a holdoff of 5");
+    write_holdoff(5);
+    pattern = random_pattern();
+    commit_no_match(pattern);
+    wait_cycles(10);
+    held_before = model.held_matches;
+    base = model.edge_count + 20;
+    offset = '{0, 2, 6, 7, 13};
+    // keep each placed pattern clear of the one before
+    alignment[0] = int'($urandom_range(0, 15));
+    alignment[1] = int'($urandom_range(0, 23));
+    alignment[2] = int'($urandom_range(0, 7));
+    alignment[3] = int'($urandom_range(16, 23));
+    alignment[4] = int'($urandom_range(0, 23));
+    for (int i = 0; i < 5; i++)
+      place_pattern(base + offset[i], alignment[i], pattern, 0, 0);
+    wait_cycles(int'(base + 13 + 11 - model.edge_count) + 5);
+    first = strobe_from(base + 11);
+    check(seen_edge.size() == first + 3, $sformatf("holdoff timing: %0d strobes of placed matches, 3 expected",
+                                                   seen_edge.size() - first));
+    for (int i = 0; i < 3 && first + i < seen_edge.size(); i++) begin
+      int k;
+      k = i == 0 ? 0 : i == 1 ? 2 : 4;
+      check(seen_edge[first + i] == base + offset[k] + 11 && seen_offset[first + i] == alignment[k],
+            $sformatf("holdoff timing: strobe at edge %0d offset %0d, expected edge %0d offset %0d",
+                      seen_edge[first + i], seen_offset[first + i], base + offset[k] + 11, alignment[k]));
+    end
+    check(model.held_matches - held_before == 2, "holdoff timing: the model did not hold two placed matches");
+
+    // a holdoff in progress keeps its length, and the new H starts with the next strobe
+    progress("holdoff timing: HOLDOFF written during a holdoff of 400");
+    write_holdoff(400);
+    commit_every_slot("holdoff timing", fresh_edge);
+    first = strobe_from(fresh_edge);
+    expect_status(1'b1, 1'b1, "holdoff timing: during a holdoff");
+    write_holdoff(3);
+    wait_strobe(500, seen);
+    wait_cycles(40);
+    check(strobe_gap(first) == 401, $sformatf("holdoff timing: holdoff of 400 after a write of 3 ended after %0d valid slots",
+                                              strobe_gap(first) - 1));
+    check_spacing("holdoff timing: H = 3 after the holdoff in progress", first + 1, 4, 1'b1);
+
+    progress("holdoff timing: HOLDOFF written to 0 during a holdoff of 400");
+    write_holdoff(400);
+    first = strobe_from(model.access_edge + 1);
+    write_holdoff(0);
+    expect_status(1'b1, 1'b1, "holdoff timing: after a write of 0 during a holdoff");
+    wait_strobe(500, seen);
+    wait_cycles(40);
+    check(strobe_gap(first) == 401, $sformatf("holdoff timing: holdoff of 400 after a write of 0 ended after %0d valid slots",
+                                              strobe_gap(first) - 1));
+    check_spacing("holdoff timing: H = 0 after the holdoff in progress", first + 1, 1, 1'b1);
+
+    // strobes at X use the old length and strobes from X+1 the new one
+    progress("holdoff timing: HOLDOFF written at and just before strobe edges");
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      if (attempt >= 8 && model.holdoff_new_first > 0 && model.holdoff_old_last > 0)
+        break;
+      write_holdoff(attempt % 2 == 0 ? 1 : 2);
+      wait_pclk(int'($urandom_range(0, 3)));
+    end
+    progress($sformatf("holdoff timing: %0d strobes at the write edge, %0d at the edge after",
+                       model.holdoff_old_last, model.holdoff_new_first));
+    check(model.holdoff_new_first > 0 && model.holdoff_old_last > 0,
+          "holdoff timing: no strobe met the edge of a HOLDOFF write");
+    write_holdoff(0);
+  endtask
+
+  // commit and disarm against a running holdoff
+  task automatic test_holdoff_control();
+    logic [63:0] pattern;
+    logic [31:0] data;
+    longint      fresh_edge;
+    longint      commit_edge;
+    longint      slot;
+    int          alignment;
+    int          first;
+    bit          seen;
+
+    progress("holdoff control: commit during a holdoff of 500, new pattern matching");
+    use_channel(64, 0, 0, 0, 0);
+    valid_percent = 100;
+    standard_setup(1'b0, 4);
+    forget_strobes();
+    write_holdoff(500);
+    commit_every_slot("holdoff control", fresh_edge);
+    wait_cycles(50);
+    commit_every_slot("holdoff control: commit during a holdoff", fresh_edge);
+    check(!strobe_at(fresh_edge - 1) && !strobe_at(fresh_edge - 2), "holdoff control: a held slot strobed before the commit's slot");
+    first = strobe_from(fresh_edge);
+    wait_strobe(600, seen);
+    wait_cycles(5);
+    check(strobe_gap(first) == 501, $sformatf("holdoff control: holdoff restarted by the commit lasted %0d valid slots",
+                                              strobe_gap(first) - 1));
+
+    progress("holdoff control: commit during a holdoff, new pattern not matching");
+    pattern = random_pattern();
+    write_reg(ADDR_PAT_LO, pattern[31:0]);
+    write_reg(ADDR_PAT_HI, pattern[63:32]);
+    write_reg(ADDR_MASK, 32'hFFFF_FFFF);
+    wait_strobe(600, seen);
+    commit();
+    commit_edge = model.access_edge;
+    wait_cycles(4);
+    check(strobe_from(commit_edge + 1) == seen_edge.size(), "holdoff control: a strobe after a commit that matches nothing");
+    expect_status(1'b0, 1'b1, "holdoff control: after the commit");
+    slot = model.edge_count + 20;
+    alignment = int'($urandom_range(0, 23));
+    place_pattern(slot, alignment, pattern, 0, 0);
+    wait_cycles(int'(slot + 11 - model.edge_count) + 3);
+    check(strobe_at(slot + 11) && seen_offset[strobe_from(slot + 11)] == alignment,
+          $sformatf("holdoff control: match at slot %0d alignment %0d after the holdoff ended did not strobe", slot, alignment));
+
+    // commits next to strobes every third slot, matching and not matching
+    progress("holdoff control: commits next to strobes at H = 2");
+    write_holdoff(2);
+    commit_every_slot("holdoff control", fresh_edge);
+    for (int attempt = 0; attempt < 24; attempt++) begin
+      if (attempt >= 4 && model.commit_strobes > 0 && model.commit_ends > 0)
+        break;
+      // commit and disarm in one write is a commit
+      wait_pclk(int'($urandom_range(0, 3)));
+      write_reg(ADDR_TRIG_CTRL, attempt % 2 == 0 ? 32'h1 : 32'h3);
+      fresh_edge = model.access_edge + 3;
+      wait_cycles(4);
+      check(strobe_at(fresh_edge), $sformatf("holdoff control: the first slot after a commit at H = 2 did not strobe at edge %0d",
+                                             fresh_edge));
+      write_reg(ADDR_MASK, 32'hFFFF_FFFF);
+      commit();
+      commit_edge = model.access_edge;
+      wait_cycles(4);
+      check(strobe_from(commit_edge + 3) == seen_edge.size(), "holdoff control: a strobe after a commit that matches nothing");
+      expect_status(1'b0, 1'b1, "holdoff control: after a commit next to a strobe");
+      commit_every_slot("holdoff control", fresh_edge);
+      wait_cycles(int'($urandom_range(5, 20)));
+    end
+    progress($sformatf("holdoff control: %0d strobes at a commit's edge, %0d holdoffs ended by a commit",
+                       model.commit_strobes, model.commit_ends));
+    check(model.commit_strobes > 0 && model.commit_ends > 0, "holdoff control: no commit met a strobe");
+
+    // a disarm leaves the holdoff running over the valid slots that follow
+    progress("holdoff control: disarm during a holdoff of 400");
+    write_holdoff(400);
+    commit_every_slot("holdoff control", fresh_edge);
+    disarm();
+    commit_edge = model.access_edge;
+    expect_status(1'b1, 1'b0, "holdoff control: after the disarm");
+    read_reg(ADDR_TRIG_CTRL, data);
+    check(data == 32'h0, $sformatf("holdoff control: TRIG_CTRL reads %h during a holdoff, disarmed", data));
+    wait_cycles(int'(fresh_edge + 401 - model.edge_count) + 10);
+    check(strobe_from(commit_edge + 3) == seen_edge.size(), "holdoff control: a strobe after the disarm");
+    expect_status(1'b0, 1'b0, "holdoff control: after the holdoff ran out, disarmed");
+
+    progress("holdoff control: disarm during a holdoff with gaps, then a commit");
+    commit_every_slot("holdoff control", fresh_edge);
+    valid_percent = 50;
+    disarm();
+    wait_cycles(400);
+    expect_status(1'b1, 1'b0, "holdoff control: disarmed, fewer than 400 valid slots since the strobe");
+    write_reg(ADDR_MASK, 32'h0);
+    commit();
+    commit_edge = model.access_edge;
+    read_reg(ADDR_STATUS, data);
+    check(data == {30'b0, strobe_from(commit_edge + 3) < strobe_from(model.access_edge), 1'b1},
+          $sformatf("holdoff control: STATUS reads %h after a commit ended a disarmed holdoff", data));
+    valid_percent = 100;
+    disarm();
+    write_holdoff(0);
+  endtask
+
+  // ID of release 1.5, HOLDOFF and STATUS
+  task automatic test_holdoff_registers();
+    logic [31:0] data;
+    logic [31:0] values [$];
+    longint      fresh_edge;
+
+    progress("holdoff registers: ID, HOLDOFF read-back and STATUS in each state");
+    read_reg(ADDR_ID, data);
+    check(data == (32'h5254_0002 | (32'(N) << 8)), $sformatf("holdoff registers: ID reads %h", data));
+    write_reg(ADDR_ID, $urandom);
+    read_reg(ADDR_ID, data);
+    check(data == (32'h5254_0002 | (32'(N) << 8)), $sformatf("holdoff registers: ID reads %h after a write", data));
+    expect_holdoff(0, "holdoff registers: reset value");
+
+    values = '{32'hFFFF_FFFF, 32'h0000_8000, 32'hA5A5_5A5A, 32'h0001_0000, 32'h0000_0001, $urandom, $urandom};
+    foreach (values[i]) begin
+      write_reg(ADDR_HOLDOFF | 12'(i % 4), values[i]);
+      read_reg(ADDR_HOLDOFF | 12'($urandom_range(0, 3)), data);
+      check(data == {16'b0, values[i][15:0]}, $sformatf("holdoff registers: HOLDOFF written %h reads %h", values[i], data));
+    end
+
+    expect_status(1'b0, 1'b0, "holdoff registers: after reset");
+    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_status(1'b0, 1'b0, "holdoff registers: after a write to STATUS");
+
+    use_channel(64, 0, 0, 0, 0);
+    valid_percent = 100;
+    write_holdoff(3000);
+    commit_no_match(random_pattern());
+    expect_status(1'b0, 1'b1, "holdoff registers: armed, no match");
+    commit_every_slot("holdoff registers", fresh_edge);
+    expect_status(1'b1, 1'b1, "holdoff registers: armed, in a holdoff");
+    write_reg(ADDR_STATUS, 32'h0);
+    expect_status(1'b1, 1'b1, "holdoff registers: after a write of 0 to STATUS");
+    read_reg(ADDR_TRIG_CTRL, data);
+    check(data == 32'h1, $sformatf("holdoff registers: TRIG_CTRL reads %h armed, in a holdoff", data));
+    disarm();
+    expect_status(1'b1, 1'b0, "holdoff registers: disarmed, in a holdoff");
+    read_reg(ADDR_TRIG_CTRL, data);
+    check(data == 32'h0, $sformatf("holdoff registers: TRIG_CTRL reads %h disarmed, in a holdoff", data));
+    commit_no_match(random_pattern());
+    expect_status(1'b0, 1'b1, "holdoff registers: after a commit that ended the holdoff");
+    disarm();
+    expect_status(1'b0, 1'b0, "holdoff registers: disarmed");
+    expect_holdoff(3000, "holdoff registers: after the holdoff");
+    write_holdoff(0);
+  endtask
+
+  // an access to the holdoff's registers, as software would make in traffic; a commit or disarm only if allowed
+  task automatic holdoff_access(bit may_end, output int unsigned written);
+    logic [31:0] data;
+    written = 0;
+    case ($urandom_range(0, may_end ? 4 : 2))
+      0: read_reg(ADDR_STATUS, data);
+      1: read_reg(ADDR_HOLDOFF, data);
+      2: begin
+        written = $urandom_range(1, 65535);
+        write_holdoff(written);
+      end
+      3: commit();
+      default: disarm();
+    endcase
+  endtask
+
+  // each reset alone during a holdoff, in each cycle of a transfer, with an access right after it
+  task automatic test_holdoff_resets();
+    logic [31:0] data;
+    longint      fresh_edge;
+    int          first;
+    int unsigned written;
+    bit          seen;
+
+    progress("holdoff resets: STATUS and HOLDOFF after the start reset");
+    forget_strobes();
+    expect_status(1'b0, 1'b0, "holdoff resets: after the start reset");
+    expect_holdoff(0, "holdoff resets: after the start reset");
+
+    use_channel(64, 0, 0, 0, 0);
+    for (int cycle = 0; cycle < 10; cycle++) begin
+      progress($sformatf("holdoff resets: rst_n alone during a holdoff of 3000, cycle %0d", cycle));
+      valid_percent = 100;
+      write_holdoff(3000);
+      commit_every_slot("holdoff resets", fresh_edge);
+      valid_percent = 95;
+      fork
+        holdoff_access(1'b1, written);
+        begin
+          @(negedge pclk);
+          core_reset_pulse(cycle);
+          read_reg(ADDR_STATUS, data);
+        end
+      join
+      wait_pclk(6);
+      check(strobe_from(reset_fall_edge + 4) == seen_edge.size(), "holdoff resets: a strobe after the first core-reset edge");
+      expect_status(1'b0, 1'b0, "holdoff resets: after rst_n");
+      expect_holdoff(0, "holdoff resets: after rst_n");
+    end
+
+    for (int cycle = 0; cycle < 8; cycle++) begin
+      progress($sformatf("holdoff resets: presetn alone during a holdoff of 600, cycle %0d", cycle));
+      valid_percent = 100;
+      write_holdoff(600);
+      commit_every_slot("holdoff resets", fresh_edge);
+      first = strobe_from(fresh_edge);
+      valid_percent = 95;
+      fork
+        holdoff_access(1'b0, written);
+        begin
+          @(negedge pclk);
+          apb_reset_pulse(cycle);
+          read_reg(ADDR_STATUS, data);
+          check(data == 32'h3, $sformatf("holdoff resets: STATUS reads %h in the first access after presetn", data));
+        end
+      join
+      read_reg(ADDR_HOLDOFF, data);
+      check(data == 600 || (written != 0 && data == written), $sformatf("holdoff resets: HOLDOFF reads %h after presetn", data));
+      valid_percent = 100;
+      wait_strobe(1500, seen);
+      wait_cycles(3);
+      check(strobe_gap(first) == 601, $sformatf("holdoff resets: the holdoff across presetn lasted %0d valid slots",
+                                                strobe_gap(first) - 1));
+      disarm();
+    end
+    valid_percent = 100;
+    wait_cycles(100);
+  endtask
+
+  // the longest holdoff counts 65535 valid slots down and does not wrap
+  task automatic test_holdoff_max();
+    longint      fresh_edge;
+    int          first;
+    bit          seen;
+
+    progress("holdoff max: H = 65535, every slot matching");
+    use_channel(64, 0, 0, 0, 0);
+    valid_percent = 100;
+    forget_strobes();
+    write_holdoff(65535);
+    expect_holdoff(65535, "holdoff max");
+    commit_every_slot("holdoff max", fresh_edge);
+    first = strobe_from(fresh_edge);
+    expect_status(1'b1, 1'b1, "holdoff max: in the holdoff");
+    wait_strobe(65536 + 100, seen);
+    wait_cycles(3);
+    check(seen && strobe_gap(first) == 65536, $sformatf("holdoff max: the next strobe came %0d valid slots after the first",
+                                                        strobe_gap(first)));
+    if (seen) begin
+      check(seen_edge[first + 1] - seen_edge[first] == 65536, "holdoff max: an invalid slot inside the holdoff");
+      progress($sformatf("holdoff max: strobes at edges %0d and %0d, %0d valid slots apart",
+                         seen_edge[first], seen_edge[first + 1], strobe_gap(first)));
+    end
+    expect_status(1'b1, 1'b1, "holdoff max: in the next holdoff");
+    commit_no_match(random_pattern());
+    expect_status(1'b0, 1'b1, "holdoff max: after a commit ended the holdoff");
+  endtask
+
   // run
 
+  // traffic settings as a run starts them
+  task automatic restore_traffic();
+    sample_mode = SAMPLES_CHANNEL;
+    channel = '{64, 0, 0, 0};
+    amplitude = 24;
+    noise = 0;
+    constant_sample = 0;
+    valid_percent = 100;
+    periodic_gap = 0;
+    count_errors = 1'b0;
+    error_lag = 0;
+    measuring = 1'b0;
+    steer_targets.delete();
+    forced_level.delete();
+    forced_invalid.delete();
+    forget_strobes();
+  endtask
+
+  // both resets, released off every clock edge
+  task automatic start_resets();
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    #(47.4);
+    presetn = 1'b1;
+    #(54.234);
+    rst_n = 1'b1;
+    wait_pclk(6);
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":    test_workload();
+      "lms": begin
+        // both cursor offsets in one run unless +cursor names one
+        if (cursor_arg != 1)
+          test_lms(0);
+        if (cursor_arg != 0)
+          test_lms(1);
+      end
+      "cursor":           test_cursor();
+      "gaps":             test_gaps();
+      "taps":             test_taps();
+      "extremes":         test_extremes();
+      "carries":          test_carries();
+      "review":           test_review();
+      "registers":        test_registers();
+      "resets_core":      test_resets(1'b1, 1'b0);
+      "resets_apb":       test_resets(1'b0, 1'b1);
+      "resets_both":      test_resets(1'b1, 1'b1);
+      "holdoff_timing":   test_holdoff_timing();
+      "holdoff_control":  test_holdoff_control();
+      "holdoff_registers": test_holdoff_registers();
+      "holdoff_resets":   test_holdoff_resets();
+      "holdoff_max":      test_holdoff_max();
+      default: check(1'b0, $sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // simulated time that a test may take before the watchdog fires
+  function automatic realtime test_budget_ns(string name);
+    return name == "holdoff_max" ? 90000.0 : 60000.0;
+  endfunction
+
   initial begin
     realtime watchdog_ns;
-    watchdog_ns = 60000.0;
+    string   tests [$];
+    int      start;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cursor=%d", cursor_arg));
     void'($value$plusargs("max_mismatches=%d", max_mismatches));
     trace = $test$plusargs("trace");
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
+
+    // split +test= at its commas, and give the watchdog the sum of the tests' budgets
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    watchdog_ns = 0.0;
+    foreach (tests[i])
+      watchdog_ns += test_budget_ns(tests[i]);
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     fork
       begin
@@ -1474,37 +2061,18 @@
       end
     join_none
 
-    // both resets from time 0, released off every clock edge
-    rst_n = 1'b0;
-    presetn = 1'b0;
-    #(47.4);
-    presetn = 1'b1;
-    #(54.234);
-    rst_n = 1'b1;
-    wait_pclk(6);
-    progress($sformatf("start: test %s, %0d taps, clk period %0.3f ns", test_name, N, period_ns));
-
-    case (test_name)
-      "workload":    test_workload();
-      "lms": begin
-        // both cursor offsets in one run unless +cursor names one
-        if (cursor_arg != 1)
-          test_lms(0);
-        if (cursor_arg != 0)
-          test_lms(1);
+    // each test starts from both resets, with the traffic and the model's event counts of a new run
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        wait (!master_busy);
+        wait_pclk(1);
+        restore_traffic();
+        model.clear_events();
       end
-      "cursor":      test_cursor();
-      "gaps":        test_gaps();
-      "taps":        test_taps();
-      "extremes":    test_extremes();
-      "carries":     test_carries();
-      "review":      test_review();
-      "registers":   test_registers();
-      "resets_core": test_resets(1'b1, 1'b0);
-      "resets_apb":  test_resets(1'b0, 1'b1);
-      "resets_both": test_resets(1'b1, 1'b1);
-      default: check(1'b0, $sformatf("unknown test %s", test_name));
-    endcase
+      start_resets();
+      progress($sformatf("start: test %s, %0d taps, clk period %0.3f ns", tests[i], N, period_ns));
+      run_test(tests[i]);
+    end
 
     wait_cycles(30);
     finish_bench();
