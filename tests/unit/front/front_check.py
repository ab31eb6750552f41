#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from collections import namedtuple
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import dmt_model as model  # noqa: E402

SYMBOL_CYCLES = 26496
SOURCES = ["rtl/dmt_pkg.sv", "rtl/dmt_trellis_framer.sv", "rtl/dmt_trellis.sv", "rtl/dmt_mapper.sv",
           "tests/unit/front/front_tb.sv"]

Fill = namedtuple("Fill", "table pairs words")
Word = namedtuple("Word", "sof sync data")

ITEM_WORD, ITEM_PAUSE, ITEM_UNTIL = 0, 1, 2


# TABLES
def random_table(rng, count, one_bit=40, empty=60, coded_bits=(2, 15)):
    """Pairs with every bit count, one-bit pairs first, a few zero and shared indices."""
    indices = rng.sample(range(1, 4096), 2 * count) if 2 * count < 4095 else [rng.randrange(1, 4096)
                                                                             for _ in range(2 * count)]
    pairs = []
    for p in range(count):
        if p < one_bit:
            x_bits, y_bits = 1, 1
        elif rng.randrange(1000) < empty:
            x_bits, y_bits = rng.choice([(0, 0), (0, rng.randint(0, 15)), (rng.randint(0, 15), 0),
                                         (1, rng.randint(2, 15)), (rng.randint(2, 15), 1)])
        else:
            x_bits, y_bits = rng.randint(*coded_bits), rng.randint(*coded_bits)
        x_index, y_index = indices[2 * p], indices[2 * p + 1]
        chance = rng.randrange(100)
        if chance < 3:
            x_index = 0
        elif chance < 6:
            y_index = 0
        elif chance < 9:
            y_index = x_index
        gains = [rng.choice([rng.randrange(4096), 4095, 1024, 1]) for _ in range(2)]
        pairs.append(model.Pair(x_index, x_bits, gains[0], y_index, y_bits, gains[1]))
    return pairs


def every_bit_count(count):
    """Coded pairs that walk every (bx, by) from 2 to 15, with both last pairs coded."""
    pairs = []
    for p in range(count):
        x_bits = 2 + p % 14
        y_bits = 2 + (p // 14) % 14
        pairs.append(model.Pair(1 + (2 * p) % 4095, x_bits, 4095 - p % 7, 1 + (2 * p + 1) % 4095, y_bits,
                                2048 + p % 11))
    return pairs


# FRAMER SCRIPTS
class Script:
    def __init__(self, rng):
        self.rng = rng
        self.items = []

    def word(self, sof=False, sync=False, data=None, expires=False):
        data = self.rng.getrandbits(32) if data is None else data
        self.items.append((ITEM_WORD, sof, sync, data, expires))

    def data_symbol(self, word_count, expires=False):
        self.word(sof=True, expires=expires)
        for _ in range(max(word_count, 1) - 1):
            self.word(expires=expires)

    def sync_symbol(self, flag):
        self.word(sof=True, sync=True, data=self.rng.getrandbits(31) << 1 | flag)

    def stray(self, count):
        for _ in range(count):
            self.word()

    def pause(self):
        self.items.append((ITEM_PAUSE, False, False, 0, False))

    def until(self, cycle):
        self.items.append((ITEM_UNTIL, False, False, cycle, False))

    def hex_lines(self):
        return [f"{kind:01x}{int(expires) << 2 | int(sof) << 1 | int(sync):01x}{data:08x}"
                for kind, sof, sync, data, expires in self.items]


# CASES
def case_rates(rng, script):
    tables = [random_table(rng, 1024), random_table(rng, 700)]
    fills = []
    for table, kind in [(0, "data"), (0, "data"), (1, "data"), (0, "sync0"), (1, "sync1"), (1, "data"),
                        (0, "sync1"), (0, "short"), (0, "data")]:
        words = model.words_per_symbol(tables[table])
        if kind == "short":
            words -= 100             # the bits past W words are zero
        fills.append(Fill(table, len(tables[table]), words))
        if kind in ("data", "short"):
            script.data_symbol(words)
        else:
            script.sync_symbol(int(kind[-1]))
    return tables, fills


def case_framing(rng, script):
    tables = [random_table(rng, 300), random_table(rng, 301, one_bit=0)]
    w0 = model.words_per_symbol(tables[0])
    w1 = model.words_per_symbol(tables[1])
    fills = [Fill(0, 300, w0)] * 4 + [Fill(1, 301, w1)] * 4
    script.stray(3)
    script.data_symbol(w0)
    script.data_symbol(w0 // 2)      # cut short by the next first word
    script.data_symbol(w0)
    script.data_symbol(3)            # cut short by a sync word
    script.sync_symbol(1)
    script.stray(1)
    script.data_symbol(w1)
    script.data_symbol(1)            # cut short at once by the next first word
    script.data_symbol(w1)
    script.sync_symbol(0)
    return tables, fills


def case_underrun(rng, script):
    tables = [random_table(rng, 1024, one_bit=10, empty=0, coded_bits=(12, 15)), random_table(rng, 500)]
    w0 = model.words_per_symbol(tables[0])
    w1 = model.words_per_symbol(tables[1])
    fills = [Fill(0, 1024, w0), Fill(1, 500, w1), Fill(0, 1024, w0), Fill(1, 500, w1), Fill(0, 1024, w0),
             Fill(1, 500, w1)]
    script.word(sof=True)
    script.stray(5)
    script.pause()                   # fill 0 closes after six words
    script.pause()                   # fill 1 gets no first word
    script.until(25000)
    script.data_symbol(w0, expires=True)
    script.data_symbol(w1)           # fill 3 is complete
    script.pause()
    script.until(25335)
    script.data_symbol(w0, expires=True)
    script.data_symbol(w1)
    return tables, fills


def case_small(rng, script):
    terminated = every_bit_count(4)
    tables = [terminated, random_table(rng, 3, one_bit=1)]
    fills = [Fill(0, 0, 0), Fill(0, 1, model.words_per_symbol(terminated[:1])),
             Fill(0, 2, model.words_per_symbol(terminated[:2])), Fill(1, 3, model.words_per_symbol(tables[1])),
             Fill(0, 4, model.words_per_symbol(terminated)), Fill(0, 0, 0), Fill(0, 2, 0)]
    for fill in fills[:5]:
        script.data_symbol(fill.words)
    script.sync_symbol(1)
    script.data_symbol(1)
    return tables, fills


def case_full_rate(rng, script):
    tables = [[model.Pair(1 + 2 * p, 15, 4095, 2 + 2 * p, 15, 4095) for p in range(1024)],
              every_bit_count(1024)]
    fills = [Fill(0, 1024, model.words_per_symbol(tables[0])), Fill(1, 1024, model.words_per_symbol(tables[1]))]
    for fill in fills:
        script.data_symbol(fill.words)
    return tables, fills


CASES = {
    "rates": (case_rates, 100),
    "slow": (case_rates, 35),
    "framing": (case_framing, 100),
    "framing_slow": (case_framing, 50),
    "underrun": (case_underrun, 100),
    "small": (case_small, 80),
    "full_rate": (case_full_rate, 100),
}


# EXPECTED FILLS
def assemble(fills, transfers):
    """Symbol of each fill from the words taken, with the hold-over of words past an early first word.

    A word taken in a fill may wait for the next fill only if it is an early first word or the one
    word granted right after it. Any other word left over was granted beyond the count."""
    held = []
    results = []
    for number, fill in enumerate(fills):
        incoming = [(word, False) for word in held] + [(word, True) for word in transfers.get(number, [])]
        held = []
        phase, framing, sync_seen, beyond = "first", 0, 0, 0
        extra_allowed = False
        symbol = None
        words = []
        for word, taken_here in incoming:
            if phase == "first":
                if not word.sof:
                    framing += 1
                elif word.sync:
                    symbol = ("sync", word.data & 1)
                    sync_seen += word.data & 1
                    phase = "idle"
                else:
                    words = [word.data]
                    phase = "data" if fill.words > 1 else "idle"
            elif phase == "data":
                if word.sof:
                    framing += 1
                    held.append(word)
                    phase = "idle"
                    extra_allowed = taken_here
                else:
                    words.append(word.data)
                    if len(words) == fill.words:
                        phase = "idle"
            else:
                held.append(word)
                if taken_here and not extra_allowed:
                    beyond += 1
                extra_allowed = False
        underrun = phase in ("first", "data")
        if symbol is None:
            symbol = ("data", words)
        results.append((symbol, int(underrun), framing, sync_seen, beyond))
    return results


def expected_bins(tables, fill, symbol):
    pairs = tables[fill.table][:fill.pairs]
    if symbol[0] == "sync":
        bins = model.map_symbol(pairs, sync_flag=symbol[1])
    else:
        values = model.encode_data_symbol(pairs, symbol[1], fill.words)
        bins = model.map_symbol(pairs, values)
    return {k: model.pack_bin(*bins[k]) for k in range(model.BINS) if model.pack_bin(*bins[k])}


# RUN
def build(folder, start):
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "2", "--top-module", "front_tb", "-Mdir", str(folder / "obj"), "-o", "front_tb"]
    if start != "zeros":
        command += ["--x-assign", "unique", "--x-initial", "unique"]
    command += [str(REPO / source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return folder / "obj" / "front_tb"


def run_case(binary, folder, name, seed, start):
    maker, valid = CASES[name]
    rng = random.Random(seed)
    script = Script(rng)
    tables, fills = maker(rng, script)
    case_dir = folder / name
    case_dir.mkdir(parents=True, exist_ok=True)
    for number in range(2):
        table = tables[number] + [model.Pair(0, 0, 0, 0, 0, 0)] * (1024 - len(tables[number]))
        lines = [f"{rng.getrandbits(8) << 56 | model.pack_pair(*pair):016x}" for pair in table]
        (case_dir / f"table{number}.hex").write_text("\n".join(lines) + "\n")
    (case_dir / "framer.hex").write_text("\n".join(script.hex_lines()) + "\n")
    (case_dir / "fills.hex").write_text(
        "\n".join(f"{fill.table << 31 | fill.pairs << 16 | fill.words:08x}" for fill in fills) + "\n")

    # Flops without reset start at random or all ones in the other two starts, as at gate level.
    start_mode = {"zeros": 0, "ones": 1, "random": 2}[start]
    run = subprocess.run([str(binary), f"+case={case_dir}", f"+fills={len(fills)}", f"+valid={valid}",
                          f"+verilator+seed+{seed}", f"+verilator+rand+reset+{start_mode}"],
                         capture_output=True, text=True, timeout=600)
    (case_dir / "run.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()

    failures = []
    if run.returncode != 0 or "BENCH PASS" not in run.stdout or "BENCH FAIL" in run.stdout:
        failures.append(f"bench did not pass (exit {run.returncode})")
    failures += [line for line in lines if line.startswith("ERROR")]

    transfers, bins, figures = {}, {}, {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["XFER"]:
            transfers.setdefault(int(fields[1]), []).append(Word(fields[2] == "1", fields[3] == "1",
                                                                 int(fields[4], 16)))
        elif fields[:1] == ["BIN"]:
            bins.setdefault(int(fields[1]), {})[int(fields[2])] = int(fields[3], 16)
        elif fields[:1] == ["FILL"]:
            figures[int(fields[1])] = {fields[i]: int(fields[i + 1]) for i in range(2, len(fields), 2)}

    mismatches = 0
    checked = 0
    for number, (fill, result) in enumerate(zip(fills, assemble(fills, transfers))):
        symbol, underrun, framing, sync_seen, beyond = result
        figure = figures.get(number)
        if figure is None:
            failures.append(f"fill {number}: no report")
            continue
        expected = expected_bins(tables, fill, symbol)
        got = bins.get(number, {})
        wrong = [k for k in range(model.BINS) if expected.get(k, 0) != got.get(k, 0)]
        checked += model.BINS
        mismatches += len(wrong)
        if wrong:
            k = wrong[0]
            failures.append(f"fill {number}: {len(wrong)} bins differ, first {k}: "
                            f"{got.get(k, 0):08x} for {expected.get(k, 0):08x}")
        events = (figure["underrun"], figure["framing"], figure["sync"])
        if events != (underrun, framing, sync_seen):
            failures.append(f"fill {number}: events {events} for {(underrun, framing, sync_seen)}")
        if beyond:
            failures.append(f"fill {number}: {beyond} words granted beyond the count")
        if figure["pairs"] != max(fill.pairs, 1):
            failures.append(f"fill {number}: {figure['pairs']} pairs for {max(fill.pairs, 1)}")
        if not 0 <= figure["done"] < SYMBOL_CYCLES:
            failures.append(f"fill {number}: fill_done at {figure['done']}")
        if figure["clear"] != 512:
            failures.append(f"fill {number}: {figure['clear']} clear cycles")
        if name == "full_rate" and figure["stalls"] != 0:
            failures.append(f"fill {number}: {figure['stalls']} stall cycles at full rate")
        kind = symbol[0] if symbol[0] == "sync" else f"data {len(symbol[1])}/{fill.words} words"
        print(f"  fill {number}: P {fill.pairs:4} {kind:16} grant {figure['grant']:5} ready {figure['ready']:5} "
              f"first {figure['first']:5} last {figure['last']:5} done {figure['done']:5} "
              f"stalls {figure['stalls']:5} events {events}")
    return failures, mismatches, checked


def main(argv):
    parser = argparse.ArgumentParser(description="Unit check of the trellis unit and the mapper")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--start", choices=["zeros", "random", "ones"], default="zeros",
                        help="initial value of the flops without reset")
    parser.add_argument("--build", type=Path, default=REPO / "build" / "rtl_front" / "unit")
    args = parser.parse_args(argv)

    folder = args.build / args.start
    folder.mkdir(parents=True, exist_ok=True)
    binary = build(folder, args.start)
    passed = failed = 0
    for name in args.cases:
        print(f"{name}:")
        failures, mismatches, checked = run_case(binary, folder, name, args.seed, args.start)
        print(f"  {mismatches} of {checked} bins differ")
        for failure in failures:
            print(f"  FAIL {failure}")
        if failures:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
