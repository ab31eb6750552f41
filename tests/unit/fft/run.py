#!/usr/bin/env python3
"""Unit test of dmt_fft and dmt_twiddle_port against the reference model, pass by pass."""
import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import dmt_model as model  # noqa: E402

RTL = ["dmt_pkg.sv", "dmt_sram_1p_1024x32.sv", "dmt_twiddle_port.sv", "dmt_fft_address.sv",
       "dmt_fft_twiddle.sv", "dmt_fft_butterfly.sv", "dmt_fft.sv"]
SRAM_MODELS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def random_bins(rng, limit=32768):
    return rng.integers(-limit, limit, size=(model.BINS, 2))


def tone_bins(bins_and_values):
    bins = np.zeros((model.BINS, 2), dtype=np.int64)
    for k, value in bins_and_values:
        bins[k] = value
    return bins


def build_cases(rng):
    standard = model.twiddle_table()
    unsigned_table = [tuple(pair) for pair in rng.integers(0, 32768, size=(1024, 2)).tolist()]
    signed_table = [tuple(pair) for pair in rng.integers(-32768, 32768, size=(1024, 2)).tolist()]

    # (name, bins, scale, buffer, table, cycle of a host read during the transform or 0,
    #  cycle of a reset during an earlier transform of the same case or 0)
    return [
        ("random, all passes scaled", random_bins(rng), 0x1FFF, 0, standard, 3000, 0),
        ("random, no scaling", random_bins(rng), 0x0000, 1, standard, 0, 0),
        ("random, alternate passes", random_bins(rng), 0x0AAA, 2, standard, 9000, 0),
        ("random, random scale", random_bins(rng), int(rng.integers(0, 8192)), 0, standard, 0,
         0),
        ("tone at bin 1", tone_bins([(1, (30000, -20000))]), 0x0000, 1, standard, 100, 0),
        ("tone at bin 1024", tone_bins([(1024, (12345, 23456))]), 0x0001, 2, standard, 0, 0),
        ("tone at bin 2048", tone_bins([(2048, (-32768, 32767))]), 0x1FFF, 0, standard, 0, 0),
        ("tone at bin 2048, no scaling", tone_bins([(2048, (-32768, 32767))]), 0x0000, 1, standard,
         0, 0),
        ("tone at bin 4095", tone_bins([(4095, (20000, -32768))]), 0x1000, 2, standard, 0, 0),
        ("bins 0 and 2048", tone_bins([(0, (32767, -32768)), (2048, (-1234, 4321))]), 0x0000, 0,
         standard, 0, 0),
        ("bins 0 and 2048, split scaled", tone_bins([(0, (-32768, -32768)), (2048, (32767, -32768))]),
         0x0001, 1, standard, 0, 0),
        ("small random, no scaling", random_bins(rng, 600), 0x0000, 2, standard, 0, 0),
        ("random table", random_bins(rng), 0x1FFF, 0, unsigned_table, 0, 0),
        ("signed random table", random_bins(rng), 0x1555, 1, signed_table, 12000, 0),
        ("random, after a reset", random_bins(rng), 0x1FFF, 2, standard, 0, 7000),
    ]


def model_passes(bins, scale, table):
    results = []
    buffer, flag = model.split_stage(bins, scale & 1, table)
    results.append((buffer.copy(), flag))
    for stage in range(12):
        buffer, flag = model.radix2_stage(buffer, stage, scale >> (stage + 1) & 1, table)
        results.append((buffer.copy(), flag))
    return results


def write_case(directory, index, case):
    _, bins, scale, buffer, table, probe, reset_at = case
    prefix = directory / f"case{index}"
    (prefix.with_suffix(".cfg")).write_text(f"{buffer} {scale} {probe} {reset_at}\n")
    words = [model.pack_bin(re, im) for re, im in bins.tolist()]
    (prefix.with_suffix(".bins")).write_text("".join(f"{word:08x}\n" for word in words))
    table_words = [(c & 0xFFFF) << 16 | (s & 0xFFFF) for c, s in table]
    (prefix.with_suffix(".table")).write_text("".join(f"{word:08x}\n" for word in table_words))


def build(directory, netlist):
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    rtl = [name for name in RTL if not (netlist and name.startswith("dmt_fft"))]
    sources = [str(ROOT / "rtl" / name) for name in rtl] + [str(kit / name) for name in SRAM_MODELS]
    if netlist:
        sources.append(netlist)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
               "--timescale", "1ns/1ps",
               "+define+FUNCTIONAL", "--top-module", "fft_tb", "-Mdir", str(directory / "obj"),
               ] + sources + [str(ROOT / "tests/unit/fft/fft_tb.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return directory / "obj" / "Vfft_tb"


def check_schedule(directory):
    """Reads of every cycle against the model's schedule. The split stage reads its second bin
    through slot b1, or through slot a2 in cycle 0."""
    command = ["verilator", "--binary", "-j", "2", "-Wno-fatal", "--top-module", "address_tb",
               "-Mdir", str(directory / "address_obj"), str(ROOT / "rtl/dmt_fft_address.sv"),
               str(ROOT / "tests/unit/fft/address_tb.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    path = directory / "schedule.txt"
    subprocess.run([str(directory / "address_obj" / "Vaddress_tb"), f"+out={path}"], check=True,
                   stdout=subprocess.DEVNULL)
    expected = [(pass_index, cycle, reads) for pass_index, cycle, reads, _
                in model.transform_schedule()]
    rows = [line.split() for line in path.read_text().splitlines()]
    differences = len(expected) - len(rows)
    for (pass_index, cycle, reads), row in zip(expected, rows):
        slots = [int(value) for value in row[2:6]]
        valid = row[6][::-1]
        if pass_index == 0:
            observed = (slots[0], slots[1] if valid[1] == "1" else slots[2])
        else:
            observed = tuple(slots) if valid == "1111" else None
        differences += (int(row[0]), int(row[1]), observed) != (pass_index, cycle, tuple(reads))
    print(f"schedule: {len(rows)} cycles, {differences} differ from the model")
    return differences


def read_dump(path):
    words = [int(line, 16) for line in path.read_text().split()]
    if len(words) != model.BINS:
        raise ValueError(f"{path} holds {len(words)} words")
    return np.array([model.unpack_bin(word) for word in words], dtype=np.int64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build/rtl_fft/unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", help="Yosys netlist of dmt_fft to test in place of the RTL")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected word and of one saturation flag, "
                             "to see the comparison fail")
    arguments = parser.parse_args()

    directory = pathlib.Path(arguments.work)
    directory.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)
    cases = build_cases(rng)
    for index, case in enumerate(cases):
        write_case(directory, index, case)

    binary = build(directory, arguments.netlist)
    run = subprocess.run([str(binary), f"+dir={directory}", f"+cases={len(cases)}"],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    tb_passed = run.returncode == 0 and "TB PASS" in run.stdout and "%Error" not in run.stderr
    if run.stderr:
        print(run.stderr, end="")

    failures = 0 if tb_passed else 1
    failures += check_schedule(directory) != 0
    compared = 0
    print(f"{'case':34} {'scale':>6} {'cycles':>7} {'words':>7} {'mismatches':>10}  saturation")
    for index, (name, bins, scale, _, table, _, _) in enumerate(cases):
        prefix = directory / f"case{index}"
        expected = model_passes(bins, scale, table)
        if arguments.corrupt and index == 0:
            expected[5][0][1234, 0] ^= 1
            expected[7] = (expected[7][0], not expected[7][1])
        try:
            result = dict(line.split(" ", 1) for line in prefix.with_suffix(".result").read_text()
                          .splitlines() if line.startswith("cycles"))
            cycles = int(result["cycles"])
            flags = [line.split() for line in prefix.with_suffix(".result").read_text().splitlines()
                     if line.startswith("saturation")]
            observed_flags = [bool(int(flag[2])) for flag in flags]
            mismatches = 0
            words = 0
            for pass_index, (buffer, _) in enumerate(expected):
                dump = read_dump(pathlib.Path(f"{prefix}.pass{pass_index}"))
                mismatches += int(np.count_nonzero(np.any(dump != buffer, axis=1)))
                words += model.BINS
        except (OSError, KeyError, ValueError) as error:
            print(f"{name:34} missing result: {error}")
            failures += 1
            continue
        expected_flags = [bool(flag) for _, flag in expected]
        flag_text = "".join("S" if flag else "." for flag in observed_flags)
        flags_match = observed_flags == expected_flags
        if not flags_match:
            flag_text += " expected " + "".join("S" if flag else "." for flag in expected_flags)
        print(f"{name:34} {scale:#06x} {cycles:7d} {words:7d} {mismatches:10d}  {flag_text}")
        compared += words
        failures += (mismatches != 0) + (not flags_match)

    print(f"{compared} words compared over {len(cases)} cases and 13 passes each")
    print("UNIT PASS" if failures == 0 else f"UNIT FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
