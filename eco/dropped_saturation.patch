DROPPED saturates at 0xFFFF from release 1.1

The change to the RTL, the model, the bench and the interface document, as a diff against release 1.0's
sources. make LEVEL=msdd_top_eco eco-source applies it with patch -p1 to a copy in build/eco/src.

diff --git a/design.json b/design.json
index becad43..438fbbe 100644
--- a/design.json
+++ b/design.json
@@ -71,6 +71,7 @@
       "+test=doppler",
       "+test=config",
       "+test=framing",
+      "+test=drop_saturation",
       "+test=bist",
       "+test=bist_traffic",
       "+test=bist_grant",
diff --git a/doc/interface.rst b/doc/interface.rst
index 94d4b37..a6aeedf 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -152,7 +152,8 @@ The receiver counts the words of the open burst and applies these rules:
      - Accepted and discarded without counting.
 
 A word with both ``in_first`` and ``in_last`` opens a burst and drops it at
-once (one count). A dropped burst never reaches the queue or the east port.
+once (one count). If a burst was open, it is dropped as well, so that word
+counts two. A dropped burst never reaches the queue or the east port.
 
 ``in_ready`` is 0 while the core is in reset, until the committed configuration
 has been applied after a core reset, from the start of a BIST session until the
@@ -268,22 +269,27 @@ writes. Writes to read-only registers are ignored without an error.
      - ``DROPPED``
      - RO
      - 0
-     - [15:0] malformed bursts dropped at the west port, wrapping
+     - [15:0] malformed bursts dropped at the west port. The count
+       saturates at 0xFFFF and holds there until a core reset. A word that
+       counts two at 0xFFFE also gives 0xFFFF.
    * - 0x024
      - ``DISCARDED``
      - RO
      - 0
-     - [15:0] bursts discarded by BIST starts, wrapping
+     - [15:0] bursts discarded by BIST starts, wrapping at 65,536 because
+       you take the difference of two reads
    * - 0x028
      - ``ACCEPTED``
      - RO
      - 0
-     - [15:0] complete bursts queued, wrapping
+     - [15:0] complete bursts queued, wrapping at 65,536 because you take
+       the difference of two reads
    * - 0x02C
      - ``SENT``
      - RO
      - 0
-     - [15:0] results sent east, wrapping
+     - [15:0] results sent east, wrapping at 65,536 because you take the
+       difference of two reads
 
 Any other offset completes with ``apb_pslverr`` = 1, reads 0 and has no effect.
 ``apb_prdata`` is 0 in every cycle except the access phase of a read, and
diff --git a/model/msdd_model.py b/model/msdd_model.py
index 84e2e0f..0b6e277 100644
--- a/model/msdd_model.py
+++ b/model/msdd_model.py
@@ -278,6 +278,41 @@ def detect(samples, config=DEFAULT_CONFIG, descriptor=0):
     return Result(winner, rerun.total, bits, words, runs, rerun)
 
 
+# West port framing and burst counters
+
+COUNTER_MAX = 0xFFFF
+
+
+@dataclass
+class WestPort:
+    open: bool = False
+    index: int = 0
+    dropped: int = 0
+    accepted: int = 0
+
+    def count_drops(self, count):
+        # Saturate, because a faulty sender can wrap the count between two reads
+        self.dropped = min(COUNTER_MAX, self.dropped + count)
+
+    def transfer(self, first, last):
+        drops = 0
+        if first:
+            drops = int(self.open) + int(last)
+            self.open = not last
+            self.index = 1
+        elif self.open:
+            if self.index == SYMBOLS - 1 and last:
+                self.open = False
+                self.accepted = (self.accepted + 1) & COUNTER_MAX
+            elif self.index == SYMBOLS - 1 or last:
+                self.open = False
+                drops = 1
+            else:
+                self.index += 1
+        self.count_drops(drops)
+        return drops
+
+
 # Sample words
 
 def pack_sample(sample):
diff --git a/model/test_model.py b/model/test_model.py
index 06d6c1d..e1559de 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -256,6 +256,86 @@ def test_committed_vectors_catch_a_change():
     assert vector_mismatches(bursts, expected, [0]) == [0]
 
 
+# West port counters
+
+def send_words(port, count, first_at=0, last_at=model.SYMBOLS - 1):
+    for w in range(count):
+        port.transfer(w == first_at, w == last_at)
+
+
+def test_framing_counts():
+    port = model.WestPort()
+    send_words(port, 256)
+    send_words(port, 100, last_at=-1)
+    send_words(port, 256)
+    send_words(port, 51, last_at=50)
+    send_words(port, 20, first_at=-1, last_at=-1)
+    send_words(port, 1, first_at=-1, last_at=0)
+    send_words(port, 256)
+    send_words(port, 258, last_at=-1)
+    send_words(port, 256)
+    send_words(port, 1, last_at=0)
+    send_words(port, 256)
+    assert (port.dropped, port.accepted) == (4, 5)
+
+
+def drop_saturation_errors(port):
+    errors = []
+
+    def expect(value, what):
+        if port.dropped != value:
+            errors.append(f"{what}: {port.dropped:#06x}, expected {value:#06x}")
+
+    # Count up to 0xFFFE one drop at a time
+    for _ in range(0xFFFE):
+        port.transfer(True, True)
+    expect(0xFFFE, "one drop at a time")
+
+    # Drop an open burst and the word's own burst in one transfer
+    for value in (0xFFFE, 0xFFFF):
+        port.transfer(True, False)
+        if port.transfer(True, True) != 2:
+            errors.append("in_first with in_last on an open burst did not drop two")
+        expect(0xFFFF, f"two drops at {value:#06x}")
+
+    # Every other kind of drop at saturation
+    send_words(port, 100, last_at=-1)
+    send_words(port, 51, last_at=50)
+    send_words(port, 258, last_at=-1)
+    for _ in range(1000):
+        port.transfer(True, True)
+    expect(0xFFFF, "drops after saturation")
+
+    # Complete bursts still count, and ACCEPTED wraps
+    port.accepted = 0xFFFF
+    send_words(port, 256)
+    if port.accepted != 0:
+        errors.append(f"ACCEPTED {port.accepted:#06x} after 0xffff and one burst, expected 0")
+    expect(0xFFFF, "after a complete burst")
+
+    # One drop at a time from 0xFFFE
+    port.dropped = 0xFFFE
+    for _ in range(3):
+        port.transfer(True, True)
+    expect(0xFFFF, "single drops from 0xfffe")
+    return errors
+
+
+def test_drop_count_saturates():
+    errors = drop_saturation_errors(model.WestPort())
+    assert not errors, errors
+
+
+def test_drop_saturation_catches_wrapping():
+    class WrappingPort(model.WestPort):
+        def count_drops(self, count):
+            self.dropped = (self.dropped + count) & 0xFFFF
+
+    errors = drop_saturation_errors(WrappingPort())
+    assert errors, "the saturation check passed a wrapping count"
+    print(f"    wrapping count caught: {errors[0]}")
+
+
 def main():
     tests = [(name, func) for name, func in globals().items() if name.startswith("test_")]
     passed = failed = 0
diff --git a/rtl/msdd_ingest.sv b/rtl/msdd_ingest.sv
index 59bbc78..22e21db 100644
--- a/rtl/msdd_ingest.sv
+++ b/rtl/msdd_ingest.sv
@@ -37,6 +37,7 @@ module msdd_ingest
   logic [1:0] drop_count;
   logic       push_seen;
   logic [1:0] drops_seen;
+  logic [16:0] dropped_sum;
 
   assign transfer = in_valid && in_ready;
   assign last_word = index == 8'(SYMBOLS - 1);
@@ -97,7 +98,10 @@ module msdd_ingest
 
   // Count bursts
   // The events are registered first to keep the counters' carry chains off
-  // the input port paths.
+  // the input port paths. The drop count saturates, because a faulty sender
+  // can wrap it between two reads.
+  assign dropped_sum = {1'b0, dropped} + 17'(drops_seen);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       push_seen <= 1'b0;
@@ -107,7 +111,7 @@ module msdd_ingest
     end else begin
       push_seen <= burst_push;
       drops_seen <= drop_count;
-      dropped <= dropped + 16'(drops_seen);
+      dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
       if (push_seen)
         accepted <= accepted + 16'd1;
     end
diff --git a/tb/README.rst b/tb/README.rst
index dc20c94..ab43d5f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -37,8 +37,8 @@ Runs
 ----
 
 The cycle counts and times are from Verilator on the RTL at E = 1 (one
-process, ``-O2``), 13 s for the ten runs together on a busy machine. The
-simulator of ``tools/`` takes about 6 s for the same runs on the RTL. On the
+process, ``-O2``), 13.1 s for the eleven runs together with ``THREADS=1``. The
+simulator of ``tools/`` takes about 6.5 s for the same runs on the RTL. On the
 flat placed netlist it took about 2 minutes, and every run passed from an
 unknown start, before the fine grid and the checks in every cycle were added.
 The netlist runs have not been repeated since.
@@ -56,13 +56,13 @@ The netlist runs have not been repeated since.
        ``FIGURE bursts_per_s``, counted from the fourth result to the last.
        Fails below 48,000 bursts per second. Its activity is used for power.
      - 75,215
-     - 0.5
+     - 0.7
    * - ``uncontended``
      - Six bursts at the payload's peak rate (one per 3,200 cycles). Every
        burst must meet idle instances and end within 8,192/E + 2,800 cycles.
        Prints ``FIGURE engines`` and ``FIGURE latency_cycles``.
      - 27,157
-     - 0.2
+     - 0.3
    * - ``doppler``
      - All 27 cases and the normalization case on the default grid, all 27 on
        the alternative grid, and the eight fine-grid bursts on the fine grid,
@@ -70,7 +70,7 @@ The netlist runs have not been repeated since.
        read every entry of the sine table. Prints the hypothesis found for
        each Doppler offset.
      - 172,407
-     - 1.1
+     - 1.7
    * - ``config``
      - A commit after draining with ``STATUS.IDLE``, a commit during traffic
        (each result from one whole set, the switch monotonic in burst order,
@@ -86,6 +86,16 @@ The netlist runs have not been repeated since.
        be received whole.
      - 22,245
      - 0.2
+   * - ``drop_saturation``
+     - Malformed bursts at one per cycle (``in_first`` with ``in_last`` on
+       every word). ``DROPPED`` must read 40,000, then 0xFFFE, then 0xFFFF
+       after a word that counts two at 0xFFFE and another at 0xFFFF, and
+       0xFFFF after every other kind of drop and after ``presetn`` alone.
+       Four good bursts then pass with ``ACCEPTED`` and ``SENT`` at 4 and
+       ``DISCARDED`` at 0. A core reset must clear the count, and 70,000
+       more drops must take it to 0xFFFF with no read below the one before.
+     - 149,676
+     - 0.9
    * - ``bist``
      - Sessions from the pin, from ``BIST_CTRL`` and from the pin again, with
        the 6,000-cycle bound, ``BIST_RESULT`` = 0, the four-phase pins,
@@ -93,7 +103,7 @@ The netlist runs have not been repeated since.
        request ignored during a session, and no session from a
        ``bist_start`` that is high when the core leaves reset.
      - 40,592
-     - 0.3
+     - 0.2
    * - ``bist_traffic``
      - A session started by the pin with one burst open at the west port,
        one dispatching and four searching, one started over APB with every
@@ -101,14 +111,14 @@ The netlist runs have not been repeated since.
        each instance. ``DISCARDED`` must count every lost burst, and bursts
        flow again after each session.
      - 119,437
-     - 0.8
+     - 0.7
    * - ``bist_grant``
      - A session started at each cycle from 18 before to 3 after the expected
        header of a result, so that the start meets the grant in flight and
        the result on the east port. Each result is sent whole or counted in
        ``DISCARDED``, and the sweep must see both.
      - 415,950
-     - 3.5
+     - 2.4
    * - ``resets``
      - From a random state: both resets at their minimum length, ``rst_n``
        alone for 300 cycles with APB accesses inside it, ``rst_n`` and
@@ -119,7 +129,7 @@ The netlist runs have not been repeated since.
        reset while a commit is held, and both resets with ``test_mode`` = 1,
        where the synchronizers pass the ports through.
      - 99,179
-     - 0.9
+     - 0.6
    * - ``resets_commit``
      - From a random state: ``rst_n``, ``presetn`` and both at their minimum
        length, asserted 0 to 24 core cycles after the setup phase of a
@@ -130,7 +140,7 @@ The netlist runs have not been repeated since.
        others the reset values. Each case ends with a burst that shows the
        set in use.
      - 841,197
-     - 5.8
+     - 5.1
 
 Checks in every run
 -------------------
@@ -350,6 +360,9 @@ listed.
      - ``framing``
      - result with descriptor affd matches no burst in the core (header
        affd35b5)
+   * - Receiver of release 1.0, whose ``DROPPED`` wraps
+     - ``drop_saturation``
+     - two drops at fffe: DROPPED read 00000000, expected ffff
 
 Mutants and coverage
 --------------------
@@ -450,5 +463,6 @@ bursts and stops before the end is not seen. The bench cannot see when a search
 starts, so a result may use either set while a commit races it, and the
 exact set is required only where ``IDLE`` and ``COMMIT_DONE`` fix it. The
 reset sweep checks each case with one burst, so it tells which set the core
-ended with but not when it was applied. Gate-level runs are left to the
-sign-off command and were not run here.
+ended with but not when it was applied. No run reaches 65,536 bursts, so
+the wrap of ``ACCEPTED``, ``SENT`` and ``DISCARDED`` is not checked.
+Gate-level runs are left to the sign-off command and were not run here.
diff --git a/tb/msdd_tb_tests.svh b/tb/msdd_tb_tests.svh
index 3419083..7dc24e8 100644
--- a/tb/msdd_tb_tests.svh
+++ b/tb/msdd_tb_tests.svh
@@ -967,18 +967,122 @@
     wait_idle("reset sweep");
   endtask
 
+  // Drop count saturation
+  bit          flood_busy = 1'b0;
+  logic [15:0] dropped_read = '0;
+
+  // Every word carries in_first and in_last, so each one opens a burst and drops it
+  task automatic send_drops(input int count);
+    bit taken;
+    for (int n = 0; n < count; n++)
+      put_word(random32(), 1'b1, 1'b1, 16'(random32()), taken);
+  endtask
+
+  // Open a burst, then drop it and the next word's own burst in one cycle
+  task automatic send_double_drop();
+    bit taken;
+    put_word(random32(), 1'b1, 1'b0, 16'(random32()), taken);
+    put_word(random32(), 1'b1, 1'b1, 16'(random32()), taken);
+  endtask
+
+  // Read DROPPED once the copy has settled
+  task automatic check_dropped(input logic [15:0] expected, input string what);
+    logic [31:0] data;
+    repeat (STATUS_DELAY + 2) @(negedge pclk);
+    apb_read(DROPPED_ADDR, data);
+    dropped_read = data[15:0];
+    if (data !== {16'h0, expected})
+      fail($sformatf("%s: DROPPED read %h, expected %h", what, data, expected));
+    else
+      note($sformatf("%s: DROPPED %h", what, data[15:0]));
+  endtask
+
+  // Send drops while DROPPED is polled. A count that wraps shows as a read below the one before.
+  task automatic flood_drops(input int count, input logic [15:0] expected, input string what);
+    logic [31:0] data;
+    int          reads = 0;
+    flood_busy = 1'b1;
+    fork
+      begin
+        send_drops(count);
+        flood_busy = 1'b0;
+      end
+    join_none
+    while (flood_busy) begin
+      apb_read(DROPPED_ADDR, data);
+      reads++;
+      if (data[15:0] < dropped_read)
+        fail($sformatf("%s: DROPPED fell from %h to %h", what, dropped_read, data[15:0]));
+      dropped_read = data[15:0];
+    end
+    note($sformatf("%s: %0d drops sent, DROPPED read %0d times meanwhile", what, count, reads));
+    check_dropped(expected, what);
+  endtask
+
+  // DROPPED flooded past 65,535 at one drop per cycle
+  task automatic test_drop_saturation();
+    logic [15:0] zero [4] = '{4{16'h0}};
+
+    start_up(1'b0);
+    check_counters(zero, 0, 0, 0, 0, "start-up");
+
+    // Count below saturation
+    note("drops below saturation");
+    flood_drops(40000, 16'd40000, "40000 drops");
+    flood_drops(65534 - 40000, 16'hFFFE, "65534 drops");
+
+    // Two drops in one cycle at 0xFFFE and at 0xFFFF
+    note("two drops in one cycle");
+    send_double_drop();
+    check_dropped(16'hFFFF, "two drops at fffe");
+    send_double_drop();
+    check_dropped(16'hFFFF, "two drops at ffff");
+
+    // Every kind of drop after saturation
+    note("drops after saturation");
+    send_words(5, 100, 0, -1, 16'(random32()));
+    send_words(7, 51, 0, 50, 16'(random32()));
+    send_words(10, 258, 0, -1, 16'(random32()));
+    flood_drops(1000, 16'hFFFF, "1003 drops after saturation");
+
+    // An APB reset alone leaves the count in the core
+    note("presetn alone at saturation");
+    apb_reset(APB_RESET_MIN);
+    check_dropped(16'hFFFF, "after presetn alone");
+
+    // Good bursts still go through, one to each instance, and drops leave the other counters alone
+    note("good bursts after saturation");
+    send_cases(3, 4);
+    wait_results(4, burst_time(4), "good bursts after saturation");
+    check_counters(zero, 16'hFFFF, 0, 4, 4, "after saturation");
+
+    // A core reset clears the count, and counting starts again
+    note("core reset");
+    core_reset(CORE_RESET_MIN);
+    wait_ready(2000, "after the core reset");
+    check_counters(zero, 0, 0, 0, 0, "after the core reset");
+    send_double_drop();
+    check_dropped(16'd2, "two drops after the core reset");
+
+    // Saturate again one drop at a time, polling across 0xFFFF
+    note("one drop at a time past saturation");
+    flood_drops(70000, 16'hFFFF, "70002 drops after the core reset");
+    wait_idle("drop saturation");
+  endtask
+
   task automatic run_test(input string name);
     case (name)
-      "workload":      test_workload();
-      "uncontended":   test_uncontended();
-      "doppler":       test_doppler();
-      "config":        test_config();
-      "framing":       test_framing();
-      "bist":          test_bist();
-      "bist_traffic":  test_bist_traffic();
-      "bist_grant":    test_bist_grant();
-      "resets":        test_resets();
-      "resets_commit": test_resets_commit();
-      default:         fail($sformatf("no run named %s", name));
+      "workload":        test_workload();
+      "uncontended":     test_uncontended();
+      "doppler":         test_doppler();
+      "config":          test_config();
+      "framing":         test_framing();
+      "bist":            test_bist();
+      "bist_traffic":    test_bist_traffic();
+      "bist_grant":      test_bist_grant();
+      "resets":          test_resets();
+      "resets_commit":   test_resets_commit();
+      "drop_saturation": test_drop_saturation();
+      default:           fail($sformatf("no run named %s", name));
     endcase
   endtask
diff --git a/tb/runs.txt b/tb/runs.txt
index abbd0ab..0fc53eb 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -3,6 +3,7 @@
 +test=doppler
 +test=config
 +test=framing
++test=drop_saturation
 +test=bist
 +test=bist_traffic
 +test=bist_grant
diff --git a/tb/runs_inside.txt b/tb/runs_inside.txt
index 1c2d754..e3ea6f0 100644
--- a/tb/runs_inside.txt
+++ b/tb/runs_inside.txt
@@ -3,6 +3,7 @@
 +test=doppler +inside
 +test=config +inside
 +test=framing +inside
++test=drop_saturation +inside
 +test=bist +inside
 +test=bist_traffic +inside
 +test=bist_grant +inside
