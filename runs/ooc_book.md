# Out-of-context timing of book, scheduler and order builder

The three units were synthesized together with `yosys synth_ecp5 -nowidelut` and
placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --freq 125` on seeds 1 to 4, using `tb/unit/book/ooc/ooc.sh 1 2 3 4`.
The wrapper `tb/unit/book/ooc/book_ooc.sv` connects the book's requests to the
scheduler and brings every other port out. The target of 125 MHz leaves margin over
the core clock of 93.75 MHz for the full design.

## Result

| seed | Fmax (MHz) | at 125 MHz | at 93.75 MHz |
|---|---|---|---|
| 1 | 110.56 | fail | pass |
| 2 | 117.11 | fail | pass |
| 3 | 125.23 | pass | pass |
| 4 | 119.99 | fail | pass |

| unit | LUT4 | CCU2C | FF | EBR (DP16KD) | LUT RAM (DPR16X4) | MULT18X18D |
|---|---|---|---|---|---|---|
| book | 3,090 | 355 | 2,292 | 18 | 36 | 0 |
| scheduler | 1,122 | 73 | 573 | 2 | 0 | 0 |
| order builder | 708 | 261 | 1,177 | 5 | 16 | 0 |
| together | 4,953 | 689 | 4,042 | 25 | 52 | 0 |

nextpnr counts 6,869 TRELLIS_COMB, 4,042 TRELLIS_FF, 52 TRELLIS_RAMW and 25 DP16KD for
the three units together. The book's 18 EBR are 16 for the rows and 2 for the rebuild
buffer. The scheduler's 2 hold the queue and the conflation counts. The order builder's
5 hold the buy and sell triggers, the order quantities, the position limits and the
positions. The enable bits sit in LUT RAM.

## Cause and fix

The first run reached 67.95 MHz. Every path that failed started at a block RAM output,
whose clock-to-output alone is 4.85 to 5.05 ns on this grade, and ran through an adder
into a register or back into a RAM:

```
Info:   clk-to-q  4.85  4.85 Source u_order_builder.position_table.0.0.DOA1
ERROR: Max frequency for clock 'clk': 67.95 MHz (FAIL at 125.00 MHz)
```

Every such RAM output is now registered before any logic. The order builder became a
four-stage pipeline (table read, trigger compare and new positions, limit check,
decision), which makes the score-to-order latency 5 cycles. The book's update engine
registers the second read before its compute cycle and moves the sequence compares
one cycle ahead, so a normal update takes 6 cycles and raises its request 4 cycles
after the handshake. The row read registers the RAM words before the lane rotation. The
scheduler's conflation counter became a three-cycle read-modify-write with forwarding
of the two writes in flight, and its 256-bit pending lookup is split into a group
select and a bit select in consecutive cycles. The restart mark is read with the
registered instrument, host table accesses in the order builder start one cycle after
the pipeline drains, and the book's idle read address no longer waits for the start
decision.

| step | Fmax seed 1 (MHz) | worst path |
|---|---|---|
| first run | 67.95 | order builder position RAM to limit compare |
| order builder and book RAM outputs registered | 83.16 | scheduler pending lookup to queue |
| scheduler request pipeline | 81.85 | scheduler conflation count RAM to adder |
| conflation read-modify-write in three cycles | 100.77 | order builder position RAM to host read data |
| host reads from registered table outputs | 96.66 | book sequence compare to new status word |
| compares one cycle ahead | 105.54 | book replay head compare to start decision |
| head compare registered | 108.71 | book start decision to restart mark read |
| mark read with the registered instrument | 110.07 | scheduler forwarding compare |
| forwarding selects registered | 116.66 | book start decision to row RAM address |
| idle address without start gating | 120.76 | order builder host access to table address |
| host access started from a register | 117.41 | book write slot to row RAM write enable |
| final, after the register map changes | 110.56 | book write slot to row RAM address |

The final design added the signed position write, the separate enable table and the
256-bit order port. Seed 1 moved from 117.41 to 110.56 MHz with them, although the
worst path stayed in the book, so most of that change is placement noise. The worst paths
on all four seeds now run from the book's write-slot state through the per-RAM address
and data multiplexers into the row RAMs, with 2.0 to 3.3 ns of routing into the block
RAM:

```
Info:   routing  2.54  8.82 Net u_book.g_row_ram[0].u_ram.a_addr_LUT4_Z_1 -> memory.0.0
ERROR: Max frequency for clock 'clk': 110.56 MHz (FAIL at 125.00 MHz)
```

## Open

The 125 MHz target is met on seed 3 only. Registering the write-port address, enable
and data one cycle ahead of each write slot would remove the remaining paths but was
not attempted. Hold time was not checked out of context, because the ports carry no
timing. The run used no placement constraint, so the figures will change in the full
design, where the book sits next to the feature engine.
