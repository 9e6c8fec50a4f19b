#!/usr/bin/env python3
"""The four-state run must fail on a copy of the RTL whose record stream leaves rec_last out of its reset."""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FILE = "rec_stream.sv"
LINE = "      rec_last <= 1'b0;\n"


def main():
    build = os.path.join(ROOT, "build/verify/four_state_bad")
    copy = os.path.join(build, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    path = os.path.join(copy, FILE)
    text = open(path).read()
    reset = text.index("if (!rst_n) begin")
    if text.find(LINE, reset) < 0:
        raise SystemExit(f"no reset of rec_last in {FILE}")
    position = text.index(LINE, reset)
    open(path, "w").write(text[:position] + text[position + len(LINE):])
    print(f"{FILE}: rec_last taken out of the reset of the output register")
    result = subprocess.run([os.path.join(ROOT, "tools/four_state.sh"), copy, "+test=regs", build],
                            capture_output=True, text=True)
    print(result.stdout)
    if result.returncode == 0 or not re.search(r"unknown record output: .* rec_last x", result.stdout):
        print(f"the four-state run did not reject the unknown rec_last (exit {result.returncode})")
        return 1
    print("the four-state run rejects rec_last unknown once the read reset has acted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
