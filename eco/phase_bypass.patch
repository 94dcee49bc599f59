diff --git a/model/ftic_model.py b/model/ftic_model.py
index b14a905..79c306a 100644
--- a/model/ftic_model.py
+++ b/model/ftic_model.py
@@ -20,6 +20,9 @@ LATENCY = 12
 FIRST_VALID_CYCLE = 13
 SYNC_DELAY = 2              # reset synchronizer stages, bypassed in test_mode
 
+# CONTROL: [0] bypass, [1] LMS enable, [7:4] bypass of phases 0 to 3
+CONTROL_BITS = 0xF3
+
 
 # ARITHMETIC
 
@@ -72,6 +75,11 @@ def add_steps(kernel, steps, half):
     return result
 
 
+def phase_bypass(control):
+    """Bypass of each phase: CONTROL bit 0, or bit 4+p for phase p."""
+    return [(control | control >> (4 + p)) & 1 for p in range(PHASES)]
+
+
 # PACKING
 
 def pack16(values):
@@ -225,7 +233,7 @@ class Chip:
             part = self.parts[slot]
             part.active = with_word(part.active, word, value)
         elif kind == "control":
-            self.control = action[1]
+            self.control = action[1] & CONTROL_BITS
         elif kind == "delay":
             self.delay = action[1]
         elif kind == "step":
@@ -398,7 +406,7 @@ class Chip:
                                         for part in self.parts]
         vector = rel - BYPASS_OFFSET
         if vector >= 0:
-            self.bypass_used[vector] = self.control & 1
+            self.bypass_used[vector] = phase_bypass(self.control)
         vector = rel - HISTORY_OFFSET
         if vector >= 0:
             self.write_history(vector)
@@ -420,8 +428,8 @@ class Chip:
 
     def write_history(self, vector):
         lanes = []
-        bypass = self.bypass_used[vector]
         for phase, part in enumerate(self.parts):
+            bypass = self.bypass_used[vector][phase]
             x0, x1 = self.neighbours(vector, phase)
             kernel, index = self.kernel_used[vector][phase]
             y = corrected(x0, x1, kernel, bypass)
@@ -470,6 +478,12 @@ def selftest():
     check("power-up pattern", [v & 0xFFFF for v in filled_kernel(0xA5)],
           [0xFFB0, 0xFFD5, 0xFFFA, 0xFF1F, 0xFF44])
 
+    check("phase bypass bits", phase_bypass(0xA2), [0, 1, 0, 1])
+    check("bit 0 bypasses every phase", phase_bypass(0x21), [1, 1, 1, 1])
+    chip = Chip()
+    chip.apply(("control", 0xFFFFFFA6))
+    check("control keeps bits 7:4, 1 and 0", chip.control, 0xA2)
+
     chip = Chip()
     chip.bist = True
     chip.parts[0].bank[5] = [1, -2, 3, -4, 5]
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 773ca24..2892ba1 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -78,7 +78,7 @@ def read_value(chip, address):
     if address == ID:
         return model.ID_VALUE
     if address == CONTROL:
-        return chip.control & 3
+        return chip.control & 0xF3
     if address == KERNEL_INDEX:
         return chip.parts[0].active_index
     if address == STATUS:
@@ -837,7 +837,7 @@ def regs():
     case.read(LMS_STEP)
     case.write(LMS_STEP, 0x1F, effect=[("step", 0x1F)])
     case.read(LMS_STEP)
-    case.write(CONTROL, 0xFFFFFFFC, effect=[("control", 0)])
+    case.write(CONTROL, 0xFFFFFF0C, effect=[("control", 0)])
     case.read(CONTROL)
     case.write(CONTROL, 2, effect=[("control", 2)])
     case.read(CONTROL)
@@ -1073,11 +1073,15 @@ def bus():
     return case
 
 
-def bypass_lms():
-    case = Case("bypass_lms", 8, 7000)
+BYPASS_LMS_LENGTH = 7000
+
+
+def bypass_lms_steps(case):
+    """Bypass while the LMS engine runs, for bypass_lms and phase_bypass.
+    Returns the kernel set in use, its truth and the reference delay."""
     rng = case.rng
     case.reset(0, 3)
-    case.stream(0, case.length - 1, tone=0.5)
+    case.stream(0, BYPASS_LMS_LENGTH - 1, tone=0.5)
     index = 0x6B
     loaded = [random_kernel(rng, 9000) for _ in range(4)]
     truth = [[h + rng.randint(-4000, 4000) for h in kernel] for kernel in loaded]
@@ -1110,6 +1114,74 @@ def bypass_lms():
     for slot in range(4):
         for word in range(4):
             case.read(active_address(slot, word))
+    return index, truth, delay
+
+
+def bypass_lms():
+    case = Case("bypass_lms", 8, BYPASS_LMS_LENGTH)
+    bypass_lms_steps(case)
+    case.end()
+    return case
+
+
+def control(case, value, mode="switch", lanes=(0, 1, 2, 3)):
+    """Writes CONTROL and reads it back before the next access starts."""
+    case.write(CONTROL, value, effect=[("control", value)], mode=mode,
+               lanes=lanes)
+    case.at(case.read(CONTROL)["deadline"] + 2)
+
+
+def phase_bypass():
+    case = Case("phase_bypass", 8, 16000)
+    index, truth, delay = bypass_lms_steps(case)
+    case.stream(BYPASS_LMS_LENGTH, case.length - 1, tone=0.5)
+
+    # Each phase alone, then two, then all four. Each write moves the
+    # bypass from one set of lanes to another on a single vector.
+    for phase in range(4):
+        lanes = (phase,) if phase == 0 else (phase - 1, phase)
+        control(case, 2 | 0x10 << phase, lanes=lanes)
+    control(case, 0x52, lanes=(0, 2, 3))
+    control(case, 0xA2)
+    control(case, 0xF2, lanes=(0, 2))
+
+    # Bit 0 with phase bits. Lanes that one cause leaves and another takes
+    # over must not move; the others switch together.
+    control(case, 0x33, mode="same")
+    control(case, 0xC2, lanes=(0, 1))
+    control(case, 0x03, lanes=(0, 1))
+    control(case, 0x22, lanes=(0, 2, 3))
+
+    # history bit 48 of a bypassed and of an unbypassed phase
+    case.at(case.cursor + 40)
+    for slot in (1, 2):
+        for word in (0, 1):
+            case.read(case.history(slot, case.cursor - 60, word))
+
+    # rst_n with phase bits set clears them; a swap shows every lane corrected
+    reset = quiet_reset(case, case.cursor + 20)
+    case.reset(reset, reset + 5)
+    case.at(reset + 10)
+    case.read(CONTROL, budget=160)
+    case.swap(index)
+    case.at(case.cursor + 60)
+    case.read(case.history(1, case.cursor - 40, 1))
+    case.read(CONTROL)
+
+    # LMS with phase 2 bypassed: its words are dropped, the others accepted
+    case.write(LMS_ACCEPTED, 0, effect=[("clear_accepted",)])
+    case.write(LMS_DROPPED, 0, effect=[("clear_dropped",)])
+    case.write(CONTROL, 0x42, effect=[("control", 0x42)], mode="switch",
+               lanes=(2,))
+    window = case.windows[-1]
+    end = case.reference_group(window["end"] + delay + 20, 0, 24, delay, truth)
+    case.at(end + 40)
+    case.read(CONTROL)
+    case.read(LMS_ACCEPTED)
+    case.read(LMS_DROPPED)
+    for slot in range(4):
+        for word in range(3):
+            case.read(active_address(slot, word))
     case.end()
     return case
 
@@ -1439,6 +1511,7 @@ RUNS = {
     "resets": resets,
     "bus": bus,
     "bypass_lms": bypass_lms,
+    "phase_bypass": phase_bypass,
     "mbist": mbist,
     "mbist_fault": mbist_fault,
     "conflicts": conflicts,
diff --git a/rtl/frome_tic.sv b/rtl/frome_tic.sv
index 55416f0..ef6da3a 100644
--- a/rtl/frome_tic.sv
+++ b/rtl/frome_tic.sv
@@ -81,7 +81,7 @@ module frome_tic (
   logic [3:0]  partition_fail [4];
 
   logic        kernel_swap;
-  logic        bypass;
+  logic [3:0]  bypass;             // one per phase
   logic        mbist_hold;
   logic        mbist_en;
   logic        mbist_req;
@@ -132,7 +132,7 @@ module frome_tic (
     .rsp_e_out_data  (rsp_data[0]),
 
     .kernel_swap     (kernel_swap),
-    .bypass          (bypass),
+    .bypass          (bypass[0]),
     .mbist_hold      (mbist_hold),
     .mbist_en        (mbist_en),
     .mbist_req       (mbist_req),
@@ -183,7 +183,7 @@ module frome_tic (
     .rsp_e_out_data  (rsp_data[1]),
 
     .kernel_swap     (kernel_swap),
-    .bypass          (bypass),
+    .bypass          (bypass[1]),
     .mbist_hold      (mbist_hold),
     .mbist_en        (mbist_en),
     .mbist_req       (mbist_req),
@@ -234,7 +234,7 @@ module frome_tic (
     .rsp_e_out_data  (rsp_data[2]),
 
     .kernel_swap     (kernel_swap),
-    .bypass          (bypass),
+    .bypass          (bypass[2]),
     .mbist_hold      (mbist_hold),
     .mbist_en        (mbist_en),
     .mbist_req       (mbist_req),
@@ -285,7 +285,7 @@ module frome_tic (
     .rsp_e_out_data  (rsp_data[3]),
 
     .kernel_swap     (kernel_swap),
-    .bypass          (bypass),
+    .bypass          (bypass[3]),
     .mbist_hold      (mbist_hold),
     .mbist_en        (mbist_en),
     .mbist_req       (mbist_req),
@@ -314,13 +314,15 @@ module frome_tic (
   );
 
   // OUTPUT COMBINER
-  logic bypass_enable;
+  logic       bypass_enable;
+  logic [3:0] phase_bypass;
 
   ftic_combiner u_combiner (
     .clk           (clk),
     .rst_n         (rst_sync_n),
     .chain         (out_e_out[3]),
     .bypass_enable (bypass_enable),
+    .phase_bypass  (phase_bypass),
     .out_data      (out_data),
     .out_valid     (out_valid),
     .bypass        (bypass)
@@ -507,6 +509,7 @@ module frome_tic (
     .acknowledge    (acknowledge),
     .read_data      (read_data),
     .bypass_enable  (bypass_enable),
+    .phase_bypass   (phase_bypass),
     .lms_enable     (lms_enable),
     .lms_delay      (lms_delay),
     .lms_step       (lms_step),
diff --git a/rtl/ftic_combiner.sv b/rtl/ftic_combiner.sv
index 43a0114..8a78bbf 100644
--- a/rtl/ftic_combiner.sv
+++ b/rtl/ftic_combiner.sv
@@ -1,12 +1,13 @@
-// Output register, out_valid and the bypass broadcast.
+// Output register, out_valid and the bypass pins of the four phases.
 module ftic_combiner (
   input  logic        clk,
   input  logic        rst_n,
   input  logic [63:0] chain,        // P3 out_e_out
   input  logic        bypass_enable,
+  input  logic [3:0]  phase_bypass,
   output logic [63:0] out_data,
   output logic        out_valid,
-  output logic        bypass
+  output logic [3:0]  bypass
 );
 
   logic [3:0] cycle;
@@ -39,9 +40,9 @@ module ftic_combiner (
   // BYPASS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bypass <= 1'b0;
+      bypass <= '0;
     end else begin
-      bypass <= bypass_enable;
+      bypass <= phase_bypass | {4{bypass_enable}};
     end
   end
 
diff --git a/rtl/ftic_regfile.sv b/rtl/ftic_regfile.sv
index 87050ef..4e78fc7 100644
--- a/rtl/ftic_regfile.sv
+++ b/rtl/ftic_regfile.sv
@@ -12,6 +12,7 @@ module ftic_regfile (
   output logic [31:0] read_data,
 
   output logic        bypass_enable,
+  output logic [3:0]  phase_bypass,
   output logic        lms_enable,
   output logic [7:0]  lms_delay,
   output logic [4:0]  lms_step,
@@ -121,7 +122,7 @@ module ftic_regfile (
   always_comb begin
     case (command_addr)
       16'h0000: register_value = ID;
-      16'h0001: register_value = {30'd0, lms_enable, bypass_enable};
+      16'h0001: register_value = {24'd0, phase_bypass, 2'd0, lms_enable, bypass_enable};
       16'h0002: register_value = {24'd0, active_index};
       16'h0003: register_value = {27'd0, refused, bist_fail, bist_done, bist_active, seq_busy};
       16'h0004: register_value = {24'd0, lms_delay};
@@ -248,6 +249,7 @@ module ftic_regfile (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bypass_enable <= 1'b0;
+      phase_bypass <= '0;
       lms_enable <= 1'b0;
       lms_delay <= 8'd32;
       lms_step <= 5'd16;
@@ -258,6 +260,7 @@ module ftic_regfile (
           16'h0001: begin
             bypass_enable <= command_wdata[0];
             lms_enable <= command_wdata[1];
+            phase_bypass <= command_wdata[7:4];
           end
           16'h0003: begin
             if (command_wdata[4]) begin
diff --git a/tb/ftic_tb.sv b/tb/ftic_tb.sv
index 6f3092c..11a8a16 100644
--- a/tb/ftic_tb.sv
+++ b/tb/ftic_tb.sv
@@ -143,7 +143,7 @@ module ftic_tb;
             period_ns = 7.5;
         if ($value$plusargs("mbist_expect=%h", fault_expect))
             fault_run = 1;
-        case_path = {"tests/cases/", test_name, "/"};
+        case_path = {"build/eco/phase_bypass/tests/cases/", test_name, "/"};
         foreach (case_files[i]) begin
             int file;
             file = 0;
