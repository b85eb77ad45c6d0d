#!/usr/bin/env python3
"""Register bus and model loader unit test: register map, image writes, check, swap, drain."""
import argparse
import hashlib
import importlib
import random
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

image_model = importlib.import_module("tenorite_model.image")

ID = 0x544E4744
CONTROL, STATUS, DATA_HI, IMAGE_CRC, SWAP, IMAGE_RESTART = 0x1, 0x2, 0x3, 0x4, 0x5, 0x6
TREE_COUNT, TIMESTAMP, RESET, IMAGE_WRITES, CHECK_RESULT = 0x7, 0x8, 0x9, 0xA, 0xB
ARBITER = 0xE
NETWORK_COMMIT = 0x17
# core cycles from the accepting edge to the answer, for local registers and core counters
LOCAL_LATENCY = 5
ALL = 0xFFFFFFFF


class Script:
    """Commands for the testbench, with the model write port traffic they must cause."""

    def __init__(self):
        self.lines = []
        self.expected_mw = []
        self.bank = 0
        self.model_valid = False
        self.draining = False
        self.pending = []

    def _add(self, text):
        self.lines.append(f"{text} {len(self.lines) + 1}")

    def write(self, addr, data, error=0):
        self._add(f"W {addr:06x} {data & ALL:08x} {error}")

    def read(self, addr, data=0, error=0, mask=ALL):
        self._add(f"R {addr:06x} {data & ALL:08x} {error} {mask:08x}")

    def silent(self, addr, data):
        self._add(f"S {addr:06x} {data:08x}")

    def limits_written(self, unit_addr, data):
        self._add(f"L {unit_addr:03x} {data & ALL:08x}")

    def latency(self, addr, cycles):
        self._add(f"C {addr:06x} {cycles}")

    def commits(self, bits, count):
        self._add(f"K {bits:x} {count}")

    def forgets(self, count):
        self._add(f"G {count}")

    def reset_seen(self, bits):
        self._add(f"Q {bits:02x}")

    def admit(self, bank):
        self._add(f"A {bank}")

    def retire(self, bank):
        self._add(f"T {bank}")

    def image(self, writes, refused=False):
        """Image writes; accepted ones go to the shadow bank in order."""
        for address, data in writes:
            self.write(address, data, 1 if refused and address != DATA_HI else 0)
        if not refused:
            for target, address, data in image_model.to_model_writes(writes):
                self.expected_mw.append((target, 1 - self.bank, address, data))

    def status(self, check, draining=False):
        value = self.bank | (check << 1) | (int(draining) << 3) | (0b101 << 4) | (0b10 << 10) \
            | (int(self.model_valid) << 13)
        self.read(STATUS, value)


def random_image(rng, trees):
    """A bank image with random content, a few non-zero trees and valid triggers."""
    image = image_model.Image()
    generator = np.random.default_rng(rng.getrandbits(32))
    for feature in range(image_model.FEATURES):
        if feature % 5 == 0:
            image.categorical[feature] = True
            image.split[feature] = generator.integers(0, 29, image_model.SLOTS)
        else:
            count = int(generator.integers(0, 255))
            values = np.sort(generator.choice(np.arange(-32767, 32767), count, replace=False))
            table = np.full(image_model.SLOTS, 0x7FFF)
            table[:count] = values
            image.split[feature] = table
    image.nodes[:] = generator.integers(0, 1 << 36, image.nodes.shape, dtype=np.int64)
    image.nodes[:, 0] = 0
    image.leaves[:] = 0
    for tree in rng.sample(range(image_model.TREES), trees):
        image.leaves[tree] = generator.integers(-(1 << 17), 1 << 17, image_model.LEAVES)
    sell = generator.integers(-(1 << 26), 1 << 26, image_model.INSTRUMENTS)
    image.triggers[:, 1] = sell
    image.triggers[:, 0] = sell + generator.integers(1, 1 << 20, image_model.INSTRUMENTS)
    image.base = int(generator.integers(-(1 << 27), 1 << 27))
    image.tree_count = rng.randint(1, 512)
    return image


def crc(writes):
    return image_model.image_check(writes)


def scenario(rng, trees):
    s = Script()

    # registers
    s.read(0x000000, ID)
    s.latency(0x000000, LOCAL_LATENCY)
    s.latency(0x000125, LOCAL_LATENCY)
    s.latency(0x00000F, LOCAL_LATENCY)
    s.write(0x000000, 1, error=1)
    s.read(CONTROL, 0)
    s.write(CONTROL, 0xFFFFFFFF)
    s.read(CONTROL, 3)
    s.read(ARBITER, 0)
    s.write(ARBITER, 0xFFFFFFFE)
    s.forgets(0)
    s.write(ARBITER, 1)
    s.forgets(1)
    s.read(ARBITER, 0)
    s.write(ARBITER, 0x80000001)
    s.forgets(2)
    s.read(0x00000F, error=1)
    s.write(0x00000F, 1, error=1)
    s.read(0x00000D, 0x12345)
    s.write(0x00000D, 0, error=1)
    s.read(0x00000C, 0x78)
    s.write(0x00000C, 0x25)
    s.read(0x00000C, 0x2D)
    s.read(0x000040, error=1)
    s.read(TIMESTAMP, 0x7E570000)
    s.read(RESET, 0x22)
    s.status(0)
    configs = {0x10: ALL, 0x11: 0xFFFF, 0x12: ALL, 0x13: 0xFFFF, 0x14: 0xFFFF, 0x15: ALL,
               0x18: 0xFFFF, 0x19: ALL, 0x1A: 0xFFFF, 0x1B: ALL, 0x1C: ALL, 0x1D: ALL,
               0x1E: 0xFFFF, 0x1F: 0xFFFF}
    for addr, mask in configs.items():
        s.read(addr, 0)
        value = rng.getrandbits(32)
        s.write(addr, value)
        s.read(addr, value & mask)
    s.commits(0, 0)
    s.read(NETWORK_COMMIT, 0)
    s.write(NETWORK_COMMIT, 0xFFFFFFF5)
    s.commits(0x5, 1)
    s.write(NETWORK_COMMIT, 0x0000000A)
    s.commits(0xA, 2)
    s.write(NETWORK_COMMIT, 0xFFFFFFF0)
    s.commits(0xA, 2)
    s.read(NETWORK_COMMIT, 0)
    for index in range(32):
        if 8 <= index <= 10:
            s.read(0x000120 + index, 0x5C4E0000 + index - 8)
        elif 12 <= index <= 19:
            s.read(0x000120 + index, 0x11A00400 + index - 12)
        else:
            s.read(0x000120 + index, 0x100 + index)
    s.write(0x000120, 5, error=1)
    s.write(0x000129, 5, error=1)
    for addr in range(0x00012C, 0x000133):
        s.write(addr, 5, error=1)
    s.write(0x000134, 5, error=1)
    s.write(0x000136, 5, error=1)
    s.write(0x00013F, 5, error=1)

    # NEXT_ORDER_ID is the one writable counter address
    s.write(0x000133, 0x1234ABCD)
    s.limits_written(0x407, 0x1234ABCD)
    s.read(0x000205, 0xB00C0005)
    s.write(0x000207, 1)
    s.read(0x000231, error=1)
    s.read(0x002000, 0x5C4E0100)
    s.read(0x0020FF, 0x5C4E01FF)
    s.write(0x002001, 1, error=1)
    s.read(0x002100, error=1)
    s.read(0x000400, error=1)
    s.read(0x001005, 0x11A00101)
    s.read(0x0013FE, 0x11A002FF)
    s.read(0x001000 + 4 * 77, 0x11A0004D)
    s.read(0x001003, 0x11A00300)
    s.read(0x0013FF, 0x11A003FF)
    s.write(0x001000, 7)
    s.limits_written(0x000, 7)

    # limits window, 0x001000 + 4i + k goes to the order builder as {k, i}
    for instrument, field in ((0, 1), (1, 2), (77, 3), (128, 0), (255, 3), (254, 1)):
        value = rng.getrandbits(32) if field != 3 else (-rng.randrange(1, 1 << 31)) & ALL
        s.write(0x001000 + 4 * instrument + field, value)
        s.limits_written((field << 8) | instrument, value)
    s.write(0x0013FF, 0x80000000)
    s.limits_written(0x3FF, 0x80000000)
    for index in (0, 7, 8, 21):
        s.read(0x000100 + index, 0xC0000000 | index)
    s.read(0x000118, error=1)
    s.write(0x000101, 0, error=1)
    s.read(0x003000, error=1)
    s.write(DATA_HI, 0xA)
    s.read(DATA_HI, 0xA)

    # window decode
    s.write(0x104040, 1, error=1)
    s.write(0x110202, 1, error=1)
    s.write(0x114000, 1, error=1)
    s.read(0x100000, error=1)
    s.read(IMAGE_WRITES, 0)
    s.read(IMAGE_CRC, crc([(DATA_HI, 0xA)]))

    # first image into bank 1, the shadow bank after reset
    first = random_image(rng, trees)
    writes = first.register_writes(skip_zero_trees=True)
    window = [w for w in writes if w[0] != DATA_HI]
    s.image(writes)
    s.read(IMAGE_WRITES, len(window))
    s.read(IMAGE_CRC, crc([(DATA_HI, 0xA)] + writes))
    s.status(0)
    s.write(SWAP, 1, error=1)
    s.write(IMAGE_RESTART, 1)
    s.read(IMAGE_CRC, 0)
    s.image(writes)
    s.write(IMAGE_CRC, crc(writes) ^ 1)
    s.status(2)
    s.read(CHECK_RESULT, 1)
    s.write(SWAP, 1, error=1)
    s.write(IMAGE_CRC, crc(writes))
    s.status(1)
    s.read(CHECK_RESULT, 0)

    # swap with evaluations of bank 0 in flight
    s.admit(0)
    s.admit(0)
    s.write(SWAP, 1)
    s.bank = 1
    s.model_valid = True
    s.status(0, draining=True)
    s.read(TREE_COUNT, first.tree_count)
    s.read(IMAGE_CRC, 0)
    s.read(IMAGE_WRITES, 0)
    s.image([(image_model.LEAF_BASE + 5, 1), (image_model.TRIGGER_BASE, 1)], refused=True)
    s.read(IMAGE_WRITES, 0)
    s.retire(0)
    s.status(0, draining=True)
    s.image([(image_model.LEAF_BASE + 5, 1)], refused=True)
    s.admit(1)
    s.retire(0)
    s.status(0)

    # second image into bank 0 with one trigger pair out of order
    second = random_image(rng, trees)
    bad = rng.randrange(image_model.INSTRUMENTS)
    second.triggers[bad, 0] = second.triggers[bad, 1] - rng.choice((0, 1, 1000))
    writes = second.register_writes(skip_zero_trees=True)
    s.image(writes)
    s.write(IMAGE_CRC, crc(writes))
    s.status(2)
    s.read(CHECK_RESULT, 2)
    s.write(SWAP, 1, error=1)
    fix = [(image_model.TRIGGER_BASE + 2 * bad, (second.triggers[bad, 1] + 5) & 0xFFFFFFF)]
    s.image(fix)
    s.status(0)
    s.write(IMAGE_CRC, crc(writes + fix))
    s.status(1)
    s.write(SWAP, 1)
    s.bank = 0
    s.status(0, draining=True)
    s.read(TREE_COUNT, second.tree_count)
    s.write(IMAGE_CRC, crc([]))
    s.status(1, draining=True)
    s.write(SWAP, 1, error=1)
    s.retire(1)
    s.status(1)

    # a class above 28 in a categorical feature of the shadow bank (bank 1)
    s.write(IMAGE_RESTART, 1)
    extra = [(image_model.KIND_BASE + 7, 1), (image_model.SPLIT_BASE + 7 * 256 + 3, 29)]
    s.image(extra)
    s.write(IMAGE_CRC, crc(extra))
    s.status(2)
    s.read(CHECK_RESULT, 4)
    s.write(IMAGE_RESTART, 1)
    extra = [(image_model.SPLIT_BASE + 7 * 256 + 3, 28)]
    s.image(extra)
    s.write(IMAGE_CRC, crc(extra))
    s.status(1)

    # resets
    s.write(RESET, 0x41)
    s.reset_seen(0x41)
    s.silent(RESET, 0x10)
    s.reset_seen(0x10)
    s.read(0x000000, ID)
    return s


def build(work, loader_rtl):
    verilator = shutil.which("verilator")
    if verilator is None:
        sys.exit("FAIL: verilator not on PATH")
    sources = [ROOT / "rtl/common/tenorite_pkg.sv", ROOT / "rtl/core/regbus.sv",
               Path(loader_rtl), ROOT / "tb/unit/core/regbus_tb.sv"]
    digest = hashlib.sha256(b"".join(s.read_bytes() for s in sources)).hexdigest()[:16]
    obj = work / f"obj_{digest}"
    binary = obj / "Vregbus_tb"
    if not binary.exists():
        command = [verilator, "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", "regbus_tb", "--Mdir", str(obj),
                   "-o", "Vregbus_tb"] + [str(s) for s in sources]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not binary.exists():
            sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
            sys.exit("FAIL: verilator build failed")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trees", type=int, default=12)
    parser.add_argument("--loader", default=str(ROOT / "rtl/core/model_loader.sv"))
    parser.add_argument("--work", default=str(ROOT / "build/core/regbus_tb"))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    script = scenario(random.Random(args.seed), args.trees)
    command_file = work / "commands.txt"
    command_file.write_text("\n".join(script.lines) + "\n")
    binary = build(work, args.loader)

    ok = True
    for mw_rate in (100, 20):
        out_file = work / f"mw_{mw_rate}.txt"
        try:
            result = subprocess.run([str(binary), f"+commands={command_file}", f"+out={out_file}",
                                     f"+seed={args.seed}", f"+mw_rate={mw_rate}"],
                                    capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            print(f"FAIL: simulation timed out (mw_rate {mw_rate})")
            return 1
        summary = [l for l in result.stdout.splitlines() if l.startswith("commands ")]
        for line in result.stdout.splitlines():
            if line.startswith("line "):
                print(line)
        if result.returncode != 0 or not summary:
            sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
            print("FAIL: simulation did not finish")
            return 1
        errors = int(summary[0].split()[3])
        got = []
        for line in out_file.read_text().splitlines():
            target, bank, addr, data = line.split()
            got.append((int(target), int(bank), int(addr, 16), int(data, 16)))
        want = script.expected_mw
        mw_ok = got == want
        if not mw_ok:
            first = next((i for i, (g, w) in enumerate(zip(got, want)) if g != w),
                         min(len(got), len(want)))
            print(f"model writes: {len(got)} seen, {len(want)} expected, first difference at "
                  f"{first}: {got[first] if first < len(got) else None} vs "
                  f"{want[first] if first < len(want) else None}")
        print(f"mw_rate {mw_rate}: {summary[0]}, model writes {len(got)} "
              f"{'match' if mw_ok else 'DIFFER'}")
        ok = ok and errors == 0 and mw_ok
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
