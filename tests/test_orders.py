import pathlib
import struct
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model import orders  # noqa: E402
from tenorite_model.feed import ipv4_checksum, fcs  # noqa: E402

TRIGGERS = (1000, -1000)
TOP = (100, 102, True, True)


def builder(limit=250, quantity=100):
    limits = orders.Limits()
    limits.set(7, True, quantity, limit)
    return orders.OrderBuilder(limits)


def test_buy_sell_and_position_limit():
    ob = builder()
    flags, order = ob.decide(7, 1000, TRIGGERS, False, TOP, as_of=55)
    assert flags == orders.FLAG_BUY | orders.FLAG_SENT
    assert (order.order_id, order.side, order.price, order.quantity) == (1, 0, 102, 100)
    flags, order = ob.decide(7, 2000, TRIGGERS, False, TOP)
    assert order.order_id == 2 and ob.limits.position[7] == 200
    flags, order = ob.decide(7, 2000, TRIGGERS, False, TOP)
    assert order is None and flags == orders.FLAG_BUY | orders.FLAG_LIMIT
    flags, order = ob.decide(7, -1000, TRIGGERS, False, TOP, bank=1)
    assert flags == orders.FLAG_BANK | orders.FLAG_SELL | orders.FLAG_SENT
    assert order.price == 100 and ob.limits.position[7] == 100


def test_no_trigger_between_the_triggers():
    assert builder().decide(7, 999, TRIGGERS, False, TOP) == (0, None)
    assert builder().decide(7, -999, TRIGGERS, True, TOP) == (orders.FLAG_GAPPED, None)


def test_blocked_by_gap_disable_or_empty_top():
    flags, order = builder().decide(7, 5000, TRIGGERS, True, TOP)
    assert order is None and flags == orders.FLAG_GAPPED | orders.FLAG_BUY | orders.FLAG_BLOCKED
    flags, order = builder().decide(8, 5000, TRIGGERS, False, TOP)
    assert order is None and flags & orders.FLAG_BLOCKED
    disabled = builder()
    disabled.order_enable = False
    assert disabled.decide(7, 5000, TRIGGERS, False, TOP)[0] & orders.FLAG_BLOCKED
    flags, order = builder().decide(7, 5000, TRIGGERS, False, (100, 102, True, False))
    assert order is None and flags == orders.FLAG_BUY | orders.FLAG_BLOCKED
    flags, order = builder().decide(7, -5000, TRIGGERS, False, (100, 102, True, False))
    assert order is not None


def test_order_frame_bytes():
    order = orders.Order(0x01020304, 7, 1, 500, -3, 0x1122334455667788, -5)
    frame = orders.order_frame(order)
    assert len(frame) == 78
    assert frame[12:14] == b"\x08\x00" and frame[14] == 0x45 and frame[22] == 64
    assert frame[20:22] == b"\x40\x00" and frame[23] == 17
    assert ipv4_checksum(frame[14:34]) == 0
    assert struct.unpack(">HHHH", frame[34:42])[2:] == (40, 0)
    payload = frame[42:74]
    assert payload[:4] == b"\x01\x02\x03\x04" and payload[4:6] == b"\x00\x07"
    assert payload[6:8] == b"\x01\x00"
    assert struct.unpack(">IiQi", payload[8:28]) == (500, -3, 0x1122334455667788, -5)
    assert payload[28:] == bytes(4)
    assert fcs(frame[:-4]) == frame[-4:]


def test_journal_record_layout():
    record = orders.journal_record(0x0102030405060708, 9, -2, 0xABCDEF, 0xDEADBEEF, 200,
                                   orders.FLAG_BUY | orders.FLAG_SENT, 77)
    assert len(record) == 32
    assert record[:8] == bytes([8, 7, 6, 5, 4, 3, 2, 1])
    assert record[12:16] == b"\xfe\xff\xff\xff"
    assert record[16:20] == b"\xef\xcd\xab\x00" and record[24] == 200 and record[25] == 0x14
    assert record[26:28] == b"\0\0" and record[28:] == bytes([77, 0, 0, 0])
    assert orders.parse_journal(record)["score"] == -2
