# Top-level testbench, first short run

The short run (`make -C tb short`) was run on the first complete tenorite_top. It builds
the Verilator model, generates the 19 short scenarios, simulates them side by side and
checks every log against the reference model. The whole run took 3 min 57 s of wall
time on 15 cores: 179 s for the Verilator build, 55 s for the simulations (12 s to 40 s
each) and about 20 s for generation and checking.

```
- Verilator: Walltime 179.436 s (elab=0.251, cvt=4.247, bld=174.308); cpu 5.092 s on 15 threads
simulation wall time 55 s
0 passed, 19 failed
```

## Results

Every score that reached the scorer output matched the reference bit for bit, in every
scenario, and every journal record agreed with the scorer output. The failures come
from the design's order path, its register map and feed B, not from scoring.

| finding | seen in | first evidence |
|---|---|---|
| POSITION_LIMIT reads 0 after a write of 1,000,000 | all | `line 3685 address 001002 read 00000000, expected 000f4240` |
| POSITION reads and writes are refused | all | `address 001003 status 01, allowed set 1` |
| every triggered evaluation is blocked (flags 0x45), no order is sent | all | `journal record (0, 1) (instrument 0, ...): outcome 0x45, expected 0x10` |
| feed B drops every frame into its FIFO | all | `B_FRAMES_GOOD=59, B_FIFO_OVERFLOW=59` |
| losses on A are therefore unrecovered and instruments stay gapped | most | `counter ARB_GAPS = 6, expected 0`, `instrument 0 never evaluated at or after its update` |
| JOURNAL_DROPPED counts every record although every record arrived | all | `SCHED_ADMITTED=117, JOURNAL_DROPPED=117` |
| a rebuild after a core reset leaves the mark | reset_core | `address 000223 reads 07000052` (bit 6, fell short of the highest number) |

The first frame after each receive-domain reset started on the first receive cycle
after the release (0.68 to 0.75 cycles on ports A, B and C). The silent-feed case cost
one window only: the first evaluation after the second loss came 1,466 ns after its
frame.

rate_cap, which belongs to the full run, was also simulated once with short traffic
(3,000 requests at 650,000 a second over 128 instruments, 49 s). In the middle 80 % of
the traffic the scorer admitted 1,851 evaluations in 3.691 ms, 501,463 a second against
the cap of 501,337, and conflated 640 of the 3,000 requests.

## Planted fault

With the reference score raised by one LSB (`python3 tb/check.py build/tb/short/burst_frames
--plant score`) the checker reports every evaluation, starting with
`evaluation (0, 0): instrument 0 as of 4294967237 bank 1 scored 19408, reference 19409`.
Without the plant it reports no score mismatch. `tb/test_check.py` repeats this on a
run made from the reference, together with a lost order, a wrong IPv4 checksum, an
extra evaluation and a missing log file, and fails on each.

## Not checked in this run

- Wire-to-wire latency: no order was sent, so no class has a figure yet.
- The SDRAM model saw no command, because tenorite_top still drives the SDRAM pins idle
  and sends journal records straight to the bridge.
- The full run (`make -C tb full`, 512-tree images, ten times the traffic) was not run.

## Second short run, after integration

After the register map, the order path and the replay hold were fixed (commits d399c4c
and 3c37761), and again on the tree of commit fc5cde7, the short run passed every
scenario:

```
testbench: 19 scenarios passed, 0 failed, 0 of them known misses
```

The 19 scenarios made 1,191 evaluations and 457 orders, every one checked against the
reference. Wire-to-wire latency at the pins with the PHY allowances of 400 ns and
200 ns added:

| class | orders | worst (ns) | bound |
|---|---|---|---|
| idle scorer | 16 | 2,148 | 3,000 |
| one evaluation ahead (two orders from one frame) | 12 | 2,932 | 3,000 |
| token wait | 4 | 2,991 | reported |
| third of a burst | 4 | 3,716 | outside the covered class |
| other instruments during a rebuild replay | 8 | 2,194 | 3,000 |

Before the replay hold, the last class was 6,706 ns. The other scenarios' latencies
include gap waits and are not classified.
