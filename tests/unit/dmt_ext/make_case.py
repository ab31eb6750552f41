#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import dmt_model as model  # noqa: E402

PERIOD = 26496
FIRST_SAMPLE_DELAY = 11   # cycles from drain_go to the first smp_valid, used to cut a stream at a reset
SESSION_GAP = 3000
HOST_SPACING = 12

# EVENT CODES
GO = 1
STOP = 2
WINDOW = 3
HOST_WRITE = 4
HOST_READ = 5
RUN = 6
RESET = 7
END = 15


class Case:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.buffers = []
        self.expected = []
        self.coefficients = [0] * model.WINDOW_ENTRIES
        self.extension = model.Extension()
        self.cycle = 20
        self.symbol_count = 0
        self.tail_count = 0

    def event(self, cycle, code, first=0, second=0):
        self.events.append((cycle, code, first, second))

    def host_write(self, cycle, address, value):
        self.event(cycle, HOST_WRITE, address, value)
        self.coefficients[address] = value

    def host_read(self, cycle, address):
        suffix = int(self.extension.suffix[address]) & 0xFFFF if address < model.SUFFIX_LENGTH else 0
        self.event(cycle, HOST_READ, address, self.coefficients[address] << 16 | suffix)

    def load_table(self, coefficients):
        for address, value in enumerate(coefficients):
            self.host_write(self.cycle, address, value)
            self.cycle += HOST_SPACING

    def random_buffer(self, amplitude):
        buffer = self.rng.integers(-amplitude, amplitude, size=(model.BINS, 2), endpoint=True)
        self.buffers.append(buffer)
        return buffer

    def emit(self, samples, saturated_mask):
        for value, flag in zip(samples, saturated_mask):
            self.expected.append(int(flag) << 16 | (int(value) & 0xFFFF))

    def symbol(self, buffer, beta, changes=()):
        """One drained symbol. Each change is (first sample, address, value) for a host write
        issued while that sample's reads are made."""
        x = model.buffer_samples(buffer)
        before = list(self.coefficients)
        previous = (self.extension.suffix.copy(), self.extension.suffix_valid)
        out, _ = self.extension.symbol(x, beta, self.coefficients)
        for first, address, value in changes:
            self.coefficients[address] = value
            self.extension.suffix, self.extension.suffix_valid = previous
            spliced, _ = self.extension.symbol(x, beta, self.coefficients)
            out[first:] = spliced[first:]
        raw = self.raw_window(x, beta, before, changes, previous)
        self.emit(out, raw != out)
        self.symbol_count += 1

    def raw_window(self, x, beta, before, changes, previous):
        """The unsaturated outputs, to know which samples saturate."""
        j = np.arange(model.SYMBOL_SAMPLES)
        e = x[(j + model.SAMPLES - model.EXTENSION_LENGTH) % model.SAMPLES]
        raw = e.copy()
        suffix = previous[0][:beta] if previous[1] else np.zeros(beta, dtype=np.int64)
        coefficients = np.array(before, dtype=np.int64)
        head = np.arange(beta)
        values = (coefficients[head] * e[head] + coefficients[beta - 1 - head] * suffix + (1 << 14)) >> 15
        for first, address, value in changes:
            coefficients[address] = value
            late = head[head >= first]
            values[late] = ((coefficients[late] * e[late] + coefficients[beta - 1 - late] * suffix[late]
                             + (1 << 14)) >> 15)
        raw[:beta] = values
        return raw

    def tail(self, beta):
        if not self.extension.suffix_valid or beta == 0:
            self.extension.reset()
            return
        c = np.array(self.coefficients, dtype=np.int64)
        head = np.arange(beta)
        raw = (c[beta - 1 - head] * self.extension.suffix[:beta] + (1 << 14)) >> 15
        samples = self.extension.tail(beta, self.coefficients)
        self.emit(samples, raw != samples)
        self.extension.reset()
        self.tail_count += 1

    def session(self, betas, tail_beta, amplitude=32767, hosts=None, reset_at=None):
        """Symbols back to back from one enable, then the disable boundary."""
        hosts = hosts or {}
        start = self.cycle
        self.event(start - 50, RUN, 1)
        for index, beta in enumerate(betas):
            go = start + index * PERIOD
            self.event(go - 7, WINDOW, beta)
            buffer = self.random_buffer(amplitude)
            self.event(go, GO, (self.symbol_count + 1) % 3, len(self.buffers) - 1)
            changes = []
            for sample, kind, address, value in hosts.get(index, []):
                cycle = go + 3 * sample
                if kind == "read":
                    self.host_read(cycle, address)
                elif kind == "write_next":
                    self.event(cycle, HOST_WRITE, address, value)
                    changes.append((model.SYMBOL_SAMPLES, address, value))
                else:
                    self.event(cycle, HOST_WRITE, address, value)
                    changes.append((sample, address, value))
            if reset_at is not None and index == len(betas) - 1:
                self.symbol(buffer, beta)
                kept = len(self.expected) - model.SYMBOL_SAMPLES + (reset_at - FIRST_SAMPLE_DELAY) // 3 + 1
                del self.expected[kept:]
                self.event(go + reset_at, RESET, 5)
                self.extension.reset()
                self.cycle = go + reset_at + SESSION_GAP
                return
            self.symbol(buffer, beta, changes)
            for _, address, value in changes:
                self.coefficients[address] = value
        stop = start + len(betas) * PERIOD
        self.event(stop - 7, WINDOW, tail_beta)
        self.event(stop, STOP)
        self.event(stop, RUN, 0)
        self.tail(tail_beta)
        self.cycle = stop + SESSION_GAP

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.events.sort(key=lambda item: (item[0], item[1]))
        self.event(self.cycle, END)
        with open(os.path.join(folder, "events.hex"), "w") as handle:
            for cycle, code, first, second in self.events:
                handle.write(f"{cycle:08x} {code:x} {first:x} {second:x}\n")
        with open(os.path.join(folder, "buffers.hex"), "w") as handle:
            for buffer in self.buffers:
                for address in range(model.BINS):
                    handle.write(f"{model.pack_bin(*buffer[address]):08x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for entry in self.expected:
                handle.write(f"{entry:05x}\n")
        with open(os.path.join(folder, "counts.txt"), "w") as handle:
            handle.write(f"{len(self.events)} {len(self.buffers)} {len(self.expected)}\n")


def build(seed):
    case = Case(seed)
    rng = case.rng
    case.load_table(model.window_coefficients(100))

    # first symbol from zero, then overlap, a tail and reads of the table
    case.session([100, 100, 100], 100, hosts={
        1: [(50, "read", 50, 0), (3000, "write_next", 10, 12345)],
    })
    case.host_read(case.cycle - SESSION_GAP + 1500, 7)

    # full length, with a coefficient changed inside the window in both orders
    case.load_table(model.window_coefficients(255))
    case.session([255, 255], 255, hosts={
        1: [(100, "write", 30, 20000), (200, "write", 100, 1000)],
    })

    # shortest window, no window, and a change of length at every boundary
    case.load_table(model.window_coefficients(200))
    case.session([1, 1], 1)
    case.session([0, 0], 0)
    case.session([255, 37, 200], 180)

    # coefficients above unity saturate in the overlap and the tail
    table = [int(value) for value in rng.integers(40000, 65535, size=model.WINDOW_ENTRIES, endpoint=True)]
    case.load_table(table)
    case.session([255, 255], 255)

    # a disable without a drained symbol sends no tail, and a reset clears the suffix
    case.event(case.cycle, RUN, 1)
    case.event(case.cycle + 100, STOP)
    case.event(case.cycle + 100, RUN, 0)
    case.cycle += SESSION_GAP
    case.load_table(model.window_coefficients(128))
    case.session([128, 128], 128, reset_at=5001)
    case.session([128, 128], 128)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    case = build(arguments.seed)
    case.write(arguments.folder)
    print(f"{case.symbol_count} symbols, {case.tail_count} tails, {len(case.expected)} samples, "
          f"{len(case.events)} events, last cycle {case.cycle}")


if __name__ == "__main__":
    main()
