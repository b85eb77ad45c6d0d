#!/usr/bin/env python3
"""Core-domain smoke test: model load, swap, rebuild, messages on feed A, scores and orders."""
import argparse
import hashlib
import importlib
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from run_regbus_test import random_image  # noqa: E402

image_model = importlib.import_module("tenorite_model.image")
book = importlib.import_module("tenorite_model.book")
feed = importlib.import_module("tenorite_model.feed")
features = importlib.import_module("tenorite_model.features")

SOURCES = [
    "rtl/common/tenorite_pkg.sv",
    "rtl/arb/arbiter.sv",
    "rtl/book/book_tdp_ram.sv", "rtl/book/book_sdp_ram.sv", "rtl/book/book.sv",
    "rtl/book/scheduler.sv", "rtl/book/order_builder.sv",
    "rtl/score/score_ram.sv", "rtl/score/binning.sv", "rtl/score/node_lane.sv",
    "rtl/score/leaf_adder.sv", "rtl/score/scorer.sv",
    "rtl/feature/feature_engine.sv",
    "rtl/core/model_loader.sv", "rtl/core/regbus.sv", "rtl/core/tenorite_core.sv",
    "tb/unit/core/core_tb.sv",
]

CONTROL, STATUS, IMAGE_CRC, SWAP = 0x1, 0x2, 0x4, 0x5
REBUILD_ROW, REBUILD_OPEN, REBUILD_COMMIT, REBUILD_STATUS = 0x200, 0x220, 0x221, 0x223
LIMITS = 0x1000
MASK28 = (1 << 28) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def scenario(rng, trees, count):
    image = random_image(rng, trees)
    image.triggers[:, 1] = -(1 << 27)
    image.triggers[:, 0] = -(1 << 27) + 1
    writes = image.register_writes(skip_zero_trees=True)
    commands = []

    def add(text):
        commands.append(f"{text} {len(commands) + 1}")

    add(f"W {CONTROL:06x} 0 0")
    for address, data in writes:
        add(f"W {address:06x} {data:08x} 0")
    add(f"W {IMAGE_CRC:06x} {image_model.image_check(writes):08x} 0")
    add(f"P {STATUS:06x} 2 6")
    add(f"W {SWAP:06x} 1 0")
    add(f"P {STATUS:06x} 1 1")

    instruments = rng.sample(range(256), 3)
    start_row = book.clear_row()
    for instrument in instruments:
        add(f"W {REBUILD_OPEN:06x} {instrument:08x} 0")
        for word in range(25):
            add(f"W {REBUILD_ROW + word:06x} {start_row[word]:08x} 0")
        add(f"W {REBUILD_COMMIT:06x} 0 0")
        add(f"P {REBUILD_STATUS:06x} 30 31")
        add(f"W {LIMITS + 4 * instrument:06x} {(1 << 31) | 1:08x} 0")
        add(f"W {LIMITS + 4 * instrument + 1:06x} 000f4240 0")
    add(f"W {CONTROL:06x} 3 0")
    add("F")
    add("E 1")

    messages = []
    sequence = {instrument: 0 for instrument in instruments}
    base = rng.randint(-1000, 1000)
    for index in range(count):
        instrument = rng.choice(instruments)
        sequence[instrument] += 1
        kind = rng.choice((1, 1, 1, 1, 2))
        messages.append(feed.Message(
            kind=kind, chan_seq=5000 + index, instrument=instrument,
            inst_seq=sequence[instrument], price=base + rng.randint(-30, 30),
            qty=rng.choice((0, rng.randint(1, 3000))), side=rng.getrandbits(1),
            level=rng.randint(0, 3), session=5, arrival_ts=rng.getrandbits(24)))
    return image, commands, messages


def expected_rows(messages):
    """Row of each instrument after each message, keyed by the message's chan_seq."""
    rows = {}
    current = {}
    for msg in messages:
        row = current.setdefault(msg.instrument, book.clear_row())
        book.apply_update(row, msg)
        rows[msg.chan_seq] = (msg.instrument, list(row))
    return rows


def build(work, core_rtl):
    verilator = shutil.which("verilator")
    if verilator is None:
        sys.exit("FAIL: verilator not on PATH")
    sources = [Path(core_rtl) if s == "rtl/core/tenorite_core.sv" else ROOT / s
               for s in SOURCES]
    digest = hashlib.sha256(b"".join(s.read_bytes() for s in sources)).hexdigest()[:16]
    obj = work / f"obj_{digest}"
    binary = obj / "Vcore_tb"
    if not binary.exists():
        command = [verilator, "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", "core_tb", "--Mdir", str(obj),
                   "-o", "Vcore_tb"] + [str(s) for s in sources]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not binary.exists():
            sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
            sys.exit("FAIL: verilator build failed")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trees", type=int, default=8)
    parser.add_argument("--messages", type=int, default=120)
    parser.add_argument("--work", default=str(ROOT / "build/core/core_tb"))
    parser.add_argument("--core", default=str(ROOT / "rtl/core/tenorite_core.sv"))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    image, commands, messages = scenario(rng, args.trees, args.messages)
    (work / "commands.txt").write_text("\n".join(commands) + "\n")
    words = [w for msg in messages for w in feed.fifo_words(msg)]
    (work / "words.hex").write_text("".join(f"{w:018x}\n" for w in words))
    binary = build(work, args.core)

    out_file = work / "results.txt"
    try:
        result = subprocess.run([str(binary), f"+words={work / 'words.hex'}",
                                 f"+word_count={len(words)}",
                                 f"+commands={work / 'commands.txt'}", f"+out={out_file}",
                                 f"+seed={args.seed}"],
                                capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print("FAIL: simulation timed out")
        return 1
    summary = [l for l in result.stdout.splitlines() if l.startswith("records ")]
    for line in result.stdout.splitlines():
        if line.startswith("line "):
            print(line)
    if result.returncode != 0 or not summary:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL: simulation did not finish")
        return 1
    print(summary[0])
    errors = int(summary[0].split()[5])

    rows = expected_rows(messages)
    records, orders = [], []
    for line in out_file.read_text().splitlines():
        tag, value = line.split()
        (records if tag == "J" else orders).append(int(value, 16))

    last_eval = None
    sent = []
    for index, record in enumerate(records):
        as_of = record & (2**64 - 1)
        eval_no = (record >> 64) & 0xFFFFFFFF
        score = signed(record >> 96, 32)
        instrument = (record >> 192) & 0xFF
        flags = (record >> 200) & 0xFF
        order_id = record >> 224
        if as_of not in rows or rows[as_of][0] != instrument:
            print(f"record {index}: as-of {as_of} instrument {instrument} names no update")
            errors += 1
            continue
        row = rows[as_of][1]
        want = int(image.score(features.features(row, instrument)))
        if score != want or flags & 3 != 1:
            print(f"record {index}: eval {eval_no} instrument {instrument} as-of {as_of}: "
                  f"score {score} flags {flags:02x}, expected score {want} bank 1 not gapped")
            errors += 1
        if last_eval is not None and eval_no != last_eval + 1:
            print(f"record {index}: evaluation {eval_no} after {last_eval}")
            errors += 1
        last_eval = eval_no
        if flags & 0x10:
            _, ask0, _, ask0_ok = book.top(row)
            sent.append((order_id, instrument, ask0 & 0xFFFFFFFF, as_of, score & 0xFFFFFFFF))

    for index, (payload, want) in enumerate(zip(orders, sent)):
        words = [(payload >> (224 - 32 * i)) & 0xFFFFFFFF for i in range(8)]
        got = (words[0], (words[1] >> 16) & 0xFF, words[3], (words[4] << 32) | words[5], words[6])
        if got != want or (words[1] >> 8) & 1 != 0 or words[2] != 1:
            print(f"order {index}: payload words {[hex(w) for w in words]}, expected {want}")
            errors += 1
    if len(orders) != len(sent):
        print(f"{len(orders)} order frames for {len(sent)} records with an order")
        errors += 1

    touched = len(set(rows[msg.chan_seq][0] for msg in messages))
    thin = len(records) < len(messages) // 4 or not sent or touched < 3
    print(f"records {len(records)} for {len(messages)} messages, orders {len(orders)}")
    if thin:
        print("FAIL: too few evaluations or orders to judge")
    ok = errors == 0 and not thin
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
