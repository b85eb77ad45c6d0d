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
    "rtl/common/tenorite_pkg.sv", "rtl/common/register_slice.sv", "rtl/common/slice_mirror.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/arb/arbiter.sv",
    "rtl/book/book_tdp_ram.sv", "rtl/book/book_sdp_ram.sv", "rtl/book/book.sv",
    "rtl/book/scheduler.sv", "rtl/book/order_builder.sv",
    "rtl/score/score_ram.sv", "rtl/score/binning.sv", "rtl/score/node_lane.sv",
    "rtl/score/leaf_adder.sv", "rtl/score/scorer.sv",
    "rtl/feature/feature_engine.sv",
    "rtl/core/model_loader.sv", "rtl/core/regbus.sv", "rtl/core/tenorite_core.sv",
    "tb/prims/ecp5_bram_sim.sv", "tb/unit/core/core_tb.sv",
]

CONTROL, STATUS, IMAGE_CRC, SWAP = 0x1, 0x2, 0x4, 0x5
REBUILD_ROW, REBUILD_OPEN, REBUILD_COMMIT, REBUILD_STATUS = 0x200, 0x220, 0x221, 0x223
SCHED_ADMITTED = 0x12A
ORDERS_SENT, ORDERS_LIMITED, ORDERS_GAPPED, ORDERS_DISABLED, ORDERS_EMPTY_LEVEL = range(0x12C, 0x131)
DECISIONS, LAST_ORDER_ID, NEXT_ORDER_ID = 0x131, 0x132, 0x133
JOURNAL_WRITTEN, JOURNAL_DROPPED, ORDERS_DISCARDED, NO_MODEL = 0x134, 0x135, 0x136, 0x137
MODEL_VALID = 0x2000
LIMIT_ENABLE, ORDER_QUANTITY, POSITION_LIMIT, POSITION = range(4)
MASK28 = (1 << 28) - 1
MASK32 = (1 << 32) - 1


def limit_address(instrument, field):
    return 0x1000 + 4 * instrument + field


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Commands:
    """Command list for the testbench; reads come back tagged with their line."""

    def __init__(self):
        self.lines = []
        self.reads = {}

    def add(self, text):
        self.lines.append(f"{text} {len(self.lines) + 1}")

    def write(self, address, data, error=0):
        self.add(f"W {address:06x} {data & MASK32:08x} {error}")

    def read(self, address, name):
        self.add(f"R {address:06x}")
        self.reads[len(self.lines)] = (address, name)


def scenario(rng, trees, count):
    image = random_image(rng, trees)
    image.triggers[:, 1] = -(1 << 27)
    image.triggers[:, 0] = -(1 << 27) + 1
    writes = image.register_writes(fresh_bank=True)
    commands = Commands()
    add = commands.add

    commands.write(CONTROL, 0)
    add(f"P {STATUS:06x} 0 {MODEL_VALID:x}")
    for address, data in writes:
        commands.write(address, data)
    commands.write(IMAGE_CRC, image_model.image_check(writes))
    add(f"P {STATUS:06x} 2 6")
    commands.write(SWAP, 1)
    add(f"P {STATUS:06x} {MODEL_VALID | 1:x} {MODEL_VALID | 1:x}")

    # per instrument: quantity, limit and the signed position the host restores.
    # the first one starts short and crosses its small limit, the last one runs
    # into a large limit from near it.
    instruments = rng.sample(range(256), 3)
    settings = {instruments[0]: (1, 2, -3),
                instruments[1]: (1, 1_000_000, 0),
                instruments[2]: (0x123, 1_000_000, 999_000)}
    start_row = book.clear_row()
    for instrument in instruments:
        quantity, limit, position = settings[instrument]
        commands.write(REBUILD_OPEN, instrument)
        for word in range(25):
            commands.write(REBUILD_ROW + word, start_row[word])
        commands.write(REBUILD_COMMIT, 0)
        add(f"P {REBUILD_STATUS:06x} 30 31")
        commands.read(limit_address(instrument, POSITION), "position after reset")
        commands.write(limit_address(instrument, LIMIT_ENABLE), 1)
        commands.write(limit_address(instrument, ORDER_QUANTITY), quantity)
        commands.write(limit_address(instrument, POSITION_LIMIT), limit)
        commands.write(limit_address(instrument, POSITION), position)
        for field, name in ((LIMIT_ENABLE, "enable"), (ORDER_QUANTITY, "quantity"),
                            (POSITION_LIMIT, "limit"), (POSITION, "position")):
            commands.read(limit_address(instrument, field), name)

    # order ids continue from a value the host restores
    first_id = rng.randint(1000, 1 << 30)
    commands.read(NEXT_ORDER_ID, "next id after reset")
    commands.read(LAST_ORDER_ID, "last id after reset")
    commands.write(ORDERS_SENT, 5, error=1)
    commands.write(LAST_ORDER_ID, 5, error=1)
    commands.write(NEXT_ORDER_ID, first_id)
    commands.read(NEXT_ORDER_ID, "next id written")

    commands.write(CONTROL, 3)
    add("F")
    add("E 1")

    # counters, ids and positions at the end
    for address in (SCHED_ADMITTED, ORDERS_SENT, ORDERS_LIMITED, ORDERS_GAPPED, ORDERS_DISABLED,
                    ORDERS_EMPTY_LEVEL, DECISIONS, LAST_ORDER_ID, NEXT_ORDER_ID,
                    JOURNAL_WRITTEN, JOURNAL_DROPPED, ORDERS_DISCARDED, NO_MODEL):
        commands.read(address, "final")
    for instrument in instruments:
        commands.read(limit_address(instrument, POSITION), "final position")
    for address in (0x127, 0x12B, 0x138, 0x13F):
        commands.read(address, "unused")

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
    return image, commands, messages, settings, first_id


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
    image, commands, messages, settings, first_id = scenario(rng, args.trees, args.messages)
    (work / "commands.txt").write_text("\n".join(commands.lines) + "\n")
    words = [w for msg in messages for w in feed.read_port_words(msg)]
    (work / "words.hex").write_text("".join(f"{w:028x}\n" for w in words))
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
    records, orders, reads = [], [], {}
    for line in out_file.read_text().splitlines():
        fields = line.split()
        if fields[0] == "R":
            reads[int(fields[1])] = (int(fields[3], 16), int(fields[4]))
        else:
            (records if fields[0] == "J" else orders).append(int(fields[1], 16))

    # decisions replayed in record order against the host's settings
    positions = {instrument: position for instrument, (_, _, position) in settings.items()}
    counts = {"limited": 0, "empty": 0}
    next_id = first_id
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

        buy = score >= signed(int(image.triggers[instrument, 0]), 28)
        sell = score <= signed(int(image.triggers[instrument, 1]), 28)
        side = 0 if buy else 1
        quantity, limit, position = settings[instrument][0], settings[instrument][1], positions[instrument]
        bid0, ask0, bid0_ok, ask0_ok = book.top(row)
        moved = position + quantity if side == 0 else position - quantity
        outcome = 0
        if (buy or sell) and (ask0_ok if side == 0 else bid0_ok):
            outcome = 0x10 if abs(moved) <= limit else 0x20
        want_flags = (flags & 3) | buy << 2 | sell << 3 | outcome
        want_id = next_id if outcome == 0x10 else 0
        if flags != want_flags or order_id != want_id:
            print(f"record {index}: instrument {instrument} position {position} score {score}: "
                  f"flags {flags:02x} id {order_id}, expected flags {want_flags:02x} id {want_id}")
            errors += 1
        if outcome == 0x10:
            positions[instrument] = moved
            price = ask0 if side == 0 else bid0
            sent.append((next_id, instrument, side, quantity, price & 0xFFFFFFFF, as_of,
                         score & 0xFFFFFFFF))
            next_id = (next_id + 1) & MASK32
        elif outcome == 0x20:
            counts["limited"] += 1
        elif buy or sell:
            counts["empty"] += 1

    for index, (payload, want) in enumerate(zip(orders, sent)):
        words = [(payload >> (224 - 32 * i)) & 0xFFFFFFFF for i in range(8)]
        got = (words[0], (words[1] >> 16) & 0xFF, (words[1] >> 8) & 1, words[2], words[3],
               (words[4] << 32) | words[5], words[6])
        if got != want or words[1] & 0xFF00FEFF or words[7]:
            print(f"order {index}: payload words {[hex(w) for w in words]}, expected {want}")
            errors += 1
    if len(orders) != len(sent):
        print(f"{len(orders)} order frames for {len(sent)} records with an order")
        errors += 1

    # register reads
    final = {SCHED_ADMITTED: len(records), ORDERS_SENT: len(sent),
             ORDERS_LIMITED: counts["limited"], ORDERS_GAPPED: 0, ORDERS_DISABLED: 0,
             ORDERS_EMPTY_LEVEL: counts["empty"], DECISIONS: len(records),
             LAST_ORDER_ID: sent[-1][0] if sent else 0, NEXT_ORDER_ID: next_id,
             JOURNAL_WRITTEN: len(records), JOURNAL_DROPPED: 0, ORDERS_DISCARDED: 0, NO_MODEL: 0}
    for line, (address, name) in commands.reads.items():
        instrument, field = (address - 0x1000) >> 2, address & 3
        if name == "final":
            want = final[address]
        elif name == "final position":
            want = positions[instrument]
        elif name in ("position after reset", "last id after reset", "unused"):
            want = 0
        elif name == "next id after reset":
            want = 1
        elif name == "next id written":
            want = first_id
        elif name == "enable":
            want = 1
        else:
            want = settings[instrument][(ORDER_QUANTITY, POSITION_LIMIT, POSITION).index(field)]
        if line not in reads or reads[line] != (want & MASK32, 0):
            print(f"line {line}: read {address:06x} ({name}) gave {reads.get(line)}, "
                  f"expected {want & MASK32:08x}")
            errors += 1

    limited = counts["limited"]
    touched = len(set(rows[msg.chan_seq][0] for msg in messages))
    thin = len(records) < len(messages) // 4 or not sent or touched < 3 or not limited
    print(f"records {len(records)} for {len(messages)} messages, orders {len(orders)}, "
          f"limited {limited}, empty level {counts['empty']}")
    if thin:
        print("FAIL: too few evaluations or orders to judge")
    ok = errors == 0 and not thin
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
