#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SOURCES = ["rtl/common/det_clock_gate.v", "rtl/common/det_sram_256x64.v", "rtl/top/det_reorder.v"]
RUNS = ["+test=staggered +seed=1", "+test=staggered +seed=2 +gaps=1", "+test=dense +seed=3",
        "+test=dense +seed=4 +gaps=2", "+test=dense +seed=5 +gaps=1"]

CLOCK_GATE = """module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, help="folder that replaces the repository root for the RTL files")
    parser.add_argument("--work", type=Path, default=Path("build/reorder"))
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    started = time.time()
    work = options.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        root = options.rtl or Path(".")
        sources = [root / name for name in SOURCES]
        missing = [str(path) for path in sources if not path.exists()]
        if missing:
            raise RuntimeError(f"missing RTL {', '.join(missing)}")

        # The kit's model ORs a write into the old word, where the macro replaces it
        text = (KIT / "verilog" / "fakeram_256x64.v").read_text()
        text, specify = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text, merged = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if specify != 1 or merged != 1:
            raise RuntimeError(f"unexpected fakeram_256x64 model ({specify} specify blocks, {merged} merged writes)")
        (work / "fakeram_256x64.v").write_text(text)
        (work / "icg.v").write_text(CLOCK_GATE)

        result = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                                 "-Wno-style", "--Mdir", str(work / "obj"), "--top-module", "det_reorder_tb", "-o", "bench",
                                 "-j", "2", str(work / "icg.v"), str(work / "fakeram_256x64.v"), *map(str, sources),
                                 "tb/det_reorder_tb.sv"],
                                capture_output=True, text=True, timeout=options.timeout)
        (work / "verilator.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            sys.stdout.write(result.stderr[-3000:])
            raise RuntimeError(f"verilator failed (see {work / 'verilator.log'})")

        failed = 0
        for run in RUNS:
            name = run.replace("+", "").replace(" ", ",")
            result = subprocess.run([str(work / "obj" / "bench"), *run.split()], capture_output=True, text=True,
                                    timeout=options.timeout)
            log = result.stdout + result.stderr
            (work / f"{name}.log").write_text(log)
            lines = [line for line in log.splitlines() if line.startswith("BENCH ")]
            figure = [line for line in log.splitlines() if line.startswith("FIGURE ")]
            if result.returncode == 0 and lines == ["BENCH PASS"]:
                print(f"PASS {name} ({figure[0][7:] if figure else 'no figure'})")
            else:
                print(f"FAIL {name}: {lines[0] if lines else 'no verdict, see ' + str(work / (name + '.log'))}")
                failed += 1
        print(f"run time {time.time() - started:.0f} s")
        if failed:
            print(f"FAIL {failed} of {len(RUNS)} runs of the reorder bench")
            return 1
        print(f"PASS reorder bench, {len(RUNS)} runs")
        return 0
    except (RuntimeError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"FAIL {error.cmd[0]} did not finish in {error.timeout} s")
        return 1


if __name__ == "__main__":
    sys.exit(main())
