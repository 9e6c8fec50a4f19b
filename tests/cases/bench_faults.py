#!/usr/bin/env python3
"""The resets run must fail on a copy of the RTL whose drain counter runs freely, and on one whose sample reset waits for a clk_smp edge."""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

SYNC_RESET = """      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end
"""

SYNC_LATE = """      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    released <= meta;
  end
"""


def free_quiet_counter(copy):
    replace(copy, "seq.sv", "if (winding & units_idle & (quiet != 2'd2)) begin", "if (1'b1) begin")


def late_sample_reset(copy):
    # only the clk_smp synchronizer loses the reset of its second stage, which then follows the first at each edge
    path = os.path.join(copy, "rst_sync.sv")
    text = open(path).read()
    late = text.replace("module rst_sync (", "module rst_sync_late (")
    if late.count(SYNC_RESET) != 1:
        raise SystemExit("rst_sync.sv: the reset of the two stages is not found exactly once")
    open(path, "w").write(text + late.replace(SYNC_RESET, SYNC_LATE))
    replace(copy, "etr.sv", "rst_sync u_rst_smp (", "rst_sync_late u_rst_smp (")


def replace(copy, file, old, new):
    path = os.path.join(copy, file)
    text = open(path).read()
    if text.count(old) != 1:
        raise SystemExit(f"{file}: '{old}' is not found exactly once")
    open(path, "w").write(text.replace(old, new))


# fault, and the message that the run must print
FAULTS = [
    (free_quiet_counter, r"sts_busy fell \d+ cycles after reg_ack of address 02, expected 518"),
    (late_sample_reset, r"shows no SMP_HOLD during the sample reset with clk_smp stopped"),
]


def main():
    failures = 0
    for fault, message in FAULTS:
        name = fault.__name__
        build = os.path.join(ROOT, "build/verify/bench_faults", name)
        copy = os.path.join(build, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), copy)
        fault(copy)
        result = subprocess.run([os.path.join(ROOT, "tools/four_state.sh"), copy, "+test=resets", build],
                                capture_output=True, text=True)
        if result.returncode != 0 and re.search(message, result.stdout):
            print(f"{name}: the resets run fails with '{message}'")
        else:
            print(result.stdout)
            print(f"{name}: the resets run did not fail with '{message}' (exit {result.returncode})")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
