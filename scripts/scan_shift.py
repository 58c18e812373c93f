#!/usr/bin/env python3
"""Scan shift simulation of a netlist"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

PATTERN_BITS = 256
CLOCKS = ("clk", "axi_clk")


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_chains(report):
    chains = {}
    line_format = re.compile(r"chain (\d+) (\S+)\s+(\d+) flops\s+first \S+\s+last \S+$")
    for line in Path(report).read_text().splitlines():
        if not line.strip():
            continue
        match = line_format.match(line.strip())
        if not match:
            fail(f"unparsed line in {report}: {line}")
        index, clock, length = int(match[1]), match[2], int(match[3])
        if clock not in CLOCKS:
            fail(f"chain {index} is on an unknown clock {clock}")
        chains[index] = (clock, length)
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"chains in {report} are not numbered from 0: {sorted(chains)}")
    return chains


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    start = text.find(f"module {top} ")
    if start < 0:
        fail(f"module {top} not found in {netlist}")
    end = text.find("endmodule", start)
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text[start:end], re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def read_macros(netlist):
    """SRAM instances of the netlist, with their memory array's path and depth."""
    macros = []
    for master, ports, depth, width, name in re.findall(
            r"^\s*(RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_\w+)\s+(\\\S+|\w+)\s*\(", Path(netlist).read_text(), re.M):
        array = "i_SRAM_1P_behavioral_bm_bist.memory" if ports == "1P" else "i_SRAM_2P_behavioral_bm_bist.mem_arr"
        path = f"dut.{name + ' ' if name.startswith(chr(92)) else name}.{array}"
        macros.append((name.lstrip(chr(92)), path, int(depth), int(width)))
    return macros


def delayed_models(models, folder):
    # Give every storage cell's Q a small delay. Without it the zero-delay models
    # update a flop before a later leaf of the clock tree has clocked the next one,
    # so bits are lost in the shift.
    copies = []
    for model in models:
        text = Path(model).read_text()
        if "sg13g2_stdcell" in Path(model).name:
            text, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", text)
            if count == 0:
                fail(f"no storage cell output found in {model}")
        copy = folder / Path(model).name
        copy.write_text(text)
        copies.append(str(copy))
    return copies


def write_bench(path, top, ports, chains, macros):
    width = len(chains)
    longest = max(length for _, length in chains.values())
    cycles = longest + PATTERN_BITS
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for name, (direction, bus) in ports.items():
        if name in ("scan_in", "scan_out"):
            continue
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {bus} {name};")
        connections.append(f".{name}({name})")
    lines += [f"  reg [{width - 1}:0] scan_in;", f"  wire [{width - 1}:0] scan_out;",
              f"  reg [{width - 1}:0] sent [0:{cycles}];", f"  reg [{width - 1}:0] seen [0:{cycles}];",
              "  reg [31:0] lfsr [0:7];", "  integer cycle, chain, errors, checked, word, changed;",
              f"  {top} dut ({', '.join(connections)}, .scan_in(scan_in), .scan_out(scan_out));",
              *[f"  reg [{w - 1}:0] contents_{i} [0:{d - 1}];" for i, (_, _, d, w) in enumerate(macros)],
              "",
              "  // hold the resets off, the other functional inputs low and the test controls high",
              "  initial begin"]
    for name, (direction, _) in ports.items():
        if direction == "input" and name != "scan_in":
            lines.append(f"    {name} = {int(name.endswith('rst_n'))};")
    lines += ["    scan_en = 1;", "    test_mode = 1;",
              f"    for (chain = 0; chain < {width}; chain = chain + 1) lfsr[chain] = 32'h1d872b41 * (chain + 3);",
              "    errors = 0;",
              "    checked = 0;",
              "",
              "    // fill every SRAM with random words"]
    for index, (_, memory, depth, bits) in enumerate(macros):
        lines += [f"    for (word = 0; word < {depth}; word = word + 1) begin",
                  f"      contents_{index}[word] = $random;",
                  f"      {memory}[word] = contents_{index}[word];",
                  "    end"]
    lines += ["",
              "    // shift a pseudo-random pattern into every chain at once",
              f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
              f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
              "        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};",
              "        scan_in[chain] = lfsr[chain][0];",
              "      end",
              "      sent[cycle] = scan_in;",
              "      #1 seen[cycle] = scan_out;",
              "      #4;"]
    for clock in sorted(set(clock for clock, _ in chains.values())):
        lines.append(f"      {clock} = 1;")
    lines.append("      #5;")
    for clock in sorted(set(clock for clock, _ in chains.values())):
        lines.append(f"      {clock} = 0;")
    lines += ["      if (cycle % 500 == 0) begin",
              "        $display(\"scan shift: cycle %0d\", cycle);",
              "        $fflush;",
              "      end",
              "    end",
              "",
              "    // compare what left each chain with what entered it a chain length before"]
    for index, (_, length) in sorted(chains.items()):
        lines += [f"    for (cycle = {length}; cycle <= {cycles}; cycle = cycle + 1) begin",
                  f"      checked = checked + 1;",
                  f"      if (seen[cycle][{index}] !== sent[cycle - {length}][{index}]) begin",
                  f"        if (errors < 20) $display(\"scan shift: chain {index} bit %0d: sent %b, out %b\","
                  f" cycle - {length}, sent[cycle - {length}][{index}], seen[cycle][{index}]);",
                  "        errors = errors + 1;",
                  "      end",
                  "    end",
                  f"    $display(\"scan shift: chain {index}, {length} flops, checked\");"]
    lines.append("")
    lines.append("    // every SRAM word must be as it was before the load and unload")
    for index, (name, memory, depth, _) in enumerate(macros):
        lines += ["    changed = 0;",
                  f"    for (word = 0; word < {depth}; word = word + 1)",
                  f"      if ({memory}[word] !== contents_{index}[word]) changed = changed + 1;",
                  f"    $display(\"scan shift: macro {name}: %0d of {depth} words changed\", changed);",
                  "    errors = errors + changed;"]
    lines += [f"    if (errors == 0 && checked > 0) $display(\"scan shift: PASS, %0d bits compared, {len(macros)} SRAMs unchanged\", checked);",
              "    else $display(\"scan shift: FAIL, %0d of %0d bits or SRAM words wrong\", errors, checked);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="avignon_aec")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, args.top)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            fail(f"port {name} missing from {args.netlist}")
    print(f"scan shift: {len(chains)} chains, " +
          ", ".join(f"{index}:{clock}:{length}" for index, (clock, length) in sorted(chains.items())), flush=True)

    models = delayed_models(args.models, work)
    bench = work / "scan_shift_bench.v"
    macros = read_macros(args.netlist)
    if not macros:
        fail(f"no SRAM found in {args.netlist}")
    print(f"scan shift: {len(macros)} SRAMs filled with random words before the shift", flush=True)
    write_bench(bench, args.top, ports, chains, macros)

    # compile and run
    print("scan shift: compiling", flush=True)
    compile_log = work / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s",
                                 "scan_shift_bench", str(bench), args.netlist] + models,
                                stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0:
        print(compile_log.read_text()[-3000:])
        fail("compilation failed")
    print("scan shift: running", flush=True)
    results = []
    status = None
    with open(work / "run.log", "w") as log:
        run = subprocess.Popen(["vvp", "-n", str(work / "scan_shift.vvp")], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            log.write(line)
            if line.startswith("scan shift:"):
                print(line.rstrip(), flush=True)
                results.append(line)
        try:
            status = run.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            run.kill()
            fail(f"simulation did not finish in {args.timeout} s")
    if status != 0 or not results or "PASS" not in results[-1]:
        fail("the pattern did not leave every chain after exactly its length, or an SRAM changed")
    print("scan shift: every chain shifts through its full length, and every SRAM keeps its contents")


if __name__ == "__main__":
    main()
