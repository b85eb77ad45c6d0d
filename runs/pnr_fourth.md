# Fourth place and route: registered unit interfaces

The third record's route showed about 1,300 core endpoints past 10.67 ns, spread over
the register bus, the loader, the book, the arbiter, the scheduler and the order
builder, and a few in the transmit, receive and SDRAM domains. The common cause was a
long wire between units, or to a wide enable, followed by several LUT levels. The
changes of commits 88a1e68 to 10800f3 register those paths:

| change | commit |
|---|---|
| register slices on the message, admission, row request, score and model write interfaces, skid buffers between the feed FIFOs and the arbiter, operand load in eight groups in the feature engine | 88a1e68 |
| local copies of the binning start, the order enable and the normalisation selects | 7559e0b |
| the loader's own view of admissions | 688930e |
| a request copy per unit in the register bus, loader and order builder decisions from registers | 5f5aa1e |
| MAC decisions kept off the pad registers | dfc8832 |
| book row RAM ports and scheduler conflation from registers | 4bd3bcf |
| SDRAM commands decided a cycle ahead | 10800f3 |

tools/placed_paths.py ranked the failing paths after each placement
(`flow/place_paths.sh`), and every change was checked by the unit testbenches and the
short top-level testbench before the next placement.

The netlist of commit 10800f3 (40,730 LUT4 with carry cells, 1,715 LUT-RAM cells,
59,788 flip-flops, 167 EBR) was placed and routed with `make pnr-trial TRIAL_SEEDS="1 3"`.
Placement took 471 s and 401 s, routing 940 s and 1,013 s.

## Routed timing

| clock | target (MHz) | third record, seed 2 | seed 1 | seed 3 |
|---|---|---|---|---|
| core | 93.75 | 68.22 | 92.04 | 95.62 |
| tx | 125 | 114.27 | 112.79 | 123.35 |
| rx_a | 125 | 127.93 | 131.80 | 134.37 |
| rx_b | 125 | 119.99 | 120.76 | 137.53 |
| rx_c | 125 | 140.11 | 135.32 | 145.69 |
| sdram | 100 | 98.96 | 97.02 | 113.56 |
| usb | 60 | 126.50 | 113.48 | 124.10 |
| clk_25m | 25 | 130.40 | 133.71 | 131.86 |

Seed 3 meets every clock but tx, which misses by 0.11 ns. nextpnr reported no hold
violation on either seed (global networks counted with zero delay).

| seed | clock | endpoints late | worst (ns) | worst path |
|---|---|---|---|---|
| 1 | core | 1 | 10.86 | arbiter head flags through the wait and timeout decision into a flag enable |
| 1 | tx | 18 | 8.87 | order queue valid through the builder's load gate into the group copies |
| 1 | sdram | 2 | 10.31 | drain crossing room through the controller's accept into the journal commit |
| 1 | rx_b | 5 | 8.28 | decoder position through the FIFO commit pointer |
| 3 | tx | 2 | 8.11 | the same load path as on seed 1 |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 95.62 MHz (PASS at 93.76 MHz)
Warning: Max frequency for clock                    '$glbnet$clk_tx': 123.35 MHz (FAIL at 125.00 MHz)
```

The placer's estimates after placement were 71.5 MHz and 64.0 MHz for the core on
these seeds, so they understate the routed result by a third or more.

## Utilization

| resource | used | available |
|---|---|---|
| LUT4 and carry sites (TRELLIS_COMB) | 52,952 | 83,640 |
| flip-flops | 59,788 | 83,640 |
| LUT-RAM write ports (TRELLIS_RAMW) | 1,715 | 10,455 |
| DP16KD | 167 | 208 |
| MULT18X18D | 0 | 156 |
| EHXPLLL | 2 | 4 |
| DCCA | 16 | 56 |
| pins | 101 | 365 |

The netlist has 2,812 more flip-flops and 1,111 more LUT sites than the third record's.

## Latency

The slices add five core cycles to the main path, and the short and full testbenches
measure 2,967 ns for the covered class against 2,936 ns before (runs/testbench_full.md).

## Not closed

The transmit load path is addressed in commit 39ebcbb. The core's arbiter decision, the
journal's drain handshake and the receive decoder's position path miss on seed 1 by
0.19 ns, 0.31 ns and 0.28 ns; they are listed in the README's known issues.

The placement of seed 3 (share of occupied sites per region, darker is fuller):

![placement](img/pnr_fourth_placed.png)
