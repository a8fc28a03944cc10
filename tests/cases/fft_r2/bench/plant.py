#!/usr/bin/env python3
"""Plants errors in copies of the revision 2 RTL and checks that its testbench fails on each."""

from __future__ import annotations

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[4]
RUN = ROOT / "tests/cases/fft_r2/bench/run.sh"

# label, file, text and its replacement, then the size, test and seed of the run that must fail
ERRORS = [
    ("lag of the unregistered stage",
     "tests/cases/fft_r2/rtl/fft_core.sv",
     "lag += int'(stage_registered(s)) + LANES", "lag += 1 + LANES",
     "reduced", "smoke", 1),
    ("rejected count wraps",
     "tests/cases/fft_r2/rtl/fft_host_status.sv",
     "if (reject_event && writes_rejected != 8'hff)", "if (reject_event)",
     "reduced", "stalls", 1),
    ("last window word counted as rejected",
     "tests/cases/fft_r2/rtl/fft_host_status.sv",
     "32'(cfg_addr[7:0]) < (1 << LOG2N) / 2", "32'(cfg_addr[7:0]) < (1 << LOG2N) / 2 - 1",
     "reduced", "smoke", 1),
    ("frame counted without out_ready",
     "tests/cases/fft_r2/rtl/fft_engine.sv",
     ".frame_taken (out_valid && out_ready && out_last)", ".frame_taken (out_valid && out_last)",
     "reduced", "stalls", 1),
    ("frames counted without the event register",
     "tests/cases/fft_r2/rtl/fft_host_status.sv",
     "if (frame_event) frames_delivered", "if (frame_taken) frames_delivered",
     "reduced", "smoke", 2),
    ("status launched on the rising edge",
     "tests/cases/fft_r2/rtl/fft_host_status.sv",
     "always_ff @(negedge clk) begin", "always_ff @(posedge clk) begin",
     "full", "smoke", 1),
]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", type=int, nargs="*", help="row numbers of ERRORS, from 0")
    args = parser.parse_args()

    rtl_files = [line.strip() for line in (ROOT / "tests/cases/fft_r2/rtl/fft_engine.f").read_text().splitlines()
                 if line.strip()]
    missed = []
    for index, (label, file, text, replacement, size, test, seed) in enumerate(ERRORS):
        if args.only is not None and index not in args.only:
            continue
        with tempfile.TemporaryDirectory(prefix="fft_r2_plant_") as folder:
            copy = Path(folder)
            for name in rtl_files:
                (copy / name).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(ROOT / name, copy / name)
            source = (copy / file).read_text()
            if source.count(text) != 1:
                sys.exit(f"plant: '{text}' is not in {file} exactly once")
            (copy / file).write_text(source.replace(text, replacement))

            env = dict(os.environ, FFT_RTL_ROOT=str(copy), FFT_WORK_DIR=str(copy / "work"))
            result = subprocess.run([str(RUN), size, test, str(seed)], capture_output=True, text=True, env=env)
            output = result.stdout + result.stderr
            verdicts = [line for line in output.splitlines() if line.startswith("BENCH FAIL")]
            if "BENCH FAIL: build" in output:
                sys.exit(f"plant: '{label}' does not build, so it shows nothing:\n{output[-2000:]}")
            caught = result.returncode != 0 and verdicts
            print(f"plant: {index} {label} ({size} {test} seed {seed}): "
                  f"{'caught, ' + verdicts[0] if caught else 'MISSED'}", flush=True)
            if not caught:
                missed.append(label)
    if missed:
        print(f"plant: the testbench passes with {len(missed)} planted errors: {missed}")
        return 1
    print("plant: every planted error was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
