#!/usr/bin/env python3
"""Slack of one revision's hand-off views with each revision of the standard-cell Liberty.

The views are timed with the flow platform's copy of the standard-cell Liberty (revision 0.1.3), as
sign-off times the layout. The kit carries a later revision with other delay tables, which a chip
team may time the block with. For each corner, in a session of its own, this reads the netlist,
that corner's SPEF and the functional SDC in OpenSTA, once with each Liberty, and prints the worst
setup and hold slack of both and their difference. It compares; it judges no limit. A session that
fails, or prints no slack, ends the script with status 1.

    liberty_revision.py build/handoff/A --work build/helper_handoff/A/liberty_revision
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_views  # noqa: E402

KIT_STDCELL_LIB = check_views.KIT / "libs.ref/sg13g2_stdcell/lib"
REVISIONS = (("platform", check_views.STDCELL_LIB), ("kit", KIT_STDCELL_LIB))


def revision_of(lib):
    found = re.search(r'revision : "\$Revision: (\S+) \$"', lib.read_text(errors="replace")[:4000])
    return found.group(1) if found else "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.views / f"{check_views.CELL}.v"
    sdc = args.views / f"{check_views.CELL}_func.sdc"
    rows = []
    for corner in check_views.CORNERS:
        slack = {}
        for name, folder in REVISIONS:
            lib = folder / f"sg13g2_stdcell_{corner}.lib"
            env = {"READ_LIBS": " ".join(str(path) for path in [lib] + check_views.sram_libs(netlist, corner)),
                   "READ_NETLIST": str(netlist), "READ_CELL": check_views.CELL,
                   "READ_SPEF": str(args.views / f"{check_views.CELL}_{corner}.spef"),
                   "READ_SDC": str(sdc), "READ_CHECKS": str(args.work / f"{corner}_{name}.checks")}
            output = check_views.run_tool(f"liberty {name} {corner}",
                                          ["sta", "-no_init", "-no_splash", "-exit",
                                           str(check_views.HERE / "read_timing.tcl")],
                                          args.work / f"{corner}_{name}.log", env)
            values = dict(re.findall(r"worst slack (max|min) (\S+)", output or ""))
            if set(values) != {"max", "min"}:
                check_views.fail(f"liberty {name} {corner}", "no worst setup and hold slack in the log")
                continue
            slack[name] = (revision_of(lib), float(values["max"]), float(values["min"]))
        if len(slack) == len(REVISIONS):
            (old, setup_old, hold_old), (new, setup_new, hold_new) = slack["platform"], slack["kit"]
            rows.append((corner, old, setup_old, hold_old, new, setup_new, hold_new))
    print(f"{'corner':18} {'Liberty':8} {'setup':>8} {'hold':>8}   {'Liberty':8} {'setup':>8} {'hold':>8}"
          f"   {'d setup':>8} {'d hold':>8}")
    for corner, old, setup_old, hold_old, new, setup_new, hold_new in rows:
        print(f"{corner:18} {old:8} {setup_old:8.3f} {hold_old:8.3f}   {new:8} {setup_new:8.3f} {hold_new:8.3f}"
              f"   {setup_new - setup_old:+8.3f} {hold_new - hold_old:+8.3f}")
    if check_views.failures:
        print(f"{len(check_views.failures)} sessions failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
