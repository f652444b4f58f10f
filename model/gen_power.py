#!/usr/bin/env python3
"""Write the stimulus and the expected masks of the gate-level power-cycle run."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cbe_model import CELLS, OPCODE_BIST, OPCODE_POWER, OPCODE_SETTINGS, Engine, read_main_slots
from gen_cases import Scene, beat, street

SEED = 23
SWEEP_PERIOD = 2
TRAINING_FRAMES = 3
RESUMED_FRAMES = 2

# pd_req rises while this cell of the cut frame is offered. The input closes a few beats later, so the bench
# looks up the expected masks for the cut point that it saw among these.
REQUEST_CELL = 600
CUT_POINTS = 24

HEADER = ("Made by model/gen_power.py from the reference model with seed {seed} and MAIN_SLOTS {slots}. "
          "Run it again rather than editing.")


def hex_file(path, header, width, words):
    with open(path, "w") as file:
        file.write(f"// {header}\n")
        for word in words:
            file.write(f"{word:0{width}x}\n")


def list_counts(engine):
    main = sum(1 for cell_list in engine.lists if cell_list.main)
    cache = sum(1 for cell_list in engine.lists if cell_list.cache)
    return main, cache


def main():
    parser = argparse.ArgumentParser(description="Write the power-cycle run's beats and expected masks.")
    parser.add_argument("--directory", required=True)
    parser.add_argument("--main-slots", type=int, help="default: MAIN_SLOTS of rtl/cbe_pkg.sv")
    arguments = parser.parse_args()

    main_slots = arguments.main_slots if arguments.main_slots else read_main_slots()
    header = HEADER.format(seed=SEED, slots=main_slots)
    os.makedirs(arguments.directory, exist_ok=True)

    # Frames of the street scene: training, the cut frame, and the frames after resume
    scene = Scene(SEED, main_slots + 3)
    frames = []
    for time in range(TRAINING_FRAMES + 1 + RESUMED_FRAMES):
        pixels = scene.frame(time)
        frames.append([beat(cell == 0, pixels[cell]) for cell in range(CELLS)])
    cut_frame = TRAINING_FRAMES
    cut_first_beat = cut_frame * CELLS
    beats = [word for frame in frames for word in frame]

    # Cold start: BIST empties the lists, then the settings go over the ring
    settings = street(SWEEP_PERIOD)
    start = [OPCODE_BIST << 28, OPCODE_SETTINGS << 28, settings.word() & 0xFFFFFFFF, settings.word() >> 32]
    engine = Engine(main_slots)
    engine.feed(start + beats[:cut_first_beat + REQUEST_CELL])
    trained_main, trained_cache = list_counts(engine)

    # One run a cut point. The beats that the input never took come again after resume without tuser.
    expected = {}
    for cut in range(REQUEST_CELL, REQUEST_CELL + CUT_POINTS):
        resumed = Engine(main_slots)
        resumed.feed(start + beats[:cut_first_beat + cut])
        resumed.feed([OPCODE_POWER << 28])
        resumed.feed(beats[cut_first_beat + cut:])
        expected[cut] = resumed.output
        hex_file(os.path.join(arguments.directory, f"expected_{cut}.hex"), f"{header} Cut after {cut} cells.", 3,
                 resumed.output)

    # The same run with the lists lost at the power cycle, to show what the comparison after resume can see
    lost = Engine(main_slots)
    lost.feed(start + beats[:cut_first_beat + REQUEST_CELL])
    lost.feed([OPCODE_BIST << 28])
    lost.feed(beats[cut_first_beat + REQUEST_CELL:])
    resumed_bytes = RESUMED_FRAMES * CELLS // 8
    changed = sum(1 for kept, empty in zip(expected[REQUEST_CELL][-resumed_bytes:], lost.output[-resumed_bytes:])
                  if kept != empty)

    log = resumed.frame_log
    sweeps = [number for number, frame in enumerate(log, start=1) if frame["sweep"]]
    if len(log) != len(frames) or [frame["end"] for frame in log].count("cut") != 1:
        sys.exit(f"unexpected frames {log}")

    # tuser and the colour, without the opcode
    hex_file(os.path.join(arguments.directory, "beats.hex"), header, 7, [word & 0x1FFFFFF for word in beats])

    # Figures for the bench
    with open(os.path.join(arguments.directory, "power_stimulus.svh"), "w") as file:
        file.write(f"// {header}\n")
        file.write(f"localparam int STIMULUS_BEATS = {len(beats)};\n")
        file.write(f"localparam int CUT_FRAME = {cut_frame + 1};\n")
        file.write(f"localparam int CUT_FIRST_BEAT = {cut_first_beat};\n")
        file.write(f"localparam int REQUEST_CELL = {REQUEST_CELL};\n")
        file.write(f"localparam int FIRST_CUT = {REQUEST_CELL};\n")
        file.write(f"localparam int LAST_CUT = {REQUEST_CELL + CUT_POINTS - 1};\n")
        file.write(f"localparam int RESUMED_BYTES = {resumed_bytes};\n")
        file.write(f"localparam logic [62:0] SETTINGS = 63'h{settings.word():016x};\n\n")
        file.write("function automatic int expected_bytes(input int cut);\n  case (cut)\n")
        for cut, output in expected.items():
            file.write(f"    {cut}: return {len(output)};\n")
        file.write("    default: return 0;\n  endcase\nendfunction\n")

    changes = ", ".join(f"{name} {value}" for name, value in settings.differences(type(settings)()).items())
    print(f"power stimulus: {len(beats)} beats in {len(frames)} frames, sweep frames {sweeps}, {changes}")
    print(f"power stimulus: at cell {REQUEST_CELL} of frame {cut_frame + 1}, {trained_main} lists hold main "
          f"codewords and {trained_cache} hold cache codewords")
    print(f"power stimulus: cut points {REQUEST_CELL} to {REQUEST_CELL + CUT_POINTS - 1}, "
          f"{len(expected[REQUEST_CELL])} to {len(expected[REQUEST_CELL + CUT_POINTS - 1])} mask bytes, "
          f"the last {resumed_bytes} after resume, of which {changed} differ if the lists are lost")
    return 0


if __name__ == "__main__":
    sys.exit(main())
