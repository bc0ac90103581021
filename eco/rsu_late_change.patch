Late change of the ring merge's service rule: RTL, bench and protocol model.
Made with diff -ruN between the frozen tree and the changed tree; make eco applies it with patch -p1.

diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 04:26:19.000000000 +0000
+++ b/design.json	2026-12-26 04:52:30.032775732 +0000
@@ -53,6 +53,9 @@
     ],
     "plusargs": [
       "+test=workload",
+      "+test=saturation",
+      "+test=backlog",
+      "+test=turn_resets",
       "+test=stress",
       "+test=resets",
       "+test=link",
diff -ruN a/model/backbone_msgs.m b/model/backbone_msgs.m
--- a/model/backbone_msgs.m	2026-12-26 04:26:19.000000000 +0000
+++ b/model/backbone_msgs.m	2026-12-26 04:52:30.042186145 +0000
@@ -8,10 +8,29 @@
   SOURCES : TILES + 1;
   CHOICES : MAX_LENGTH - MIN_LENGTH + 2;
 
+  -- Set LATE_CHANGE to 1 for the turn rule of the late change.
+  LATE_CHANGE : 0;
+
+  -- The turn limit equals the longest packet, as the design's 16 words do, so
+  -- the count saturates at 2 * TURN_WORDS - 1 as the design's 5 bits do at 31.
+  TURN_WORDS : MAX_LENGTH;
+  COUNT_MAX : TURN_WORDS - 1 + MAX_LENGTH;
+
   -- Passes of a ready source by the token are bounded by the sources between.
   PASS_BOUND : TILES - 1;
   PASS_LIMIT : PASS_BOUND + 1;
 
+  -- Words that other sources send while a source waits with a packet ready.
+  -- Upstream waits through one tile turn. A tile that is ready as its own turn
+  -- ends waits through the answer to it and a turn and answer of every other
+  -- tile, and an answer runs at most one packet past the turn's count.
+  WORD_WAIT : LATE_CHANGE;
+  UPSTREAM_WAIT_BOUND : COUNT_MAX;
+  TILE_WAIT_BOUND : (2 * TILES - 1) * COUNT_MAX + TILES * (MAX_LENGTH - 1);
+
+  -- The wait counts only observe, so their run can leave the drain proof out.
+  DRAIN_CHECK : 1;
+
   -- one arrival choice per tile, CHOICES to the power TILES
   ARRIVALS : CHOICES * CHOICES;
 
@@ -24,6 +43,13 @@
   FAULT_RESET_ALONE : 5;
   FAULT_LOST_PULSE : 6;
   FAULT_STALE_POP : 7;
+  FAULT_COUNT_WRAPS : 8;
+  FAULT_UPSTREAM_KEEPS : 9;
+  FAULT_NO_ANSWER : 10;
+  FAULT_LAST_RESET : 11;
+  FAULT_LATE_PASS : 12;
+  FAULT_EARLY_PASS : 13;
+  FAULT_ANSWER_WAITS : 14;
 
 type
   source_t : 0..TILES;
@@ -33,6 +59,7 @@
   credit_t : 0..CAPACITY;
   count_t : 0..CAPACITY;
   parity_t : 0..1;
+  turn_count_t : 0..COUNT_MAX;
 
   -- The length field is defined in a header (index 0) only.
   word_t : record
@@ -81,6 +108,16 @@
   sending : array [source_t] of boolean;
   passed : array [source_t] of 0..PASS_LIMIT;
 
+  -- turn state of the late change
+  count : turn_count_t;
+  last : tile_t;
+
+  -- turn observers of the late change
+  turn_words : 0..COUNT_MAX + 1;
+  owed : turn_count_t;
+  served : tile_t;
+  waited : array [source_t] of 0..TILE_WAIT_BOUND + 1;
+
   -- east neighbour
   east_input : register_t;
   east_count : count_t;
@@ -130,6 +167,48 @@
   return tile[s].length;
 end;
 
+function others_ready(from : source_t) : boolean;
+begin
+  return exists s : source_t do s != from & is_ready(s) end;
+end;
+
+function tile_ready() : boolean;
+begin
+  return exists t : tile_t do is_ready(t) end;
+end;
+
+-- first ready tile after the given one, wrapping round to it, or U for none
+function next_tile(after : tile_t) : source_t;
+var
+  t : tile_t;
+begin
+  for step := 1 to TILES do
+    t := (after + step - 1) % TILES + 1;
+    if is_ready(t) then
+      return t;
+    end;
+  end;
+  return 0;
+end;
+
+function turn_limit() : turn_count_t;
+begin
+  if FAULT = FAULT_LATE_PASS then
+    return TURN_WORDS + 1;
+  elsif FAULT = FAULT_EARLY_PASS then
+    return TURN_WORDS - 1;
+  end;
+  return TURN_WORDS;
+end;
+
+function wait_bound(s : source_t) : 0..TILE_WAIT_BOUND;
+begin
+  if s = 0 then
+    return UPSTREAM_WAIT_BOUND;
+  end;
+  return TILE_WAIT_BOUND;
+end;
+
 function next_ready(from : source_t) : source_t;
 var
   s : source_t;
@@ -178,6 +257,57 @@
   return true;
 end;
 
+-- Turn rule of the late change
+
+-- Check a choice between packets against the words seen on the link.
+procedure check_turns(next : source_t);
+begin
+  if holder != 0 then
+    if next = holder & turn_words >= TURN_WORDS & others_ready(holder) then
+      error "tile keeps the token past its turn limit";
+    end;
+    if next != holder & turn_words < TURN_WORDS & is_ready(holder) then
+      error "tile passes the token before its turn limit";
+    end;
+    if next != holder then
+      owed := (turn_words > COUNT_MAX ? COUNT_MAX : turn_words);
+      turn_words := 0;
+    end;
+  end;
+
+  if next != 0 & next != holder then
+    assert owed = 0 | !is_ready(0) "answer shorter than the tile turn";
+    assert next = next_tile(served) "token goes to a tile out of turn";
+    served := next;
+    owed := 0;
+  end;
+  if next = 0 & is_ready(0) & tile_ready() then
+    assert owed > 0 "upstream keeps the token past its answer";
+  end;
+end;
+
+-- A tile counts its words up and upstream's answer counts them down.
+procedure count_turn();
+begin
+  if holder != 0 then
+    if count < COUNT_MAX then
+      count := count + 1;
+    elsif FAULT = FAULT_COUNT_WRAPS then
+      count := 0;
+    end;
+    if turn_words <= COUNT_MAX then
+      turn_words := turn_words + 1;
+    end;
+  else
+    if count > 0 then
+      count := count - 1;
+    end;
+    if owed > 0 then
+      owed := owed - 1;
+    end;
+  end;
+end;
+
 -- Reset of every unit
 
 procedure reset_unit();
@@ -195,7 +325,35 @@
   east_output.valid := false;
   for s : source_t do
     sending[s] := false;
-    passed[s] := 0;
+  end;
+  if LATE_CHANGE = 0 then
+    for s : source_t do
+      passed[s] := 0;
+    end;
+  else
+    undefine passed;
+  end;
+
+  -- Upstream holds an answer of 0 words, so the first ready tile goes first.
+  if LATE_CHANGE = 1 then
+    count := 0;
+    last := (FAULT = FAULT_LAST_RESET ? 1 : TILES);
+    turn_words := 0;
+    owed := 0;
+    served := TILES;
+  else
+    undefine count;
+    undefine last;
+    undefine turn_words;
+    undefine owed;
+    undefine served;
+  end;
+  if WORD_WAIT = 1 then
+    for s : source_t do
+      waited[s] := 0;
+    end;
+  else
+    undefine waited;
   end;
 end;
 
@@ -256,6 +414,7 @@
   start : boolean;
   word : word_t;
   next_credit : -1..CAPACITY + 1;
+  deciding : boolean;
   upstream_popped : boolean;
   choice : 0..CHOICES - 1;
   pattern : 0..ARRIVALS - 1;
@@ -308,6 +467,7 @@
   send := false;
   start := false;
   upstream_popped := false;
+  deciding := (left = 0);
   next := holder;
   if left > 0 then
     if FAULT = FAULT_PREEMPT & next_ready(holder) != holder then
@@ -318,6 +478,23 @@
     else
       send := true;
     end;
+  elsif LATE_CHANGE = 1 then
+    -- end a tile's turn at its limit or when it has no packet ready
+    if holder != 0 then
+      if !is_ready(holder) | (count >= turn_limit() & others_ready(holder)) then
+        next := 0;
+      end;
+    end;
+
+    -- The answer stays open while nothing is ready. It ends when its count is
+    -- spent or when a tile is ready and upstream is not.
+    if next = 0 & tile_ready() then
+      if (count = 0 & FAULT != FAULT_UPSTREAM_KEEPS) | (!is_ready(0) & FAULT != FAULT_ANSWER_WAITS) |
+         (FAULT = FAULT_NO_ANSWER & holder != 0 & next_tile(last) != holder) then
+        next := next_tile(last);
+      end;
+    end;
+    start := true;
   else
     if !is_ready(holder) then
       next := next_ready(holder);
@@ -343,15 +520,28 @@
 
   -- hand the token over
   handed_over := (next != holder);
+  cover "longest turn with another source ready"
+    LATE_CHANGE = 0 | (deciding & holder != 0 & next != holder & is_ready(holder) & turn_words = COUNT_MAX);
+  cover "answer ends early"
+    LATE_CHANGE = 0 | (deciding & holder = 0 & next != 0 & owed > 0);
+  if LATE_CHANGE = 1 & deciding then
+    check_turns(next);
+  end;
   if handed_over then
     for s : source_t do
-      if s != next & is_ready(s) & passed[s] < PASS_LIMIT then
+      if LATE_CHANGE = 0 & s != next & is_ready(s) & passed[s] < PASS_LIMIT then
         passed[s] := passed[s] + 1;
       end;
     end;
     holder := next;
   end;
 
+  -- start a tile's turn
+  if LATE_CHANGE = 1 & handed_over & holder != 0 then
+    last := holder;
+    count := 0;
+  end;
+
   -- start a packet when the credit covers it
   if start & is_ready(holder) then
     if FAULT = FAULT_NO_CREDIT_CHECK | FAULT = FAULT_WORD_CREDIT then
@@ -362,12 +552,34 @@
     if send then
       left := packet_length(holder) - 1;
       sending[holder] := true;
-      passed[holder] := 0;
+      if LATE_CHANGE = 0 then
+        passed[holder] := 0;
+      end;
     end;
   elsif send then
     left := left - 1;
   end;
 
+  -- count the words that waiting sources see go
+  if WORD_WAIT = 1 & send then
+    for s : source_t do
+      if s != holder & is_ready(s) & waited[s] <= wait_bound(s) then
+        waited[s] := waited[s] + 1;
+      end;
+    end;
+  end;
+
+  -- Only a credit stall leaves the link idle while a source is ready.
+  if LATE_CHANGE = 1 & !send & exists s : source_t do is_ready(s) end then
+    assert is_ready(holder) "merge idle with a source ready and credit";
+    assert credit < packet_length(holder) "merge idle with a source ready and credit";
+  end;
+
+  -- count the words of the turn
+  if LATE_CHANGE = 1 & send then
+    count_turn();
+  end;
+
   -- send and pop
   if send then
     word := head(holder);
@@ -462,9 +674,12 @@
 
   -- clear the wait count of a source that is not ready
   for s : source_t do
-    if !is_ready(s) then
+    if !is_ready(s) & LATE_CHANGE = 0 then
       passed[s] := 0;
     end;
+    if !is_ready(s) & WORD_WAIT = 1 then
+      waited[s] := 0;
+    end;
   end;
 end;
 end;
@@ -486,7 +701,7 @@
 cover "token waits for credit"
   left = 0 & is_ready(holder) & credit < packet_length(holder);
 cover "token passes a ready source"
-  exists s : source_t do passed[s] = PASS_BOUND end;
+  LATE_CHANGE = 1 | exists s : source_t do passed[s] = PASS_BOUND end;
 cover "east neighbour buffer full" east_count = CAPACITY;
 
 invariant "one token holder"
@@ -495,11 +710,28 @@
   end;
 
 invariant "bounded wait for the token"
+  LATE_CHANGE = 1 |
   forall s : source_t do
     passed[s] <= PASS_BOUND
   end;
 
+invariant "bounded wait in words"
+  WORD_WAIT = 0 |
+  forall s : source_t do
+    waited[s] <= wait_bound(s)
+  end;
+
+invariant "turn count wraps"
+  LATE_CHANGE = 0 | holder = 0 |
+  count = (turn_words > COUNT_MAX ? COUNT_MAX : turn_words);
+
+cover "turn count held at its maximum"
+  LATE_CHANGE = 0 | (holder != 0 & turn_words > COUNT_MAX);
+cover "upstream waits the whole bound"
+  WORD_WAIT = 0 | waited[0] = UPSTREAM_WAIT_BOUND;
+
 liveness "segment drains"
+  DRAIN_CHECK = 0 |
   !west_open & !west_input.valid & upstream_count = 0 & left = 0 &
   (forall t : tile_t do !tile[t].present end) &
   !east_output.valid & !east_input.valid & east_count = 0 &
diff -ruN a/model/model.mk b/model/model.mk
--- a/model/model.mk	2026-12-26 04:26:19.000000000 +0000
+++ b/model/model.mk	2026-12-26 04:52:30.042480676 +0000
@@ -11,6 +11,8 @@
 model:
 	$(MODEL_CHECK) pass backbone_msgs backbone_msgs
 	$(MODEL_CHECK) pass merge_pipeline merge_pipeline
+	$(MODEL_CHECK) pass backbone_msgs-late backbone_msgs LATE_CHANGE=1 WORD_WAIT=0
+	$(MODEL_CHECK) pass backbone_msgs-late-wait backbone_msgs LATE_CHANGE=1 DRAIN_CHECK=0
 
 # Each broken variant must fail on the named property.
 model-faults:
@@ -31,3 +33,13 @@
 	$(MODEL_FAULT_CHECK) fail merge_pipeline-read-written merge_pipeline "SRAM read and write of one address" FAULT=6
 	$(MODEL_FAULT_CHECK) fail merge_pipeline-shallow-prefetch merge_pipeline "bubble inside a packet" PREFETCH_DEPTH=4
 	$(MODEL_FAULT_CHECK) fail merge_pipeline-small-neighbour merge_pipeline "deadlock" EAST_CAPACITY=2
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-exhaustive-wait backbone_msgs "bounded wait in words" WORD_WAIT=1
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-late-count-wraps backbone_msgs "turn count wraps" LATE_CHANGE=1 WORD_WAIT=0 FAULT=8
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-late-upstream-keeps backbone_msgs "upstream keeps the token past its answer" LATE_CHANGE=1 WORD_WAIT=0 FAULT=9
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-late-no-answer backbone_msgs "answer shorter than the tile turn" LATE_CHANGE=1 WORD_WAIT=0 FAULT=10
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-late-last-reset backbone_msgs "token goes to a tile out of turn" LATE_CHANGE=1 WORD_WAIT=0 FAULT=11
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-late-pass-late backbone_msgs "tile keeps the token past its turn limit" LATE_CHANGE=1 WORD_WAIT=0 FAULT=12
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-late-pass-early backbone_msgs "tile passes the token before its turn limit" LATE_CHANGE=1 WORD_WAIT=0 FAULT=13
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-late-answer-waits backbone_msgs "merge idle with a source ready and credit" LATE_CHANGE=1 WORD_WAIT=0 FAULT=14
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-late-upstream-wait backbone_msgs "bounded wait in words" LATE_CHANGE=1 DRAIN_CHECK=0 UPSTREAM_WAIT_BOUND=4
+	$(MODEL_FAULT_CHECK) fail backbone_msgs-late-tile-wait backbone_msgs "bounded wait in words" LATE_CHANGE=1 DRAIN_CHECK=0 TILE_WAIT_BOUND=16
diff -ruN a/rtl/rsu_ring_merge.sv b/rtl/rsu_ring_merge.sv
--- a/rtl/rsu_ring_merge.sv	2026-12-26 04:26:19.000000000 +0000
+++ b/rtl/rsu_ring_merge.sv	2026-12-26 04:52:30.033134364 +0000
@@ -11,8 +11,8 @@
   output logic [31:0]     bb_e_data,
   output logic            bb_e_valid,
   input  logic            bb_e_credit,
-  output logic [17:0]     state_a,
-  output logic [17:0]     state_b,
+  output logic [25:0]     state_a,
+  output logic [25:0]     state_b,
   output logic            packet_out
 );
 
@@ -27,9 +27,15 @@
   logic [2:0]               source_a;
   logic [4:0]               left_a;
   logic [9:0]               credit_a;
+  logic [4:0]               turn_a;
+  logic                     answer_a;
+  logic [1:0]               last_a;
   logic [2:0]               source_b;
   logic [4:0]               left_b;
   logic [9:0]               credit_b;
+  logic [4:0]               turn_b;
+  logic                     answer_b;
+  logic [1:0]               last_b;
   logic [31:0]              east_data;
   logic [31:0]              east_data_q;
   logic                     east_valid_q;
@@ -63,6 +69,9 @@
     .source      (source_a),
     .left        (left_a),
     .credit      (credit_a),
+    .turn        (turn_a),
+    .answer      (answer_a),
+    .last        (last_a),
     .select      (select_a),
     .send        (send_a),
     .start       (start_a)
@@ -79,14 +88,17 @@
     .source      (source_b),
     .left        (left_b),
     .credit      (credit_b),
+    .turn        (turn_b),
+    .answer      (answer_b),
+    .last        (last_b),
     .select      (),
     .send        (),
     .start       ()
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
-  assign state_a = {credit_a, left_a, source_a};
-  assign state_b = {credit_b, left_b, source_b};
+  assign state_a = {last_a, answer_a, turn_a, credit_a, left_a, source_a};
+  assign state_b = {last_b, answer_b, turn_b, credit_b, left_b, source_b};
 
   // Data select, zero when nothing is sent
   always_comb begin
diff -ruN a/rtl/rsu_token_state.sv b/rtl/rsu_token_state.sv
--- a/rtl/rsu_token_state.sv	2026-12-26 04:26:19.000000000 +0000
+++ b/rtl/rsu_token_state.sv	2026-12-26 04:52:30.033404529 +0000
@@ -12,29 +12,48 @@
   output logic [2:0]       source,
   output logic [4:0]       left,
   output logic [9:0]       credit,
+  output logic [4:0]       turn,
+  output logic             answer,
+  output logic [1:0]       last,
   output logic [4:0]       select,
   output logic             send,
   output logic             start
 );
 
   localparam int SOURCES = 5;
+  localparam int TILES = NUM_TILES;
   localparam logic [9:0] CREDIT_RESET = 10'd512;
+  localparam logic [1:0] LAST_RESET = 2'd3;
 
   (* keep *) logic       credit_in_q;
   (* keep *) logic [2:0] source_q;
   (* keep *) logic [4:0] left_q;
   (* keep *) logic [9:0] credit_q;
+  (* keep *) logic [4:0] turn_q;
+  (* keep *) logic       answer_q;
+  (* keep *) logic [1:0] last_q;
 
   logic                  busy;
+  logic                  waiting;
   logic [SOURCES-1:0]    holder;
-  logic [SOURCES-1:0]    pick;
+  logic [TILES-1:0]      tile_ready;
+  logic                  any_tile;
+  logic                  other_ready;
+  logic                  tile_keep;
+  logic                  upstream_keep;
+  logic                  keep;
+  logic                  to_tile;
+  logic [TILES-1:0]      next_tile;
   logic                  clear_before;
+  logic [1:0]            next_index;
+  logic [SOURCES-1:0]    target;
+  logic [SOURCES-1:0]    pick;
   logic [SOURCES-1:0]    fits;
   logic [SOURCES-1:0]    begin_select;
   logic [SOURCES-1:0]    continue_select;
-  logic                  any_ready;
-  logic [2:0]            pick_source;
+  logic [2:0]            target_source;
   logic [3:0]            pick_count;
+  logic [4:0]            turn_next;
   logic [9:0]            credit_up;
   logic [9:0]            credit_down;
   logic [9:0]            credit_hold;
@@ -46,31 +65,50 @@
     credit_in_q <= bb_e_credit;
   end
 
-  // Decode the holder
-  assign busy = left_q != 5'd0;
+  // Decode the holder. Bit 4 of the words left, which no packet sets, marks a
+  // holder that was given its next packet and still waits for credit.
+  assign busy = left_q[3:0] != 4'd0;
+  assign waiting = left_q[4];
 
   for (genvar s = 0; s < SOURCES; s++) begin : g_holder
     assign holder[s] = source_q == 3'(s);
   end
 
-  // Find the first ready source at or after the holder in ring order. The
-  // holder itself comes first, which gives exhaustive service.
+  assign tile_ready = ready[SOURCES-1:1];
+  assign any_tile = |tile_ready;
+  assign other_ready = ready[0] | |(tile_ready & ~holder[SOURCES-1:1]);
+
+  // Find the next ready tile after the one served last
   always_comb begin
-    pick = '0;
-    for (int h = 0; h < SOURCES; h++) begin
-      for (int d = 0; d < SOURCES; d++) begin
+    next_tile = '0;
+    for (int l = 0; l < TILES; l++) begin
+      for (int d = 1; d <= TILES; d++) begin
         clear_before = 1'b1;
-        for (int k = 0; k < SOURCES - 1; k++) begin
+        for (int k = 1; k < TILES; k++) begin
           if (k < d) begin
-            clear_before = clear_before & ~ready[(h + k) % SOURCES];
+            clear_before = clear_before & ~tile_ready[(l + k) % TILES];
           end
         end
-        pick[(h + d) % SOURCES] = pick[(h + d) % SOURCES] | (holder[h] & ready[(h + d) % SOURCES] & clear_before);
+        next_tile[(l + d) % TILES] = next_tile[(l + d) % TILES] |
+                                     ((last_q == 2'(l)) & tile_ready[(l + d) % TILES] & clear_before);
       end
     end
   end
 
-  assign any_ready = |ready;
+  assign next_index = {next_tile[3] | next_tile[2], next_tile[3] | next_tile[1]};
+
+  // Decide the holder. A holder that waits for credit keeps the token. A tile
+  // keeps it below 16 words or while no other source is ready, and upstream
+  // while it owes words or while no tile is ready. With nothing ready, the
+  // merge stays in upstream's answer.
+  assign tile_keep = ~answer_q & |(holder[SOURCES-1:1] & tile_ready) & (~turn_q[4] | ~other_ready);
+  assign upstream_keep = answer_q & ready[0] & ((turn_q != 5'd0) | ~any_tile);
+  assign keep = waiting | tile_keep | upstream_keep;
+  assign to_tile = ~keep & (answer_q | ~ready[0]) & any_tile;
+
+  assign target[0] = ~to_tile & (answer_q | ~keep);
+  assign target[SOURCES-1:1] = keep ? holder[SOURCES-1:1] : (next_tile & {TILES{to_tile}});
+  assign pick = target & ready;
 
   // Check the credit of every candidate in parallel (credit >= count + 1)
   for (genvar s = 0; s < SOURCES; s++) begin : g_fits
@@ -85,10 +123,10 @@
   assign start = |begin_select;
 
   always_comb begin
-    pick_source = '0;
+    target_source = '0;
     pick_count = '0;
     for (int s = 0; s < SOURCES; s++) begin
-      pick_source = pick_source | ({3{pick[s]}} & 3'(s));
+      target_source = target_source | ({3{target[s]}} & 3'(s));
       pick_count = pick_count | ({4{pick[s]}} & count[s]);
     end
   end
@@ -102,10 +140,46 @@
       if (send) begin
         left_q <= left_q - 5'd1;
       end
-    end else if (any_ready) begin
-      source_q <= pick_source;
+    end else begin
+      source_q <= target_source;
       if (start) begin
         left_q <= {1'b0, pick_count};
+      end else begin
+        left_q <= {|pick, 4'd0};
+      end
+    end
+  end
+
+  // Count the words of a turn, up for a tile and down for upstream's answer.
+  // The count stops at 31 and at 0.
+  always_comb begin
+    turn_next = turn_q;
+    if (!busy && to_tile) begin
+      turn_next = {4'd0, send};
+    end else if (select[0]) begin
+      if (turn_q != 5'd0) begin
+        turn_next = turn_q - 5'd1;
+      end
+    end else if (send) begin
+      if (turn_q != 5'd31) begin
+        turn_next = turn_q + 5'd1;
+      end
+    end
+  end
+
+  // Turn state
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      turn_q <= '0;
+      answer_q <= 1'b1;
+      last_q <= LAST_RESET;
+    end else begin
+      turn_q <= turn_next;
+      if (!busy) begin
+        answer_q <= target[0];
+        if (to_tile) begin
+          last_q <= next_index;
+        end
       end
     end
   end
@@ -131,5 +205,8 @@
   assign source = source_q;
   assign left = left_q;
   assign credit = credit_q;
+  assign turn = turn_q;
+  assign answer = answer_q;
+  assign last = last_q;
 
 endmodule
diff -ruN a/rtl/rsu_top.sv b/rtl/rsu_top.sv
--- a/rtl/rsu_top.sv	2026-12-26 04:26:19.000000000 +0000
+++ b/rtl/rsu_top.sv	2026-12-26 04:52:30.033654468 +0000
@@ -61,8 +61,8 @@
   logic [4:0]          pop_done;
   logic                up_word;
   logic [9:0]          up_level;
-  logic [17:0]         state_a;
-  logic [17:0]         state_b;
+  logic [25:0]         state_a;
+  logic [25:0]         state_b;
   logic                packet_out;
   logic                check_t;
   logic                check_f;
diff -ruN a/rtl/rsu_trc_checker.sv b/rtl/rsu_trc_checker.sv
--- a/rtl/rsu_trc_checker.sv	2026-12-26 04:26:19.000000000 +0000
+++ b/rtl/rsu_trc_checker.sv	2026-12-26 04:52:30.033966051 +0000
@@ -4,8 +4,8 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        phase,
-  input  logic [17:0] state_a,
-  input  logic [17:0] state_b,
+  input  logic [25:0] state_a,
+  input  logic [25:0] state_b,
   input  logic        check_t,
   input  logic        check_f,
   input  logic        inject_enable,
@@ -13,10 +13,11 @@
   output logic [1:0]  check_rail
 );
 
-  localparam int BITS = 18;
-  localparam int CELLS = 18;
+  localparam int BITS = 26;
+  localparam int CELLS = 26;
 
-  // Scramble bit of each state bit (source 0-2, left 3-7, credit 8-17).
+  // Scramble bit of each state bit (source 0-2, left 3-7, credit 8-17,
+  // turn 18-22, answer 23, last tile 24-25).
   // Both rails of a pair are XORed with the same bit, so a code stays a code.
   // The two leaves of every first-level cell take different bits, and the
   // upper levels are arranged so that the bits below any cell never cancel.
@@ -25,6 +26,7 @@
   // static. Every bit is used an even number of times, so the scramble
   // cancels at the root.
   localparam logic [2*BITS-1:0] SCRAMBLE_BIT = {
+    2'd1, 2'd2, 2'd3, 2'd3, 2'd1, 2'd0, 2'd2, 2'd0,
     2'd1, 2'd3, 2'd2, 2'd2, 2'd3, 2'd3, 2'd1, 2'd0, 2'd2,
     2'd0, 2'd1, 2'd0, 2'd0, 2'd1, 2'd0, 2'd2, 2'd3, 2'd0
   };
@@ -33,6 +35,10 @@
   localparam logic [44:0] FIRST_X = {5'd0, 5'd6, 5'd5, 5'd4, 5'd3, 5'd11, 5'd10, 5'd9, 5'd8};
   localparam logic [44:0] FIRST_Y = {5'd1, 5'd2, 5'd7, 5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17};
 
+  // First-level cells of the turn state, each turn bit against a steadier bit
+  localparam logic [19:0] TURN_X = {5'd21, 5'd20, 5'd19, 5'd18};
+  localparam logic [19:0] TURN_Y = {5'd22, 5'd24, 5'd23, 5'd25};
+
   logic [3:0]            scramble_q;
   logic [1:0]            rail_q;
   logic [BITS-1:0]       inject;
@@ -76,6 +82,14 @@
     );
   end
 
+  for (genvar c = 0; c < 4; c++) begin : g_turn
+    rsu_trc_cell u_cell (
+      .x (leaf[TURN_X[5*c +: 5]]),
+      .y (leaf[TURN_Y[5*c +: 5]]),
+      .z (node[18 + c])
+    );
+  end
+
   rsu_trc_cell u_cell_9 (
     .x (node[0]),
     .y (node[1]),
@@ -124,16 +138,42 @@
     .z (node[16])
   );
 
-  rsu_trc_cell u_cell_17 (
+  rsu_trc_cell u_cell_22 (
+    .x (node[18]),
+    .y (node[19]),
+    .z (node[22])
+  );
+
+  rsu_trc_cell u_cell_23 (
+    .x (node[20]),
+    .y (node[21]),
+    .z (node[23])
+  );
+
+  // Join the two halves of the turn state at different cells. Both carry the
+  // same mix of scramble bits, so a cell fed by both would see only two codes.
+  rsu_trc_cell u_cell_24 (
     .x (node[16]),
+    .y (node[22]),
+    .z (node[24])
+  );
+
+  rsu_trc_cell u_cell_17 (
+    .x (node[24]),
     .y (node[13]),
     .z (node[17])
   );
 
+  rsu_trc_cell u_cell_25 (
+    .x (node[17]),
+    .y (node[23]),
+    .z (node[25])
+  );
+
   // Force the alternating code while checking is off. Only the exact off
   // code does this, so one stuck enable rail still reads as an error.
   assign check_off = ~check_t & check_f;
-  assign rail_next = check_off ? {phase, ~phase} : {node[17][1], node[17][0]};
+  assign rail_next = check_off ? {phase, ~phase} : {node[25][1], node[25][0]};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/scripts/checker_codes/run.sh b/scripts/checker_codes/run.sh
--- a/scripts/checker_codes/run.sh	2026-12-26 04:26:19.000000000 +0000
+++ b/scripts/checker_codes/run.sh	2026-12-26 04:52:30.034187205 +0000
@@ -7,7 +7,7 @@
 design="${DESIGN:-design.json}"
 kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"
 threads="${NUM_THREADS:-4}"
-cells_planned=18
+cells_planned=26
 mkdir -p "$out"
 for tool in verilator make python3; do
     command -v "$tool" >/dev/null || { echo "checker_codes: $tool is missing"; exit 1; }
diff -ruN a/tb/rsu_model_pkg.sv b/tb/rsu_model_pkg.sv
--- a/tb/rsu_model_pkg.sv	2026-12-26 04:26:19.000000000 +0000
+++ b/tb/rsu_model_pkg.sv	2026-12-26 04:52:30.034408169 +0000
@@ -8,6 +8,13 @@
   localparam int LINK_DEPTH = 512;
   localparam int MAX_CLUSTERS = 15;
   localparam int UPSTREAM = -1;
+  localparam int NOBODY = -2;
+
+  // turns of the ring merge
+  localparam int TURN_WORDS = 16;
+  localparam int TURN_COUNT_MAX = 31;
+  localparam int UPSTREAM_READY_CYCLES = 12;
+  localparam int COLUMN_DEPTH_MAX = 3;
 
   // register map
   localparam logic [11:0] REG_ID = 12'h000;
@@ -122,6 +129,23 @@
     int last_source;
     longint handovers[TILES + 1][TILES + 1];
 
+    // turn state as the rule gives it, with bounds where the ports leave it open
+    int holder;
+    int turn_low;
+    int turn_high;
+    int turn_packets;
+    int answer_low;
+    int answer_high;
+    int answered;
+    int last_tile;
+    longint packet_end;
+    bit ready_at_end[TILES + 1];
+    longint upstream_headers[$];
+    longint tile_pending[TILES];
+    int word_hits = 7;
+    longint order_checks;
+    longint order_strict;
+
     function new();
       reset();
       errors = 0;
@@ -168,6 +192,22 @@
       last_source = -2;
       foreach (handovers[from, to])
         handovers[from][to] = 0;
+
+      // upstream holds the token after a reset, and T0 is the first tile served
+      holder = UPSTREAM;
+      turn_low = 0;
+      turn_high = 0;
+      turn_packets = 0;
+      answer_low = 0;
+      answer_high = 0;
+      answered = 0;
+      last_tile = TILES - 1;
+      packet_end = -1;
+      foreach (ready_at_end[index])
+        ready_at_end[index] = 1'b0;
+      upstream_headers.delete();
+      foreach (tile_pending[tile])
+        tile_pending[tile] = 0;
     endfunction
 
     // record a hit taken by a column
@@ -183,13 +223,16 @@
         tile_masked[column / TILE_COLUMNS]++;
         return;
       end
-      if (!hit.optional)
+      if (!hit.optional) begin
         tile_hits[column / TILE_COLUMNS]++;
+        tile_pending[column / TILE_COLUMNS]++;
+      end
       expected[column].push_back(hit);
     endfunction
 
     // record an upstream packet as it starts on the west link
     function void send_upstream(logic [31:0] words[$]);
+      upstream_headers.push_back(cycle);
       foreach (words[index])
         upstream.push_back(words[index]);
     endfunction
@@ -258,9 +301,12 @@
           fail($sformatf("upstream header %08h, expected %08h", word, upstream[0]));
         if (upstream.size() > 0)
           void'(upstream.pop_front());
+        if (upstream_headers.size() > 0)
+          void'(upstream_headers.pop_front());
         upstream_packets_seen++;
         upstream_words_seen++;
       end
+      follow_turns(source, count + 1);
       words_left = count;
       clusters_seen = 0;
       in_packet = count > 0;
@@ -269,6 +315,139 @@
       last_source = source;
     endfunction
 
+    function string source_name(int which);
+      if (which == UPSTREAM)
+        return "upstream";
+      return $sformatf("tile %0d", which);
+    endfunction
+
+    // Upstream is surely ready once the header of its next packet has had time to reach the
+    // head of its prefetch FIFO. That takes two edges through the bypass and a few more through
+    // the elastic buffer, so 12 cycles leave a margin.
+    function bit upstream_surely_ready();
+      return upstream_headers.size() > 0 && upstream_headers[0] <= cycle - UPSTREAM_READY_CYCLES;
+    endfunction
+
+    // A tile is surely ready when more of its hits are pending than its column FIFOs, the open
+    // cluster, the open packet and its last three packets can hold. The oldest of the rest is
+    // then in a packet committed long enough ago to head the tile's prefetch FIFO.
+    function bit tile_surely_ready(int tile);
+      return tile_pending[tile] > TILE_COLUMNS * COLUMN_DEPTH_MAX + word_hits * (1 + 4 * MAX_CLUSTERS);
+    endfunction
+
+    function void end_packet();
+      packet_end = cycle;
+      ready_at_end[0] = upstream_surely_ready();
+      for (int tile = 0; tile < TILES; tile++)
+        ready_at_end[tile + 1] = tile_surely_ready(tile);
+    endfunction
+
+    // The token goes to the first ready source of the order. The choice is wrong if a source
+    // that was surely ready at the end of the last packet comes ahead of it.
+    function int order_passes_over(int order[$], int chosen);
+      foreach (order[index]) begin
+        if (order[index] == chosen)
+          return NOBODY;
+        if (ready_at_end[order[index] + 1])
+          return order[index];
+      end
+      return NOBODY;
+    endfunction
+
+    function void tiles_after(int tile, ref int order[$]);
+      for (int step = 1; step <= TILES; step++)
+        order.push_back((tile + step) % TILES);
+    endfunction
+
+    // Check the source of a new packet against the turn rules and follow the turn state.
+    function void follow_turns(int chosen, int length);
+      bit gap = packet_end < 0 || cycle > packet_end + 1;
+      int order[$];
+      int passed;
+      int first_passed = NOBODY;
+      bit allowed = 1'b0;
+      string state;
+
+      // orders that the rule allows from the state
+      if (holder == UPSTREAM) begin
+        state = $sformatf("upstream's turn of %0d words, answering %0d to %0d", answered, answer_low, answer_high);
+        if (answered < answer_high) begin
+          order.push_back(UPSTREAM);
+          tiles_after(last_tile, order);
+          passed = order_passes_over(order, chosen);
+          allowed |= passed == NOBODY;
+          first_passed = passed;
+          order.delete();
+        end
+        if (answered >= answer_low) begin
+          tiles_after(last_tile, order);
+          order.push_back(UPSTREAM);
+          passed = order_passes_over(order, chosen);
+          allowed |= passed == NOBODY;
+          if (first_passed == NOBODY)
+            first_passed = passed;
+          order.delete();
+        end
+      end
+      else begin
+        state = $sformatf("the turn of tile %0d at %0d to %0d words", holder, turn_low, turn_high);
+        if (turn_low < TURN_WORDS) begin
+          order.push_back(holder);
+          order.push_back(UPSTREAM);
+          tiles_after(holder, order);
+          void'(order.pop_back());
+          passed = order_passes_over(order, chosen);
+          allowed |= passed == NOBODY;
+          first_passed = passed;
+          order.delete();
+        end
+        if (turn_high >= TURN_WORDS) begin
+          order.push_back(UPSTREAM);
+          tiles_after(holder, order);
+          passed = order_passes_over(order, chosen);
+          allowed |= passed == NOBODY;
+          if (first_passed == NOBODY)
+            first_passed = passed;
+          order.delete();
+        end
+      end
+
+      order_checks++;
+      foreach (ready_at_end[index])
+        if (ready_at_end[index]) begin
+          order_strict++;
+          break;
+        end
+      if (!allowed)
+        fail($sformatf("%s started a packet after %s, while %s was ready and comes first", source_name(chosen), state,
+                       source_name(first_passed)));
+
+      // A gap before the packet may hide an idle merge, whose turn state the rule leaves open.
+      if (chosen == UPSTREAM) begin
+        if (holder >= 0) begin
+          answer_low = gap ? 0 : (turn_low < TURN_COUNT_MAX ? turn_low : TURN_COUNT_MAX);
+          answer_high = turn_high;
+          answered = length;
+        end
+        else begin
+          if (gap)
+            answer_low = 0;
+          answered += length;
+        end
+      end
+      else if (chosen == holder) begin
+        turn_low = gap ? length : turn_low + length;
+        turn_high += length;
+      end
+      else begin
+        turn_low = length;
+        turn_high = length;
+        last_tile = chosen;
+      end
+      turn_packets = chosen == holder ? turn_packets + 1 : 1;
+      holder = chosen;
+    endfunction
+
     // count the source pairs of consecutive packets that were never seen
     function int handovers_missing();
       int missing = 0;
@@ -293,6 +472,8 @@
         cluster(word);
       words_left--;
       in_packet = words_left > 0;
+      if (!in_packet)
+        end_packet();
     endfunction
 
     function void cluster(logic [31:0] word);
@@ -373,6 +554,8 @@
                        address, bc, expected[column][0].address, expected[column][0].bc));
       if (expected[column][0].optional)
         tile_hits[column / TILE_COLUMNS]++;
+      else
+        tile_pending[column / TILE_COLUMNS]--;
       void'(expected[column].pop_front());
       hits_seen++;
     endfunction
diff -ruN a/tb/rsu_neighbour_pkg.sv b/tb/rsu_neighbour_pkg.sv
--- a/tb/rsu_neighbour_pkg.sv	2026-12-26 04:26:19.000000000 +0000
+++ b/tb/rsu_neighbour_pkg.sv	2026-12-26 04:52:30.034769546 +0000
@@ -147,6 +147,7 @@
     bit frozen;
     int chance;
     int most_hits;
+    bit descending;
     bit allowed[COLUMNS];
     bit presenting[COLUMNS];
     logic [9:0] address[COLUMNS];
@@ -171,6 +172,7 @@
       frozen = 1'b0;
       chance = 64;
       most_hits = 6;
+      descending = 1'b0;
       readouts = 0;
       for (int column = 0; column < COLUMNS; column++) begin
         allowed[column] = 1'b1;
@@ -211,6 +213,12 @@
     function void random_readout(int column);
       int count = $urandom_range(most_hits, 1);
       int next = $urandom_range(1023);
+
+      // Step single hits down by 7 so that the packer never joins two of them.
+      if (descending) begin
+        pending[column].push_back((int'(address[column]) + 1017) % 1024);
+        return;
+      end
       for (int index = 0; index < count && next <= 1023; index++) begin
         pending[column].push_back(next);
         next += ($urandom_range(3) == 0) ? $urandom_range(40, 7) : $urandom_range(3, 1);
diff -ruN a/tb/rsu_top_tb.sv b/tb/rsu_top_tb.sv
--- a/tb/rsu_top_tb.sv	2026-12-26 04:26:19.000000000 +0000
+++ b/tb/rsu_top_tb.sv	2026-12-26 04:52:30.035034221 +0000
@@ -586,6 +586,9 @@
 
     case (test)
       "workload": test_workload();
+      "saturation": test_saturation();
+      "backlog": test_backlog();
+      "turn_resets": test_turn_resets();
       "stress": test_stress();
       "resets": test_resets();
       "link": test_link();
diff -ruN a/tb/rsu_top_tests.svh b/tb/rsu_top_tests.svh
--- a/tb/rsu_top_tests.svh	2026-12-26 04:26:19.000000000 +0000
+++ b/tb/rsu_top_tests.svh	2026-12-26 04:52:30.035447736 +0000
@@ -24,7 +24,7 @@
     $display("workload: %0d columns held a hit against dc_ready low in an average cycle",
              (stalled_hits - stalled_before) / window);
     $display("FIGURE east_util_permille %0d", (model.east_words - words_before) * 1000 / window);
-    $display("FIGURE upstream_permille %0d", (model.upstream_words_seen - upstream_before) * 1000 / window);
+    $display("FIGURE workload_upstream_permille %0d", (model.upstream_words_seen - upstream_before) * 1000 / window);
     $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * period_ns));
     $display("FIGURE window_end_ns %0d", longint'(real'(cycle) * period_ns));
 
@@ -34,6 +34,310 @@
     check_counters();
   endtask
 
+  // Words on bb_e so far from each source, upstream first
+  function automatic void source_words(output longint words[TILES + 1]);
+    words[0] = model.upstream_words_seen;
+    for (int tile = 0; tile < TILES; tile++)
+      words[tile + 1] = model.tile_words[tile] + model.tile_packets[tile];
+  endfunction
+
+  // Measure each source's share of the bb_e cycles in a window, in permille, upstream first.
+  task automatic measure_shares(string name, int window, output longint shares[TILES + 1], output longint east);
+    longint first[TILES + 1];
+    longint last[TILES + 1];
+    longint east_before = model.east_words;
+    source_words(first);
+    $display("%s: window of %0d cycles from cycle %0d", name, window, cycle);
+    for (int tick = 0; tick < window; tick++) begin
+      step();
+      feed_bursts();
+    end
+    source_words(last);
+    east = (model.east_words - east_before) * 1000 / window;
+    foreach (shares[index])
+      shares[index] = (last[index] - first[index]) * 1000 / window;
+    $display("%s: shares in permille: upstream %0d, tiles %0d %0d %0d %0d, east link %0d", name, shares[0], shares[1],
+             shares[2], shares[3], shares[4], east);
+  endtask
+
+  // Bursts of single-hit readouts, one column each, so that each tile frames packets of random
+  // length faster than the merge can take them.
+  bit bursts_on;
+  int burst_tiles;
+  int burst_columns[TILES][$];
+  longint burst_due[TILES];
+
+  function automatic void start_bursts();
+    bursts_on = 1'b1;
+    burst_tiles = TILES;
+    for (int tile = 0; tile < TILES; tile++) begin
+      burst_columns[tile].delete();
+      burst_due[tile] = cycle;
+    end
+  endfunction
+
+  function automatic void feed_bursts();
+    if (!bursts_on)
+      return;
+    for (int tile = 0; tile < burst_tiles; tile++) begin
+      int count;
+      bit busy = 1'b0;
+      foreach (burst_columns[tile][index]) begin
+        int column = burst_columns[tile][index];
+        busy |= matrix.presenting[column] || matrix.scripted[column].size() > 0;
+      end
+      if (busy || cycle < burst_due[tile])
+        continue;
+
+      // Start the next burst after the tile has had time to pack the last one.
+      count = $urandom_range(MAX_CLUSTERS, 1);
+      burst_columns[tile].delete();
+      for (int index = 0; index < count; index++) begin
+        int readout[$];
+        int column;
+        do
+          column = TILE_COLUMNS * tile + $urandom_range(TILE_COLUMNS - 1);
+        while (column inside {burst_columns[tile]});
+        readout.push_back($urandom_range(1023));
+        matrix.script(column, readout);
+        burst_columns[tile].push_back(column);
+      end
+      burst_due[tile] = cycle + 3 * count + $urandom_range(8, 4);
+    end
+  endfunction
+
+  // Upstream at full rate and tiles framing random lengths, each with more than it can send.
+  function automatic void start_backlog();
+    west.full_rate = 1'b1;
+    west.min_length = 2;
+    west.max_length = 16;
+    west.enabled = 1'b1;
+    model.word_hits = 1;
+    start_bursts();
+  endfunction
+
+  function automatic void stop_bursts();
+    bursts_on = 1'b0;
+  endfunction
+
+  // Words of an upstream turn that answers a tile turn of target words with packets of length words
+  function automatic int answer_words(int target, int length);
+    return length * ((target + length - 1) / length);
+  endfunction
+
+  // Saturation: every tile saturated and upstream always ready, all packets 16 words.
+  task automatic test_saturation();
+    int warm_up = 1500;
+    int window = 4096;
+    int upstream_length = 16;
+    int bound;
+    longint shares[TILES + 1];
+    longint east;
+    longint smallest;
+    start_of_run();
+    configure(8'h6E);
+    model.word_hits = 1;
+    matrix.most_hits = 1;
+    matrix.descending = 1'b1;
+    west.full_rate = 1'b1;
+    west.min_length = upstream_length;
+    west.max_length = upstream_length;
+    start_traffic(1023, 1'b1);
+    $display("saturation: warming up for %0d cycles", warm_up);
+    steps(warm_up);
+
+    measure_shares("saturation", window, shares, east);
+    smallest = shares[1];
+    for (int tile = 1; tile < TILES; tile++)
+      smallest = shares[tile + 1] < smallest ? shares[tile + 1] : smallest;
+    bound = 1000 * TURN_WORDS / (TILES * (TURN_WORDS + answer_words(TURN_WORDS, upstream_length)));
+    $display("FIGURE upstream_permille %0d", shares[0]);
+    $display("FIGURE tile_min_permille %0d", smallest);
+    $display("FIGURE east_util_permille %0d", east);
+    $display("saturation: %0d of %0d packet starts were checked with a source surely ready", model.order_strict,
+             model.order_checks);
+    if (shares[0] < 500)
+      model.fail($sformatf("upstream got %0d permille of bb_e with every tile saturated, at least 500 required",
+                           shares[0]));
+    if (smallest < bound)
+      model.fail($sformatf("the smallest tile share was %0d permille, at least %0d required", smallest, bound));
+    if (east < 1000)
+      model.fail($sformatf("bb_e carried words in %0d permille of the cycles, 1000 required", east));
+
+    $display("saturation: draining from cycle %0d", cycle);
+    drain();
+    $display("FIGURE hits_lost %0d", model.hits_pending());
+    check_counters();
+  endtask
+
+  // Backlog: upstream has a packet ready at every packet end, and every tile still sends. Each
+  // tile starts a turn of at least 16 words within every 308 cycles.
+  task automatic test_backlog();
+    int warm_up = 1500;
+    int window = 4096;
+    int spacing = TILES * (TURN_COUNT_MAX + TURN_COUNT_MAX + MAX_CLUSTERS);
+    int bound = 1000 * TURN_WORDS * ((window - TURN_COUNT_MAX) / spacing) / window;
+    int upstream_bound = 1000 * ((window - TURN_COUNT_MAX + 1) / 2) / window;
+    longint shares[TILES + 1];
+    longint east;
+    longint smallest;
+    start_of_run();
+    configure(8'h5C);
+    start_backlog();
+    $display("backlog: warming up for %0d cycles", warm_up);
+    for (int tick = 0; tick < warm_up; tick++) begin
+      step();
+      feed_bursts();
+    end
+
+    measure_shares("backlog", window, shares, east);
+    smallest = shares[1];
+    for (int tile = 1; tile < TILES; tile++)
+      smallest = shares[tile + 1] < smallest ? shares[tile + 1] : smallest;
+    $display("FIGURE backlog_upstream_permille %0d", shares[0]);
+    $display("FIGURE backlog_tile_min_permille %0d", smallest);
+    $display("backlog: %0d of %0d packet starts were checked with a source surely ready", model.order_strict,
+             model.order_checks);
+    if (shares[0] < upstream_bound)
+      model.fail($sformatf("upstream got %0d permille of bb_e while always ready, at least %0d required", shares[0],
+                           upstream_bound));
+    if (smallest < bound)
+      model.fail($sformatf("the smallest tile share was %0d permille with upstream always ready, at least %0d required",
+                           smallest, bound));
+    if (east < 1000)
+      model.fail($sformatf("bb_e carried words in %0d permille of the cycles, 1000 required", east));
+    tile_alone();
+
+    stop_bursts();
+    $display("backlog: draining from cycle %0d", cycle);
+    drain();
+    check_counters();
+  endtask
+
+  // Tile 0 runs alone on its backlog, so that its turns go past 31 words, and upstream packets
+  // arrive now and then to end them.
+  task automatic tile_alone();
+    int waited = 0;
+    burst_tiles = 1;
+    west.enabled = 1'b0;
+    $display("backlog: only tile 0 loaded from cycle %0d", cycle);
+    while ((model.tile_pending[1] + model.tile_pending[2] + model.tile_pending[3] > 0 || west.busy() ||
+            model.upstream.size() > 0) && waited < 6000) begin
+      step();
+      feed_bursts();
+      waited++;
+    end
+    $display("backlog: tile 0 alone from cycle %0d, with %0d hits pending", cycle, model.tile_pending[0]);
+    for (int burst = 0; burst < 8; burst++) begin
+      for (int packet = 0; packet < 3; packet++)
+        west.queue_packet(16);
+      for (int tick = 0; tick < 120; tick++) begin
+        step();
+        feed_bursts();
+      end
+    end
+  endtask
+
+  // Hold the east credit until upstream's next packet waits for it and tiles 0 and 1 both have
+  // a backlog. The first tile served after a reset must then be tile 0. Every column is masked
+  // while the run bit is set, so that readouts held through the reset frame no packet.
+  task automatic first_tile_after_reset(logic [7:0] unit);
+    int waited = 0;
+    set_unit(unit);
+    for (int tile = 0; tile < TILES; tile++)
+      set_masks(tile, '1);
+    set_run(1'b1);
+    east.grant = 0;
+    west.full_rate = 1'b1;
+    west.enabled = 1'b0;
+    for (int packet = 0; packet <= LINK_DEPTH / 16; packet++)
+      west.queue_packet(16);
+    while ((east.outstanding < LINK_DEPTH || west.busy()) && waited < 2000) begin
+      step();
+      waited++;
+    end
+
+    // backlog of tiles 0 and 1
+    set_masks(0, '0);
+    set_masks(1, '0);
+    model.word_hits = 1;
+    start_bursts();
+    burst_tiles = 2;
+    while (!(model.tile_surely_ready(0) && model.tile_surely_ready(1)) && waited < 4000) begin
+      step();
+      feed_bursts();
+      waited++;
+    end
+    $display("turn_resets: east credit returns from cycle %0d, with tiles 0 and 1 holding %0d and %0d hits", cycle,
+             model.tile_pending[0], model.tile_pending[1]);
+    if (waited >= 4000)
+      model.fail("tiles 0 and 1 built no backlog behind the held east credit");
+
+    // release the credit
+    east.grant = -1;
+    while (model.tile_packets[0] + model.tile_packets[1] == 0 && waited < 6000) begin
+      step();
+      feed_bursts();
+      waited++;
+    end
+    if (model.tile_packets[0] == 0)
+      model.fail("tile 1 was served before tile 0 after the reset");
+    set_masks(2, '0);
+    set_masks(3, '0);
+  endtask
+
+  // Core resets alone in the middle of a tile's turn and of upstream's answering turn. After
+  // each, the turns start again from the reset state and every source sends.
+  task automatic test_turn_resets();
+    string names[2] = '{"a tile's turn", "upstream's answering turn"};
+    start_of_run();
+    for (int kind = 0; kind < 2; kind++) begin
+      longint shares[TILES + 1];
+      longint east;
+      bit found = 1'b0;
+      configure(8'(8'h72 + kind));
+      start_backlog();
+
+      // Wait for the second packet of a turn that is not yet complete.
+      for (int tick = 0; tick < 6000 && !found; tick++) begin
+        step();
+        feed_bursts();
+        if (tick < 600 || !model.in_packet || model.turn_packets < 2)
+          continue;
+        if (kind == 0)
+          found = model.holder >= 0 && model.turn_high < TURN_WORDS;
+        else
+          found = model.holder == UPSTREAM && model.answered < model.answer_low;
+      end
+      if (!found) begin
+        model.fail($sformatf("traffic never reached the middle of %s", names[kind]));
+        continue;
+      end
+      $display("turn_resets: rst_n alone from cycle %0d, in the middle of %s (packet %0d of the turn)", cycle + 1,
+               names[kind], model.turn_packets);
+      stop_bursts();
+      core_reset_left = CORE_RESET_CYCLES;
+      wait_core_released();
+      wait_register_released();
+
+      first_tile_after_reset(8'(8'h74 + kind));
+      start_backlog();
+      for (int tick = 0; tick < 1000; tick++) begin
+        step();
+        feed_bursts();
+      end
+      measure_shares("turn_resets", 1024, shares, east);
+      foreach (shares[index])
+        if (shares[index] == 0)
+          model.fail($sformatf("%s sent nothing in 1024 cycles after the reset", model.source_name(index - 1)));
+      stop_bursts();
+      drain();
+      check_counters();
+    end
+    $display("turn_resets: %0d of %0d packet starts were checked with a source surely ready", model.order_strict,
+             model.order_checks);
+  endtask
+
   // Random load, masks, credit latency and credit stalls, with every check running.
   task automatic test_stress();
     start_of_run();
@@ -703,7 +1007,7 @@
   // Checker: injected errors, check off, and enable pairs that are not complementary.
   task automatic test_checker();
     logic [31:0] status;
-    int bits[6] = '{0, 4, 7, 9, 13, 17};
+    int bits[14] = '{0, 4, 7, 9, 13, 17, 18, 19, 20, 21, 22, 23, 24, 25};
     start_of_run();
     configure(8'h63);
     start_traffic(20, 1'b1);
