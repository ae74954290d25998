#!/usr/bin/env python3
# Sample latency from the ADC pins to the partitions' input registers

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description="Sample latency from the ADC pins to the partitions")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plusargs", help="file of plusargs for the bench, such as +limit=4")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def fail(message):
        print(f"MISS: {message}")
        print("sample_latency fbg_top: FAIL")
        return 1

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    root = os.environ.get("PDK_ROOT")
    if not root:
        return fail("PDK_ROOT is not set")
    if shutil.which("verilator") is None:
        return fail("verilator is not installed")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    design = json.loads((ROOT / "designs" / "fbg_top.json").read_text())

    # Build the bench with the RTL, the clock gate cell and the SRAM models
    sources = [ROOT / "tests" / "sample_latency.sv"] + [ROOT / name for name in design["files"]]
    sources += [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    sources += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"] if macro.startswith("RM_IHPSG13_")]
    sources.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    print(f"sample_latency: building fbg_top with Verilator from {len(design['files'])} RTL files", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", "sample_latency_tb", "-Mdir", str(work / "obj")]
    build_log = work / "build.log"
    with open(build_log, "w") as log:
        status = subprocess.run(command + [str(path) for path in sources], stdout=log, stderr=subprocess.STDOUT,
                                cwd=work).returncode
    binary = work / "obj" / "Vsample_latency_tb"
    if status != 0 or not binary.exists():
        print(build_log.read_text()[-3000:])
        return fail(f"verilator exited {status}, see {build_log}")

    # Run one gate a channel through several pulses
    plusargs = Path(args.plusargs).read_text().split() if args.plusargs else []
    print(f"sample_latency: running {binary.name} {' '.join(plusargs)}".rstrip(), flush=True)
    run_log = work / "run.log"
    try:
        with open(run_log, "w") as log:
            status = subprocess.run([str(binary)] + plusargs, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return fail(f"the bench did not finish in {args.timeout} s")
    text = run_log.read_text()
    failures = [line for line in text.splitlines() if line.startswith("FAIL:")]
    for line in failures[:8]:
        print(line)
    if len(failures) > 8:
        print(f"... and {len(failures) - 8} more FAIL lines in {run_log}")
    limit = re.search(r"^limit (\d+) cycles", text, flags=re.M)
    verdict = re.search(r"^LATENCY (PASS|FAIL)", text, flags=re.M)
    if status != 0 or limit is None or verdict is None:
        print(text[-2000:])
        return fail(f"the bench exited {status} without a verdict, see {run_log}")

    # Cycles per fiber
    beats = re.findall(r"^FIBER (\d) PULSE (\d+) SAMPLE (\d+) PORT (-?\d+) REGISTER (\d+) LATENCY (\d+) SUM (\d+)",
                       text, flags=re.M)
    worst = {int(f): (int(cycles), int(count)) for f, cycles, count in re.findall(r"^WORST (\d) (\d+) (\d+)", text, flags=re.M)}
    if sorted(worst) != [0, 1, 2, 3] or not beats:
        return fail(f"the bench reported {len(worst)} of 4 fibers, see {run_log}")
    print(f"limit {limit.group(1)} cycles; T is the cycle of a gate's last sample at the ADC pins")
    print("fiber     pulses  first T  feed port valid  input register  worst")
    for f in range(4):
        mine = [beat for beat in beats if int(beat[0]) == f]
        _, _, sample, port, register, _, _ = mine[0]
        print(f"u_fiber{f}  {worst[f][1]:6d}  {sample:>7}  cycle T+{int(port) - int(sample):<7} edge T+{int(register) - int(sample):<7} "
              f"{worst[f][0]} cycles")
    if verdict.group(1) != "PASS":
        print(f"sample_latency fbg_top: FAIL, limit {limit.group(1)} cycles, worst "
              + ", ".join(f"u_fiber{f} {worst[f][0]}" for f in range(4)))
        return 1
    cycles = sorted({worst[f][0] for f in range(4)})
    measured = f"{cycles[0]} cycles" if len(cycles) == 1 else f"{cycles[0]} to {cycles[-1]} cycles"
    print(f"sample_latency fbg_top: PASS, {measured} from the last sample to every partition's input register "
          f"(limit {limit.group(1)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
