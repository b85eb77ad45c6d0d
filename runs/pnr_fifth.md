# Fifth place and route: every clock met on one seed

Commit 39ebcbb sets each transmit group's copy of the builder's valid from the order
queue's valid and its own flag, instead of from the shared load gate whose 3.2 ns net
made the transmit path miss on both seeds of the fourth record. Nothing else changed
from the fourth record's netlist. It was placed and routed with
`make pnr-trial TRIAL_SEEDS="1 2 3 4"`.

## Routed timing

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 73.72 | 94.46 | 84.35 | 75.35 |
| tx | 125 | 115.25 | 130.50 | 140.86 | 125.71 |
| rx_a | 125 | 136.72 | 132.17 | 124.46 | 115.27 |
| rx_b | 125 | 127.76 | 131.34 | 114.04 | 138.52 |
| rx_c | 125 | 154.68 | 167.42 | 129.84 | 138.95 |
| sdram | 100 | 90.24 | 114.68 | 102.85 | 83.60 |
| usb | 60 | 107.89 | 110.85 | 111.59 | 123.62 |
| clk_25m | 25 | 134.32 | 134.75 | 147.43 | 130.94 |

Seed 2 meets every clock, and nextpnr reported no hold violation (it counts the global
clock networks with zero delay, so clock skew is not in that check). Placement took
461 s and routing 842 s. A bitstream was packed from it (1,632,942 bytes with
`ecppack --compress`); it has not been loaded on a card.

```
Info: Max frequency for clock                  '$glbnet$clk_core': 94.46 MHz (PASS at 93.76 MHz)
Info: Max frequency for clock                    '$glbnet$clk_tx': 130.50 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sdram': 114.68 MHz (PASS at 100.00 MHz)
```

Worst path of each clock on seed 2:

| clock | slack (ns) | path |
|---|---|---|
| core | 0.08 | register bus address through the local write decode into the host crossing |
| tx | 0.34 | order queue reset handshake into the queue's read data enable |
| rx_a, rx_b | 0.43, 0.39 | decoder position into the message filter |
| sdram | 1.28 | drain crossing pointer into the journal level |
| usb | 7.65 | bridge's owed-answer table |

## Seed variation

The same netlist routes the core at 73.72, 84.35 and 75.35 MHz on seeds 1, 3 and 4,
and routing took 1,227 s to 2,831 s on those seeds. The worst core path of seed 1 is
the arbiter's wait and timeout decision, whose head flags, decision gates and flag
enables were placed apart (three wires of 2.5 ns to 3.0 ns in a path of 13.56 ns). On
seeds 3 and 4 it is the register bus's address into its local write decode (11.86 ns and
13.27 ns), the path that is also worst on seed 2 with 0.08 ns to spare. The worst SDRAM
paths of seeds 3 and 4 are in the journal's crossings (9.72 ns and 11.96 ns), and their
receive misses in the feed FIFO's commit and write pointers (8.04 ns to 8.77 ns). The
SDRAM and transmit paths of seed 1 were not read. The design meets
timing on some placements and not on others, and these paths decide it.

The placement of seed 2 (share of occupied sites per region, darker is fuller):

![placement](img/pnr_fifth_placed.png)
