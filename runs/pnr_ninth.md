# Ninth place and route: the core on every seed

The eighth record closed timing on seeds 1 to 3 of ad92960, with seed 4 at 91.07 MHz
on the core and the SDRAM output enable 0.669 ns short of its setup on seed 2. This
record covers 6d452a9, which takes two fixes: the SDRAM data registers are bound beside
their pads (2b230f9), and the scheduler gets its own copy of the admission slice's full
flag (6d452a9). It also lists three trial netlists that were routed on the way and not
taken. Every run used flow/pnr.sh (static placer, router1, four seeds side by side);
the final figures come from `make pnr` on 6d452a9.

## Result on 6d452a9

Synthesis: 38,719 LUT4, 5,479 CCU2C (49,677 LUT4 sites, 59.4 %), 58,706 FF, 176 EBR,
27 MULT18X18D.

| clock | target (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 95.32 | 100.24 | 95.68 | 95.88 |
| tx | 125 | 141.82 | 146.31 | 146.41 | 120.69 |
| rx_a | 125 | 163.03 | 153.21 | 149.21 | 144.22 |
| rx_b | 125 | 152.37 | 153.28 | 139.51 | 148.90 |
| rx_c | 125 | 145.86 | 144.84 | 157.83 | 141.96 |
| sdram | 100 | 135.14 | 132.75 | 134.34 | 126.98 |
| usb | 60 | 118.30 | 113.46 | 116.39 | 115.61 |

```
  problem: tx: 120.69 MHz below 125.00 MHz
timing: closed (committed seed met, 2 of 3 other seeds met)
```

The core meets its clock on all four seeds for the first time. Seed 4 misses tx: port
C's transmit MAC register (tx_valid) was placed at X122, beside the order builder, and
its path to the RGMII output register at X4 crossed the die (5.7 ns of wire, -0.286 ns).
Crossings and hold pass on every seed: 1,151 timed crossing paths and 735 distributed
RAM reads within their bounds, none unexplained, and every domain tolerates at least
0.363 ns of clock skew against the assumed 0.30 ns. The closest hold end is a binning
pair's read address at its block RAM (0.063 ns of slack after the assumed skew, seed 1).

## SDRAM data registers beside their pads (2b230f9)

The output enable and write data of each SDRAM data pad leave per-pad registers on the
falling edge of sdram. Left to the placer, seed 2 of ad92960 put the enables up to
8.669 ns of route behind the forwarded clock, and the enable missed the SDRAM's setup by
0.669 ns. flow/floorplan.py now binds the 32 registers to the nearest free slices before
placement, one register per slice. nextpnr requires every register of a tile to share
its clock and its set or reset, and the enables have an asynchronous set while the data
registers have none, so each tile takes registers of one kind. The first trial bound
both kinds into the same tiles and nextpnr stopped after placement
(`post-placement validity check failed for Bel 'X123/Y71/SLICEA.K0'`).

| seed | output enable lag (ns), ad92960 | setup, ad92960 | lag, 6d452a9 | setup, 6d452a9 |
|---|---|---|---|---|
| 1 | 5.614 to 6.644 | 1.356 | 5.310 to 6.045 | 1.955 |
| 2 | up to 8.669 | -0.669 | 5.315 to 6.162 | 1.838 |
| 3 | | 0.930 | 5.310 to 5.991 | 2.009 |
| 4 | | 0.988 | 5.310 to 5.991 | 2.009 |

Write data keep 2.099 to 2.278 ns of setup and 3.730 ns of hold on every seed.

## Scheduler admission (6d452a9)

Seed 4 of ad92960 missed the core at the scheduler. Its admission LUT sat 53 columns
from the queue, pulled there by the admission slice's full flag and by the 32-bit
evaluation counter that the admission enabled. With the pad floorplan alone (2b230f9 on
the RTL of ad92960), seed 2 missed the same way:

```
build/pnr/seed2: 19 core endpoints below 0.000 ns of slack, period 10.666 ns
 -1.124     9  core.u_scheduler.head_valid_next -> core.u_scheduler.decided_replay
 -0.360     8  core.u_scheduler.head_valid_next -> core.u_scheduler.head
```

| netlist | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| ad92960 (eighth record) | 97.76 | 95.12 | 94.10 | 91.07 |
| ad92960 with the pad floorplan (2b230f9) | 98.48 | 84.82 | 96.04 | 97.78 |
| 6d452a9 | 95.32 | 100.24 | 95.68 | 95.88 |

6d452a9 drives the scheduler's adm_ready from a core-level register that is set by the
scheduler's valid and cleared by the feature engine's ready, so it equals the slice's
full flag in every cycle and sits by the scheduler. The evaluation counter counts the
slice's own transfer (adm_taken). core_tb compares the copy with the slice in every
cycle and failed when the copy was held at zero; tb_scheduler failed when the counter
was enabled by the valid alone.

## Trials not taken

Three netlists built on 6d452a9's RTL were routed with `make pnr-trial` on four seeds.
They fixed the paths that their predecessors named, and others took their place. None
met the core on more seeds than 6d452a9, so none was taken.

| trial | change | core, seeds 1 to 4 (MHz) |
|---|---|---|
| A | four output groups of 16 features in the feature engine (13 sequence copies), the scorer's split write from a registered flag, and each binning pair's next probe formed a cycle ahead | 91.52, 92.15, 97.25, 98.71 |
| B | A with the pad floorplan (two seeds) | 99.23, 92.64 |
| C | A with the comparison held to two LUTs before the port address (keep on the probe and on the other loads), a registered output enable per sequence copy, and the pad floorplan | 91.61, 96.60, 92.34, 94.79 |

What each trial missed:

- A, seed 1: a binning pair's comparison still passed five LUTs to its port address
  (-0.260 ns), because synthesis merged the probe with the other address loads. Seed 2:
  an output group's enable LUT sat between its sequence copy at X24/Y85 and its
  registers at X22/Y4 (-0.186 ns).
- C, seed 1: the arbiter's fast decision into feed A's E copies (-0.250 ns, seven LUT
  levels at X18 to X21, then 7 ns of wire). Seed 3: the scorer's kind write into the
  binning's kind registers (-0.164 ns, two die crossings), and port B's FIFO header into
  the arbiter (-0.127 ns).

Trial C's binning and feature-engine changes removed every binning compare and output
enable path from the lists of all four seeds. They are worth taking with a fix for the
arbiter's fast decision and the kind write, after which the seeds should be compared
again.

## Placement

![placement](img/pnr_ninth_placed.png)

Placement of seed 1 of 6d452a9, the committed seed. Darker is fuller.

## Not done

Seed 4 misses tx on port C's transmit path; its order queue and MAC registers are not
floorplanned. The USB outputs miss the bridge's assumed setup by 0.012 ns on the
committed seed and by 0.141 ns on seeds 2 and 4 (runs/interface_budget.md), and the
phase-advanced PLL clock that would fix them is not built. The global clock networks
carry zero delay in nextpnr, so every setup and hold figure rests on that model and on
the assumed 0.30 ns skew bound.
