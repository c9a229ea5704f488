#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
import time
from pathlib import Path

CASES = Path("tests/cases/mutant_proofs")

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

# Kit RAMs stay outside every slice, so a port list is all the proof needs
RAM_STUBS = """(* blackbox *)
module fakeram7_2048x39 (output [38:0] rd_out, input [10:0] addr_in, input we_in, input [38:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
"""


def mutate(case, folder, work):
    source = Path(case["file"])
    target = work / "gate" / source
    target.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["sed", "-f", str(folder / "mutation.sed"), str(source)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"sed failed on {source}: {result.stderr.strip()}")
    target.write_text(result.stdout)
    before = source.read_text().splitlines()
    after = result.stdout.splitlines()
    changed = [number + 1 for number, (old, new) in enumerate(zip(before, after)) if old != new]
    if len(before) != len(after) or changed != case["lines"]:
        raise RuntimeError(f"the mutation changed lines {changed} of {source}, expected {case['lines']}")
    for number in changed:
        print(f"{source}:{number}: {before[number - 1].strip()}  ->  {after[number - 1].strip()}")
    return target


def side_script(case, files, side, work):
    top = case["top"]
    lines = [f"read_verilog -sv {work / 'icg.v'} {work / 'rams.v'}"]
    if "environment" in case:
        lines.append(f"read_verilog -sv {CASES / case['environment']}")
    lines += [f"read_verilog -sv -DSYNTHESIS {' '.join(map(str, files))}",
              f"hierarchy -top {top}",
              "proc"]
    lines += case.get("prepare", [])
    lines += ["flatten",
              "formalff -declockgate",
              "opt_clean",
              "select -assert-none t:$dlatch",
              "setundef -zero -init"]
    if case.get("probes"):
        lines.append("expose " + " ".join(f"w:{pattern}" for pattern in case["probes"].values()))
    if "slice" in case:
        lines += [f"select -set inside {case['slice']}",
                  f"tee -q -o {work / (side + '_slice.txt')} select -list @inside",
                  "submod -name slice @inside",
                  f"write_json {work / (side + '_parent.json')}",
                  "hierarchy -top slice",
                  f"rename slice {side}"]
    else:
        lines.append(f"rename {top} {side}")
    lines += [f"hierarchy -top {side}",
              f"write_json {work / (side + '.json')}",
              f"write_rtlil {work / (side + '.il')}",
              "design -reset"]
    return lines


def port_table(path, side):
    module = json.loads(path.read_text())["modules"][side]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


# The miter runs every flop on one global clock, which holds only if they all share det_clk
def check_clock(path, side):
    module = json.loads(path.read_text())["modules"][side]
    if "det_clk" not in module["ports"]:
        raise RuntimeError(f"the {side} side has no det_clk port")
    clock = module["ports"]["det_clk"]["bits"]
    flops = [cell for cell in module["cells"].values() if "CLK" in cell["connections"]]
    if not flops:
        raise RuntimeError(f"the {side} side has no flop")
    others = [cell["type"] for cell in flops if cell["connections"]["CLK"] != clock]
    if others:
        raise RuntimeError(f"{len(others)} flops of the {side} side run on another clock than det_clk")


def identifier(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern)


# A probe that may differ between the sides must be read by nothing outside the
# slice, or the shared logic there would no longer see the same values
def check_inside(case, work, side, differ_ports):
    design = json.loads((work / (side + "_parent.json")).read_text())["modules"]
    parent = design[case["top"]]
    slice_cell = [cell for cell in parent["cells"].values() if cell["type"] == "slice"]
    if len(slice_cell) != 1:
        raise RuntimeError("the parent holds no single slice instance")
    slice_cell = slice_cell[0]
    probe_ports = {name for name in parent["ports"]
                   if any(matches(name, pattern) for pattern in case.get("probes", {}).values())}
    for port in differ_ports:
        bits = {bit for bit in slice_cell["connections"][port] if isinstance(bit, int)}
        readers = [name for name, cell in parent["cells"].items() if cell is not slice_cell
                   and any(cell["port_directions"].get(pin) == "input" and bits & set(net)
                           for pin, net in cell["connections"].items())]
        readers += [name for name, value in parent["ports"].items() if value["direction"] == "output"
                    and name not in probe_ports and bits & set(value["bits"])]
        if readers:
            raise RuntimeError(f"{port} may differ but {readers[0]} reads it outside the slice")


# The proof top drives both sides from the same inputs and asserts every output equal,
# except the probes that the case allows to differ, which only its invariants read
def proof_top(case, work):
    gold = port_table(work / "gold.json", "gold")
    gate = port_table(work / "gate.json", "gate")
    if gold != gate:
        raise RuntimeError(f"the two sides have different ports: {sorted(set(gold.items()) ^ set(gate.items()))}")
    probes = case.get("probes", {})
    differ = set(case.get("differ", []))
    if not differ <= set(probes):
        raise RuntimeError(f"unknown probes {sorted(differ - set(probes))} in differ")
    members = {short: sorted(name for name, (direction, _) in gold.items()
                             if direction == "output" and matches(name, pattern))
               for short, pattern in probes.items()}
    for short, names in members.items():
        if not names:
            raise RuntimeError(f"probe {short} ({probes[short]}) matches no output")
    differ_ports = {name for short in differ for name in members[short]}
    if "slice" in case and differ_ports:
        for side in ("gold", "gate"):
            check_inside(case, work, side, differ_ports)

    declarations = []
    connections = {"gold": [], "gate": []}
    compared = []
    inputs = []
    for name, (direction, width) in sorted(gold.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            inputs.append(identifier(name))
            declarations.append(f"  input {vector}{identifier(name)};")
            for side in connections:
                connections[side].append(f"    .\\{name} ({identifier(name)})")
        elif direction == "output":
            for side in connections:
                declarations.append(f"  wire {vector}{side}_{identifier(name)};")
                connections[side].append(f"    .\\{name} ({side}_{identifier(name)})")
            if name not in differ_ports:
                compared.append(identifier(name))
        else:
            raise RuntimeError(f"port {name} is {direction}")
    if not compared:
        raise RuntimeError("no output to compare")
    for short, names in members.items():
        width = sum(gold[name][1] for name in names)
        for side in ("gold", "gate"):
            parts = ", ".join(f"{side}_{identifier(name)}" for name in reversed(names))
            declarations.append(f"  wire [{width - 1}:0] {side}_{short} = {{{parts}}};")

    text = [f"module proof_top ({', '.join(inputs)});"] + declarations
    for side in ("gold", "gate"):
        text += [f"  {side} {side}_side (", ",\n".join(connections[side]), "  );"]
    if "invariants" in case:
        text.append(f"  `include \"{(CASES / case['invariants']).resolve()}\"")
    text.append("  always @* begin")
    text += [f"    output_{name}: assert (gold_{name} == gate_{name});" for name in compared]
    text += ["  end", "endmodule"]
    (work / "proof_top.sv").write_text("\n".join(text) + "\n")
    print(f"{len(compared)} outputs compared, {len(differ_ports)} probe outputs left to the invariants")


def run_yosys(script, log, timeout):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True,
                            timeout=timeout)
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "ERROR" in line]
        raise RuntimeError(f"yosys failed: {errors[-1] if errors else result.stderr.strip()[-300:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--work", type=Path, default=Path("build/proofs"))
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    started = time.time()
    folder = CASES / options.case
    work = (options.work / options.case).resolve()

    try:
        case = json.loads((folder / "case.json").read_text())
        work.mkdir(parents=True, exist_ok=True)
        for stale in work.glob("*"):
            if stale.is_file():
                stale.unlink()
        (work / "icg.v").write_text(CLOCK_GATE)
        (work / "rams.v").write_text(RAM_STUBS)
        design = json.loads(Path(case["design"]).read_text())
        sources = [Path(name) for name in design["files"]]
        if Path(case["file"]) not in sources:
            raise RuntimeError(f"{case['file']} is not a file of {case['design']}")
        mutated = mutate(case, folder, work)
        print(f"case {options.case}: {case['mutant']}")

        # SIDES
        script = side_script(case, sources, "gold", work)
        script += side_script(case, [mutated if path == Path(case["file"]) else path for path in sources], "gate", work)
        (work / "sides.ys").write_text("\n".join(script) + "\n")
        run_yosys(work / "sides.ys", work / "sides.log", options.timeout)
        if "slice" in case:
            gold_cells = (work / "gold_slice.txt").read_text().count("\n")
            print(f"slice of {gold_cells} cells and wires")
            if gold_cells == 0:
                raise RuntimeError("the slice is empty")

        # MITER
        for side in ("gold", "gate"):
            check_clock(work / (side + ".json"), side)
        proof_top(case, work)
        script = [f"read_rtlil {work / 'gold.il'}",
                  f"read_rtlil {work / 'gate.il'}",
                  f"read_verilog -sv -formal {work / 'proof_top.sv'}",
                  "hierarchy -top proof_top",
                  "proc",
                  "flatten",
                  "setundef -zero -init",
                  "opt_clean",
                  "chformal -lower",
                  "techmap",
                  "opt -fast",
                  "formalff -clk2ff",
                  "simplemap",
                  "dffunmap",
                  "aigmap",
                  "opt_clean",
                  # Undefined constants become 0 on both sides alike
                  "setundef -zero",
                  "select -assert-none t:$assume",
                  f"tee -q -o {work / 'miter_stat.txt'} stat",
                  f"write_aiger -zinit -map {work / 'miter.aim'} {work / 'miter.aig'}"]
        (work / "miter.ys").write_text("\n".join(script) + "\n")
        run_yosys(work / "miter.ys", work / "miter.log", options.timeout)
        header = (work / "miter.aig").read_bytes().split(b"\n", 1)[0].decode()
        fields = header.split()
        if fields[0] != "aig" or int(fields[3]) == 0 or int(fields[6]) == 0:
            raise RuntimeError(f"the miter has no state or no property ({header})")
        print(f"miter: {fields[3]} flops, {fields[2]} inputs, {fields[5]} and gates, {fields[6]} properties")

        # PROOF
        # dprove merges the equal flops of both sides by induction and hands what is left to
        # PDR, which gets all the remaining time. A case may switch off some of its other
        # engines where they only slow the proof down.
        remaining = max(120, options.timeout - int(time.time() - started))
        command = (f"read_aiger {work / 'miter.aig'}; fold; strash; print_stats; "
                   f"dprove {case.get('dprove', '')} -A 40 -T {remaining - 60}")
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=remaining, cwd=work)
        (work / "abc.log").write_text(result.stdout + result.stderr)
        verdict = [line for line in result.stdout.splitlines() if line.startswith("Networks are")]
        print(f"run time {time.time() - started:.0f} s")
        if result.returncode != 0 or len(verdict) != 1:
            raise RuntimeError(f"abc ended without a verdict (see {work / 'abc.log'})")
        print(verdict[0])
        if not verdict[0].startswith("Networks are equivalent"):
            failed = re.findall(r"Output \d+ of miter \S+ was asserted in frame (\d+)", result.stdout)
            if failed:
                print(f"FAIL {options.case}: an output or an invariant fails in cycle {failed[0]}")
            else:
                print(f"FAIL {options.case}: not proved")
            return 1
        print(f"PROVED {options.case}: no output differs from the original in any cycle")
        return 0
    except (RuntimeError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {options.case}: {error}")
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"FAIL {options.case}: {error.cmd[0]} did not finish in {error.timeout:.0f} s")
        return 1


if __name__ == "__main__":
    sys.exit(main())
