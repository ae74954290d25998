#!/usr/bin/env python3
# Four-state reset check of a level's RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_NS = {"clk": 11.764, "axi_clk": 23.528}
RESET_CYCLES = {"rst_n": ("clk", 16), "axi_rst_n": ("axi_clk", 8)}

misses = []


def miss(message):
    print(f"MISS: {message}", flush=True)
    misses.append(message)


def note(message):
    print(message, flush=True)


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("reset_xcheck: PDK_ROOT is not set")
    return Path(root) / "ihp-sg13g2" / "libs.ref"


# Ports of the top module from its ANSI header
def read_ports(path, top):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(r"\bmodule\s+" + top + r"\s*(?:#\s*\(.*?\)\s*)?\(\s*(.*?)\)\s*;", text, flags=re.S)
    if header is None:
        raise SystemExit(f"reset_xcheck: no header of module {top} in {path}")
    ports = []
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.fullmatch(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", item)
        if match is None:
            raise SystemExit(f"reset_xcheck: cannot read port '{item}' of {top}")
        kind, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((kind, width, name))
    return ports


# Port-only copies of the kit's cells, for Yosys
def cell_stubs(kit, work):
    text = (kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    lines = []
    for name, ports, body in re.findall(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, flags=re.S):
        lines.append(f"module {name} ({ports.strip()});")
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, flags=re.M):
            lines.append(f"  {kind} {names.strip()};")
        lines.append("endmodule")
    path = work / "kit_cell_stubs.v"
    path.write_text("\n".join(lines) + "\n")
    return path


# Elaborate one RTL file with Yosys and write its module as plain Verilog.
# Icarus rejects some SystemVerilog that slang accepts in VCS compatibility,
# so such a file is simulated as Yosys elaborates it, with its muxes
# propagating X where the RTL's if statements would pick a branch.
def elaborate(path, files, sram_models, kit, work):
    module = Path(path).stem
    out = work / f"{module}_elaborated.v"
    script = [f"read_verilog -lib {cell_stubs(kit, work)}"]
    script += [f"read_verilog -lib -DFUNCTIONAL {model}" for model in sram_models]
    script.append("read_slang --compat=vcs --ignore-assertions --top " + module + " " + " ".join(str(f) for f in files))
    script += [f"hierarchy -top {module}", "proc", "bwmuxmap", "opt_clean", f"select {module}",
               f"write_verilog -noattr -selected {out}"]
    (work / f"{module}_elaborate.ys").write_text("\n".join(script) + "\n")
    log = work / f"{module}_elaborate.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", str(work / f"{module}_elaborate.ys")],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not out.exists():
        print(log.read_text()[-2000:])
        miss(f"Yosys could not elaborate {path}, see {log}")
        return None
    note(f"{path}: simulated as elaborated by Yosys (read_slang --compat=vcs), because Icarus cannot read it")
    return out


def write_bench(top, ports, after, work):
    names = {name for _, _, name in ports}
    clocks = [name for name in CLOCK_NS if name in names]
    resets = [name for name in RESET_CYCLES if name in names]
    if "clk" not in clocks or "rst_n" not in resets:
        raise SystemExit(f"reset_xcheck: {top} has no clk or rst_n port")
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
    for kind, width, name in ports:
        vector = f" [{width - 1}:0]" if width > 1 else ""
        if name in clocks:
            lines.append(f"    reg {name} = 1'b0;")
        elif kind == "input":
            lines.append(f"    reg{vector} {name};")
        else:
            lines.append(f"    wire{vector} {name};")
    lines += ["    integer edges = 0;", "    integer known_from = -1;", "    integer after = 0;", ""]
    lines.append(f"    {top} dut (")
    lines.append(",\n".join(f"        .{name}({name})" for _, _, name in ports))
    lines += ["    );", ""]

    # Both clocks from one process, so that their rising edges coincide
    half = CLOCK_NS["clk"] / 2
    lines.append("    initial forever begin")
    lines.append(f"        #{half:.3f};")
    lines.append("        clk = 1'b1;")
    if "axi_clk" in clocks:
        lines.append("        axi_clk = ~axi_clk;")
    lines.append("        edges = edges + 1;")
    lines.append(f"        #{half:.3f};")
    lines.append("        clk = 1'b0;")
    lines += ["    end", ""]

    # Report every output that holds X or Z
    unknown = " || ".join(f"((^{name}) === 1'bx)" for kind, _, name in ports if kind == "output")
    lines.append("    task check(input integer phase);")
    lines.append("        begin")
    lines.append(f"            if (!({unknown})) begin")
    lines.append("                if (known_from < 0) known_from = edges;")
    lines.append("            end else begin")
    lines.append("                known_from = -1;")
    for kind, _, name in ports:
        if kind == "output":
            lines.append(f"                if (phase == 1 && (^{name}) === 1'bx) $display(\"UNKNOWN %0d {name} %b\", after, {name});")
    lines += ["            end", "        end", "    endtask", ""]

    # Inputs unknown for the first edge, then idle with both resets low
    clk_cycles = max(RESET_CYCLES[name][1] * round(CLOCK_NS[RESET_CYCLES[name][0]] / CLOCK_NS["clk"]) for name in resets)
    lines.append("    initial begin")
    lines.append("        @(negedge clk);")
    for kind, width, name in ports:
        if kind == "input" and name not in clocks:
            lines.append(f"        {name} = {width}'d0;")
    lines.append(f"        repeat ({clk_cycles}) begin")
    lines.append("            @(negedge clk);")
    lines.append("            check(0);")
    lines.append("        end")
    lines.append(f"        $display(\"RELEASE %0d edges with the resets low, outputs known from edge %0d\", {clk_cycles}, known_from - 1);")
    for name in resets:
        lines.append(f"        {name} = 1'b1;")
    lines.append(f"        for (after = 0; after <= {after}; after = after + 1) begin")
    lines.append("            check(1);")
    lines.append("            @(negedge clk);")
    lines.append("        end")
    lines.append("        $display(\"DONE\");")
    lines.append("        $finish;")
    lines += ["    end", "endmodule", ""]
    path = work / "reset_xcheck_tb.v"
    path.write_text("\n".join(lines))
    return path, clk_cycles


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a level's RTL")
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--after", type=int, default=64, help="clk cycles checked after the release")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's FILE")
    parser.add_argument("--elaborate", action="append", default=[], metavar="FILE",
                        help="simulate FILE as Yosys elaborates it")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = kit_paths()
    design = json.loads((ROOT / "designs" / f"{args.level}.json").read_text())
    top = design["top"]
    note(f"reset_xcheck {args.level}: {len(design['files'])} RTL files from designs/{args.level}.json")

    # Sources, with replaced and elaborated files
    replaced = dict(item.split("=", 1) for item in args.replace)
    for original in replaced:
        if original not in design["files"]:
            raise SystemExit(f"reset_xcheck: {original} is not a file of {args.level}")
    files = [Path(replaced.get(name, ROOT / name)).resolve() for name in design["files"]]
    for original, copy in replaced.items():
        note(f"{original}: replaced by {copy}")
    sram_models = [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"] if macro.startswith("RM_IHPSG13_")]
    sources = list(files)
    for name in args.elaborate:
        index = design["files"].index(name)
        elaborated = elaborate(name, files, sram_models, kit, work)
        if elaborated is None:
            print(f"reset_xcheck {args.level}: FAIL, {len(misses)} misses")
            return 1
        sources[index] = elaborated
    top_file = next((path for path in files if path.stem == top), None)
    if top_file is None:
        raise SystemExit(f"reset_xcheck: no file named after {top}")
    ports = read_ports(top_file, top)
    outputs = [(width, name) for kind, width, name in ports if kind == "output"]
    bench, reset_cycles = write_bench(top, ports, args.after, work)
    sources = [bench] + sources + [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
                                   kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    sources += sram_models
    if sram_models:
        sources.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

    # Compile and run with Icarus
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            miss(f"{tool} is not installed")
    if misses:
        print(f"reset_xcheck {args.level}: FAIL, {len(misses)} misses")
        return 1
    note(f"compiling {top} with Icarus: {len(outputs)} output ports, {sum(w for w, _ in outputs)} bits")
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(work / "sim.vvp")]
    with open(compile_log, "w") as log:
        status = subprocess.run(command + [str(path) for path in sources], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("\n".join(line for line in compile_log.read_text().splitlines() if "sorry" not in line)[-3000:])
        miss(f"iverilog exited {status}, see {compile_log}")
        print(f"reset_xcheck {args.level}: FAIL, {len(misses)} misses")
        return 1
    held = ", ".join(f"{name} low for {count} {clock} cycles" for name, (clock, count) in RESET_CYCLES.items()
                     if any(name == port for _, _, port in ports))
    note(f"simulating from X: {held}, then {args.after} clk cycles with idle inputs")
    sim_log = work / "sim.log"
    try:
        with open(sim_log, "w") as log:
            status = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        miss(f"simulation did not finish in {args.timeout} s")
        print(f"reset_xcheck {args.level}: FAIL, {len(misses)} misses")
        return 1
    text = sim_log.read_text()
    if status != 0 or "DONE" not in text:
        print(text[-3000:])
        miss(f"simulation exited {status} without finishing, see {sim_log}")
        print(f"reset_xcheck {args.level}: FAIL, {len(misses)} misses")
        return 1

    # Outputs with X or Z after the release
    release = re.search(r"^RELEASE (\d+) edges with the resets low, outputs known from edge (-?\d+)", text, flags=re.M)
    if release is None:
        miss("simulation printed no release line")
    else:
        known = int(release.group(2))
        if known < 0:
            note("some output was still unknown when the resets were released")
        else:
            note(f"all outputs known from clk edge {known} of {release.group(1)} with the resets low")
    unknown = {}
    for line in text.splitlines():
        match = re.fullmatch(r"UNKNOWN (\d+) (\w+) ([01xz]+)", line.strip())
        if match:
            cycle, name, value = int(match.group(1)), match.group(2), match.group(3)
            unknown.setdefault(name, []).append((cycle, value))
    for width, name in outputs:
        if name in unknown:
            cycle, value = unknown[name][0]
            miss(f"{name} holds X or Z in {len(unknown[name])} of {args.after + 1} cycles after the release, "
                 f"first {cycle} cycles after it ({value})")
    if misses:
        print(f"reset_xcheck {args.level}: FAIL, {len(misses)} misses")
        return 1
    print(f"reset_xcheck {args.level}: PASS, {len(outputs)} outputs ({sum(w for w, _ in outputs)} bits) known "
          f"through {args.after} clk cycles after a {reset_cycles}-cycle reset from X")
    return 0


if __name__ == "__main__":
    sys.exit(main())
