# Third place and route: the first complete route

The netlist of commit b900233 was placed with the static placer and routed with router1
on seeds 2 and 3, with `--timing-allow-fail`, by the command that `make pnr-trial` now
runs (`TIMING_ALLOW_FAIL=1 flow/pnr.sh SEED`). Seed 2 routed completely: placement took
552 s and routing 1,401 s. Seed 3 was stopped in routing with 92,808 arcs left after
2,930 s, on a machine loaded with other runs. A bitstream was packed from it with `ecppack --compress`
(1,617,576 bytes); it has not been loaded on a card.

## Routed timing, seed 2

| clock | target (MHz) | after placement (MHz) | routed (MHz) | result |
|---|---|---|---|---|
| core | 93.75 | 52.38 | 68.22 | missed |
| tx | 125 | 75.61 | 114.27 | missed |
| rx_a | 125 | 90.13 | 127.93 | met |
| rx_b | 125 | 85.70 | 119.99 | missed |
| rx_c | 125 | 99.10 | 140.11 | met |
| sdram | 100 | 76.41 | 98.96 | missed |
| usb | 60 | 98.62 | 126.50 | met |
| clk_25m | 25 | 100.12 | 130.40 | met |

The routed figures are 30 % to 50 % above the placer's estimates, so the estimates
overstate the long wires. nextpnr reported no hold violation; it models the global
clock networks with zero delay, so clock skew is not in that check.

## Worst paths

| clock | path | logic (ns) | routing (ns) |
|---|---|---|---|
| core | loader mirror RAM output through the 32-bit compare into the check result enable | 7.60 | 7.06 |
| tx | order FIFO reset handshake into the RGMII control register enable | 0.88 | 7.88 |
| rx_b | decoder position through the FIFO commit logic back into the decoder | 1.71 | 6.63 |
| sdram | drain crossing reset into the journal commit enable | 1.71 | 8.40 |

The core path starts at a block RAM without an output register (4.85 ns clock to
output) and ends 14.66 ns later:

```
Info:   clk-to-q  4.85  4.85 Source core.u_model_loader.sell_mirror.0.0.DOA14
Info:    routing  2.38  7.24 Net core.u_model_loader.sell_mirror.0.0_DOA14[0] (69,46) -> (45,47)
Info: 7.60 ns logic, 7.06 ns routing
```

The routed report gives every endpoint's arrival time (`--detailed-timing-report`), and
`tools/placed_paths.py --routed` ranks them. 1,294 core endpoints arrive after 10.67 ns.
By destination unit:

| unit | endpoints after 10.67 ns |
|---|---|
| register bus | 463 |
| model loader | 333 |
| book (row RAM read-back, rebuild buffer, close logic) | 269 |
| arbiter (through the feature engine's admission and the book's row request) | 128 |
| scheduler (conflation table) | 65 |
| order builder | 24 |
| others | 12 |

## Utilization

| resource | used | available |
|---|---|---|
| LUT4 and carry sites (TRELLIS_COMB) | 51,841 | 83,640 |
| flip-flops | 56,976 | 83,640 |
| LUT-RAM write ports (TRELLIS_RAMW) | 1,731 | 10,455 |
| DP16KD | 166 | 208 |
| MULT18X18D | 0 | 156 |
| EHXPLLL | 2 | 4 |
| global clock buffers (DCCA) | 16 | 56 |
| IOLOGIC and SIOLOGIC | 85 | 365 |
| pins | 101 | 365 |

Both PLLs took their reference from the fabric-fed 25 MHz clock without complaint, and
the bridge clock was promoted to a global network like the others.

## What follows

The core misses by 4 ns on its worst path and by up to 3 ns on about 1,300 endpoints,
so no single change closes it. The next changes register every handshake between core
units, so that no ready or valid crosses the die and feeds further logic in the same
cycle, and register the block RAM outputs and bus decodes inside the loader, the register
bus, the book and the order builder.

The placement of seed 2 (share of occupied sites per region, darker is fuller):

![placement](img/pnr_third_placed.png)
