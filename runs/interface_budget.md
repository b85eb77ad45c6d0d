# Interface timing budgets

The figures below are from seed 1 of `make pnr` on 6d452a9, the committed seed of the
ninth place and route (runs/pnr_ninth.md), taken from its interface.txt. That record
gives the main figures of seeds 2 to 4 too.

`tools/interface_budget.py` computes every routed figure, and
`make routed-checks ROUTED=<seed folder>` writes them to `interface.txt` in that folder,
so the tables can be regenerated on the final route.

## Sources

nextpnr gives routed wire delays and fabric cell delays for speed grade 7 at a fast and
a slow corner, and every comparison below is made within one corner. It models no pad
buffer and no IDDRX1F or ODDRX1F pad timing, so those figures come from the Trellis
timing data of speed grade 7. It gives every global clock network zero delay, so a
clock's insertion below is only its route to the DCCA. The rest is assumed.

| figure | value (ns) | source |
|---|---|---|
| LVCMOS25 input buffer, pad to fabric | 0.857 to 0.940 | Trellis |
| LVCMOS25 output buffer | 1.841 to 1.844 | Trellis |
| LVCMOS33 input buffer | 0.956 to 1.055 | Trellis |
| LVCMOS33 output buffer | 1.903 to 2.433 | Trellis |
| LVCMOS33 output enable to pad | 2.158 to 2.783 | Trellis |
| IDDRX1F setup, hold | 0.353, 0.215 | Trellis |
| ODDRX1F clock to output | 0.861 to 0.865 | Trellis |
| global clock network | 0 | nextpnr, not a real figure |
| PHY receive data before and after RXC at the pins (RGMII-ID) | 1.2, 1.2 | assumed |
| PHY transmit setup and hold | 1.0 | assumed |
| skew between RGMII outputs of one bank with their traces | 0.5 | assumed |
| bridge output delay after CLKOUT | 1.0 to 7.15 | assumed |
| bridge input setup before CLKOUT, hold after it | 8.0, 0 | assumed |
| board delay, each way | 0.5 | assumed |
| SDRAM tAC (CL 3), tOH | 5.4, 2.7 | assumed |
| SDRAM input setup, hold | 1.5, 0.8 | assumed |
| skew between SDRAM outputs of the FPGA | 0.5 | assumed |

## RGMII receive

RXC enters on a PCLK pin and reaches the DCCA of its global network in 0.25 ns. The
data pins reach their IDDRX1F in 0.05 ns through the I/O cell. Both pins pass the same
LVCMOS25 buffer, so RXC arrives 0.20 ns after the data plus the insertion of the global
network. The PHY's 1.2 ns on either side leave the IDDRX1F these margins.

| port | RXC later than data (ns) | setup margin (ns) | hold margin (ns) |
|---|---|---|---|
| A | 0.20 | 1.047 | 0.785 |
| B | 0.20 | 1.047 | 0.785 |
| C | 0.20 | 1.047 | 0.785 |

The hold margin is what the global network's own insertion may take. No figure for it
is in the Trellis data or the nextpnr report. If it exceeds 0.785 ns, the data must be
delayed by a fixed DELAYG setting, as the specification provides. No input delay is
used now.

## RGMII transmit

Data and TX_CTL leave ODDRX1F cells on tx and TXC leaves an ODDRX1F on tx_90. All
eighteen pins reach their pads 2.952 to 2.959 ns after their clock edge at PLL0, so TXC
sits 2.0 ns after each data edge within 0.01 ns. With the assumed 0.5 ns of skew the
PHY sees 1.5 ns of setup and of hold, a margin of 0.500 ns over its 1.0 ns on ports A,
B and C alike.

## USB FIFO bridge

usb_clkout has no PCLK pin in bank 4, and it reaches the IDDRX1F clocks 2.634 to
3.226 ns after its input buffer (0.956 to 1.055 ns), which is the clock insertion d of
the specification. The insertion depends on the route: seeds 2 and 4 of 6d452a9 had
2.749 to 3.355 ns, seed 2 of ad92960 2.965 to 3.655 ns, and seed 2 of a trial on 7d6aebe
1.266 to 1.481 ns. Times are after the
CLKOUT edge at the card's pin.

| pins | launch or capture | data | setup (ns) | hold (ns) |
|---|---|---|---|---|
| data, RXF_N, TXE_N in | falling edge at 11.923 to 12.614 | valid 8.255 to 18.673 at the IDDRX1F | 3.414 | 5.942 |
| RD_N, WR_N, OE_N, data out | ODDRX1F on the rising edge | at the bridge 7.454 to 8.679, needed by 8.667 | -0.012 | 7.454 |
| data output enable | a cycle ahead of WR_N (7670e22) | at the bridge 7.768 to 9.739, needed by 25.333 | 15.594 to 15.966 | 7.768 |

The inputs hold ample margin on the falling edge. The outputs miss the bridge's assumed
8 ns setup by 0.012 ns, with the board assumed at 0.5 ns each way, because the clock
insertion of this route is 1.4 to 1.7 ns longer than on the best trial route; seeds 2
and 4 miss by 0.141 ns, and seed 3 keeps 0.002 ns. The specification's remedy is a phase-advanced clock
from a spare PLL, which is not built. The data enable, launched a cycle ahead of WR_N
since 7670e22, has 15.6 ns of margin.

## SDRAM

sdram_clk and the command, address and mask pins leave ODDRX1F cells on sdram and
reach their pads 3.014 to 3.548 ns after the sdram edge at PLL1. Write data and the
output enable leave fabric registers, which flow/floorplan.py binds to the slices beside
each pad since 2b230f9. The read data are captured by IDDRX1F cells on sdram_rd.

| item | routed figure (ns) | setup (ns) | hold (ns) |
|---|---|---|---|
| command and address, change 5 ns from the clock edge | clock and pins 3.014 to 3.548 | 3.000 | 3.700 |
| write data, lag behind the forwarded clock | 5.030 to 5.901 | 2.099 | 3.730 |
| output enable, lag behind the forwarded clock | 5.310 to 6.045 | 1.955 | 4.010 |
| read capture at 3.75 ns | data valid -0.052 to 6.714 into the next cycle | 2.494 | 3.605 |

Write data and the output enable leave on the falling edge since 7670e22, which turned
the fifth route's hold misses (-0.228 ns and -0.743 ns) into about 4 ns of hold. Left to
the placer, the output enable lagged by up to 8.669 ns on seed 2 of ad92960 and missed
by 0.669 ns. Bound beside the pads, it keeps 1.838 to 2.009 ns of setup and the write
data 2.099 to 2.278 ns on all four seeds of 6d452a9.

## Negative margins

| interface | margin (ns) |
|---|---|
| USB RD_N, WR_N, OE_N and data outputs at the bridge's setup | -0.012 (seeds 2 and 4: -0.141, seed 3: +0.002) |

The sdram_rd to sdram transfer of the read data takes 1.733 ns of its 6.25 ns (4.517 ns
of slack) in the crossing check, with 4.569 ns of hold slack before clock skew.

## Not checked

The insertion and skew of the global clock networks are in neither the Trellis data nor
the nextpnr report, and the PLL phase error is not modelled. Every margin above counts
them as zero. The board delays and the PHY, bridge and SDRAM figures are assumed until
the parts' data sheets and the board layout replace them.
