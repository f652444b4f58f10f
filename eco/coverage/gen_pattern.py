#!/usr/bin/env python3
"""Write the stimulus and the expected masks of the gate-level functional pattern."""

import argparse
import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from cbe_model import (CELLS, OPCODE_BEAT, OPCODE_BIST, OPCODE_END, OPCODE_SETTINGS, Engine, read_hex,
                       read_main_slots)

CASE = os.path.join(REPOSITORY, "tests", "cases", "workload.in.hex")


def hex_file(path, header, width, words):
    with open(path, "w") as file:
        file.write(f"// {header}\n")
        for word in words:
            file.write(f"{word:0{width}x}\n")


# The case as ops: the BIST, one settings update and the beats of its frames, in that order
def read_case(path):
    words = read_hex(path)
    if words[0] >> 28 != OPCODE_BIST or words[1] >> 28 != OPCODE_SETTINGS:
        sys.exit(f"{path} does not start with a BIST and a settings update")
    settings = words[3] << 32 | words[2]
    beats = []
    for word in words[4:]:
        opcode = word >> 28
        if opcode == OPCODE_END:
            break
        if opcode != OPCODE_BEAT:
            sys.exit(f"{path} has the op {word:08x} among its beats, which the pattern cannot send")
        beats.append(word)
    return words[:4], settings, beats


def main():
    parser = argparse.ArgumentParser(description="Write the functional pattern's beats and expected masks.")
    parser.add_argument("--directory", required=True)
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--case", default=CASE)
    parser.add_argument("--main-slots", type=int, help="default: MAIN_SLOTS of rtl/cbe_pkg.sv")
    arguments = parser.parse_args()

    main_slots = arguments.main_slots if arguments.main_slots else read_main_slots()
    start, settings, beats = read_case(arguments.case)
    frame_starts = [number for number, word in enumerate(beats) if word >> 24 & 1]
    if arguments.frames < 1 or arguments.frames > len(frame_starts):
        sys.exit(f"{arguments.case} has {len(frame_starts)} frames, not {arguments.frames}")
    end = frame_starts[arguments.frames] if arguments.frames < len(frame_starts) else len(beats)
    beats = beats[:end]

    # The model runs the BIST, the settings and the frames. Every frame ends complete, so no byte waits.
    engine = Engine(main_slots)
    engine.feed(start + beats)
    if len(engine.frame_log) != arguments.frames or any(frame["cells"] != CELLS for frame in engine.frame_log):
        sys.exit(f"the model saw frames {engine.frame_log}")

    name = os.path.relpath(arguments.case, REPOSITORY)
    header = (f"Made by eco/coverage/gen_pattern.py from the reference model and the first {arguments.frames} "
              f"frames of {name}, MAIN_SLOTS {main_slots}. Run it again rather than editing.")
    os.makedirs(arguments.directory, exist_ok=True)
    hex_file(os.path.join(arguments.directory, "beats.hex"), header, 7, [word & 0x1FFFFFF for word in beats])
    hex_file(os.path.join(arguments.directory, "expected.hex"), header, 3, engine.output)
    with open(os.path.join(arguments.directory, "pattern_stimulus.svh"), "w") as file:
        file.write(f"// {header}\n")
        file.write(f"localparam int PATTERN_BEATS = {len(beats)};\n")
        file.write(f"localparam int PATTERN_BYTES = {len(engine.output)};\n")
        file.write(f"localparam int PATTERN_FRAMES = {arguments.frames};\n")
        file.write(f"localparam logic [62:0] SETTINGS = 63'h{settings:016x};\n")

    sweeps = [number for number, frame in enumerate(engine.frame_log, start=1) if frame["sweep"]]
    background = sum(8 - bin(byte & 0xFF).count("1") for byte in engine.output)
    print(f"functional pattern: {len(beats)} beats in {arguments.frames} frames of {name}, sweep frames "
          f"{sweeps or 'none'}, {len(engine.output)} mask bytes with {background} background cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
