#!/usr/bin/env python3
"""Checks of writeback.py: the pairing on hand-written traces of one codeword slot a list, and the recorder
in Icarus on a hand-made netlist with the top's escaped macro names."""

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import writeback
from writeback import TraceError

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "writeback.py")
HEADER = ["macro 0 u_code_a[0].u_macro", "macro 1 u_code_b[0].u_macro", "macro 2 u_count_a.u_macro",
          "macro 3 u_count_b.u_macro"]
GROUP_MACROS = {"a": (0, 2), "b": (1, 3)}


# One list op on every macro of a group: pins are BIST_EN MEN WEN REN
def op(edge, group, kind, word, count_word=None):
    pins = "0110" if kind == "write" else "0101"
    codeword, count = GROUP_MACROS[group]
    count_word = word if count_word is None else count_word
    return [f"{edge} {codeword} {pins} {word:03x}", f"{edge} {count} {pins} {count_word:03x}"]


def trace(*lines, end=100):
    return HEADER + [line for group in lines for line in (group if isinstance(group, list) else [group])] + \
        ([f"end {end}"] if end is not None else [])


class Trace:
    def __init__(self, lines):
        self.folder = tempfile.mkdtemp()
        self.path = os.path.join(self.folder, "trace.txt")
        with open(self.path, "w") as file:
            file.write("\n".join(lines) + "\n")

    def judge(self, plan=None, slots=1):
        return writeback.judge_trace(self.path, slots, 9, plan)[2]

    def check(self, *options):
        return subprocess.run([sys.executable, SCRIPT, "check", self.path, "--slots", "1", *options],
                              capture_output=True, text=True)

    def close(self):
        shutil.rmtree(self.folder)


class Pairing(unittest.TestCase):
    def judged(self, lines, plan=None):
        made = Trace(lines)
        try:
            return made.judge(plan)
        finally:
            made.close()

    def test_nine_cycles_pass(self):
        judge = self.judged(trace(op(10, "a", "read", 5), op(11, "b", "read", 5), op(19, "a", "write", 5),
                                  op(20, "b", "write", 5)))
        self.assertEqual(judge.errors, [])
        self.assertEqual(judge.overall(), {9: 2})

    def test_late_write_back_fails(self):
        judge = self.judged(trace(op(10, "a", "read", 5), op(20, "a", "write", 5)))
        self.assertEqual(judge.overall(), {10: 1})
        self.assertIn("above the limit of 9", judge.errors[0])

    def test_early_write_back_passes(self):
        judge = self.judged(trace(op(10, "a", "read", 5), op(17, "a", "write", 5)))
        self.assertEqual((judge.errors, judge.overall()), ([], {7: 1}))

    def test_write_back_to_another_word(self):
        judge = self.judged(trace(op(10, "a", "read", 5), op(19, "a", "write", 6)))
        self.assertEqual(len(judge.errors), 2)
        self.assertIn("without a read", judge.errors[0])
        self.assertIn("read but not written back", judge.errors[1])

    def test_write_back_in_the_other_group(self):
        judge = self.judged(trace(op(10, "a", "read", 5), op(19, "b", "write", 5)))
        self.assertIn("without a read", judge.errors[0])

    def test_read_without_write_back_at_the_end(self):
        judge = self.judged(trace(op(10, "a", "read", 5), op(12, "a", "read", 6), op(21, "a", "write", 6), end=30))
        self.assertEqual(judge.errors, ["edge 10: list A 005 read but not written back by the last edge 30"])

    def test_second_read_before_write_back(self):
        judge = self.judged(trace(op(10, "a", "read", 5), op(14, "a", "read", 5), op(23, "a", "write", 5)))
        self.assertIn("read again before the write-back of its read at edge 10", judge.errors[0])

    def test_reset_cancels_a_pending_write_back(self):
        judge = self.judged(trace(op(10, "a", "read", 5), op(12, "a", "read", 6), "14 reset", "15 reset",
                                  op(21, "a", "write", 6), op(40, "a", "read", 5), op(49, "a", "write", 5)))
        self.assertEqual(judge.errors, [])
        self.assertEqual((judge.cancelled, judge.total()), (1, 2))

    def test_torn_op_fails(self):
        judge = self.judged(trace(op(10, "a", "read", 5, count_word=4), op(19, "a", "write", 5)))
        self.assertIn("does not take one op on all its macros", judge.errors[0])

    def test_missing_macro_fails(self):
        judge = self.judged(trace(op(10, "a", "read", 5)[:1], op(19, "a", "write", 5)))
        self.assertIn("does not take one op on all its macros", judge.errors[0])

    def test_unknown_enable_fails(self):
        judge = self.judged(trace(["10 0 01x1 005", "10 2 0101 005"], op(19, "a", "write", 5)))
        self.assertIn("unknown pins", judge.errors[0])

    def test_unknown_address_fails(self):
        judge = self.judged(trace(["10 0 0101 0x5", "10 2 0101 005"], op(19, "a", "write", 5)))
        self.assertIn("unknown address", judge.errors[0])

    def test_read_and_write_together_is_a_write(self):
        judge = self.judged(trace(op(10, "a", "read", 5), ["19 0 0111 005", "19 2 0111 005"]))
        self.assertEqual(judge.overall(), {9: 1})
        self.assertIn("read and write enables high together", judge.errors[0])

    def test_enable_without_read_or_write_is_no_op(self):
        judge = self.judged(trace(["8 0 0100 1ff", "8 2 0100 1ff"], op(10, "a", "read", 5), op(19, "a", "write", 5)))
        self.assertEqual((judge.errors, judge.total()), ([], 1))

    def test_plan_labels_ops_and_counts_them(self):
        plan = {("a", 5): ["match", "sweep"], ("b", 5): ["match"]}
        judge = self.judged(trace(op(10, "a", "read", 5), op(11, "b", "read", 5), op(19, "a", "write", 5),
                                  op(20, "b", "write", 5), op(22, "a", "read", 5), op(31, "a", "write", 5)), plan)
        self.assertEqual(judge.errors, [])
        self.assertEqual({kind: sum(counts.values()) for kind, counts in judge.latencies.items()},
                         {"match": 2, "sweep": 1})

    def test_plan_with_a_missing_op_fails(self):
        plan = {("a", 5): ["match", "sweep"]}
        judge = self.judged(trace(op(10, "a", "read", 5), op(19, "a", "write", 5)), plan)
        self.assertEqual(judge.errors, ["list A 005: 1 ops seen, the model has 2 (match, sweep)"])


class Reading(unittest.TestCase):
    def failure(self, lines, *options):
        made = Trace(lines)
        try:
            result = made.check(*options)
        finally:
            made.close()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertTrue(result.stdout.splitlines()[-1].startswith("WRITEBACK FAIL: "), result.stdout)
        return result.stdout

    def test_pass_line(self):
        made = Trace(trace(op(10, "a", "read", 5), op(19, "a", "write", 5)))
        try:
            result = made.check()
        finally:
            made.close()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("WRITEBACK PASS: 1 list ops, read to write-back 9 to 9 cycles, limit 9", result.stdout)

    def test_late_write_back_fail_line(self):
        text = self.failure(trace(op(10, "a", "read", 5), op(20, "a", "write", 5)))
        self.assertIn("   10 cycles       1", text)
        self.assertTrue(text.endswith("WRITEBACK FAIL: 1 list ops, 1 above 9 cycles, 1 problems\n"))

    def test_no_op_fails(self):
        self.assertIn("no list op in the trace", self.failure(trace()))

    def test_no_end_line_fails(self):
        line = self.failure(trace(op(10, "a", "read", 5), op(19, "a", "write", 5), end=None))
        self.assertIn("no end line", line)

    def test_garbage_fails(self):
        self.assertIn("cannot read", self.failure(trace(op(10, "a", "read", 5), "10 0 0101")))

    def test_line_after_end_fails(self):
        self.assertIn("after the end line", self.failure(trace(end=100) + ["end 101"]))

    def test_missing_trace_fails(self):
        result = subprocess.run([sys.executable, SCRIPT, "check", "/nonexistent/trace.txt", "--slots", "1"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("WRITEBACK FAIL: cannot read", result.stdout)

    def test_wrong_slot_count_fails(self):
        made = Trace(trace(op(10, "a", "read", 5), op(19, "a", "write", 5)))
        try:
            with self.assertRaisesRegex(TraceError, "not the 2 codeword macros"):
                made.judge(slots=2)
        finally:
            made.close()

    def test_unknown_macro_fails(self):
        made = Trace(["macro 0 u_ring.u_macro", "end 5"])
        try:
            with self.assertRaisesRegex(TraceError, "neither a codeword nor a count macro"):
                made.judge()
        finally:
            made.close()


NETLIST = r"""
module RM_IHPSG13_1P_512x64_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_BIST_EN);
  input A_CLK, A_MEN, A_WEN, A_REN, A_BIST_EN;
  input [8:0] A_ADDR;
endmodule
module RM_IHPSG13_1P_512x16_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_BIST_EN);
  input A_CLK, A_MEN, A_WEN, A_REN, A_BIST_EN;
  input [8:0] A_ADDR;
endmodule
module cbe_top (clk, bist, men, wen, ren, addr);
  input clk, bist;
  input [1:0] men, wen, ren;
  input [8:0] addr;
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_code_a[0].u_macro  (.A_CLK(clk), .A_MEN(men[0]), .A_WEN(wen[0]),
    .A_REN(ren[0]), .A_ADDR(addr), .A_BIST_EN(bist));
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_code_b[0].u_macro  (.A_CLK(clk), .A_MEN(men[1]), .A_WEN(wen[1]),
    .A_REN(ren[1]), .A_ADDR(addr), .A_BIST_EN(bist));
  RM_IHPSG13_1P_512x16_c2_bm_bist \u_count_a.u_macro  (.A_CLK(clk), .A_MEN(men[0]), .A_WEN(wen[0]),
    .A_REN(ren[0]), .A_ADDR(addr), .A_BIST_EN(bist));
  RM_IHPSG13_1P_512x16_c2_bm_bist \u_count_b.u_macro  (.A_CLK(clk), .A_MEN(men[1]), .A_WEN(wen[1]),
    .A_REN(ren[1]), .A_ADDR(addr), .A_BIST_EN(bist));
endmodule
"""

# The pins change just after a rising edge, as the pin registers drive them. A BIST access and a read
# while rst_n is low come first, then a read of group A word 5 taken at edge 20, rst_n low at edge 25, and
# the read's write-back at 29.
BENCH = r"""
`timescale 1ns/1ps
module cbe_pattern_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bist = 1'b0;
  logic [1:0] men = '0;
  logic [1:0] wen = '0;
  logic [1:0] ren = '0;
  logic [8:0] addr = '0;
  int cycle = 0;

  cbe_top dut (.clk(clk), .bist(bist), .men(men), .wen(wen), .ren(ren), .addr(addr));

  `include "recorder.svh"

  always #5 clk = !clk;
  always @(posedge clk) cycle++;

  task automatic drive(input int number, input logic [1:0] m, input logic [1:0] w, input logic [1:0] r,
                       input logic [8:0] a, input logic b);
    wait (cycle == number - 1);
    #1;
    men = m;
    wen = w;
    ren = r;
    addr = a;
    bist = b;
  endtask

  initial begin
    #12 rst_n = 1'b0;
    #30 rst_n = 1'b1;
    drive(8, 2'b01, 2'b00, 2'b01, 9'h1ff, 1'b1);
    drive(9, 2'b00, 2'b00, 2'b00, 9'h000, 1'b0);
    drive(20, 2'b01, 2'b00, 2'b01, 9'h005, 1'b0);
    drive(21, 2'b00, 2'b00, 2'b00, 9'h000, 1'b0);
    wait (cycle == 24);
    #1 rst_n = 1'b0;
    #6 rst_n = 1'b1;
    drive(29, 2'b01, 2'b01, 2'b00, 9'h005, 1'b0);
    drive(30, 2'b00, 2'b00, 2'b00, 9'h000, 1'b0);
    repeat (3) @(posedge clk);
    $finish;
  end
endmodule
"""


class Recorder(unittest.TestCase):
    def test_icarus_records_escaped_macros(self):
        for tool in ("iverilog", "vvp"):
            self.assertIsNotNone(shutil.which(tool), f"{tool} is needed for this test")
        folder = tempfile.mkdtemp()
        try:
            netlist = os.path.join(folder, "top.v")
            with open(netlist, "w") as file:
                file.write(NETLIST)
            with open(os.path.join(folder, "bench.sv"), "w") as file:
                file.write(BENCH)
            self.assertEqual(writeback.netlist_macros(netlist),
                             ["\\u_code_a[0].u_macro ", "\\u_code_b[0].u_macro ", "\\u_count_a.u_macro ",
                              "\\u_count_b.u_macro "])
            subprocess.run([sys.executable, SCRIPT, "include", "--netlist", netlist, "--output",
                            os.path.join(folder, "recorder.svh")], check=True, capture_output=True)
            subprocess.run(["iverilog", "-g2012", "-o", os.path.join(folder, "bench.vvp"), "-s", "cbe_pattern_tb",
                            "-I", folder, os.path.join(folder, "bench.sv"), netlist],
                           check=True, capture_output=True, text=True)
            trace_path = os.path.join(folder, "trace.txt")
            subprocess.run(["vvp", "-n", os.path.join(folder, "bench.vvp"), f"+writeback_trace={trace_path}"],
                           check=True, capture_output=True, text=True)
            with open(trace_path) as file:
                lines = file.read().splitlines()
            self.assertEqual(lines, ["macro 0 u_code_a[0].u_macro", "macro 1 u_code_b[0].u_macro",
                                     "macro 2 u_count_a.u_macro", "macro 3 u_count_b.u_macro",
                                     "20 0 0101 005", "20 2 0101 005", "25 reset", "29 0 0110 005", "29 2 0110 005", "end 32"])
            names, end, judge = writeback.judge_trace(trace_path, 1, 9)
            self.assertEqual((judge.errors, judge.overall(), end), ([], {9: 1}, 32))
        finally:
            shutil.rmtree(folder)


if __name__ == "__main__":
    unittest.main()
