ACCESS_ERROR and refused APB accesses from release 1.3

The change to the RTL, the model, the bench and the interface document, as a diff against release 1.1's
patched sources. make LEVEL=msdd_top_metal_eco eco-source applies it with patch -p1, after
eco/dropped_saturation.patch, to a copy in build/eco_1_3/src.

diff --git a/design.json b/design.json
index 438fbbe..752a832 100644
--- a/design.json
+++ b/design.json
@@ -72,6 +72,7 @@
       "+test=config",
       "+test=framing",
       "+test=drop_saturation",
+      "+test=access_error",
       "+test=bist",
       "+test=bist_traffic",
       "+test=bist_grant",
diff --git a/doc/interface.rst b/doc/interface.rst
index a6aeedf..5aa36c4 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -210,7 +210,8 @@ Registers
 The APB3 slave answers on ``apb_paddr[11:0]``. Accesses take two ``pclk`` cycles
 (no wait state) except a ``COMMIT`` write during a configuration transfer, which
 is held with ``apb_pready`` = 0 (see below). Reserved bits read 0 and ignore
-writes. Writes to read-only registers are ignored without an error.
+writes. A write to a RO register or a read of a WO register is refused (see
+below the table).
 
 .. list-table::
    :header-rows: 1
@@ -254,7 +255,8 @@ writes. Writes to read-only registers are ignored without an error.
      - RO
      - 0x0000_0000
      - Bit 0 ``IDLE``, bit 1 ``COMMIT_DONE``, bit 2 ``CORE_READY``, bit 3
-       ``BIST_BUSY``, bit 4 ``BIST_DONE``, bit 5 ``BIST_FAIL``
+       ``BIST_BUSY``, bit 4 ``BIST_DONE``, bit 5 ``BIST_FAIL``, bit 6
+       ``ACCESS_ERROR``
    * - 0x018
      - ``BIST_CTRL``
      - WO
@@ -292,7 +294,14 @@ writes. Writes to read-only registers are ignored without an error.
        difference of two reads
 
 Any other offset completes with ``apb_pslverr`` = 1, reads 0 and has no effect.
-``apb_prdata`` is 0 in every cycle except the access phase of a read, and
+So do the core registers while the core is in reset (see Resets), and so does
+every access that the Access column does not allow:
+
+- a write to ``ID``, ``STATUS``, ``BIST_RESULT``, ``DROPPED``, ``DISCARDED``,
+  ``ACCEPTED`` or ``SENT``, which changes no register;
+- a read of ``COMMIT`` or ``BIST_CTRL``, which returns 0 and starts nothing.
+
+Every such access also sets ``STATUS.ACCESS_ERROR``. ``apb_prdata`` is 0 in every cycle except the access phase of a read, and
 ``apb_pslverr`` is 0 except in the access phase of a failing transfer.
 
 ``STATUS`` bits:
@@ -307,8 +316,15 @@ Any other offset completes with ``apb_pslverr`` = 1, reads 0 and has no effect.
 - ``BIST_DONE`` is 0 from a ``BIST_CTRL`` start write until that session has
   ended, so a status read never shows the result of an older session as new.
 - ``BIST_FAIL`` is the OR of ``BIST_RESULT``.
-
-``STATUS``, ``BIST_RESULT`` and the four counters are copies of core registers.
+- ``ACCESS_ERROR`` is 1 from the end of any access that completed with
+  ``apb_pslverr`` = 1, whatever its cause, until a read of ``STATUS``, which
+  returns it and clears it. It is an APB register, so ``presetn`` clears it,
+  and a core reset (``rst_n``) leaves it as it is. A controller that polls
+  ``STATUS`` clears the flag with every read, so check it in each value you
+  read.
+
+``STATUS`` bits 0 to 5, ``BIST_RESULT`` and the four counters are copies of
+core registers.
 A change in the core is seen over APB within 16 ``pclk`` cycles.
 
 ``BIST_RESULT`` bit assignment:
diff --git a/model/msdd_model.py b/model/msdd_model.py
index 0b6e277..4ca208c 100644
--- a/model/msdd_model.py
+++ b/model/msdd_model.py
@@ -1,7 +1,7 @@
 # MSDD detector reference model
 
 import math
-from dataclasses import dataclass
+from dataclasses import dataclass, field
 
 SYMBOL_RATE = 9600
 HYPOTHESES = 32
@@ -349,3 +349,97 @@ def make_burst(rng, doppler_hz, amplitude, sigma, bits=None):
         q = amplitude * math.sin(angle) + rng.gauss(0, sigma)
         samples.append((clip16(i), clip16(q)))
     return samples, bits
+
+
+# APB register access rules and the ACCESS_ERROR flag
+
+BLOCK_ID = 0x4D53_4444
+ACCESS_ERROR = 1 << 6
+
+
+@dataclass(frozen=True)
+class Register:
+    name: str
+    access: str
+    core: bool
+
+
+# Core registers answer with an error while the core is in reset: the core side of COMMIT and BIST_CTRL
+# and the copies of BIST_RESULT and the counters. STATUS stays readable and shows CORE_READY = 0.
+REGISTERS = {
+    0x000: Register("ID", "RO", False),
+    0x004: Register("DOPPLER_BASE", "RW", False),
+    0x008: Register("DOPPLER_DELTA", "RW", False),
+    0x00C: Register("FORGET", "RW", False),
+    0x010: Register("COMMIT", "WO", True),
+    0x014: Register("STATUS", "RO", False),
+    0x018: Register("BIST_CTRL", "WO", True),
+    0x01C: Register("BIST_RESULT", "RO", True),
+    0x020: Register("DROPPED", "RO", True),
+    0x024: Register("DISCARDED", "RO", True),
+    0x028: Register("ACCEPTED", "RO", True),
+    0x02C: Register("SENT", "RO", True),
+}
+
+OFFSETS = {register.name: offset for offset, register in REGISTERS.items()}
+FIELD_MASKS = {"DOPPLER_BASE": 0xFFFF_FFFF, "DOPPLER_DELTA": 0xFFFF_FFFF, "FORGET": 0xFF}
+
+
+def configuration_values(config=DEFAULT_CONFIG):
+    return {"DOPPLER_BASE": config.base, "DOPPLER_DELTA": config.delta, "FORGET": config.forget}
+
+
+@dataclass
+class RegisterFile:
+    core_alive: bool = True
+    access_error: bool = False
+    values: dict = field(default_factory=configuration_values)
+    commits: int = 0
+    bist_starts: int = 0
+
+    def refused(self, offset, write):
+        register = REGISTERS.get(offset)
+        if register is None:
+            return True
+        if register.access == ("RO" if write else "WO"):
+            return True
+        return register.core and not self.core_alive
+
+    def read_value(self, name):
+        if name == "ID":
+            return BLOCK_ID
+        if name == "STATUS":
+            return ACCESS_ERROR if self.access_error else 0
+        return self.values.get(name, 0)
+
+    # Return pslverr and the read data. STATUS reads show bit 6 alone, because bits 0 to 5 are core copies.
+    def access(self, offset, write, data=0):
+        if self.refused(offset, write):
+            self.access_error = True
+            return True, 0
+        name = REGISTERS[offset].name
+        if write:
+            if name in FIELD_MASKS:
+                self.values[name] = data & FIELD_MASKS[name]
+            elif name == "COMMIT" and data & 1:
+                self.commits += 1
+            elif name == "BIST_CTRL" and data & 1:
+                self.bist_starts += 1
+            return False, 0
+        value = self.read_value(name)
+        if name == "STATUS":
+            self.access_error = False
+        return False, value
+
+    def read(self, offset):
+        return self.access(offset, False)
+
+    def write(self, offset, data):
+        return self.access(offset, True, data)[0]
+
+    def apb_reset(self):
+        self.access_error = False
+        self.values = configuration_values()
+
+    def core_reset(self, asserted):
+        self.core_alive = not asserted
diff --git a/model/test_model.py b/model/test_model.py
index e1559de..5ce0cb4 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -336,6 +336,172 @@ def test_drop_saturation_catches_wrapping():
     print(f"    wrapping count caught: {errors[0]}")
 
 
+# APB access rules and the ACCESS_ERROR flag
+
+UNKNOWN_OFFSETS = (0x030, 0x03C, 0x100, 0x800, 0xFFC, 0x006, 0x001)
+READ_ONLY = ("ID", "STATUS", "BIST_RESULT", "DROPPED", "DISCARDED", "ACCEPTED", "SENT")
+WRITE_ONLY = ("COMMIT", "BIST_CTRL")
+READ_WRITE = ("DOPPLER_BASE", "DOPPLER_DELTA", "FORGET")
+CORE = ("COMMIT", "BIST_CTRL", "BIST_RESULT", "DROPPED", "DISCARDED", "ACCEPTED", "SENT")
+
+
+def test_register_table():
+    names = {register.name: register for register in model.REGISTERS.values()}
+    assert sorted(names) == sorted(READ_ONLY + WRITE_ONLY + READ_WRITE)
+    assert {n for n, r in names.items() if r.access == "RO"} == set(READ_ONLY)
+    assert {n for n, r in names.items() if r.access == "WO"} == set(WRITE_ONLY)
+    assert {n for n, r in names.items() if r.core} == set(CORE)
+    assert all(offset % 4 == 0 for offset in model.REGISTERS)
+
+
+def access_rule_errors(make_registers):
+    errors = []
+
+    def expect(registers, name, write, refused, what):
+        offset = model.OFFSETS[name]
+        slverr, data = registers.access(offset, write, 0xFFFF_FFFF)
+        if slverr != refused:
+            errors.append(f"{what}: {'write to' if write else 'read of'} {name} pslverr {int(slverr)}")
+        if slverr and data != 0:
+            errors.append(f"{what}: refused read of {name} returned {data:#x}")
+
+    # Core running
+    registers = make_registers()
+    for name in READ_WRITE:
+        expect(registers, name, True, False, "core running")
+        expect(registers, name, False, False, "core running")
+    for name in READ_ONLY:
+        expect(registers, name, False, False, "core running")
+        expect(registers, name, True, True, "core running")
+    for name in WRITE_ONLY:
+        expect(registers, name, False, True, "core running")
+        expect(registers, name, True, False, "core running")
+    for offset in UNKNOWN_OFFSETS:
+        for write in (False, True):
+            if not registers.access(offset, write, 0xFFFF_FFFF)[0]:
+                errors.append(f"offset {offset:#05x} answered without pslverr")
+
+    # Core in reset: the core registers refuse what they allow otherwise
+    registers = make_registers()
+    registers.core_reset(True)
+    for name in READ_WRITE + ("ID", "STATUS"):
+        expect(registers, name, False, False, "core in reset")
+    for name in READ_WRITE:
+        expect(registers, name, True, False, "core in reset")
+    for name in CORE:
+        expect(registers, name, model.REGISTERS[model.OFFSETS[name]].access == "WO", True, "core in reset")
+    return errors
+
+
+def test_access_rules():
+    errors = access_rule_errors(model.RegisterFile)
+    assert not errors, errors
+
+
+def test_refused_accesses_change_nothing():
+    registers = model.RegisterFile()
+    before = dict(registers.values)
+    for name in READ_ONLY:
+        registers.write(model.OFFSETS[name], 0x5A5A_5A5A)
+    assert registers.read(model.OFFSETS["COMMIT"]) == (True, 0)
+    assert registers.read(model.OFFSETS["BIST_CTRL"]) == (True, 0)
+    assert registers.values == before
+    assert (registers.commits, registers.bist_starts) == (0, 0)
+    assert registers.read(model.OFFSETS["ID"]) == (False, model.BLOCK_ID)
+
+    # Legal writes still act
+    registers.write(model.OFFSETS["FORGET"], 0xFFFF_FF5A)
+    registers.write(model.OFFSETS["COMMIT"], 1)
+    registers.write(model.OFFSETS["BIST_CTRL"], 1)
+    assert registers.read(model.OFFSETS["FORGET"]) == (False, 0x5A)
+    assert (registers.commits, registers.bist_starts) == (1, 1)
+
+
+def access_error_flag_errors(registers):
+    errors = []
+    status = model.OFFSETS["STATUS"]
+
+    def flag(expected, what):
+        slverr, data = registers.read(status)
+        if slverr or data & model.ACCESS_ERROR != (model.ACCESS_ERROR if expected else 0):
+            errors.append(f"{what}: STATUS read {data:#x}, pslverr {int(slverr)}, ACCESS_ERROR expected {expected}")
+
+    def legal_accesses():
+        for name in ("ID", "DOPPLER_BASE", "FORGET", "ACCEPTED", "BIST_RESULT"):
+            registers.read(model.OFFSETS[name])
+        registers.write(model.OFFSETS["DOPPLER_DELTA"], model.DEFAULT_CONFIG.delta)
+
+    flag(0, "after reset")
+    legal_accesses()
+    registers.write(model.OFFSETS["COMMIT"], 1)
+    flag(0, "after legal accesses")
+
+    # Each kind of error, held across legal accesses and cleared by the first STATUS read
+    causes = [(name, True) for name in READ_ONLY] + [(name, False) for name in WRITE_ONLY]
+    for name, write in causes:
+        registers.access(model.OFFSETS[name], write, 0xFFFF_FFFF)
+        legal_accesses()
+        flag(1, f"{'write to' if write else 'read of'} {name}")
+        flag(0, f"second STATUS read after {name}")
+    for offset in (0x030, 0x800):
+        registers.access(offset, offset == 0x800)
+        legal_accesses()
+        flag(1, f"offset {offset:#05x}")
+        flag(0, f"second STATUS read after {offset:#05x}")
+
+    # Core registers during a core reset, which leaves the flag
+    registers.core_reset(True)
+    flag(0, "core in reset")
+    registers.read(model.OFFSETS["ACCEPTED"])
+    registers.core_reset(False)
+    legal_accesses()
+    flag(1, "ACCEPTED read in core reset")
+    flag(0, "second STATUS read after the core reset")
+    registers.write(model.OFFSETS["ID"], 0)
+    registers.core_reset(True)
+    registers.core_reset(False)
+    flag(1, "core reset after an error")
+
+    # An APB reset clears it
+    registers.write(model.OFFSETS["SENT"], 0)
+    registers.apb_reset()
+    flag(0, "APB reset after an error")
+    return errors
+
+
+def test_access_error_flag():
+    errors = access_error_flag_errors(model.RegisterFile())
+    assert not errors, errors
+
+
+def test_access_checks_catch_release_1_2():
+    class OldRegisterFile(model.RegisterFile):
+        def refused(self, offset, write):
+            register = model.REGISTERS.get(offset)
+            if register is None:
+                return True
+            if register.access == "RO" and write:
+                return False
+            if register.access == "WO" and not write:
+                return False
+            return register.core and not self.core_alive
+
+    errors = access_rule_errors(OldRegisterFile)
+    assert errors, "the access rules passed writes to read-only registers"
+    print(f"    release 1.2 rules caught: {errors[0]}")
+
+
+def test_access_error_flag_catches_a_core_reset_clear():
+    class CoreClearedFlag(model.RegisterFile):
+        def core_reset(self, asserted):
+            super().core_reset(asserted)
+            self.access_error = False
+
+    errors = access_error_flag_errors(CoreClearedFlag())
+    assert errors, "the flag check passed a flag cleared by a core reset"
+    print(f"    flag cleared by rst_n caught: {errors[0]}")
+
+
 def main():
     tests = [(name, func) for name, func in globals().items() if name.startswith("test_")]
     passed = failed = 0
diff --git a/rtl/msdd_regs.sv b/rtl/msdd_regs.sv
index 304457a..a0130c1 100644
--- a/rtl/msdd_regs.sv
+++ b/rtl/msdd_regs.sv
@@ -13,6 +13,7 @@ module msdd_regs
   output logic [31:0]           read_data,
   output logic                  error,
   output logic                  wait_request,
+  input  logic                  response_error,
 
   output logic [31:0]           doppler_base,
   output logic [31:0]           doppler_delta,
@@ -52,47 +53,73 @@ module msdd_regs
   logic [31:0] value;
   logic        known;
   logic        core_register;
+  logic        read_only;
+  logic        write_only;
+  logic        illegal;
+  logic        status_read;
+  logic        access_error;
 
   // Decode the offset
   always_comb begin
     value = 32'd0;
     known = 1'b1;
     core_register = 1'b0;
+    read_only = 1'b0;
+    write_only = 1'b0;
     case (address)
-      ID_ADDR:          value = BLOCK_ID;
+      ID_ADDR: begin
+        value = BLOCK_ID;
+        read_only = 1'b1;
+      end
       BASE_ADDR:        value = doppler_base;
       DELTA_ADDR:       value = doppler_delta;
       FORGET_ADDR:      value = {24'd0, forget};
-      COMMIT_ADDR:      core_register = write;
-      STATUS_ADDR:      value = {26'd0, |status_result, status_bist_done, status_bist_busy,
-                                 status_core_ready, commit_done, status_idle};
-      BIST_CTRL_ADDR:   core_register = write;
+      COMMIT_ADDR: begin
+        core_register = write;
+        write_only = 1'b1;
+      end
+      STATUS_ADDR: begin
+        value = {25'd0, access_error, |status_result, status_bist_done, status_bist_busy,
+                 status_core_ready, commit_done, status_idle};
+        read_only = 1'b1;
+      end
+      BIST_CTRL_ADDR: begin
+        core_register = write;
+        write_only = 1'b1;
+      end
       BIST_RESULT_ADDR: begin
         value = 32'(status_result);
         core_register = !write;
+        read_only = 1'b1;
       end
       DROPPED_ADDR: begin
         value = {16'd0, status_dropped};
         core_register = !write;
+        read_only = 1'b1;
       end
       DISCARDED_ADDR: begin
         value = {16'd0, status_discarded};
         core_register = !write;
+        read_only = 1'b1;
       end
       ACCEPTED_ADDR: begin
         value = {16'd0, status_accepted};
         core_register = !write;
+        read_only = 1'b1;
       end
       SENT_ADDR: begin
         value = {16'd0, status_sent};
         core_register = !write;
+        read_only = 1'b1;
       end
       default:          known = 1'b0;
     endcase
   end
 
-  // Core registers answer with an error while the core is in reset.
-  assign error = !known || (core_register && !core_alive);
+  // Core registers answer with an error while the core is in reset, and so does every access that the
+  // register table does not allow: a write to a read-only register or a read of a write-only one.
+  assign illegal = write ? read_only : write_only;
+  assign error = !known || (core_register && !core_alive) || illegal;
   assign read_data = error ? 32'd0 : value;
 
   // Hold a COMMIT while the previous set is still crossing
@@ -102,6 +129,19 @@ module msdd_regs
   assign commit = access && !error && write && address == COMMIT_ADDR && wdata[0];
   assign bist_request = access && !error && write && address == BIST_CTRL_ADDR && wdata[0];
 
+  // Access error flag, STATUS bit 6
+  // It is set by the clock edge that ends an access phase answered with apb_pslverr = 1, and a read of
+  // STATUS returns it and clears it. The two never meet: a read of STATUS is decoded in a setup phase,
+  // when apb_pslverr is 0, and never errs.
+  assign status_read = access && !write && address == STATUS_ADDR;
+
+  always_ff @(posedge pclk or negedge rst_n) begin
+    if (!rst_n)
+      access_error <= 1'b0;
+    else
+      access_error <= response_error || (access_error && !status_read);
+  end
+
   // Configuration registers
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/msdd_top.sv b/rtl/msdd_top.sv
index e5428fa..e4d566d 100644
--- a/rtl/msdd_top.sv
+++ b/rtl/msdd_top.sv
@@ -167,6 +167,7 @@ module msdd_top
     .read_data         (reg_read_data),
     .error             (reg_error),
     .wait_request      (reg_wait),
+    .response_error    (apb_pslverr),
     .doppler_base      (doppler_base),
     .doppler_delta     (doppler_delta),
     .forget            (forget),
diff --git a/tb/README.rst b/tb/README.rst
index ab43d5f..758a1c7 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -37,8 +37,10 @@ Runs
 ----
 
 The cycle counts and times are from Verilator on the RTL at E = 1 (one
-process, ``-O2``), 13.1 s for the eleven runs together with ``THREADS=1``. The
-simulator of ``tools/`` takes about 6.5 s for the same runs on the RTL. On the
+process, ``-O2``) with ``THREADS=1``. The eleven runs before ``access_error``
+took 13.1 s together, and all twelve took 11.3 s and 16.3 s in two runs with
+other work on the machine. The simulator of ``tools/`` takes about 6 s for the
+twelve runs on the RTL. On the
 flat placed netlist it took about 2 minutes, and every run passed from an
 unknown start, before the fine grid and the checks in every cycle were added.
 The netlist runs have not been repeated since.
@@ -80,8 +82,9 @@ The netlist runs have not been repeated since.
      - 58,177
      - 0.4
    * - ``framing``
-     - Reset values, read-back, read-only writes and offsets outside the map,
-       then malformed bursts between good ones with gaps in the stream:
+     - Reset values, read-back, writes to read-only registers (each must end
+       with ``apb_pslverr`` = 1) and offsets outside the map, then malformed
+       bursts between good ones with gaps in the stream:
        ``DROPPED`` must count each broken burst once and the next burst must
        be received whole.
      - 22,245
@@ -96,6 +99,22 @@ The netlist runs have not been repeated since.
        more drops must take it to 0xFFFF with no read below the one before.
      - 149,676
      - 0.9
+   * - ``access_error``
+     - Every access that the register table refuses, with the counters at 1
+       and a BIST session ended: the complement of its value written to each
+       read-only register, reads of ``COMMIT`` and ``BIST_CTRL``, offsets
+       outside the map, and a read of ``ACCEPTED`` and a write of
+       ``BIST_CTRL`` during a core reset. Each must end with
+       ``apb_pslverr`` = 1, no wait state and read data 0, and every register
+       and ``STATUS`` must read as before. After a ``COMMIT`` read the next
+       burst must use the default set although the alternative set is
+       written, and after a ``BIST_CTRL`` read ``BIST_DONE`` and ``bist_done``
+       must stay 1. ``ACCESS_ERROR`` must read 0 after reset and after legal
+       accesses of every kind, 1 in the first ``STATUS`` read after each
+       error (also in the cycle right after it, after legal reads and writes
+       and across a core reset), 0 in the next read, and 0 after ``presetn``.
+     - 42,254
+     - 0.4
    * - ``bist``
      - Sessions from the pin, from ``BIST_CTRL`` and from the pin again, with
        the 6,000-cycle bound, ``BIST_RESULT`` = 0, the four-phase pins,
@@ -267,8 +286,8 @@ Checks seen failing
 -------------------
 
 Each check was run once against a fault put into a copy of the RTL, the
-bench or the vectors in a scratch folder under ``build``, and failed as
-listed.
+bench or the vectors in a scratch folder, and failed as listed. The faults in
+``ACCESS_ERROR`` were run in the simulator of ``tools/``.
 
 .. list-table::
    :header-rows: 1
@@ -363,6 +382,24 @@ listed.
    * - Receiver of release 1.0, whose ``DROPPED`` wraps
      - ``drop_saturation``
      - two drops at fffe: DROPPED read 00000000, expected ffff
+   * - Register file of release 1.2, which accepts writes to read-only
+       registers and has no ``ACCESS_ERROR``
+     - ``access_error``
+     - write b2acbbbb to ID: pslverr 0 after 0 wait cycles, expected pslverr 1
+   * - ``ACCESS_ERROR`` cleared while the core is in reset
+     - ``access_error``
+     - first STATUS read in a core reset after a write to ID: 00000002,
+       expected ACCESS_ERROR 1, CORE_READY 0
+   * - ``ACCESS_ERROR`` not cleared by a ``STATUS`` read
+     - ``access_error``
+     - second STATUS read after a write to ID: STATUS read 00000057, expected
+       00000017
+   * - ``ACCESS_ERROR`` kept through ``presetn`` alone
+     - ``access_error``
+     - first STATUS read after presetn: 00000040, expected ACCESS_ERROR 0
+   * - ``ACCESS_ERROR`` set by every access
+     - ``access_error``
+     - after legal accesses: STATUS read 00000047, expected 00000007
 
 Mutants and coverage
 --------------------
@@ -465,4 +502,9 @@ exact set is required only where ``IDLE`` and ``COMMIT_DONE`` fix it. The
 reset sweep checks each case with one burst, so it tells which set the core
 ended with but not when it was applied. No run reaches 65,536 bursts, so
 the wrap of ``ACCEPTED``, ``SENT`` and ``DISCARDED`` is not checked.
+The ``access_error`` run leaves ``COMMIT_DONE`` out of the ``STATUS`` reads
+after start-up and after ``presetn``, because the interface chapter gives it
+no value before the first ``COMMIT`` write. No run checks ``ACCESS_ERROR``
+after a held ``COMMIT`` write that a core reset ends with ``apb_pslverr``,
+after an access cut by ``presetn``, or after both resets together.
 Gate-level runs are left to the sign-off command and were not run here.
diff --git a/tb/msdd_tb.sv b/tb/msdd_tb.sv
index 66d9d33..265c813 100644
--- a/tb/msdd_tb.sv
+++ b/tb/msdd_tb.sv
@@ -27,6 +27,7 @@ module msdd_tb;
   localparam int BIST_BUSY = 3;
   localparam int BIST_DONE = 4;
   localparam int BIST_FAIL = 5;
+  localparam int ACCESS_ERROR = 6;
 
   // Configuration sets
   typedef logic [2:0] set_mask_t;
diff --git a/tb/msdd_tb_tests.svh b/tb/msdd_tb_tests.svh
index 7dc24e8..c6124d3 100644
--- a/tb/msdd_tb_tests.svh
+++ b/tb/msdd_tb_tests.svh
@@ -275,10 +275,13 @@
     apb_expect(DELTA_ADDR, 32'hFEDC_BA98, "DOPPLER_DELTA read back");
     apb_expect(FORGET_ADDR, 32'h0000_005A, "FORGET read back");
 
-    // Writes to read-only registers are ignored without an error
+    // Writes to read-only registers are refused with pslverr and change nothing
     read_only = '{ID_ADDR, STATUS_ADDR, BIST_RESULT_ADDR, DROPPED_ADDR, DISCARDED_ADDR, ACCEPTED_ADDR, SENT_ADDR};
-    foreach (read_only[i])
-      apb_write(read_only[i], 32'hFFFF_FFFF);
+    foreach (read_only[i]) begin
+      apb_access(1'b1, read_only[i], 32'hFFFF_FFFF, rdata, slverr, waits, aborted);
+      if (!slverr || waits != 0)
+        fail($sformatf("write to read-only %h: pslverr %b, %0d waits", read_only[i], slverr, waits));
+    end
     apb_expect(ID_ADDR, ID_VALUE, "ID after a write");
     apb_expect(BIST_RESULT_ADDR, 32'h0, "BIST_RESULT after a write");
     apb_expect(ACCEPTED_ADDR, 32'h0, "ACCEPTED after a write");
@@ -1070,6 +1073,250 @@
     wait_idle("drop saturation");
   endtask
 
+  // APB access rules and the ACCESS_ERROR flag
+  logic [31:0] expected_registers [logic [11:0]];
+  logic [31:0] expected_status = '0;
+
+  function automatic string register_name(logic [11:0] addr);
+    case (addr)
+      ID_ADDR:          return "ID";
+      BASE_ADDR:        return "DOPPLER_BASE";
+      DELTA_ADDR:       return "DOPPLER_DELTA";
+      FORGET_ADDR:      return "FORGET";
+      COMMIT_ADDR:      return "COMMIT";
+      STATUS_ADDR:      return "STATUS";
+      BIST_CTRL_ADDR:   return "BIST_CTRL";
+      BIST_RESULT_ADDR: return "BIST_RESULT";
+      DROPPED_ADDR:     return "DROPPED";
+      DISCARDED_ADDR:   return "DISCARDED";
+      ACCEPTED_ADDR:    return "ACCEPTED";
+      SENT_ADDR:        return "SENT";
+      default:          return $sformatf("offset %h", addr);
+    endcase
+  endfunction
+
+  // Make an access that must be refused, and check that it has no wait state and reads 0
+  task automatic refuse_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
+    logic [31:0] rdata;
+    bit          slverr;
+    int          waits;
+    bit          aborted;
+    string       what;
+    what = write ? $sformatf("write %h to %s", wdata, register_name(addr)) : {"read of ", register_name(addr)};
+    apb_access(write, addr, wdata, rdata, slverr, waits, aborted);
+    if (aborted || slverr !== 1'b1 || waits != 0)
+      fail($sformatf("%s: pslverr %b after %0d wait cycles, expected pslverr 1", what, slverr, waits));
+    if (!write && rdata !== '0)
+      fail($sformatf("%s: refused read returned %h", what, rdata));
+  endtask
+
+  // Read STATUS and compare the whole word but the ignored bits, with ACCESS_ERROR as given
+  task automatic expect_status(input bit flag, input string what, input bit immediate = 1'b0,
+                               input logic [31:0] ignore = '0);
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    bit          slverr;
+    int          waits;
+    bit          aborted;
+    expected = expected_status | (32'(flag) << ACCESS_ERROR);
+    apb_access(1'b0, STATUS_ADDR, '0, rdata, slverr, waits, aborted, immediate);
+    if (aborted || slverr || waits != 0)
+      fail($sformatf("%s: STATUS read with pslverr %b after %0d wait cycles", what, slverr, waits));
+    else if ((rdata & ~ignore) !== (expected & ~ignore))
+      fail($sformatf("%s: STATUS read %h, expected %h", what, rdata, expected));
+  endtask
+
+  // Read every readable register but STATUS, each a legal access
+  task automatic check_registers(input string what);
+    foreach (expected_registers[addr])
+      apb_expect(addr, expected_registers[addr], {what, ": ", register_name(addr)});
+  endtask
+
+  // Write the RW registers with the values they hold, as legal writes
+  task automatic rewrite_registers();
+    apb_write(BASE_ADDR, expected_registers[BASE_ADDR]);
+    apb_write(DELTA_ADDR, expected_registers[DELTA_ADDR]);
+    apb_write(FORGET_ADDR, expected_registers[FORGET_ADDR]);
+  endtask
+
+  task automatic expect_set(input set_mask_t set);
+    expected_registers[BASE_ADDR] = set == ALT_SET ? alt_base : DEFAULT_BASE;
+    expected_registers[DELTA_ADDR] = set == ALT_SET ? alt_delta : DEFAULT_DELTA;
+    expected_registers[FORGET_ADDR] = set == ALT_SET ? alt_forget : DEFAULT_FORGET;
+  endtask
+
+  task automatic expect_counters(input int dropped, input int discarded, input int accepted, input int sent);
+    expected_registers[DROPPED_ADDR] = dropped;
+    expected_registers[DISCARDED_ADDR] = discarded;
+    expected_registers[ACCEPTED_ADDR] = accepted;
+    expected_registers[SENT_ADDR] = sent;
+  endtask
+
+  task automatic test_access_error();
+    logic [11:0] read_only [7];
+    logic [31:0] status;
+    logic [31:0] value;
+    bit          complete;
+
+    start_up(1'b0);
+    expected_registers[ID_ADDR] = ID_VALUE;
+    expected_registers[BIST_RESULT_ADDR] = 32'h0;
+    expect_set(DEFAULT_SET);
+    expect_counters(0, 0, 0, 0);
+
+    // No error since reset
+    // COMMIT_DONE is left out until the first COMMIT write: the specification gives no value for it
+    // after the set that a reset sends by itself.
+    note("access error flag after reset");
+    repeat (STATUS_DELAY + 2) @(negedge pclk);
+    expected_status = 32'h0000_0005;
+    expect_status(1'b0, "after start-up", 1'b0, 32'h1 << COMMIT_DONE);
+
+    // Legal accesses of every kind answer without pslverr and leave the flag at 0
+    note("legal accesses");
+    check_registers("after start-up");
+    apb_write(BASE_ADDR, 32'h1234_5678);
+    apb_write(DELTA_ADDR, 32'hFEDC_BA98);
+    apb_write(FORGET_ADDR, 32'hFFFF_FF5A);
+    apb_expect(BASE_ADDR, 32'h1234_5678, "DOPPLER_BASE read back");
+    apb_expect(DELTA_ADDR, 32'hFEDC_BA98, "DOPPLER_DELTA read back");
+    apb_expect(FORGET_ADDR, 32'h0000_005A, "FORGET read back");
+    commit_set(DEFAULT_SET);
+    expected_status = 32'h0000_0007;
+    expect_status(1'b0, "after legal accesses");
+
+    // Give every counter a value, and end a BIST session started over APB
+    note("traffic and a BIST session before the errors");
+    send_words(0, 1, 0, 0, new_desc());
+    send_burst(1, new_desc(), complete);
+    wait_results(1, burst_time(1), "burst before the errors");
+    send_words(2, 100, 0, -1, new_desc());
+    bist_apb_start();
+    wait_status(BIST_BUSY, 1'b1, 40, "APB session start");
+    bist_window = bist_open;
+    bist_wait_done(int'(4 * PCLK_PERIOD / clk_period) + 3, "APB session");
+    wait_ready(200, "after the session");
+    repeat (STATUS_DELAY + 2) @(negedge pclk);
+    expect_counters(1, 1, 1, 1);
+    check_registers("before the errors");
+    expected_status = 32'h0000_0017;
+    expect_status(1'b0, "before the errors");
+
+    // Writes to read-only registers, each with the complement of what it holds
+    note("writes to read-only registers");
+    read_only = '{ID_ADDR, STATUS_ADDR, BIST_RESULT_ADDR, DROPPED_ADDR, DISCARDED_ADDR, ACCEPTED_ADDR, SENT_ADDR};
+    foreach (read_only[i]) begin
+      value = read_only[i] == STATUS_ADDR ? expected_status : expected_registers[read_only[i]];
+      refuse_access(1'b1, read_only[i], ~value);
+      check_registers({"after a write to ", register_name(read_only[i])});
+      rewrite_registers();
+      expect_status(1'b1, {"first STATUS read after a write to ", register_name(read_only[i])});
+      expect_status(1'b0, {"second STATUS read after a write to ", register_name(read_only[i])});
+    end
+    if (bist_done !== 1'b1)
+      fail("bist_done fell during the writes to read-only registers");
+
+    // A COMMIT read commits nothing: COMMIT_DONE stays 1 and a burst sent next uses the default set
+    note("read of COMMIT with the alternative set written");
+    load_set(ALT_SET);
+    expect_set(ALT_SET);
+    refuse_access(1'b0, COMMIT_ADDR, '0);
+    expect_status(1'b1, "STATUS right after a read of COMMIT", 1'b1);
+    expect_status(1'b0, "second STATUS read after a read of COMMIT");
+    check_registers("after a read of COMMIT");
+    west_sets = DEFAULT_SET;
+    send_burst(3, new_desc(), complete);
+    wait_results(2, burst_time(1), "burst after a read of COMMIT");
+    repeat (STATUS_DELAY + 2) @(negedge pclk);
+    expect_counters(1, 1, 2, 2);
+    check_registers("after the burst");
+    load_set(DEFAULT_SET);
+    expect_set(DEFAULT_SET);
+
+    // A BIST_CTRL read starts no session: BIST_DONE and bist_done stay 1 and no burst is discarded
+    note("read of BIST_CTRL");
+    refuse_access(1'b0, BIST_CTRL_ADDR, '0);
+    expect_status(1'b1, "STATUS right after a read of BIST_CTRL", 1'b1);
+    expect_status(1'b0, "second STATUS read after a read of BIST_CTRL");
+    wait_cycles(300);
+    if (bist_done !== 1'b1 || in_ready !== 1'b1)
+      fail($sformatf("bist_done %b, in_ready %b 300 cycles after a read of BIST_CTRL", bist_done, in_ready));
+    check_registers("after a read of BIST_CTRL");
+    expect_status(1'b0, "300 cycles after a read of BIST_CTRL");
+
+    // Offsets outside the map, one read at once followed by STATUS, then two errors before one STATUS read
+    note("offsets outside the map");
+    refuse_access(1'b0, 12'h030, '0);
+    expect_status(1'b1, "STATUS right after a read of offset 030", 1'b1);
+    expect_status(1'b0, "second STATUS read after a read of offset 030");
+    refuse_access(1'b1, 12'h800, 32'hDEAD_BEEF);
+    refuse_access(1'b0, 12'hFFC, '0);
+    check_registers("after two accesses outside the map");
+    rewrite_registers();
+    expect_status(1'b1, "first STATUS read after two accesses outside the map");
+    expect_status(1'b0, "second STATUS read after two accesses outside the map");
+
+    // A flag set before a core reset is kept through it
+    note("rst_n alone with the flag set, and core registers during the reset");
+    refuse_access(1'b1, ID_ADDR, 32'h0);
+    @(negedge clk);
+    rst_n = 1'b0;
+    lose_all("core reset");
+    wait_cycles(int'(20 * PCLK_PERIOD / clk_period));
+    apb_read(STATUS_ADDR, status);
+    if (status[ACCESS_ERROR] !== 1'b1 || status[CORE_READY] !== 1'b0)
+      fail($sformatf("first STATUS read in a core reset after a write to ID: %h, expected ACCESS_ERROR 1, CORE_READY 0",
+                     status));
+    apb_read(STATUS_ADDR, status);
+    if (status[ACCESS_ERROR] !== 1'b0 || status[CORE_READY] !== 1'b0)
+      fail($sformatf("second STATUS read in a core reset: %h, expected ACCESS_ERROR 0, CORE_READY 0", status));
+
+    // A core register read in the reset sets the flag, and legal accesses leave it
+    refuse_access(1'b0, ACCEPTED_ADDR, '0);
+    apb_expect(ID_ADDR, ID_VALUE, "ID in a core reset");
+    apb_expect(BASE_ADDR, DEFAULT_BASE, "DOPPLER_BASE in a core reset");
+    rewrite_registers();
+    apb_read(STATUS_ADDR, status);
+    if (status[ACCESS_ERROR] !== 1'b1 || status[CORE_READY] !== 1'b0)
+      fail($sformatf("first STATUS read after a read of ACCEPTED in a core reset: %h", status));
+    apb_read(STATUS_ADDR, status);
+    if (status[ACCESS_ERROR] !== 1'b0)
+      fail($sformatf("second STATUS read after a read of ACCEPTED in a core reset: %h", status));
+
+    // A core register write in the reset sets it, and the release leaves it
+    refuse_access(1'b1, BIST_CTRL_ADDR, 32'h1);
+    while (cycle < reset_fell + 300)
+      @(negedge clk);
+    rst_n = 1'b1;
+    wait_ready(2000, "after the core reset");
+    repeat (STATUS_DELAY + 2) @(negedge pclk);
+    expected_status = 32'h0000_0007;
+    expect_status(1'b1, "first STATUS read after a write to BIST_CTRL in a core reset");
+    expect_status(1'b0, "second STATUS read after the core reset");
+    expect_counters(0, 0, 0, 0);
+    check_registers("after the core reset");
+    if (bist_done !== 1'b0)
+      fail("a BIST_CTRL write during the core reset started a session");
+
+    // presetn clears the flag
+    note("presetn alone with the flag set");
+    refuse_access(1'b1, SENT_ADDR, 32'hFFFF_FFFF);
+    apb_reset(APB_RESET_MIN);
+    apb_read(STATUS_ADDR, status);
+    if (status[ACCESS_ERROR] !== 1'b0)
+      fail($sformatf("first STATUS read after presetn: %h, expected ACCESS_ERROR 0", status));
+    wait_status(CORE_READY, 1'b1, 100, "after presetn");
+    repeat (STATUS_DELAY + 2) @(negedge pclk);
+    expected_status = 32'h0000_0005;
+    expect_status(1'b0, "after presetn", 1'b0, 32'h1 << COMMIT_DONE);
+    check_registers("after presetn");
+
+    // Traffic after the errors, one burst to each instance
+    send_cases(4, 4);
+    wait_results(6, burst_time(4), "bursts after the errors");
+    wait_idle("access errors");
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload":        test_workload();
@@ -1083,6 +1330,7 @@
       "resets":          test_resets();
       "resets_commit":   test_resets_commit();
       "drop_saturation": test_drop_saturation();
+      "access_error":    test_access_error();
       default:           fail($sformatf("no run named %s", name));
     endcase
   endtask
diff --git a/tb/runs.txt b/tb/runs.txt
index 0fc53eb..800d9ff 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -4,6 +4,7 @@
 +test=config
 +test=framing
 +test=drop_saturation
++test=access_error
 +test=bist
 +test=bist_traffic
 +test=bist_grant
diff --git a/tb/runs_inside.txt b/tb/runs_inside.txt
index e3ea6f0..4236a24 100644
--- a/tb/runs_inside.txt
+++ b/tb/runs_inside.txt
@@ -4,6 +4,7 @@
 +test=config +inside
 +test=framing +inside
 +test=drop_saturation +inside
++test=access_error +inside
 +test=bist +inside
 +test=bist_traffic +inside
 +test=bist_grant +inside
