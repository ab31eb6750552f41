#!/usr/bin/env python3
"""Standard-cell power by group and part, on one netlist, extraction and full-load activity.

Runs scripts/power_breakdown.tcl in OpenSTA at the typical corner with the activity of the
idle-power check's full-load window (its workload.vcd), then sorts every instance into a part of the
clock tree, the registers, the SRAM input delay cells, the repair buffers or the logic of a unit, and
writes a table. The groups are OpenSTA's (clock, sequential, combinational, macro); the parts are the
project's, from instance names and the clock nets' topology.
"""
import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CELL_LIBERTY, PDK, ROOT, SRAM_MACROS  # noqa: E402

SRAM_LIBERTY = [PDK / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in SRAM_MACROS]
SCRIPT = ROOT / "scripts" / "power_breakdown.tcl"
SCOPE = "TOP/dmt_tx_tb/dut"
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)

# CLOCK PARTS
# Names that the clock scripts give (flow/cts_prepare.tcl, flow/cts_repair.tcl, flow/grt_pads.tcl
# and their stepping C versions) and that the tree builder gives (clkbuf_*, clkload*).
TAP = re.compile(r"^clk_(front|fft|ext|buffer_[0-9]|always)_(north|middle|south)$")
TAP_LEG = re.compile(r"^clk_(front|fft|ext|buffer_[0-9]|always)_(north|middle|south)_leg_[0-9]+$")
HUB = re.compile(r"^clk_trunk_(north|south)$")
TRUNK = re.compile(r"^clk_trunk_")
PAD = re.compile(r"^clk_pad")
GATE = re.compile(r"^u_cg_\w+\.u_gate$")
DUMMY = re.compile(r"^clkload")
REPAIR = re.compile(r"^(place|wire|hold|rebuffer|split|input|output|clone|load_slew|max_length|fanout|eco_\w*|sram_read|"
                    r"gate|buffer|max_cap|delay)[0-9_]")
SRAM_HOLD = re.compile(r"^sram_hold")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdfbb|dfrbp|dllr|dlh|dfe|sdfrb)")
CLOCK_ORDER = ["trunk", "hubs", "taps and tap legs", "tap pads", "clock gates", "tree levels", "leaf buffers",
               "SRAM clock buffers", "dummy loads", "register-port tree"]
UNITS = [("u_fft", "IFFT"), ("u_twiddle", "twiddle ROM"), ("u_bank_", "bank slices"), ("u_tone_", "tone slices"),
         ("u_ext", "extension"), ("u_window", "window"), ("u_regs", "register port"), ("u_mapper", "mapper"),
         ("u_trellis", "trellis"), ("u_seq", "sequencer"), ("u_rst", "reset synchronizers"), ("u_cg_", "clock gates' enables")]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "top level"


def measure(netlist, spef, activity, out, sdc, threads):
    env = dict(os.environ, POWER_NETLIST=str(netlist), POWER_SPEF=str(spef), POWER_SDC=str(sdc),
               POWER_LIBERTY=" ".join(str(path) for path in [CELL_LIBERTY] + SRAM_LIBERTY),
               POWER_ACTIVITY=str(activity), POWER_SCOPE=SCOPE, POWER_OUT=str(out))
    log = out / "sta.log"
    with open(log, "w") as handle:
        code = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)],
                              env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if code != 0 or "power breakdown written" not in text:
        print("\n".join(text.splitlines()[-10:]))
        fail(f"the power analysis stopped (exit {code}), see {log}")
    for line in text.splitlines():
        if line.startswith("Error") or line.startswith("FAIL"):
            fail(f"the power analysis: {line}")


def read_tsv(path):
    if not path.is_file():
        fail(f"{path} was not written")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def classify(out):
    instances = read_tsv(out / "instances.tsv")
    nets = read_tsv(out / "clock_nets.tsv")
    groups_text = (out / "groups.txt").read_text()
    groups = {m.group(1): [float(m.group(i)) for i in range(2, 6)] for m in GROUP_LINE.finditer(groups_text)}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if name not in groups:
            fail(f"{out / 'groups.txt'} has no {name} line")
    annotation = dict(re.findall(r"^(\w+)\s+(\d+)$", (out / "annotation.txt").read_text(), re.M))
    if "vcd" not in annotation:
        fail("no activity annotation was reported")

    cell_of = {row["instance"]: row["cell"] for row in instances}
    # Clock nets by driver, and which drivers reach a register or an SRAM directly (leaves).
    drives = {}
    for net in nets:
        drives[net["driver"]] = net
    # Every driver of a clock net is a clock cell; its part follows from its name.
    clock_drivers = set(drives)

    def clock_part(name, cell):
        if GATE.match(name):
            return "clock gates"
        if HUB.match(name):
            return "hubs"
        if TRUNK.match(name):
            return "trunk"
        if TAP.match(name) or TAP_LEG.match(name):
            return "taps and tap legs"
        if PAD.match(name):
            return "tap pads"
        if DUMMY.match(name):
            return "dummy loads"
        if name.startswith("clock_sram"):
            return "SRAM clock buffers"
        if "reg_clk" in name:
            return "register-port tree"
        if "leaf" in name or name.startswith("clock_level"):
            return "leaf buffers"
        if name.startswith("clkbuf") or name.startswith("clock_fanout"):
            return "tree levels"
        return None

    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])  # count, internal, switching, leakage, total
    cells = defaultdict(lambda: defaultdict(int))
    wire_pin = defaultdict(lambda: [0.0, 0.0])  # switching power of clock nets to wire and to pins
    unknown_clock = []
    for row in instances:
        name, cell = row["instance"], row["cell"]
        values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if cell.startswith("RM_IHPSG13"):
            key = ("macro", "SRAMs")
        elif name in clock_drivers or DUMMY.match(name) or GATE.match(name):
            part = clock_part(name, cell)
            if part is None:
                unknown_clock.append(name)
                part = "other clock cells"
            key = ("clock", part)
            net = drives.get(name)
            if net:
                pin, wire = float(net["pin_pf"]), float(net["wire_pf"])
                total = pin + wire
                if total > 0:
                    wire_pin[part][0] += values[1] * wire / total
                    wire_pin[part][1] += values[1] * pin / total
        elif SEQUENTIAL.match(cell):
            key = ("registers", unit_of(name))
        elif SRAM_HOLD.match(name):
            key = ("delay cells", "SRAM input delay cells")
        elif REPAIR.match(name):
            key = ("repair", re.match(r"^([a-z_]+?)_?[0-9]", name).group(1) if re.match(r"^([a-z_]+?)_?[0-9]", name) else name)
        elif cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_antenna") or cell.startswith("sg13g2_decap"):
            key = ("physical", "fill and antenna")
        elif cell.startswith("sg13g2_tie"):
            key = ("logic", "tie cells")
        else:
            key = ("logic", unit_of(name))
        entry = parts[key]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
        cells[key][cell] += 1
    return groups, annotation, parts, cells, wire_pin, unknown_clock, len(nets)


def mw(value):
    return f"{value * 1000:.3f}"


def write_table(label, groups, annotation, parts, cells, wire_pin, unknown_clock, clock_nets, path):
    macro = groups["Macro"][3]
    total = groups["Total"][3]
    lines = [f"Power breakdown: {label}", "",
             f"annotated pins {annotation.get('vcd')}, unannotated {annotation.get('unannotated', '?')}; "
             f"{clock_nets} clock nets", "",
             "OpenSTA groups (mW): internal, switching, leakage, total"]
    for name in ("Clock", "Sequential", "Combinational", "Macro", "Total"):
        values = groups[name]
        lines.append(f"  {name:<14} " + " ".join(f"{v * 1000:9.3f}" for v in values))
    lines.append(f"  standard cells {(total - macro) * 1000:9.3f} mW (total less macro)")
    lines.append("")
    lines.append("Parts (mW): count, internal, switching, leakage, total; clock switching split into wire and pins")
    order = {"clock": 0, "registers": 1, "delay cells": 2, "repair": 3, "logic": 4, "physical": 5, "macro": 6}
    clock_order = {part: index for index, part in enumerate(CLOCK_ORDER)}
    for key in sorted(parts, key=lambda k: (order[k[0]], clock_order.get(k[1], 99), -parts[k][4])):
        count, internal, switching, leakage, part_total = parts[key]
        line = (f"  {key[0]:<11} {key[1]:<28} {count:6d} {internal * 1000:9.3f} {switching * 1000:9.3f} "
                f"{leakage * 1000:7.3f} {part_total * 1000:9.3f}")
        if key[0] == "clock" and key[1] in wire_pin:
            wire, pin = wire_pin[key[1]]
            line += f"   wire {wire * 1000:.3f} pins {pin * 1000:.3f}"
        top = sorted(cells[key].items(), key=lambda item: -item[1])[:3]
        line += "   [" + ", ".join(f"{cell.replace('sg13g2_', '')} x{n}" for cell, n in top) + "]"
        lines.append(line)
    sums = defaultdict(float)
    for key, entry in parts.items():
        sums[key[0]] += entry[4]
    lines.append("")
    lines.append("Sums by kind (mW): " + ", ".join(f"{kind} {value * 1000:.3f}" for kind, value in
                                                   sorted(sums.items(), key=lambda item: -item[1])))
    if unknown_clock:
        lines.append(f"clock cells of no known part: {len(unknown_clock)}, e.g. {unknown_clock[:5]}")
    text = "\n".join(lines) + "\n"
    path.write_text(text)
    print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("activity", help="full-load VCD of the idle-power check (its workload.vcd)")
    parser.add_argument("--out", required=True, help="folder for the measurement and the table")
    parser.add_argument("--label", default="")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="sort an earlier measurement in --out again")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.spef, args.activity, args.sdc):
        if not Path(path).is_file():
            fail(f"{path} not found")
    if not args.reuse:
        measure(Path(args.netlist).resolve(), Path(args.spef).resolve(), Path(args.activity).resolve(), out,
                Path(args.sdc).resolve(), args.threads)
    result = classify(out)
    write_table(args.label or args.netlist, *result, out / "breakdown.txt")


if __name__ == "__main__":
    main()
