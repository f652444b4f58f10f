#!/usr/bin/env python3
"""Checks of bist_nets.py on hand-made netlists of three macros, in the shape of releases 1.1 and 1.2."""

import contextlib
import io
import os
import sys
import tempfile
import unittest
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bist_nets

LIBRARY = """
module sg13g2_buf_1 (X, A); output X; input A; endmodule
module sg13g2_inv_1 (Y, A); output Y; input A; endmodule
module sg13g2_and2_1 (X, A, B); output X; input A, B; endmodule
module sg13g2_or2_1 (X, A, B); output X; input A, B; endmodule
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B); output Q; input CLK, D, RESET_B; endmodule
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE); output GCLK; input GATE, CLK, SCE; endmodule
module RM_IHPSG13_1P_4x2_c2_bm_bist (A_DOUT, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_DIN);
  output [1:0] A_DOUT;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [1:0] A_BIST_DIN;
endmodule
module cbe_core (read); output [2:0] read; endmodule
"""


def register(name, d, q):
    return f"  sg13g2_dfrbpq_1 {name} (.CLK(clk), .D({d}), .Q({q}), .RESET_B(rst_n));\n"


# The MEN tree has a branch to macro 2 only. In the old shape the strobe is the AND of that branch and
# bist_ren, and the expected data is bist_data; in the new shape both come from registers of their own.
def netlist(old, extra=""):
    text = "module cbe_top (clk, rst_n);\n  input clk;\n  input rst_n;\n  wire [2:0] read;\n"
    for name in ("enable", "men", "wen", "ren", "data"):
        text += register(f"bist_{name}_reg", f"next_{name}", f"bist_{name}")
    text += "  sg13g2_inv_1 en_invert_0 (.A(bist_enable), .Y(en_inverted));\n"
    text += "  sg13g2_inv_1 en_invert_1 (.A(en_inverted), .Y(en_buffered));\n"
    text += "  sg13g2_buf_1 men_tree_0 (.A(bist_men), .X(men_branch_0));\n"
    text += "  sg13g2_buf_1 men_tree_1 (.A(bist_men), .X(men_branch_1));\n"
    text += "  assign ren_alias = bist_ren;\n"
    text += "  cbe_core u_core (.read(read));\n"
    if old:
        text += "  sg13g2_and2_1 strobe_gate (.A(men_branch_1), .B(bist_ren), .X(strobe));\n"
        text += register("\\u_mbist.check_issued_reg ", "strobe", "check_issued")
        text += register("\\u_mbist.expected_issued_reg ", "bist_data", "expected_issued")
    else:
        text += register("\\u_mbist.u_compare_read ", "next_read", "strobe")
        text += register("\\u_mbist.compare_value_reg ", "next_value", "compare_value")
        text += register("\\u_mbist.check_issued_reg ", "strobe", "check_issued")
        text += register("\\u_mbist.expected_issued_reg ", "compare_value", "expected_issued")
    for number in range(3):
        men = "men_branch_0" if number < 2 else "men_branch_1"
        ren = "ren_alias" if number == 0 else "bist_ren"
        text += (f"  RM_IHPSG13_1P_4x2_c2_bm_bist \\u_code_a[{number}].u_macro  (.A_BIST_EN(en_buffered), "
                 f".A_BIST_MEN({men}), .A_BIST_WEN(bist_wen), .A_BIST_REN({ren}), "
                 f".A_BIST_DIN({{bist_data, bist_data}}), .A_DOUT({{dout_{number}_1, dout_{number}_0}}));\n")
        text += f"  sg13g2_buf_1 dout_buffer_{number} (.A(dout_{number}_0), .X(dout_{number}_0_buffered));\n"
        text += f"  sg13g2_or2_1 read_gate_{number} (.A(read[{number}]), .B(strobe), .X(read_next_{number}));\n"
        text += register(f"read_issued_{number}", f"read_next_{number}", f"read_issued_{number}")
        text += (f"  sg13g2_slgcp_1 gate_{number} (.CLK(clk), .GATE(read_issued_{number}), .SCE(1'b0), "
                 f".GCLK(gated_{number}));\n")
        text += f"  sg13g2_buf_1 clock_buffer_{number} (.A(gated_{number}), .X(gated_{number}_buffered));\n"
        text += (f"  sg13g2_dfrbpq_1 capture_{number}_0 (.CLK(gated_{number}_buffered), .D(dout_{number}_0_buffered), "
                 f".Q(captured_{number}_0), .RESET_B(1'b1));\n")
        text += (f"  sg13g2_dfrbpq_1 capture_{number}_1 (.CLK(gated_{number}), .D(dout_{number}_1), "
                 f".Q(captured_{number}_1), .RESET_B(1'b1));\n")
    return text + extra + "endmodule\n"


class BistNets(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.library = self.write("library.v", LIBRARY)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as file:
            file.write(text)
        return path

    def run_command(self, command, path, **options):
        arguments = SimpleNamespace(netlist=path, library=[self.library], top="cbe_top", **options)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = command(arguments)
        return status, output.getvalue()

    def rows(self, text):
        output = self.write("runs.txt", "")
        self.run_command(bist_nets.command_fanout, self.write("top.v", text), output=output)
        return {row["net"]: row for row in bist_nets.read_runs(output)}

    def test_fanout_rows(self):
        rows = self.rows(netlist(old=False))
        self.assertEqual(set(rows), {"bist_enable", "en_inverted", "en_buffered", "bist_men", "men_branch_0",
                                     "men_branch_1", "bist_wen", "bist_ren", "ren_alias", "bist_data"})
        self.assertEqual(rows["men_branch_1"]["macros"], "u_code_a[2].u_macro")
        self.assertEqual(rows["men_branch_1"]["position"], "branch")
        self.assertEqual(rows["bist_men"]["position"], "root")
        self.assertEqual(rows["bist_men"]["macros"].count(","), 2)
        self.assertEqual(rows["ren_alias"]["macros"], "u_code_a[0].u_macro")
        self.assertEqual(rows["en_inverted"]["inversion"], "inverted")
        self.assertEqual(rows["bist_enable"]["inversion"], "-")
        self.assertEqual(rows["bist_data"]["kind"], "DIN")
        self.assertEqual(rows["bist_men"]["others"], "-")
        old = self.rows(netlist(old=True))
        self.assertEqual(old["men_branch_1"]["others"], "and2_1.A")
        self.assertEqual(old["bist_men"]["others"], "and2_1.A")
        self.assertEqual(old["men_branch_0"]["others"], "-")
        self.assertEqual(old["bist_data"]["others"], "dfrbpq_1.D")

    def test_old_shape_fails(self):
        status, output = self.run_command(bist_nets.command_compare, self.write("top.v", netlist(old=True)))
        self.assertEqual(status, 1)
        self.assertIn("BIST-COMPARE FAIL: 4 nets of the MEN/REN/DIN fan-outs", output)
        for net in ("bist_men", "men_branch_1", "bist_ren", "bist_data"):
            self.assertIn(f"  {net}  ", output)

    def test_new_shape_passes(self):
        status, output = self.run_command(bist_nets.command_compare, self.write("top.v", netlist(old=False)))
        self.assertEqual(status, 0, output)
        self.assertIn("BIST-COMPARE PASS", output)
        self.assertIn("3 gates for 3 macros", output)

    # A control that reaches logic before its register cannot be traced, and the check must stop.
    def test_logic_in_a_fanout_stops(self):
        text = netlist(old=False).replace(".A_BIST_WEN(bist_wen)", ".A_BIST_WEN(wen_gated)", 1)
        text = text.replace("endmodule\n", "  sg13g2_and2_1 wen_gate (.A(bist_wen), .B(bist_men), .X(wen_gated));\n"
                            "endmodule\n")
        with self.assertRaisesRegex(bist_nets.NetlistError, "reaches sg13g2_and2_1 wen_gate before a register"):
            self.run_command(bist_nets.command_compare, self.write("top.v", text))

    def test_two_drivers_stop(self):
        text = netlist(old=False, extra="  sg13g2_buf_1 short (.A(clk), .X(bist_men));\n")
        with self.assertRaisesRegex(bist_nets.NetlistError, "two drivers"):
            self.run_command(bist_nets.command_compare, self.write("top.v", text))

    def test_table(self):
        runs = self.write("runs.txt", "# run\tkind\tposition\tinversion\tnet\tmacros\tother loads\n"
                          "men_0\tMEN\troot\t-\tbist_men\ta,b\tand2_1.A\n"
                          "men_1\tMEN\tbranch\t-\tmen_branch_1\tb\tand2_1.A\n"
                          "ren_0\tREN\troot\t-\tbist_ren\ta,b\t-\n")
        self.write("men_0/sim.log", "SIM-BIST-FAULT PASS: status 0034, bist_done 1, bist_pass 0, names a b\n")
        self.write("men_1/sim.log", "SIM-BIST-FAULT FAIL: status 000c, bist_done 1, bist_pass 1, names no macro\n")
        arguments = SimpleNamespace(runs=runs, folder=self.folder.name, output=self.write("table.txt", ""))
        with contextlib.redirect_stdout(io.StringIO()) as output:
            self.assertEqual(bist_nets.command_table(SimpleNamespace(**vars(arguments), before=False)), 1)
            self.assertEqual(bist_nets.command_table(SimpleNamespace(**vars(arguments), before=True)), 1)
        self.assertIn("1 PASS, 1 FAIL, 1 without a verdict", output.getvalue())
        self.assertIn("escape, reads a pass", output.getvalue())
        self.write("ren_0/sim.log", "SIM-BIST-FAULT PASS: status 0034, bist_done 1, bist_pass 0, names a b\n")
        with contextlib.redirect_stdout(io.StringIO()):
            self.assertEqual(bist_nets.command_table(SimpleNamespace(**vars(arguments), before=True)), 0)
            self.assertEqual(bist_nets.command_table(SimpleNamespace(**vars(arguments), before=False)), 1)


if __name__ == "__main__":
    unittest.main()
