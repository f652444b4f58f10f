--- a/scripts/sim/cbe_bist_tb.sv
+++ b/scripts/sim/cbe_bist_tb.sv
@@ -3,7 +3,8 @@
 // Memory BIST of both netlists as the SoC runs it at cold start. After both resets a BIST command goes in
 // over the ring, the March runs through every macro's BIST port on clk, and the status read back over the
 // ring must show the BIST done with no fail bit. The bench also counts each macro's March operations at its
-// pins, and in a broken run holds one bit of one macro's A_DOUT, or another net, at 0.
+// pins, and in a broken run holds one bit of one macro's A_DOUT, or another net, at 0. A run told which
+// macros a stuck net reaches also judges the status against them.
 module cbe_bist_tb;
   import cbe_pkg::*;
 
@@ -200,6 +201,12 @@
       error($sformatf("%0d macros in the netlist, expected %0d", BIST_MACROS, MACROS));
     end
 
+    // Known macro contents
+    // The kit's SRAM model starts with its array and output latch unknown, so a macro that takes no
+    // operation would read X and never give a clean fail bit, where silicon holds some value. We set both
+    // to 0 at time 0. The March writes every word before it reads it, so a passing run cannot rest on this.
+    initialise_macros();
+
     // Planted fault, broken run only
     plant_fault();
     if (fault_description != "") begin
@@ -288,6 +295,14 @@
       end
     end
 
+    // Stuck net, judged on the status alone: done, failed, and naming exactly the macros behind the net
+    if (FAULT_EXPECTED) begin
+      $display("expected the status to name %s", failing_macros(EXPECTED_FAIL));
+      $display("SIM-BIST-FAULT %s: status %h, bist_done %b, bist_pass %b, names %s",
+               done && status[STATUS_BIST_PASS] === 1'b0 && fail === EXPECTED_FAIL ? "PASS" : "FAIL",
+               status[15:0], status[STATUS_BIST_DONE], status[STATUS_BIST_PASS], named);
+    end
+
     // Verdict
     $display("March at %s from cycle %0d to %0d, %0d writes and %0d reads at %.3f ns, %.2f us", status_names[0],
              first_operation[0], last_operation[0], writes[0], reads[0], CLK_PERIOD_NS,
--- a/scripts/sim/netlist.py
+++ b/scripts/sim/netlist.py
@@ -13,6 +13,8 @@
 OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
 MACRO_OUTPUTS = {"A_DOUT"}
 MACRO_CONTROLS = ["A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]
+MACRO_SIZE = re.compile(r"RM_IHPSG13_1P_(\d+)x\d+_\w+")
+MACRO_MODEL = "i_SRAM_1P_behavioral_bm_bist"
 
 
 def read(path):
@@ -133,12 +135,30 @@
 
 # Each macro's BIST controls and functional select, one bit a macro in the order of the names, for the BIST
 # bench. plant_fault holds one net at 0, either one bit of a macro's A_DOUT or a net of the top named as such.
+# With --expect the bench also judges the status against the macros named there. initialise_macros gives
+# every macro model's array and output latch the value 0.
 def write_bist(arguments):
     text = read(arguments.netlist)
-    macros = sorted(name for cell, name in instances(text) if MACRO.fullmatch(cell))
+    cells = {name: cell for cell, name in instances(text) if MACRO.fullmatch(cell)}
+    macros = sorted(cells)
     if not macros:
         sys.exit(f"no SRAM macro in {arguments.netlist}")
 
+    expected = [name.strip().lstrip(ESCAPE) for name in arguments.expect.split(",") if name.strip()]
+    for name in expected:
+        if name not in [macro.lstrip(ESCAPE) for macro in macros]:
+            sys.exit(f"no SRAM macro {name}")
+    expected_fail = "".join("1" if name.lstrip(ESCAPE) in expected else "0" for name in reversed(macros))
+
+    initialise = []
+    for name in macros:
+        size = MACRO_SIZE.fullmatch(cells[name])
+        if size is None:
+            sys.exit(f"no model of {cells[name]} to initialise")
+        model = reference("dut", name, MACRO_MODEL)
+        initialise.append(f"  for (int word = 0; word < {size.group(1)}; word++) {model}.memory[word] = '0;\n")
+        initialise.append(f"  {model}.dr_r = '0;\n")
+
     def pins(pin):
         return "{\n  " + ",\n  ".join(reference("dut", name, pin) for name in reversed(macros)) + "\n}"
 
@@ -165,6 +185,7 @@
         fault = f"  force dut.{net}{' ' if net.startswith(ESCAPE) and ' ' not in net else ''} = 1'b0;\n"
 
     with open(arguments.output, "w") as file:
+        file.write(f"// Written by netlist.py bist from {arguments.netlist}\n")
         file.write(f"localparam int BIST_MACROS = {len(macros)};\n")
         file.write("string macro_names [BIST_MACROS] = '{\n  "
                    + ",\n  ".join(f'"{name.lstrip(ESCAPE)}"' for name in macros) + "\n};\n")
@@ -176,6 +197,9 @@
         file.write(f'string fault_macro = "{arguments.instance.lstrip(ESCAPE)}";\n')
         file.write(f'string fault_description = "{description}";\n')
         file.write(f"task automatic plant_fault();\n{fault}endtask\n")
+        file.write(f"localparam bit FAULT_EXPECTED = 1'b{1 if arguments.expect else 0};\n")
+        file.write(f"localparam logic [BIST_MACROS-1:0] EXPECTED_FAIL = {len(macros)}'b{expected_fail};\n")
+        file.write("task automatic initialise_macros();\n" + "".join(initialise) + "endtask\n")
 
 
 # The text of one instance, from its cell name to the closing semicolon
@@ -293,6 +317,7 @@
     bist.add_argument("--instance", default="")
     bist.add_argument("--bit", type=int, default=0)
     bist.add_argument("--net", default="")
+    bist.add_argument("--expect", default="")
     bist.set_defaults(run=write_bist)
 
     inputs = commands.add_parser("inputs")
