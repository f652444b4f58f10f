#!/usr/bin/env python3
"""Read-to-write-back latency of every list op, measured at the macro pins of a functional pattern run.

The include that this script writes records the functional pins of every codeword and count macro while the
pattern bench runs. The check pairs each list read with the write-back of the same list and fails when any
pair is more than the limit apart, when a read has no write-back, or when the trace cannot be read."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

WORD_BITS = 9
MACRO_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_1P_\w+)\s+(\\\S+\s|\w+)\s*\(", re.MULTILINE)
CODEWORD_MACRO = re.compile(r"u_code_([ab])\[(\d+)\]\.u_macro")
COUNT_MACRO = re.compile(r"u_count_([ab])\.u_macro")
PIN_LINE = re.compile(r"(\d+) (\d+) ([01xz]{4}) ([0-9a-fxz]+)")
REPORTED_ERRORS = 20


class TraceError(Exception):
    pass


# Bench include

def rtl_macros(slots):
    names = [f"u_code_{group}[{slot}].u_macro" for group in "ab" for slot in range(slots)]
    return names + ["u_count_a.u_macro", "u_count_b.u_macro"]


def netlist_macros(path):
    try:
        with open(path) as file:
            names = [match.group(2) for match in MACRO_INSTANCE.finditer(file.read())]
    except OSError as problem:
        raise TraceError(f"cannot read {path}: {problem.strerror}")
    if not names:
        raise TraceError(f"no RM_IHPSG13_1P macro in {path}")
    return names


def reference(name, pin):
    return f"dut.{name}{' ' if name.startswith(chr(92)) and not name.endswith(' ') else ''}.{pin}"


def concatenation(names, pin):
    return "{\n  " + ",\n  ".join(reference(name, pin) for name in reversed(names)) + "\n}"


# What cbe_pattern_tb.sv expects of its include, for the RTL, where macro_pins.py has no netlist to read.
# The contents follow macro_pins.py: seeded random words, or 0 with +preload.
def bench_text(names):
    count = len(names)
    text = [f"string macro_names [{count}] = '{{\n  " + ",\n  ".join(f'"{name}"' for name in names) + "\n};"]
    for wire, pin in (("macro_bist_enable", "A_BIST_EN"), ("macro_select", "A_MEN"), ("macro_write", "A_WEN"),
                      ("macro_read", "A_REN")):
        text.append(f"wire [{count - 1}:0] {wire} = {concatenation(names, pin)};")
    text += ["task automatic initialise_macros();", "  int seed;", "  bit preload;", "  seed = 1;",
             "  preload = $test$plusargs(\"preload\");", "  void'($value$plusargs(\"contents_seed=%d\", seed));"]
    for name in names:
        model = reference(name, "i_SRAM_1P_behavioral_bm_bist")
        text.append(f"  for (int word = 0; word < {1 << WORD_BITS}; word++) "
                    f"{model}.memory[word] = preload ? '0 : {{$random(seed), $random(seed)}};")
        text.append(f"  {model}.dr_r = preload ? '0 : {{$random(seed), $random(seed)}};")
    text += ["endtask", "", "task automatic plant_fault();", "  $display(\"planted fault: none\");", "endtask", ""]
    return text


# The recorder samples at the falling edge, half a cycle before the rising edge at which the macros take
# their pins, and numbers each line by that rising edge. It starts when the cold reset ends, writes a reset
# line for every later edge with rst_n low, and its last line names the final edge, so a run cut short leaves
# a trace that the check rejects.
def recorder_text(names, source):
    count = len(names)
    text = [f"// List ops at the macro pins for scripts/writeback/writeback.py check, {count} macros of {source}",
            f"localparam int WRITEBACK_MACROS = {count};"]
    for wire, pin in (("writeback_bist_enable", "A_BIST_EN"), ("writeback_select", "A_MEN"),
                      ("writeback_write", "A_WEN"), ("writeback_read", "A_REN")):
        text.append(f"wire [{count - 1}:0] {wire} = {concatenation(names, pin)};")
    text.append(f"wire [{count * WORD_BITS - 1}:0] writeback_address = {concatenation(names, 'A_ADDR')};")
    text += ["int writeback_trace = 0;",
             "int writeback_edge = 0;",
             "",
             "always @(posedge clk) begin",
             "  writeback_edge++;",
             "end",
             "",
             "initial begin",
             "  string path;",
             "",
             "  if (!$value$plusargs(\"writeback_trace=%s\", path)) begin",
             "    $display(\"writeback: no +writeback_trace=FILE\");",
             "    $finish;",
             "  end",
             "  writeback_trace = $fopen(path, \"w\");",
             "  if (writeback_trace == 0) begin",
             "    $display(\"writeback: cannot write %s\", path);",
             "    $finish;",
             "  end"]
    for number, name in enumerate(names):
        text.append(f"  $fdisplay(writeback_trace, \"macro {number} {name.lstrip(chr(92)).rstrip()}\");")
    text += ["",
             "  wait (rst_n === 1'b0);",
             "  wait (rst_n === 1'b1);",
             "  forever begin",
             "    @(negedge clk);",
             "    if (rst_n !== 1'b1) begin",
             "      $fdisplay(writeback_trace, \"%0d reset\", writeback_edge + 1);",
             "    end",
             "    for (int k = 0; k < WRITEBACK_MACROS; k++) begin",
             "      if (writeback_bist_enable[k] !== 1'b1",
             "          && !(writeback_bist_enable[k] === 1'b0 && writeback_select[k] === 1'b0)) begin",
             "        $fdisplay(writeback_trace, \"%0d %0d %b%b%b%b %h\", writeback_edge + 1, k,",
             "                  writeback_bist_enable[k], writeback_select[k], writeback_write[k], writeback_read[k],",
             f"                  writeback_address[k * {WORD_BITS} +: {WORD_BITS}]);",
             "      end",
             "    end",
             "  end",
             "end",
             "",
             "final begin",
             "  if (writeback_trace != 0) begin",
             "    $fdisplay(writeback_trace, \"end %0d\", writeback_edge);",
             "    $fclose(writeback_trace);",
             "  end",
             "end"]
    return text


def command_include(arguments):
    if arguments.netlist:
        names = netlist_macros(arguments.netlist)
        text = recorder_text(names, arguments.netlist)
    else:
        names = rtl_macros(arguments.rtl_slots)
        text = [f"// Written by scripts/writeback/writeback.py include for the RTL with {arguments.rtl_slots} slots"]
        text += bench_text(names) + recorder_text(names, "the RTL")
    with open(arguments.output, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"{arguments.output}: {len(names)} macros")
    return 0


# Expected ops

# The ops of every list in the model's order: on each frame a match op for every cell that the frame
# reached, and on a sweep frame a sweep op for every list, after that frame's match
def model_plan(case, frames, main_slots):
    sys.path.insert(0, os.path.join(REPOSITORY, "model"))
    sys.path.insert(0, os.path.join(REPOSITORY, "eco", "coverage"))
    from cbe_model import CELLS, Engine
    from gen_pattern import read_case

    start, _, beats = read_case(case)
    frame_starts = [number for number, word in enumerate(beats) if word >> 24 & 1]
    if frames < 1 or frames > len(frame_starts):
        raise TraceError(f"{case} has {len(frame_starts)} frames, not {frames}")
    if frames < len(frame_starts):
        beats = beats[:frame_starts[frames]]
    engine = Engine(main_slots)
    engine.feed(start + beats)
    plan = defaultdict(list)
    for frame in engine.frame_log:
        for cell in range(CELLS):
            key = ("ab"[cell & 1], cell >> 1)
            if cell < frame["cells"]:
                plan[key].append("match")
            if frame["sweep"]:
                plan[key].append("sweep")
    return plan


# Trace

def macro_groups(names, slots):
    groups = {"a": {}, "b": {}}
    for number, name in names.items():
        codeword = CODEWORD_MACRO.fullmatch(name)
        count = COUNT_MACRO.fullmatch(name)
        if codeword:
            groups[codeword.group(1)][f"slot {codeword.group(2)}"] = number
        elif count:
            groups[count.group(1)]["count"] = number
        else:
            raise TraceError(f"macro {number} {name} is neither a codeword nor a count macro")
    expected = {f"slot {slot}" for slot in range(slots)} | {"count"}
    for group, members in groups.items():
        if set(members) != expected:
            raise TraceError(f"group {group.upper()} has macros {sorted(members)}, not the {slots} codeword "
                             "macros and the count macro of this slot count")
    return {number: group for group, members in groups.items() for number in members.values()}


def read_trace(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as problem:
        raise TraceError(f"cannot read {path}: {problem.strerror}")
    names = {}
    events = []
    end = None
    for number, line in enumerate(lines, start=1):
        if end is not None:
            raise TraceError(f"{path} line {number}: a line after the end line")
        words = line.split()
        if len(words) == 3 and words[0] == "macro" and words[1].isdigit():
            names[int(words[1])] = words[2]
        elif len(words) == 2 and words[0] == "end" and words[1].isdigit():
            end = int(words[1])
        elif len(words) == 2 and words[1] == "reset" and words[0].isdigit():
            events.append((int(words[0]), "reset", None, None))
        elif PIN_LINE.fullmatch(line):
            edge, macro, pins, address = PIN_LINE.fullmatch(line).groups()
            events.append((int(edge), int(macro), pins, address))
        else:
            raise TraceError(f"{path} line {number}: cannot read {line!r}")
    if end is None:
        raise TraceError(f"{path} has no end line, so the run did not finish")
    if not names:
        raise TraceError(f"{path} names no macro")
    for edge, macro, _, _ in events:
        if macro != "reset" and macro not in names:
            raise TraceError(f"{path}: edge {edge} names macro {macro}, which the trace does not list")
    return names, events, end


# Judge

class Judge:
    """Pairs the reads and write-backs of each list. With a plan, each op takes the kind that the model gives
    the list's op of that number, and each list must see exactly the plan's ops."""

    def __init__(self, limit, plan=None):
        self.limit = limit
        self.plan = plan
        self.latencies = defaultdict(Counter)
        self.per_group = Counter()
        self.pending = {"a": {}, "b": {}}
        self.ops = Counter()
        self.cancelled = 0
        self.errors = []

    def kind(self, key):
        if self.plan is None:
            return "list"
        kinds = self.plan.get(key, [])
        return kinds[self.ops[key]] if self.ops[key] < len(kinds) else "unplanned"

    def read(self, group, word, edge):
        earlier = self.pending[group].get(word)
        if earlier is not None:
            if earlier[1]:
                self.cancelled += 1
            else:
                self.errors.append(f"edge {edge}: list {group.upper()} {word:03x} read again before the write-back "
                                   f"of its read at edge {earlier[0]}")
            self.ops[(group, word)] += 1
        self.pending[group][word] = (edge, False)

    def write(self, group, word, edge):
        earlier = self.pending[group].pop(word, None)
        if earlier is None:
            self.errors.append(f"edge {edge}: write-back of list {group.upper()} {word:03x} without a read")
            return
        distance = edge - earlier[0]
        key = (group, word)
        self.latencies[self.kind(key)][distance] += 1
        self.ops[key] += 1
        self.per_group[group] += 1
        if distance > self.limit:
            self.errors.append(f"edge {edge}: list {group.upper()} {word:03x} written back {distance} cycles after "
                               f"its read at edge {earlier[0]}, above the limit of {self.limit}")

    # A reset cancels the write-backs that have not landed. The internal reset follows rst_n by up to
    # three edges, so a write-back may still land after the reset line, and it then counts as usual.
    def reset(self):
        for group in self.pending.values():
            for word, (edge, _) in group.items():
                group[word] = (edge, True)

    def finish(self, end):
        for group, pending in self.pending.items():
            for word, (edge, cancelled) in sorted(pending.items(), key=lambda item: item[1][0]):
                if cancelled:
                    self.cancelled += 1
                    self.ops[(group, word)] += 1
                else:
                    self.errors.append(f"edge {edge}: list {group.upper()} {word:03x} read but not written back "
                                       f"by the last edge {end}")
        if self.plan is None:
            return
        for key in sorted(set(self.plan) | set(self.ops)):
            kinds = self.plan.get(key, [])
            if self.ops[key] != len(kinds):
                self.errors.append(f"list {key[0].upper()} {key[1]:03x}: {self.ops[key]} ops seen, the model has "
                                   f"{len(kinds)} ({', '.join(kinds) or 'none'})")

    def total(self):
        return sum(sum(counts.values()) for counts in self.latencies.values())

    def overall(self):
        return sum(self.latencies.values(), Counter())


# The macros of one group at one edge must all read, or all write, the same word. A write with the read
# enable also set is a write to the macro, with the written word on its output.
def group_op(edge, group, lines, members, errors):
    kinds = {}
    for macro, pins, address in lines:
        bist, select, write, read = pins
        if re.search("[xz]", pins):
            errors.append(f"edge {edge}: macro {macro} has unknown pins (BIST_EN MEN WEN REN {pins})")
            return None
        if bist == "1" or select == "0" or (write == "0" and read == "0"):
            continue
        if re.search("[xz]", address):
            errors.append(f"edge {edge}: macro {macro} has an unknown address {address}")
            return None
        if write == "1" and read == "1":
            errors.append(f"edge {edge}: macro {macro} has its read and write enables high together")
        kinds[macro] = ("write" if write == "1" else "read", int(address, 16))
    if not kinds:
        return None
    ops = set(kinds.values())
    if len(ops) != 1 or set(kinds) != members:
        described = ", ".join(f"{macro} {kind} {word:03x}" for macro, (kind, word) in sorted(kinds.items()))
        errors.append(f"edge {edge}: group {group.upper()} does not take one op on all its macros ({described})")
        return None
    return ops.pop()


def judge_trace(path, slots, limit, plan=None):
    names, events, end = read_trace(path)
    group_of = macro_groups(names, slots)
    members = defaultdict(set)
    for macro, group in group_of.items():
        members[group].add(macro)
    judge = Judge(limit, plan)

    by_edge = defaultdict(list)
    for edge, macro, pins, address in events:
        by_edge[edge].append((macro, pins, address))
    for edge in sorted(by_edge):
        lines = by_edge[edge]
        if any(macro == "reset" for macro, _, _ in lines):
            judge.reset()
        for group in ("a", "b"):
            op = group_op(edge, group, [line for line in lines if line[0] != "reset" and group_of[line[0]] == group],
                          members[group], judge.errors)
            if op is not None:
                getattr(judge, op[0])(group, op[1], edge)
    judge.finish(end)
    return names, end, judge


def histogram_lines(latencies):
    widest = max(latencies.values())
    return [f"  {distance:3d} cycles  {count:6d}  {'#' * max(1, round(40 * count / widest))}"
            for distance, count in sorted(latencies.items())]


def command_check(arguments):
    lines = [f"Read-to-write-back latency at the macro pins: {arguments.title}", f"trace {arguments.trace}"]
    try:
        plan = None
        if arguments.frames is not None:
            plan = model_plan(arguments.case, arguments.frames, arguments.main_slots)
        names, end, judge = judge_trace(arguments.trace, arguments.slots, arguments.limit, plan)
    except TraceError as problem:
        lines.append(f"WRITEBACK FAIL: {problem}")
        return report(arguments, lines, 1)

    ops = judge.total()
    overall = judge.overall()
    lines.append(f"{len(names)} macros, {arguments.slots} slots a list, last edge {end}")
    lines.append(f"list ops seen {ops} (group A {judge.per_group['a']}, group B {judge.per_group['b']})")
    if plan is not None:
        planned = Counter(kind for kinds in plan.values() for kind in kinds)
        lines.append(f"the model has {sum(planned.values())} ({planned['match']} match, {planned['sweep']} sweep) "
                     f"in the first {arguments.frames} frames of {os.path.relpath(arguments.case, REPOSITORY)}")
    lines.append(f"reads whose write-back a reset cancelled {judge.cancelled}")
    if overall:
        lines.append(f"cycles from read to write-back, min {min(overall)}, max {max(overall)}, limit {arguments.limit}:")
        lines += histogram_lines(overall)
        if len(judge.latencies) > 1 or plan is not None:
            for kind, counts in sorted(judge.latencies.items()):
                lines.append(f"{kind} ops {sum(counts.values())}, min {min(counts)}, max {max(counts)}")

    problems = list(judge.errors)
    if ops == 0:
        problems.append("no list op in the trace")
    if problems:
        lines.append(f"{len(problems)} problems, the first {min(len(problems), REPORTED_ERRORS)}:")
        lines += [f"  {problem}" for problem in problems[:REPORTED_ERRORS]]
        over = sum(count for distance, count in overall.items() if distance > arguments.limit)
        lines.append(f"WRITEBACK FAIL: {ops} list ops, {over} above {arguments.limit} cycles, "
                     f"{len(problems)} problems")
        return report(arguments, lines, 1)
    lines.append(f"WRITEBACK PASS: {ops} list ops, read to write-back {min(overall)} to {max(overall)} cycles, "
                 f"limit {arguments.limit}")
    return report(arguments, lines, 0)


def report(arguments, lines, status):
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write(text)
    sys.stdout.write(text)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    include = commands.add_parser("include", help="the bench include that records the macro pins")
    source = include.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl-slots", type=int, help="the RTL with this many slots a list, with the whole include")
    source.add_argument("--netlist", help="a flat top netlist, the recorder only")
    include.add_argument("--output", required=True)

    check = commands.add_parser("check", help="pair every list read with its write-back")
    check.add_argument("trace")
    check.add_argument("--slots", type=int, required=True, help="codeword macros a group, MAIN_SLOTS + 2")
    check.add_argument("--limit", type=int, default=9)
    check.add_argument("--case", default=os.path.join(REPOSITORY, "tests", "cases", "workload.in.hex"))
    check.add_argument("--frames", type=int, help="the frames of the case that ran, for the model's ops")
    check.add_argument("--main-slots", type=int, default=2)
    check.add_argument("--title", default="")
    check.add_argument("--report")

    arguments = parser.parse_args()
    handlers = {"include": command_include, "check": command_check}
    try:
        return handlers[arguments.command](arguments)
    except TraceError as problem:
        print(f"writeback: {problem}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
