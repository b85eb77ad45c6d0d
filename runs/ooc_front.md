# Out-of-context timing of the receive and transmit paths

The receive path (feed_rx_path: mac_rx, feed_decoder, feed_fifo and the port counters) and the transmit path (order_tx_path: the core-to-tx order FIFO, order_tx and mac_tx) were synthesized and placed on their own at 166 MHz, a third above the 125 MHz line clock. Both were run on seeds 1 to 4.

```
read_verilog -lib +/ecp5/cells_bb.v
read_slang <rtl/common and rtl/mac sources> --top feed_rx_path
synth_ecp5 -nowidelut -top feed_rx_path -json feed_rx_path.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 166 \
  --json feed_rx_path.json --seed N
```

rgmii_rx is left out of the receive run. Its IDDRX1F cells must be driven from a top-level pad, which an out-of-context run does not have (nextpnr stops with "IDDRX1F D input must be connected only to a top level input"). Behind the IDDRX1F there is only one fabric register, so the receive input timing belongs to the RGMII budget of the full design. The same applies to the ODDRX1F cells of rgmii_tx.

## Results

| path | clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| receive | rx (clk) | 166 MHz | 163.80 | 168.92 | 178.19 | 173.91 |
| receive | core (FIFO read side) | 125 MHz | 142.98 | 146.82 | 167.06 | 142.09 |
| transmit | tx | 166 MHz | 182.22 | 200.24 | 206.78 | 186.85 |
| transmit | core (FIFO write side) | 125 MHz | 215.70 | 180.18 | 219.68 | 184.06 |

| path | LUT4 (placed) | FF | EBR | LUT RAM |
|---|---|---|---|---|
| receive, one port | 1,275 | 1,010 | 2 DP16KD | 0 |
| transmit | 1,206 | 1,060 | 0 | 64 DPR16X4 (16 x 256 order FIFO) |

The core side of each crossing was placed at 166 MHz too, so its figures are judged against 125 MHz, a third above its own 93.75 MHz. The feed FIFO's read path starts at the block RAM output, whose clock-to-out is 4.85 ns, and nothing in that path was changed.

## Cause and fix

The first receive run reached 90.93 MHz. In feed_fifo, the free-space check (Gray decode, subtraction, compare) and the commit logic drove the RAM write address in the same cycle, and on the read side the RAM output fed a subtractor.

```
ERROR: Max frequency for clock      'clk': 90.93 MHz (FAIL at 166.00 MHz)
Info:      logic  0.21  8.78 Source fifo.write_address_LUT4_Z_6.F
Info:      setup  0.23  11.00 Source fifo.mem.0.0.ADA6
```

The changes below were made one at a time, and the unit tests were rerun after each. Each row keeps the changes above it unless it says otherwise.

| change | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| first run | 90.93 | | | |
| RAM write port registered, commit announced on the header write edge, read side counts words up against the frame length | 105.45 | | | |
| space judged on a registered occupancy with two words of margin | 155.71 | | | |
| decoder frame-complete flag registered (the last message ends four bytes before frame end) | 164.34 | 157.55 | 170.59 | 162.05 |
| decoder payload-start compare replaced by a registered flag | 163.45 | 154.46 | 153.05 | 153.05 |
| message count checked one byte late from its register, runt and oversize tracked with equality flags, commit pointer plus one and two kept in registers | 164.64 | 163.67 | 167.48 | 160.41 |
| header field checks run one byte behind on registered copies of the stream | 159.18 | 163.80 | 160.00 | 160.59 |
| occupancy compare registered as two room flags, read pointer decoded without a register | 149.86 | 139.63 | 151.10 | 146.37 |
| read pointer decoded into a register again | 163.08 | 145.90 | 155.38 | 163.64 |
| RAM write address no longer waits for the space check, only the write strobe does | 163.80 | 168.92 | 178.19 | 173.91 |

With the margin, 509 of the 512 words remain usable. The only latency cost is the later commit announcement, so a committed frame now reaches the reader 59 ns after the commit instead of 50 ns. The commit itself is still registered five rx cycles after the edge that samples the last FCS byte at the pins.

The transmit path met 166 MHz on every seed and needed no timing change. mac_tx was changed to start its preamble in the cycle that sees an order, which brought the measured order-to-pin latency from 58.7 ns to 51.5 ns, and the runs above include that change.

## Open points

Receive seed 1 misses 166 MHz by 2.2 MHz (6.11 ns against 6.02 ns). The path runs from the decoder's frame state through feed_fifo's commit control to the registered write address, with 4.39 ns of routing and 1.26 ns of logic. A register between decoder and FIFO would probably close it but adds one rx cycle of latency, so it was not done. Every seed meets 125 MHz with at least 31 % margin. Not checked here: the IDDRX1F and ODDRX1F input and output timing, timing with the rest of the design placed around these paths, and hold.
