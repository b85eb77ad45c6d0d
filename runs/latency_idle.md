# Latency of the idle case

The specification's latency table gave 2,147 ns for the first message of a frame with
the scorer idle, and the testbench measured up to 2,173 ns in the full-length run of
6d452a9. Every handshake on the path of the 16 idle orders of the short burst_frames
scenario was traced with `tools/latency_trace.py`, which builds the top-level testbench
with `tb/latency_trace.sv` and compares each line with the table. The first trace ran
on 594980f, whose RTL is that of 6d452a9, and the committed tool on b402acd, whose
changes to the RTL touch only the network settings. Both gave the same figures.

## Cause

Every first message in burst_frames is followed in its frame by a second book message.
The book takes that message 6 core cycles after the first, while the first message's
evaluation is being admitted, and finishes the update before it serves the row request
of the feature engine. The row request waited 3 core cycles in 12 of the 16 orders.
The first trace, which also logged the row request's ready, shows it for evaluation
38 (times in ps):

```
MB 1148708000 4294967276 100      first message at the book
MB 1148772000 4294967277 200      second message taken 6 cycles later
AD 1148782000 38 100              admission
RR 1148804000 0                   row request at the book, not ready
RR 1148814000 0
RR 1148825000 0
RR 1148836000 1                   row read starts 3 cycles late
FE 1149017000 38 1                features, 22 cycles after the admission
```

The table had no line for this wait. Four other lines were off by less than a cycle
each: the commit toggle leaves one rx cycle after the commit, TXC rises 2 ns after
TX_CTL, the scorer takes 91 cycles since the node register change (Scorer timing out of
context, run 2) and the last FCS nibble is taken half an rx cycle before the next rising
edge. Together they make 27 ns, which leaves the table 1 ns above the full run's worst.

## Figures

Traced span of each line over the 16 orders, against the corrected table:

```
16 orders of the idle class in burst_frames
line                                           table (ns)      traced (ns)
last FCS nibble at the pins to frame commit          36.0    36.0 to   36.0
commit to the first word at the FIFO read            72.0    62.0 to   72.0
arbiter, three words to the book handshake           64.0    64.0 to   64.0
book update to evaluation request                    32.0    31.3 to   32.3
scheduler, request to admission                      42.7    42.7 to   42.7
feature engine with row read                        202.7   202.3 to  203.3
row read behind the frame's next book message        32.0    -0.3 to   32.7
scorer                                              970.7   970.0 to  971.0
score slice, trigger, limits and decision            64.0    64.0 to   65.0
order FIFO to TXC at the pin                         58.0    50.0 to   57.0
total with PHY allowances                          2174.0  2130.0 to 2170.0
latency_trace: pass
```

| line | table before | table after |
|---|---|---|
| last FCS nibble at the pins to frame commit | 5 rx, 40 ns | 4.5 rx, 36 ns |
| commit to the first word at the FIFO read | 6 core, 64 ns | 1 rx + 6 core, 72 ns |
| row read behind the frame's next book message | none | 3 core, 32 ns |
| scorer | 92 core, 981 ns | 91 core, 971 ns |
| order FIFO to the pin | 7 tx to TX_CTL, 56 ns | 7.25 tx to TXC, 58 ns |
| total with the scorer idle | 2,147 ns | 2,174 ns |
| second order from the first two messages of a frame | 2,930 ns | 2,958 ns |

The other lines were traced at their table values. The second-order case now meets
the full run's covered worst of 2,957 ns, and the update behind 44 sequence-only
messages, which has no book message behind it, gives 2,142 + 44 x 10.667 = 2,611 ns
against 2,610 ns measured.

With the old table the tool fails:

```
fault: commit to the first word at the FIFO read: 72.0 ns traced against 64.0 ns in the table
fault: row read behind the frame's next book message: 32.7 ns traced against 0.0 ns in the table
fault: total: 2170.0 ns traced against 2146.7 ns in the table
latency_trace: FAIL
```

The scorer's unit test gives an idle latency of 91 cycles with 32 lanes and 92 with
35 (`LANES=35 tb/unit/scorer/run.sh`, 3,473 scores passed), on 6dd9e42. The growth to
560 trees therefore changes the scorer line only, to 92 cycles and 2,185 ns in all.

## Not checked

- A clear as the first message or as the one behind it occupies the book 2 cycles
  longer. The specification adds 2 cycles for each from the book's occupancy, and no
  scenario traced it.
- The commit line's phase was seen over 16 orders only (62 to 72 ns), and its bound is
  derived from the synchronizer.
- The full-length run was not repeated. The tool reads the idle orders of a scenario
  whose idle messages come first in their frame, as in burst_frames.
