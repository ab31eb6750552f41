#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = PDK / "sg13g2_sram" / "verilog"
SRAM_MACROS = [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]

CHAINS = {"clk": 8, "reg_clk": 1}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
TAIL_CYCLES = 256

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ALIAS = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+ |\S+)\s*;", re.M)
STITCH_LINE = re.compile(r"Chain (\d+) on (\w+)\s+(\d+) flops, from (\S+) to (\S+)")


def plain(name):
    return name.strip().replace("\\", "")


def is_repeater(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


class Netlist:
    def __init__(self, text):
        self.master = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            self.master[name] = master
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{") or not net:
                    continue
                net = plain(net)
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for port, net in ALIAS.findall(text):
            self.ports.setdefault(plain(net), []).append(plain(port))

    def clock_port(self, net):
        # Back through buffers, inverters and clock gates to a port.
        for _ in range(200):
            if net in ("clk", "reg_clk"):
                return net
            if net not in self.driver:
                return None
            inst, _pin = self.driver[net]
            master = self.master[inst]
            if master.startswith("sg13g2_slgcp_"):
                net = self.pins[inst]["CLK"]
            elif is_repeater(master):
                net = self.pins[inst]["A"]
            else:
                return None
        return None

    # Scan inputs and scan_out ports behind a net, through repeaters, with the inversion parity
    def next_link(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append((port, parity))
            for inst, pin in self.loads.get(net, []):
                master = self.master[inst]
                if pin == "SCD" and is_scan_flop(master):
                    found.append((inst, parity))
                elif pin == "A" and is_repeater(master):
                    output = self.pins[inst].get("X", self.pins[inst].get("Y"))
                    step = 1 if master.startswith("sg13g2_inv_") else 0
                    if output:
                        pending.append((output, parity ^ step))
        return found

    def trace(self, index):
        members = []
        parity = 0
        net = f"scan_in[{index}]"
        while True:
            found = self.next_link(net)
            if len(found) != 1:
                where = members[-1] if members else f"scan_in[{index}]"
                names = ", ".join(name for name, _ in found) or "nothing"
                return members, parity, f"after {where} the chain reaches {names}"
            name, step = found[0]
            parity ^= step
            if name.startswith("scan_out["):
                if name != f"scan_out[{index}]":
                    return members, parity, f"the chain ends on {name}"
                return members, parity, None
            if name in members:
                return members, parity, f"the chain loops at {name}"
            members.append(name)
            net = self.pins[name]["Q"]


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        print("\n".join(tail))
        sys.exit(f"FAIL: {command[0]} exited with {result.returncode}, see {log}")


def stitch_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = STITCH_LINE.search(line)
        if match:
            index, clock, length, first, last = match.groups()
            chains[int(index)] = (clock, int(length), plain(first), plain(last))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or final database (.odb), or a netlist (.v)")
    parser.add_argument("--stitch-log", required=True, help="log of the scan stitch stage")
    parser.add_argument("--work", default="build/dft/scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = Path(args.design).resolve()
    for path in (design, Path(args.stitch_log)):
        if not path.is_file():
            sys.exit(f"FAIL: {path} not found")

    # NETLIST
    if design.suffix == ".odb":
        netlist_file = work / "netlist.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {design}\nwrite_verilog {netlist_file}\n")
        run(["openroad", "-no_init", "-exit", "-threads", "2", str(script)], work / "write_netlist.log")
    else:
        netlist_file = design
    netlist = Netlist(netlist_file.read_text())
    flops = [name for name, master in netlist.master.items() if is_scan_flop(master)]
    print(f"{netlist_file.name}: {len(netlist.master)} instances, {len(flops)} scan flops")

    # CHAINS IN THE NETLIST
    # The stitch log gives the length that the shift must show, and the netlist must agree.
    reported = stitch_report(args.stitch_log)
    failures = {}
    chain_count = sum(CHAINS.values())
    if sorted(reported) != list(range(chain_count)):
        failures.setdefault("log", []).append(
            f"stitch log lists chains {sorted(reported)}, expected 0 to {chain_count - 1}")
    counts = {}
    for clock, *_ in reported.values():
        counts[clock] = counts.get(clock, 0) + 1
    if counts != CHAINS:
        failures.setdefault("log", []).append(f"stitch log has chains by clock {counts}, expected {CHAINS}")

    traced = {}
    chained = set()
    for index in range(chain_count):
        members, parity, error = netlist.trace(index)
        clocks = {netlist.clock_port(netlist.pins[name]["CLK"]) for name in members}
        traced[index] = (members, clocks)
        chained.update(members)
        problems = failures.setdefault(index, [])
        if error:
            problems.append(error)
        if len(clocks) != 1 or None in clocks:
            problems.append(f"flops clocked from {sorted(map(str, clocks))}")
        if parity:
            problems.append("the chain inverts")
        if index in reported:
            clock, length, first, last = reported[index]
            if not error and len(members) != length:
                problems.append(f"{len(members)} flops in the netlist, {length} in the stitch log")
            if clocks != {clock}:
                problems.append(f"clocked from {sorted(map(str, clocks))}, stitch log says {clock}")
            if members and (members[0] != first or (not error and members[-1] != last)):
                problems.append("first or last flop differs from the stitch log")
    unchained = len(flops) - len(chained)
    if unchained:
        failures.setdefault("netlist", []).append(f"{unchained} scan flops are on no chain")

    # CELL MODELS
    # The kit's own cell models lose bits behind buffered clocks in Icarus, so the cells are
    # modelled from the Liberty functions, with nonblocking flops. The clock gate is left out
    # by read_liberty and comes from the project's model.
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
        work / "cells.log")

    # SHIFT PATTERN
    lengths = {index: reported[index][1] if index in reported else len(traced[index][0])
               for index in range(chain_count)}
    cycles = max(lengths.values()) + TAIL_CYCLES
    rng = random.Random(args.seed)
    pattern = [[rng.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
    pattern_file = work / "pattern.bin"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    # SIMULATION
    sources = [str(cells), str(ROOT / "tb" / "models" / "sg13g2_slgcp_1.v"), str(netlist_file),
               str(ROOT / "tb" / "scan_shift_tb.sv"),
               str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               str(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    sources += [str(SRAM_MODELS / f"{macro}.v") for macro in SRAM_MACROS]
    image = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CYCLES={cycles}",
         "-o", str(image)] + sources, work / "compile.log")
    output_file = work / "scan_out.bin"
    run(["vvp", "-n", str(image), f"+pattern={pattern_file}", f"+output={output_file}"], work / "simulate.log")

    # COMPARE
    # Every cycle from the chain length on must repeat scan_in, and no shorter delay may.
    rows = output_file.read_text().split()
    if len(rows) != cycles or any(len(row) != chain_count for row in rows):
        sys.exit(f"FAIL: {output_file} holds {len(rows)} rows, expected {cycles} of {chain_count} bits")
    print(f"{'chain':>5}  {'clock':<8}{'log':>6}{'netlist':>9}{'shift':>7}  result")
    for index in range(chain_count):
        members, _clocks = traced[index]
        column = ["-"] + [row[chain_count - 1 - index] for row in rows]  # after that many edges
        measured = None
        for delay in range(1, cycles - TAIL_CYCLES // 2):
            if all(column[cycle] == str(pattern[cycle - delay][index]) for cycle in range(delay, cycles + 1)):
                measured = delay
                break
        problems = failures.setdefault(index, [])
        if measured != lengths[index]:
            problems.append(f"scan_out does not repeat scan_in after {lengths[index]} cycles"
                            + (f" but after {measured}" if measured else ""))
        clock = reported[index][0] if index in reported else "-"
        print(f"{index:>5}  {clock:<8}{lengths[index]:>6}{len(members):>9}{str(measured or '-'):>7}  "
              f"{'FAIL' if problems else 'pass'}")

    problems = [f"{key}: {text}" if isinstance(key, str) else f"chain {key}: {text}"
                for key, texts in failures.items() for text in texts]
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: {chain_count} chains, {len(flops)} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
