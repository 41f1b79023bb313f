Release 1.1 functional ECO: the output formatter rounds half to even.

Apply from the root of a copy of the frozen sources with patch -p1 (make eco-source
does this in build/eco/src). It changes rtl/rgm_out_format.sv (the fixed RTL of
the ECO, byte for byte), the reference model's round_saturate, the model's tests
(ties and the second calculation of the cases), and the testbench (its model's
rounding, the run +test=ties, and +cases=DIR for the folder of the cases). It holds
no generated data: the cases in tests/cases are regenerated in the copy with the
patched model/gen_cases.py.

diff -Naur a/model/rgm_model.py b/model/rgm_model.py
--- a/model/rgm_model.py
+++ b/model/rgm_model.py
@@ -117,8 +117,12 @@
 # MIXING AND ROUNDING
 
 def round_saturate(acc, shift):
+    """Release 1.1: round half to even, then saturate. Bit shift of acc
+    (two's complement) is the lowest bit of the kept value, which adds
+    itself to half less one, so that a tie goes to the even value.
+    Release 1.0 rounded half up: (acc + (1 << (shift - 1))) >> shift."""
     if shift > 0:
-        acc = (acc + (1 << (shift - 1))) >> shift
+        acc = (acc + (1 << (shift - 1)) - 1 + ((acc >> shift) & 1)) >> shift
     return min(max(acc, -32768), 32767)
 
 
diff -Naur a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -76,15 +76,79 @@
     assert model.mix_element(elements, terms, 0) == (0, 0)
 
 
-def test_rounding_half_up_for_negative_values():
-    assert model.round_saturate(-3, 1) == -1
+def test_rounding_for_negative_values():
+    assert model.round_saturate(-3, 1) == -2
+    assert model.round_saturate(-1, 1) == 0
     assert model.round_saturate(3, 1) == 2
     assert model.round_saturate(-5, 2) == -1
-    assert model.round_saturate(-6, 2) == -1
+    assert model.round_saturate(-6, 2) == -2
     assert model.round_saturate(-7, 2) == -2
     assert model.round_saturate(-3, 0) == -3
 
 
+# TIES (release 1.1: round half to even)
+
+def tie(kept, shift):
+    """The accumulator half way between kept and kept + 1, kept being the
+    value that the shift keeps, floor(acc / 2^shift)."""
+    return kept * (1 << shift) + (1 << (shift - 1))
+
+
+# Even and odd kept values of both signs, then the saturation edges with
+# their outputs: the tie below 32767 stays even, the one above saturates,
+# the tie above -32768 goes down to it, and the one below saturates.
+TIE_KEPT = [0, -1, 2, 3, -2, -3, 682, 683, -682, -683]
+TIE_EDGES = [(32766, 32766), (32767, 32767), (-32767, -32766), (-32768, -32768),
+             (-32769, -32768)]
+
+
+def even_of(kept):
+    return kept if kept % 2 == 0 else kept + 1
+
+
+@pytest.mark.parametrize("shift", range(1, 16))
+def test_ties_round_to_even(shift):
+    for kept in TIE_KEPT:
+        acc = tie(kept, shift)
+        assert (acc >> shift, acc % (1 << shift)) == (kept, 1 << (shift - 1))
+        assert model.round_saturate(acc, shift) == even_of(kept), (acc, shift)
+        assert model.round_saturate(acc - 1, shift) == kept, (acc - 1, shift)
+        assert model.round_saturate(acc + 1, shift) == kept + 1, (acc + 1, shift)
+    for kept, out in TIE_EDGES:
+        assert model.round_saturate(tie(kept, shift), shift) == out, (kept, shift)
+
+
+def tie_elements(acc_i, acc_q):
+    """Layer elements for terms 0 to 3 on layers 0 to 3 with wi = -512,
+    -512, -512 and 1 and wq = 0, so that the sums are acc_i and acc_q."""
+    layers = [[0, 0] for _ in range(model.LAYERS)]
+    for part, acc in enumerate((acc_i, acc_q)):
+        coarse = -((acc + 256) // 512)
+        layers[3][part] = acc + 512 * coarse
+        for layer in range(3):
+            share = coarse // (3 - layer)
+            layers[layer][part] = share
+            coarse -= share
+    for element in layers:
+        assert all(-32768 <= value <= 32767 for value in element)
+    return [tuple(element) for element in layers]
+
+
+TIE_TERMS = model.unpack_entry(model.pack_entry([-512, -512, -512, 1], [0] * 4,
+                                                [0, 1, 2, 3], [1] * 4))
+
+
+@pytest.mark.parametrize("shift", range(1, 16))
+def test_ties_through_the_mixing(shift):
+    """Sums that the entry and element formats reach exactly at a tie."""
+    cases = [(kept, even_of(kept)) for kept in TIE_KEPT]
+    if shift <= 10:
+        cases += TIE_EDGES
+    for (kept_i, out_i), (kept_q, out_q) in zip(cases, cases[1:] + cases[:1]):
+        elements = tie_elements(tie(kept_i, shift), tie(kept_q, shift))
+        assert model.mix_element(elements, TIE_TERMS, shift) == (out_i, out_q)
+
+
 def test_saturation_after_rounding():
     assert model.round_saturate(1 << 27, 0) == 32767
     assert model.round_saturate(-(1 << 27), 0) == -32768
@@ -355,7 +419,7 @@
                     acc_q = ((xi * wq + xq * wi) * enable).sum(axis=1)
                     for part, acc in enumerate((acc_i, acc_q)):
                         if shift:
-                            acc = (acc + (1 << (shift - 1))) >> shift
+                            acc = (acc + (1 << (shift - 1)) - 1 + ((acc >> shift) & 1)) >> shift
                         out[:, 2 * half_index + part] = numpy.clip(acc, -32768, 32767)
                 for port in range(32):
                     data = 0
diff -Naur a/rtl/rgm_out_format.sv b/rtl/rgm_out_format.sv
--- a/rtl/rgm_out_format.sv
+++ b/rtl/rgm_out_format.sv
@@ -78,7 +78,13 @@
   end
 
   // ROUNDING
+  // Ties go to the even value. The sum is rounded half up, and an exact tie
+  // then clears bit r of the result, the kept value's lowest bit, which only
+  // an odd value has set. The tie is found beside the adder, so the carry
+  // chain is that of half up and the shift's decode does not enter it.
   logic signed [29:0] half;
+  logic [28:0]        dropped;    // bits that the shift drops
+  logic [3:0]         tie;
   logic signed [29:0] rounded [4];
   logic               rounded_valid;
   logic [4:0]         rounded_port;
@@ -88,10 +94,17 @@
   logic               rounded_start;
 
   assign half = (current_shift == 4'd0) ? 30'sd0 : 30'sd1 <<< (current_shift - 4'd1);
+  assign dropped = 29'(half[28:0] << 1) - 29'd1;
+
+  always_comb begin
+    for (int part = 0; part < 4; part++) begin
+      tie[part] = (current_shift != 4'd0) && ((sums[29*part+:29] & dropped) == half[28:0]);
+    end
+  end
 
   always_ff @(posedge clk) begin
     for (int part = 0; part < 4; part++) begin
-      rounded[part] <= 30'(signed'(sums[29*part+:29])) + half;
+      rounded[part] <= (30'(signed'(sums[29*part+:29])) + half) & ~(tie[part] ? half <<< 1 : 30'sd0);
     end
     rounded_port <= sums_port;
     rounded_shift <= current_shift;
diff -Naur a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,8 +9,8 @@
 Each run is selected by ``+test=NAME``. ``+seed=N`` changes the random traffic,
 and ``+period_ns`` sets the core clock (0.678 ns at sign-off). ``pclk`` runs at
 10.006 ns from a start of 3.217 ns, so its edges drift against ``clk``. The
-bench reads the reference model's cases from ``tests/cases/`` and writes no
-files.
+bench reads the reference model's cases from ``tests/cases/``, or from the
+folder given by ``+cases=DIR``, and writes no files.
 
 How it works
 ------------
@@ -21,7 +21,7 @@
 no header since reset), the release rule at each strobe and the status flags.
 Each beam-port beat is compared field by field with the beat that the model
 computes from the stored layer data and weight entry, with exact sums, round
-half up and saturation. A beat that no released symbol explains is an error,
+half to even (release 1.1; release 1.0 rounded half up) and saturation. A beat that no released symbol explains is an error,
 and so is a missing first beat.
 
 Inputs change at falling edges of their clock, and APB results are sampled
@@ -146,6 +146,16 @@
        second half held on ``wt``; the beats after the reset are discarded
        until a header, and carrier 2's later load lands.
      - R11, weight header rule
+   * - ``ties``
+     - One symbol of 2 PRBs on every carrier for each round shift 1 to 15,
+       and 0. Crafted weights and layer data put chosen sums exactly on a
+       tie with an even and an odd kept value of both signs, one away from a
+       tie, and on the ties at both saturation edges (kept 32766, 32767,
+       -32767, -32768 and -32769). Each is checked against the rule of
+       release 1.1 as well as by the bench's model. The edge ties beyond the
+       largest sum, 2^27 - 2048, are not sent (shift 12 below -32768, and
+       shifts 13 to 15). Prints how many sums release 1.0 rounds otherwise.
+     - Mixing and rounding, release 1.1
 
 The cases played by ``nprb_sweep`` are ``prb78``, ``prb3``, ``prb9`` and
 ``prb10`` in the first round, ``prb38``, ``prb12``, ``prb13`` and ``prb15`` in
diff -Naur a/tb/llobregat_rgm_tb.sv b/tb/llobregat_rgm_tb.sv
--- a/tb/llobregat_rgm_tb.sv
+++ b/tb/llobregat_rgm_tb.sv
@@ -192,11 +192,12 @@
   bit     reset_checks_on = 1'b0;
   bit     apb_reset_checks_on = 1'b0;
   bit     gap_check_on = 1'b0;
+  int     error_limit = 12;                 // the ties run prints every mismatch
 
   function automatic void fail(string message);
     errors++;
     $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
-    if (errors >= 12) begin
+    if (errors >= error_limit) begin
       $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
       $finish;
     end
@@ -273,12 +274,14 @@
   endfunction
 
   // MIXING AND ROUNDING
+  // Release 1.1: round half to even. Bit shift of the sum is the lowest bit
+  // of the kept value, and it adds itself to half less one.
   function automatic logic [15:0] round_saturate(longint acc, int shift);
     longint value;
     if (shift == 0)
       value = acc;
     else
-      value = (acc + (64'sd1 <<< (shift - 1))) >>> shift;
+      value = (acc + (64'sd1 <<< (shift - 1)) - 64'sd1 + ((acc >>> shift) & 64'sd1)) >>> shift;
     if (value > 32767)
       value = 32767;
     if (value < -32768)
@@ -427,12 +430,41 @@
   logic [79:0] load_bp [CASE_BP];
   logic [31:0] load_cfg [6];
   bit          case_mode [CARRIERS] = '{default: 1'b0};
+  string       case_dir = "tests/cases/";     // +cases=DIR reads them from elsewhere
   string       case_name [CARRIERS];
   int          case_next [CARRIERS] = '{default: 0};
   int          case_lm_count [CARRIERS] = '{default: 0};
   int          case_bp_count [CARRIERS] = '{default: 0};
   int          case_bp_next [CARRIERS] = '{default: 0};
 
+  // ties run: crafted layer data, the sums it aims at and the beats seen
+  localparam int TIES_N_PRB = 2;
+  localparam int TIES_PAIRS = 6 * TIES_N_PRB;
+  localparam int TIES_BEATS = 16 * TIES_PAIRS;
+  localparam int TIES_SLOTS = 4 * TIES_PAIRS;     // a pair's layer groups 0 to 3
+  localparam int TIES_MAX = 4 * TIES_SLOTS;
+  localparam int TIE_EVEN = 0;                    // at a tie, kept value even
+  localparam int TIE_ODD = 1;                     // at a tie, kept value odd
+  localparam int TIE_NEAR = 2;                    // one away from a tie
+  localparam int TIE_EDGE = 3;                    // a tie at a saturation edge
+  localparam int TIE_PLAIN = 4;                   // round shift 0
+  bit           ties_mode [CARRIERS] = '{default: 1'b0};
+  logic [63:0]  ties_lm [CARRIERS][TIES_BEATS];
+  logic [127:0] ties_entry [32];
+  longint       tie_acc [CARRIERS][TIES_MAX];
+  int           tie_kind [CARRIERS][TIES_MAX];
+  int           tie_beat [CARRIERS][TIES_MAX];
+  int           tie_element [CARRIERS][TIES_MAX];
+  int           tie_count [CARRIERS] = '{default: 0};
+  int           tie_shift [CARRIERS] = '{default: 0};
+  logic [63:0]  ties_seen [CARRIERS][32 * TIES_PAIRS];
+  int           ties_seen_count [CARRIERS] = '{default: 0};
+  int           ties_checked = 0;
+  int           ties_at_tie = 0;
+  int           ties_unlike_1_0 = 0;
+  int           ties_wrong = 0;
+  int           ties_shifts_done = 0;
+
   // RECORD LOOKUP
   function automatic int complete_bundles(int c, int r);
     int n;
@@ -1028,6 +1060,13 @@
     next_lm_slot_end[c] = 1'(rand64());
   endfunction
 
+  // random data, or the crafted beats of the ties run
+  function automatic logic [63:0] source_data(int c);
+    if (ties_mode[c])
+      return ties_lm[c][plan_beat[c] % TIES_BEATS];
+    return random_beat();
+  endfunction
+
   function automatic void source_step(int c, bit taken);
     plan_t entry;
     logic [71:0] beat;
@@ -1080,9 +1119,9 @@
       if (start && entry.gated)
         gate_open[c] = 1'b0;
       if (start)
-        beat = {1'b0, entry.slot_end, entry.parity, 1'b1, 4'(entry.number), random_beat()};
+        beat = {1'b0, entry.slot_end, entry.parity, 1'b1, 4'(entry.number), source_data(c)};
       else
-        beat = {1'b0, 2'(rand64()), 1'b0, 4'(rand64()), random_beat()};
+        beat = {1'b0, 2'(rand64()), 1'b0, 4'(rand64()), source_data(c)};
     end
     else begin
       drive_idle(c);
@@ -2461,7 +2500,7 @@
     int bp_count;
     for (int i = 0; i < 6; i++)
       load_cfg[i] = 32'hFFFF_FFFF;
-    $readmemh({"tests/cases/", name, ".cfg.hex"}, load_cfg);
+    $readmemh({case_dir, name, ".cfg.hex"}, load_cfg);
     if (load_cfg[5] === 32'hFFFF_FFFF || $isunknown(load_cfg[5]))
       $fatal(1, "case %s: configuration file missing or short", name);
     lm_count = int'(load_cfg[2]);
@@ -2472,9 +2511,9 @@
     load_lm[lm_count - 1] = 'x;
     load_bp[bp_count - 1] = 'x;
     load_wt[wt_count - 1] = 'x;
-    $readmemh({"tests/cases/", name, ".lm.hex"}, load_lm);
-    $readmemh({"tests/cases/", name, ".bp.hex"}, load_bp);
-    $readmemh({"tests/cases/", name, ".wt.hex"}, load_wt);
+    $readmemh({case_dir, name, ".lm.hex"}, load_lm);
+    $readmemh({case_dir, name, ".bp.hex"}, load_bp);
+    $readmemh({case_dir, name, ".wt.hex"}, load_wt);
     if ($isunknown(load_lm[lm_count - 1]) || $isunknown(load_bp[bp_count - 1]) || $isunknown(load_wt[wt_count - 1]))
       $fatal(1, "case %s: a data file is short", name);
     for (int i = 0; i < lm_count; i++)
@@ -2526,6 +2565,7 @@
     first = '{"prb78", "prb3", "prb9", "prb10"};
     second = '{"prb38", "prb12", "prb13", "prb15"};
     third = '{"prb16", "", "", ""};
+    $display("cases from %s", case_dir);
     power_on();
     play_round(first, 4);
     check_all_status("first round");
@@ -2604,6 +2644,308 @@
     check_all_status("latency end");
   endtask
 
+  // TIES (release 1.1)
+  // Each carrier sends one symbol of 2 PRBs for each round shift: carrier c
+  // takes shifts c + 1, c + 5, c + 9 and c + 13, and carrier 3 takes 0 last.
+  // Weights and layer data are crafted so that chosen sums fall exactly on a
+  // tie, one away from it, or on a tie at a saturation edge. Port g (0 to 3)
+  // has terms on layers 4g to 4g + 3 with wi = -512, -512, -512, 1 and
+  // wq = 0, so each element of its beat is a sum of its own,
+  // -512 * (x0 + x1 + x2) + x3. Port 4 + g has the same layers with
+  // wi = wq = -512, whose I sums 512 * sum(xq - xi) reach the edges of the
+  // large shifts in steps of 512. A slot is one layer group of one pair,
+  // read by one of these ports. The other ports hold random entries. Every
+  // beat is checked by the bench's model as in every run, and each aimed
+  // sum is checked once more here, from the specification's words: the
+  // nearest integer, a tie to the even one, then saturation.
+  function automatic longint tie_saturate(longint value);
+    if (value > 32767)
+      return 32767;
+    if (value < -32768)
+      return -32768;
+    return value;
+  endfunction
+
+  function automatic longint nearest_even(longint acc, int shift);
+    longint kept;
+    longint rest;
+    longint half;
+    if (shift == 0)
+      return tie_saturate(acc);
+    kept = acc >>> shift;
+    rest = acc - (kept <<< shift);
+    half = 64'sd1 <<< (shift - 1);
+    if (rest > half || (rest == half && kept[0]))
+      kept = kept + 1;
+    return tie_saturate(kept);
+  endfunction
+
+  // release 1.0, for the report only
+  function automatic longint half_up(longint acc, int shift);
+    if (shift == 0)
+      return tie_saturate(acc);
+    return tie_saturate((acc + (64'sd1 <<< (shift - 1))) >>> shift);
+  endfunction
+
+  function automatic logic [127:0] tie_entry(int g, bit coarse);
+    logic [127:0] entry;
+    entry = {rand64(), rand64()};
+    for (int k = 0; k < 4; k++) begin
+      entry[20*k +: 10] = (coarse || k < 3) ? 10'h200 : 10'h001;
+      entry[20*k + 10 +: 10] = coarse ? 10'h200 : 10'h000;
+      entry[80 + 4*k +: 4] = 4'(4 * g + k);
+      entry[96 + k] = 1'b1;
+    end
+    return entry;
+  endfunction
+
+  function automatic void tie_put(int c, int q, int layer, int field, longint value);
+    ties_lm[c][layer * TIES_PAIRS + q][16*field +: 16] = 16'(value);
+  endfunction
+
+  // splits value into count parts from low to high each, or returns 0
+  function automatic bit tie_split(longint value, int count, longint low, longint high, output longint parts [4]);
+    longint rest;
+    rest = value;
+    for (int k = 0; k < count; k++) begin
+      parts[k] = rest / (count - k);
+      rest -= parts[k];
+      if (parts[k] > high || parts[k] < low)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void tie_add(int c, longint acc, int kind);
+    tie_acc[c][tie_count[c]] = acc;
+    tie_kind[c][tie_count[c]] = kind;
+    tie_count[c]++;
+  endfunction
+
+  // the sum that the crafted data and the entry give, from the formula
+  function automatic longint tie_sum(int c, int beat, int element);
+    logic [127:0] entry;
+    logic [63:0]  word;
+    longint       acc_i;
+    longint       acc_q;
+    longint       x_i;
+    longint       x_q;
+    longint       w_i;
+    longint       w_q;
+    int           q;
+    int           half;
+    q = beat / 32;
+    half = element / 2;
+    entry = ties_entry[beat % 32];
+    acc_i = 0;
+    acc_q = 0;
+    for (int k = 0; k < 4; k++) begin
+      if (!entry[96 + k])
+        continue;
+      word = ties_lm[c][int'(entry[80 + 4*k +: 4]) * TIES_PAIRS + q];
+      x_i = longint'($signed(word[32*half +: 16]));
+      x_q = longint'($signed(word[32*half + 16 +: 16]));
+      w_i = longint'($signed(entry[20*k +: 10]));
+      w_q = longint'($signed(entry[20*k + 10 +: 10]));
+      acc_i += x_i * w_i - x_q * w_q;
+      acc_q += x_i * w_q + x_q * w_i;
+    end
+    return element % 2 == 0 ? acc_i : acc_q;
+  endfunction
+
+  // the aimed sums of one symbol and the layer data that reach them
+  function automatic void ties_prepare(int c, int shift);
+    int kept [10];
+    int edges [5];
+    int fine_slot;
+    int fine_used;
+    int coarse_slot;
+    int coarse_used;
+    int placed;
+    longint acc;
+    longint coarse;
+    longint parts [4];
+    longint d;
+    int q;
+    int g;
+    int field;
+    kept = '{0, -1, 2, 3, -2, -3, 682, 683, -682, -683};
+    edges = '{32766, 32767, -32767, -32768, -32769};
+    tie_count[c] = 0;
+    tie_shift[c] = shift;
+    if (shift == 0) begin
+      tie_add(c, 5, TIE_PLAIN);
+      tie_add(c, -5, TIE_PLAIN);
+      tie_add(c, 32767, TIE_PLAIN);
+      tie_add(c, 32768, TIE_PLAIN);
+      tie_add(c, -32768, TIE_PLAIN);
+      tie_add(c, -32769, TIE_PLAIN);
+    end
+    else begin
+      foreach (kept[i]) begin
+        acc = longint'(kept[i]) * (64'sd1 <<< shift) + (64'sd1 <<< (shift - 1));
+        tie_add(c, acc, kept[i] % 2 == 0 ? TIE_EVEN : TIE_ODD);
+        if (kept[i] == 2 || kept[i] == -3) begin
+          tie_add(c, acc - 1, TIE_NEAR);
+          tie_add(c, acc + 1, TIE_NEAR);
+        end
+      end
+      foreach (edges[i])
+        tie_add(c, longint'(edges[i]) * (64'sd1 <<< shift) + (64'sd1 <<< (shift - 1)), TIE_EDGE);
+    end
+
+    for (int i = 0; i < TIES_BEATS; i++)
+      ties_lm[c][i] = random_beat();
+    fine_slot = 0;
+    fine_used = 0;
+    coarse_slot = TIES_SLOTS - 1;
+    coarse_used = 0;
+    placed = 0;
+    for (int i = 0; i < tie_count[c]; i++) begin
+      acc = tie_acc[c][i];
+      // fine: x3 takes the rest of a multiple of 512
+      coarse = -((acc + 256) >>> 9);
+      if (fine_slot < coarse_slot && tie_split(coarse, 3, -32768, 32767, parts)) begin
+        q = fine_slot / 4;
+        g = fine_slot % 4;
+        field = fine_used;
+        for (int k = 0; k < 3; k++)
+          tie_put(c, q, 4*g + k, field, parts[k]);
+        tie_put(c, q, 4*g + 3, field, acc + 512 * coarse);
+        tie_beat[c][placed] = 32 * q + g;
+        tie_element[c][placed] = field;
+        fine_used++;
+        if (fine_used == 4) begin
+          fine_used = 0;
+          fine_slot++;
+        end
+      end
+      // coarse: each term gives 512 * (xq - xi), an I sum and its Q beside it
+      else if (acc % 512 == 0 && coarse_slot > fine_slot && tie_split(acc / 512, 4, -65535, 65535, parts)) begin
+        q = coarse_slot / 4;
+        g = coarse_slot % 4;
+        for (int k = 0; k < 4; k++) begin
+          d = parts[k];
+          tie_put(c, q, 4*g + k, 2 * coarse_used, d >= 0 ? -32768 : -32768 - d);
+          tie_put(c, q, 4*g + k, 2 * coarse_used + 1, d >= 0 ? d - 32768 : -32768);
+        end
+        tie_beat[c][placed] = 32 * q + 4 + g;
+        tie_element[c][placed] = 2 * coarse_used;
+        coarse_used++;
+        if (coarse_used == 2) begin
+          coarse_used = 0;
+          coarse_slot--;
+        end
+      end
+      else begin
+        $display("ties: carrier %0d round shift %0d: sum %0d is beyond the largest sum that the formats give (2^27 - 2048), not sent", c, shift, acc);
+        continue;
+      end
+      tie_acc[c][placed] = acc;
+      tie_kind[c][placed] = tie_kind[c][i];
+      placed++;
+    end
+    tie_count[c] = placed;
+  endfunction
+
+  function automatic void ties_check(int c);
+    longint acc;
+    longint seen;
+    longint wanted;
+    longint old_rule;
+    int shift;
+    int differ;
+    int wrong;
+    int beat;
+    string kinds [5];
+    kinds = '{"tie, kept value even", "tie, kept value odd", "one away from a tie", "tie at a saturation edge", "no shift"};
+    shift = tie_shift[c];
+    differ = 0;
+    wrong = 0;
+    if (ties_seen_count[c] != 32 * TIES_PAIRS)
+      fail($sformatf("ties: carrier %0d sent %0d beats at round shift %0d, %0d expected", c, ties_seen_count[c], shift, 32 * TIES_PAIRS));
+    for (int i = 0; i < tie_count[c]; i++) begin
+      beat = tie_beat[c][i];
+      acc = tie_sum(c, beat, tie_element[c][i]);
+      if (acc != tie_acc[c][i])
+        bench_fault($sformatf("ties: crafted sum is %0d, %0d aimed at", acc, tie_acc[c][i]));
+      seen = longint'($signed(ties_seen[c][beat][16*tie_element[c][i] +: 16]));
+      wanted = nearest_even(acc, shift);
+      old_rule = half_up(acc, shift);
+      ties_checked++;
+      if (tie_kind[c][i] != TIE_NEAR && tie_kind[c][i] != TIE_PLAIN)
+        ties_at_tie++;
+      if (wanted != old_rule) begin
+        differ++;
+        ties_unlike_1_0++;
+      end
+      if (seen != wanted) begin
+        wrong++;
+        ties_wrong++;
+        fail($sformatf("ties: carrier %0d round shift %0d sum %0d (%s, pair %0d port %0d element %0d): saw %0d, expected %0d (release 1.0 gives %0d)",
+                       c, shift, acc, kinds[tie_kind[c][i]], beat / 32, beat % 32, tie_element[c][i], seen, wanted, old_rule));
+      end
+    end
+    $display("ties: carrier %0d round shift %0d: %0d sums checked, %0d where release 1.0 rounds otherwise, %0d wrong",
+             c, shift, tie_count[c], differ, wrong);
+    ties_shifts_done++;
+  endfunction
+
+  // beats of the symbol that each carrier sends in the ties run
+  always @(posedge clk) begin
+    for (int c = 0; c < CARRIERS; c++) begin
+      if (ties_mode[c] && rst_n === 1'b1 && bp_valid[c] === 1'b1) begin
+        if (bp_symbol_start[c] === 1'b1)
+          ties_seen_count[c] = 0;
+        if (ties_seen_count[c] < 32 * TIES_PAIRS)
+          ties_seen[c][ties_seen_count[c]] = bp_data[64*c +: 64];
+        ties_seen_count[c]++;
+      end
+    end
+  end
+
+  task automatic test_ties();
+    int shift;
+    error_limit = 1000;
+    for (int p = 0; p < 32; p++)
+      ties_entry[p] = p < 8 ? tie_entry(p % 4, p >= 4) : random_entry();
+    power_on();
+    for (int c = 0; c < CARRIERS; c++)
+      cfg_write(carrier_addr(c, N_PRB_REG), TIES_N_PRB);
+    for (int c = 0; c < CARRIERS; c++) begin
+      wt_put(1'b1, header_word(c, 0, 0));
+      for (int p = 0; p < 32; p++) begin
+        wt_put(1'b0, ties_entry[p][63:0]);
+        wt_put(1'b0, ties_entry[p][127:64]);
+      end
+    end
+    cfg_write(ENABLE_ADDR, 32'hF);
+    for (int round = 0; round < 4; round++) begin
+      for (int c = 0; c < CARRIERS; c++) begin
+        shift = (round == 3 && c == 3) ? 0 : 4 * round + c + 1;
+        cfg_write(carrier_addr(c, ROUND_SHIFT_REG), shift);
+        ties_prepare(c, shift);
+        ties_mode[c] = 1'b1;
+        add_symbol(c, round + 1, 1'b0, 1'b0, 96 * TIES_N_PRB);
+      end
+      if (round == 0)
+        enable_by_strobe();
+      else
+        auto_strobe = 1'b1;
+      for (int c = 0; c < CARRIERS; c++)
+        wait_released(c, round + 1);
+      auto_strobe = 1'b0;
+      drain();
+      for (int c = 0; c < CARRIERS; c++)
+        ties_check(c);
+    end
+    if (ties_shifts_done != 16)
+      fail($sformatf("ties: %0d symbols checked, 16 expected", ties_shifts_done));
+    $display("ties: %0d sums checked over round shifts 0 to 15, %0d of them at a tie, %0d where release 1.0 rounds otherwise, %0d wrong",
+             ties_checked, ties_at_tie, ties_unlike_1_0, ties_wrong);
+    check_all_status("ties end");
+  endtask
+
   // WATCHDOG
   initial begin
     string name;
@@ -2643,6 +2985,9 @@
     for (int i = 0; i < test_name.len(); i++)
       seed = seed * 31 + int'(test_name[i]);
     void'($value$plusargs("seed=%d", seed));
+    if ($value$plusargs("cases=%s", case_dir) && case_dir.len() > 0 &&
+        case_dir.substr(case_dir.len() - 1, case_dir.len() - 1) != "/")
+      case_dir = {case_dir, "/"};
     rng = 64'h9E3779B97F4A7C15 ^ longint'(seed) * 64'hD1B54A32D192ED03;
     void'(rand64());
     $display("test %s, seed %0d", test_name, seed);
@@ -2745,10 +3090,18 @@
   end
 
   initial begin
-    string names [10];
+    wait (started);
+    if (test_name == "ties") begin
+      test_ties();
+      finish_run();
+    end
+  end
+
+  initial begin
+    string names [11];
     bit known;
     wait (started);
-    names = '{"workload", "stalls", "apb", "core_reset", "apb_reset", "framing", "carriers", "slot_switch", "nprb_sweep", "latency"};
+    names = '{"workload", "stalls", "apb", "core_reset", "apb_reset", "framing", "carriers", "slot_switch", "nprb_sweep", "latency", "ties"};
     known = 1'b0;
     foreach (names[i])
       if (names[i] == test_name)
