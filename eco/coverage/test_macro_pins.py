#!/usr/bin/env python3
"""Checks of macro_pins.py on hand-made netlists of three macros and on fabricated run logs.
Run with an argument, `fabricate FOLDER`, it writes the fabricated logs for make coverage-broken."""

import contextlib
import io
import os
import sys
import tempfile
import unittest
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import macro_pins
from macro_pins import NetlistError

LIBRARY = """
module sg13g2_buf_1 (X, A); output X; input A; endmodule
module sg13g2_dlygate4sd3_1 (X, A); output X; input A; endmodule
module sg13g2_inv_1 (Y, A); output Y; input A; endmodule
module sg13g2_and2_1 (X, A, B); output X; input A, B; endmodule
module sg13g2_or2_1 (X, A, B); output X; input A, B; endmodule
module sg13g2_nor2_1 (Y, A, B); output Y; input A, B; endmodule
module sg13g2_nand2_1 (Y, A, B); output Y; input A, B; endmodule
module sg13g2_tiehi (L_HI); output L_HI; endmodule
module sg13g2_tielo (L_LO); output L_LO; endmodule
module sg13g2_sdfrbpq_1 (Q, CLK, D, SCD, SCE, RESET_B); output Q; input CLK, D, SCD, SCE, RESET_B; endmodule
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B); output Q; input CLK, D, RESET_B; endmodule
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE); output GCLK; input GATE, CLK, SCE; endmodule
module RM_IHPSG13_1P_4x2_c2_bm_bist (A_DOUT, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_BIST_EN, A_BIST_MEN,
    A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  output [1:0] A_DOUT;
  input A_MEN, A_WEN, A_REN;
  input [1:0] A_ADDR;
  input [1:0] A_DIN;
  input [1:0] A_BM;
  input A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input [1:0] A_BIST_ADDR;
  input [1:0] A_BIST_DIN;
  input [1:0] A_BIST_BM;
endmodule
module cbe_core (men, wen, ren, addr, din, scan_in); output [2:0] men, wen, ren; output [5:0] addr, din;
  input scan_in; endmodule
"""

MACROS = ["\\u_code_a[0].u_macro", "\\u_code_a[1].u_macro", "\\u_count_a.u_macro"]


def flop(name, d, q, scd="1'b0"):
    return f"  sg13g2_sdfrbpq_1 {name} (.CLK(clk), .D({d}), .SCD({scd}), .SCE(scan_en), .Q({q}), .RESET_B(rst_n));\n"


def buffer(name, a, x):
    return f"  sg13g2_buf_1 {name} (.A({a}), .X({x}));\n"


# Three macros behind clamps and BIST trees. The EN tree's branch to macro 1 feeds bist_enable's own hold
# logic, and the MEN tree's branch to macros 0 and 1 feeds a scan flop's SCD. The strobe comes from
# u_mbist.u_compare_read through one buffer to macros 1 and 2.
def netlist(spare=False, observed_men=True, strobe=True):
    text = ("module cbe_top (clk, rst_n, scan_en);\n  input clk;\n  input rst_n;\n  input scan_en;\n"
            "  wire [2:0] men;\n  wire [2:0] wen;\n  wire [2:0] ren;\n  wire [5:0] addr;\n  wire [5:0] din;\n")
    text += "  cbe_core u_core (.men(men), .wen(wen), .ren(ren), .addr(addr), .din(din), .scan_in(chain_2));\n"

    # BIST registers and their trees
    text += flop("bist_enable_reg", "enable_next", "bist_enable")
    text += "  sg13g2_nor2_1 enable_hold (.A(en_branch_1), .B(bist_done), .Y(enable_next));\n"
    text += buffer("en_tree_0", "bist_enable", "en_branch_0")
    text += buffer("en_tree_1", "bist_enable", "en_branch_1")
    for name in ("men", "wen", "ren", "data", "addr_0", "addr_1"):
        text += flop(f"bist_{name}_reg", f"{name}_next", f"bist_{name}")
    text += buffer("men_tree_0", "bist_men", "men_branch_0")
    text += flop("chain_reg", "chain_next", "chain_2", scd="men_branch_0" if observed_men else "1'b0")
    text += "  assign ren_alias = bist_ren;\n"

    # Strobe, comparison and capture
    if strobe:
        text += flop("\\u_mbist.u_compare_read ", "read_next", "strobe")
        text += buffer("strobe_tree_0", "strobe", "strobe_branch_0")
        text += flop("\\u_mbist.check_issued_reg ", "strobe", "\\u_mbist.check_issued ")
    else:
        text += "  assign strobe_branch_0 = bist_ren;\n  assign strobe = bist_ren;\n"
    for number, macro in enumerate(MACROS):
        en = "en_branch_0" if number != 1 else "en_branch_1"
        men = "men_branch_0" if number < 2 else "bist_men"
        ren = "ren_alias" if number == 0 else "bist_ren"
        strobe_net = "strobe" if number == 0 else "strobe_branch_0"
        for pin, bus in (("men", "men"), ("wen", "wen"), ("ren", "ren")):
            text += (f"  sg13g2_and2_1 \\u_clamp.{pin}[{number}]  (.A({bus}[{number}]), .B(isolate_n), "
                     f".X(clamped_{pin}_{number}));\n")
        text += f"  sg13g2_dlygate4sd3_1 hold_{number} (.A(clamped_wen_{number}), .X(delayed_wen_{number}));\n"
        for bit in range(2):
            index = 2 * number + bit
            text += (f"  sg13g2_and2_1 \\u_clamp_addr.g_bit[{index}]  (.A(addr[{index}]), .B(isolate_n), "
                     f".X(clamped_addr_{index}));\n")
            text += (f"  sg13g2_and2_1 \\u_clamp_din.g_bit[{index}]  (.A(din[{index}]), .B(isolate_n), "
                     f".X(clamped_din_{index}));\n")
            text += f"  sg13g2_tiehi tie_bm_{index} (.L_HI(bm_{index}));\n"
            text += f"  sg13g2_tiehi tie_bist_bm_{index} (.L_HI(bist_bm_{index}));\n"
        text += (f"  RM_IHPSG13_1P_4x2_c2_bm_bist {macro}  (.A_MEN(clamped_men_{number}), "
                 f".A_WEN(delayed_wen_{number}), .A_REN(clamped_ren_{number}), "
                 f".A_ADDR({{clamped_addr_{2 * number + 1}, clamped_addr_{2 * number}}}), "
                 f".A_DIN({{clamped_din_{2 * number + 1}, clamped_din_{2 * number}}}), "
                 f".A_BM({{bm_{2 * number + 1}, bm_{2 * number}}}), .A_BIST_EN({en}), .A_BIST_MEN({men}), "
                 f".A_BIST_WEN(bist_wen), .A_BIST_REN({ren}), .A_BIST_ADDR({{bist_addr_1, bist_addr_0}}), "
                 f".A_BIST_DIN({{bist_data, bist_data}}), .A_BIST_BM({{bist_bm_{2 * number + 1}, "
                 f"bist_bm_{2 * number}}}), .A_DOUT({{dout_{number}_1, dout_{number}_0}}));\n")
        text += f"  sg13g2_or2_1 read_gate_{number} (.A(ren[{number}]), .B({strobe_net}), .X(read_next_{number}));\n"
        text += f"  sg13g2_dfrbpq_1 read_issued_{number} (.CLK(clk), .D(read_next_{number}), .Q(read_issued_{number}), .RESET_B(rst_n));\n"
        text += (f"  sg13g2_slgcp_1 gate_{number} (.CLK(clk), .GATE(read_issued_{number}), .SCE(1'b0), "
                 f".GCLK(gated_{number}));\n")
        for bit in range(2):
            text += (f"  sg13g2_dfrbpq_1 capture_{number}_{bit} (.CLK(gated_{number}), .D(dout_{number}_{bit}), "
                     f".Q(captured_{number}_{bit}), .RESET_B(rst_n));\n")

    # Spare cells: inputs on tie cells, outputs unconnected
    if spare:
        text += "  sg13g2_tielo spare_tie_0 (.L_LO(spare_low));\n  sg13g2_tiehi spare_tie_1 (.L_HI(spare_high));\n"
        text += "  sg13g2_nand2_1 spare_nand_0 (.A(spare_low), .B(spare_high), .Y());\n"
        text += "  sg13g2_buf_1 spare_buf_0 (.A(spare_low), .X());\n"
        text += ("  sg13g2_sdfrbpq_1 spare_flop_0 (.CLK(spare_low), .D(spare_low), .SCD(spare_low), .SCE(spare_low), "
                 ".Q(), .RESET_B(spare_high));\n")
    return text + "endmodule\n"


class Folder:
    def __init__(self):
        self.temporary = tempfile.TemporaryDirectory()
        self.name = self.temporary.name

    def write(self, name, text):
        path = os.path.join(self.name, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as file:
            file.write(text)
        return path


def quiet(command, arguments):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = command(arguments)
    return status, output.getvalue()


# Fabricated logs: a BIST run that reads a pass, one that timed out, one that crashed, a pattern run that
# failed, and one that names another fault than it should
SITES = ("# Written by a hand\n# " + "\t".join(macro_pins.SITE_FIELDS) + "\n"
         "s000\tcontrol\tA_BIST_MEN\tBIST\troot\tbist_men\tsdfrbpq_1 bist_men_reg\tu_code_a[0].u_macro\tcode_a[0]\t-\t0 1\n"
         "s001\tbus\tA_DIN\tfunctional\tpin\tclamped_din_0\tand2_1 u_clamp\tu_code_a[0].u_macro\tcode_a[0][0]\t-\t0 1\n")
PASSING_STATUS = "BIST command at cycle 52, bist_done read at cycle 6865 after 1 status reads, status 000000000000000c\n" \
                 "SIM-BIST PASS: 10 macros passed the March, read back over the ring\n"
FAILING_STATUS = "BIST command at cycle 52, bist_done read at cycle 6865 after 1 status reads, status 0000000000000014\n" \
                 "SIM-BIST FAIL: 2 errors, bist_fail names u_code_a[0].u_macro\n"


def fabricate(folder):
    os.makedirs(folder, exist_ok=True)
    logs = {
        "bist_s000_0": ("planted fault: site 0, net bist_men held at 0\n" + PASSING_STATUS, "0"),
        "bist_s000_1": ("planted fault: site 0, net bist_men held at 1\nvvp: internal error\n", "134"),
        "pattern_s000_0": ("planted fault: site 0, net bist_men held at 0\n", "124"),
        "pattern_s000_1": ("planted fault: site 0, net bist_men held at 1\nSIM-PATTERN PASS: all 512 mask bytes "
                           "of 4 frames equal the model's\n", "0"),
        "bist_s001_0": ("planted fault: site 1, net clamped_din_0 held at 0\n" + FAILING_STATUS, "0"),
        "bist_s001_1": ("planted fault: site 0, net bist_men held at 1\n" + FAILING_STATUS, "0"),
        "pattern_s001_0": ("planted fault: site 1, net clamped_din_0 held at 0\nSIM-PATTERN FAIL: 3 of 512 mask "
                           "bytes differ from the model's, 0 of them unknown, first at byte 400, 512 came out\n", "0"),
    }
    with open(os.path.join(folder, "sites.txt"), "w") as file:
        file.write(SITES)
    for run, (log, status) in logs.items():
        os.makedirs(os.path.join(folder, run), exist_ok=True)
        with open(os.path.join(folder, run, "sim.log"), "w") as file:
            file.write(log)
        with open(os.path.join(folder, run, "exit.txt"), "w") as file:
            file.write(status + "\n")
        with open(os.path.join(folder, run, "time.txt"), "w") as file:
            file.write("100.0 s\n")


class MacroPins(unittest.TestCase):
    def setUp(self):
        self.folder = Folder()
        self.library = self.folder.write("library.v", LIBRARY)

    def tearDown(self):
        self.folder.temporary.cleanup()

    def load(self, text):
        return macro_pins.load(self.folder.write("top.v", text), [self.library])

    def sites(self, text, seed=13, sample=1):
        netlist = self.load(text)
        return macro_pins.site_rows(macro_pins.coverage_sites(netlist, seed, sample), netlist.macros())

    def test_control_rows(self):
        rows = {row["net"]: row for row in self.sites(netlist()) if row["kind"] == "control"}

        # Functional controls from the clamp to the pin, through the hold-fix delay cell
        self.assertEqual(rows["clamped_wen_1"]["position"], "root")
        self.assertEqual(rows["delayed_wen_1"]["position"], "branch")
        self.assertEqual(rows["delayed_wen_1"]["driver"], "and2_1 u_clamp.wen[1]")
        self.assertEqual(rows["clamped_men_2"]["macros"], "u_count_a.u_macro")

        # BIST controls as bist_nets.py fanout finds them, the DIN tree left out
        bist = {net for net, row in rows.items() if row["port"] == "BIST"}
        self.assertEqual(bist, {"bist_enable", "en_branch_0", "en_branch_1", "bist_men", "men_branch_0", "bist_wen",
                                "bist_ren", "ren_alias"})
        self.assertEqual(rows["en_branch_1"]["macros"], "u_code_a[1].u_macro")
        self.assertEqual(rows["bist_men"]["pins"], "all 3")
        self.assertTrue(all(row["values"] == "0 1" for row in rows.values()))

    def test_scan_query(self):
        rows = {row["net"]: row for row in self.sites(netlist())}
        self.assertEqual(rows["en_branch_1"]["scan"], "D of bist_enable_reg")
        self.assertEqual(rows["bist_enable"]["scan"], "D of bist_enable_reg")
        self.assertEqual(rows["en_branch_0"]["scan"], "-")
        self.assertEqual(rows["men_branch_0"]["scan"], "SCD of chain_reg")
        self.assertEqual(rows["bist_men"]["scan"], "SCD of chain_reg")
        self.assertEqual(rows["bist_wen"]["scan"], "-")
        self.assertEqual(rows["clamped_men_0"]["scan"], "-")
        unobserved = {row["net"]: row for row in self.sites(netlist(observed_men=False))}
        self.assertEqual(unobserved["men_branch_0"]["scan"], "-")

    # The functional ren goes to a clock gate's register only through a non-scan flop, which ends the path;
    # a net into the partition stops the query, since it does not follow the partition.
    def test_scan_query_stops(self):
        netlist_object = self.load(netlist())
        self.assertEqual(macro_pins.scan_observation(netlist_object, "ren[1]"), {})
        self.assertIn("partition", macro_pins.scan_observation(netlist_object, "chain_2"))
        with self.assertRaisesRegex(NetlistError, "reaches the partition"):
            macro_pins.scan_text(macro_pins.scan_observation(netlist_object, "chain_2"))

    def test_bus_sample(self):
        first = [row for row in self.sites(netlist(), seed=13) if row["kind"] == "bus"]
        again = [row for row in self.sites(netlist(), seed=13) if row["kind"] == "bus"]
        other = [row for row in self.sites(netlist(), seed=14, sample=2) if row["kind"] == "bus"]
        self.assertEqual(first, again)
        self.assertNotEqual([row["net"] for row in first], [row["net"] for row in other])

        # One bit of each of six buses of three macros, the shared BIST address and data nets once each
        pins = [row["pin"] for row in first]
        for pin in ("A_ADDR", "A_DIN", "A_BM", "A_BIST_BM"):
            self.assertEqual(pins.count(pin), 3, pin)
        self.assertEqual(pins.count("A_BIST_DIN"), 1)
        self.assertLessEqual(pins.count("A_BIST_ADDR"), 2)

        # A bit on a tie cell is held only at the other value
        for row in first:
            if row["pin"] in ("A_BM", "A_BIST_BM"):
                self.assertEqual(row["values"], "0")
                self.assertIn("ties it to 1", row["driver"])
            else:
                self.assertEqual(row["values"], "0 1")
        data = next(row for row in first if row["pin"] == "A_BIST_DIN")
        self.assertEqual(data["pins"], "all 3, 2 pins each")

    def test_spare_cells_change_nothing(self):
        self.assertEqual(self.sites(netlist()), self.sites(netlist(spare=True)))
        plain_rows = macro_pins.strobe_rows(self.load(netlist()))
        spare_rows = macro_pins.strobe_rows(self.load(netlist(spare=True)))
        self.assertEqual(plain_rows, spare_rows)

    def test_strobe_rows(self):
        rows = {row["net"]: row for row in macro_pins.strobe_rows(self.load(netlist()))}
        self.assertEqual(set(rows), {"strobe", "strobe_branch_0"})
        self.assertEqual(rows["strobe"]["position"], "root")
        self.assertTrue(rows["strobe"]["check"])
        self.assertEqual(len(rows["strobe"]["macros"]), 3)
        self.assertFalse(rows["strobe_branch_0"]["check"])
        self.assertEqual(rows["strobe_branch_0"]["macros"], ["u_code_a[1].u_macro", "u_count_a.u_macro"])
        with self.assertRaisesRegex(NetlistError, "0 registers u_mbist.u_compare_read "):
            macro_pins.strobe_rows(self.load(netlist(strobe=False)))

    def test_include(self):
        top = self.folder.write("top.v", netlist())
        sites = self.folder.write("sites.txt", "")
        rows = self.sites(netlist())
        macro_pins.write_sites(sites, rows, "hand-made")
        for bench in ("bist", "pattern"):
            output = self.folder.write(f"{bench}.svh", "")
            arguments = SimpleNamespace(netlist=top, library=[self.library], sites=sites, bench=bench, output=output)
            self.assertEqual(quiet(macro_pins.command_include, arguments)[0], 0)
            with open(output) as file:
                text = file.read()
            self.assertIn(f"localparam int FAULT_SITES = {len(rows)};", text)
            self.assertIn("force dut.clamped_men_0 = 1'b1; else force dut.clamped_men_0 = 1'b0;", text)
            self.assertIn("dut.\\u_code_a[0].u_macro .A_BIST_EN", text)
            self.assertEqual("localparam int BIST_MACROS = 3;" in text, bench == "bist")
            self.assertEqual("$random(seed)" in text, bench == "pattern")

        # A site whose net the netlist does not drive stops the include
        macro_pins.write_sites(sites, rows + [dict(rows[0], net="no_such_net")], "hand-made")
        arguments = SimpleNamespace(netlist=top, library=[self.library], sites=sites, bench="bist", output=output)
        with self.assertRaisesRegex(NetlistError, "no net no_such_net"):
            quiet(macro_pins.command_include, arguments)

    def test_capture_clocks(self):
        netlist_object = self.load(netlist())
        self.assertEqual(macro_pins.capture_clocks(netlist_object, netlist_object.macros()),
                         ["gated_0", "gated_1", "gated_2"])
        with self.assertRaisesRegex(NetlistError, "no capture register behind u_code_a.1..u_macro"):
            broken = self.load(netlist().replace(".D(dout_1_0)", ".D(1'b0)").replace(".D(dout_1_1)", ".D(1'b0)"))
            macro_pins.capture_clocks(broken, broken.macros())

    def test_own_mode(self):
        rows = {row["net"]: row for row in self.sites(netlist())}
        runs_in = macro_pins.runs_in
        self.assertEqual([runs_in(rows["clamped_men_0"], value, bench, "own") for value in (0, 1)
                          for bench in ("bist", "pattern")], [False, True, False, True])
        self.assertEqual([runs_in(rows["bist_enable"], value, bench, "own") for value in (0, 1)
                          for bench in ("bist", "pattern")], [True, False, True, True])
        self.assertEqual([runs_in(rows["bist_men"], value, bench, "own") for value in (0, 1)
                          for bench in ("bist", "pattern")], [True, False, True, False])
        tied = next(row for row in rows.values() if row["pin"] == "A_BM")
        self.assertEqual([runs_in(tied, value, "pattern", "full") for value in (0, 1)], [True, False])

    def test_unchanged_reasons(self):
        row = {"pin": "A_BM", "kind": "bus", "values": "0", "macros": "u_count_a.u_macro", "pins": "count_a[12]",
               "driver": "tiehi"}
        self.assertIn("tie cell", macro_pins.unchanged_reason(row, 1))
        self.assertIn("bits 4:0", macro_pins.unchanged_reason(row, 0))
        self.assertIsNone(macro_pins.unchanged_reason(dict(row, pins="count_a[4]"), 0))
        self.assertIsNone(macro_pins.unchanged_reason(dict(row, pins="code_a[0][12]"), 0))
        self.assertIsNone(macro_pins.unchanged_reason(dict(row, pin="A_BIST_WEN", kind="control", values="0 1"), 1))

    def test_uncount(self):
        text = netlist().replace("endmodule\n", "".join(
            flop(f"\\u_mbist.compare_count[{bit}]_reg ", f"count_next_{bit}", f"\\u_mbist.compare_count[{bit}]_out ")
            for bit in range(3)) + "  sg13g2_and2_1 count_check (.A(\\u_mbist.compare_count[0]_out ), "
            ".B(\\u_mbist.compare_count[2]_out ), .X(count_done));\nendmodule\n", 1)
        top = self.folder.write("counted.v", text)
        output = os.path.join(self.folder.name, "uncounted.v")
        arguments = SimpleNamespace(netlist=top, library=[self.library], count=5, output=output)
        self.assertEqual(quiet(macro_pins.command_uncount, arguments)[0], 0)
        uncounted = macro_pins.load(output, [self.library])
        for bit, value in ((0, 1), (1, 0), (2, 1)):
            driver = uncounted.driver[f"\\u_mbist.compare_count[{bit}]_out"]
            self.assertEqual(driver, ("assign", None))
        with open(output) as file:
            self.assertIn("assign \\u_mbist.compare_count[1]_out = 1'b0;", file.read())
        arguments.count = 8
        with self.assertRaisesRegex(NetlistError, "too few for 8"):
            quiet(macro_pins.command_uncount, arguments)

    def test_judge_run(self):
        fabricate(self.folder.name)
        judge = macro_pins.judge_run
        folder = self.folder.name
        self.assertEqual(judge(os.path.join(folder, "bist_s000_0"), "bist", 0, 0, "bist_men"),
                         ("missed", "status 000c, fail bits none"))
        self.assertEqual(judge(os.path.join(folder, "bist_s000_1"), "bist", 0, 1, "bist_men"),
                         ("not judged", "exit status 134"))
        self.assertEqual(judge(os.path.join(folder, "pattern_s000_0"), "pattern", 0, 0, "bist_men"),
                         ("not judged", "timed out"))
        self.assertEqual(judge(os.path.join(folder, "bist_s001_0"), "bist", 1, 0, "clamped_din_0"),
                         ("caught", "status 0014, fail bits code_a[0]"))
        self.assertEqual(judge(os.path.join(folder, "bist_s001_1"), "bist", 1, 1, "clamped_din_0"),
                         ("not judged", "the log does not name the planted fault"))
        self.assertEqual(judge(os.path.join(folder, "pattern_s001_0"), "pattern", 1, 0, "clamped_din_0"),
                         ("caught", "3 of 512 bytes differ"))
        self.assertEqual(judge(os.path.join(folder, "pattern_s001_1"), "pattern", 1, 1, "clamped_din_0"),
                         ("not judged", "no log"))

        # An escaped net is named without its backslash
        escaped = self.folder.write("bist_s003_0/sim.log", "planted fault: site 3, net \\u_mbist.strobe held at 0\n"
                                    + FAILING_STATUS)
        self.folder.write("bist_s003_0/exit.txt", "0\n")
        self.assertEqual(judge(os.path.dirname(escaped), "bist", 3, 0, "\\u_mbist.strobe")[0], "caught")

        # An unknown pass bit is no verdict
        unknown = self.folder.write("bist_s002_0/sim.log", "planted fault: site 2, net x held at 0\n"
                                    + PASSING_STATUS.replace("000c", "000x"))
        self.folder.write("bist_s002_0/exit.txt", "0\n")
        self.assertEqual(judge(os.path.dirname(unknown), "bist", 2, 0, "x")[0], "not judged")

    def test_tables_fail_on_fabricated_logs(self):
        fabricate(self.folder.name)
        sites = os.path.join(self.folder.name, "sites.txt")
        arguments = SimpleNamespace(sites=sites, folder=self.folder.name, output=self.folder.write("out.txt", ""),
                                    csv=self.folder.write("out.csv", ""), describe="Hand-made.",
                                    mode="full")
        status, output = quiet(macro_pins.command_table, arguments)
        self.assertEqual(status, 1)
        self.assertIn("COVERAGE FAIL: 4 faults, 1 caught, 0 without a change, 0 escapes, 3 not judged, 4 runs not judged", output)
        status, output = quiet(macro_pins.command_strobe_table, arguments)
        self.assertEqual(status, 1)
        self.assertIn("STROBE-FAULTS FAIL: 2 strobe nets held at 0, 1 make the BIST fail, 1 read a pass", output)
        status, output = quiet(macro_pins.command_high_table, arguments)
        self.assertEqual(status, 1)
        self.assertIn("2 not judged", output)

    def test_table_marks(self):
        fabricate(self.folder.name)
        self.folder.write("bist_s000_1/sim.log", "planted fault: site 0, net bist_men held at 1\n" + PASSING_STATUS)
        self.folder.write("bist_s000_1/exit.txt", "0\n")
        self.folder.write("pattern_s000_0/exit.txt", "0\n")
        self.folder.write("pattern_s000_0/sim.log", "planted fault: site 0, net bist_men held at 0\n"
                          "SIM-PATTERN PASS: all 512 mask bytes of 4 frames equal the model's\n")
        self.folder.write("bist_s001_1/sim.log", "planted fault: site 1, net clamped_din_0 held at 1\n" + PASSING_STATUS)
        self.folder.write("pattern_s001_1/sim.log", "planted fault: site 1, net clamped_din_0 held at 1\n"
                          "SIM-PATTERN PASS: all 512 mask bytes of 4 frames equal the model's\n")
        self.folder.write("pattern_s001_1/exit.txt", "0\n")
        arguments = SimpleNamespace(sites=os.path.join(self.folder.name, "sites.txt"), folder=self.folder.name,
                                    output=self.folder.write("out.rst", ""), csv=self.folder.write("out.csv", ""),
                                    describe="Hand-made.", mode="full")
        status, output = quiet(macro_pins.command_table, arguments)
        self.assertEqual(status, 0, output)
        self.assertIn("COVERAGE DONE: 4 faults, 1 caught, 1 without a change, 2 escapes, 0 not judged, 0 runs not judged", output)
        with open(arguments.csv) as file:
            text = file.read()
        self.assertIn("no change", text)
        self.assertIn("the March raises A_BIST_MEN", text)
        with open(arguments.output) as file:
            table = file.read()
        self.assertIn("Written by eco/coverage/macro_pins.py table", table)
        self.assertIn("Escapes", table)


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "fabricate":
        fabricate(sys.argv[2])
    else:
        unittest.main()
