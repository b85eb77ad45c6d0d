# First place and route of the whole design

The first runs took the whole design through nextpnr-ecp5 on the LFE5U-85F, speed
grade 7, CABGA554, with `--timing-allow-fail`. That option was used for these first
runs only, so that a run could finish and report, and it is not in flow/pnr.sh.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/tenorite.json \
  --lpf constraints/tenorite.lpf --placer static --seed N --timing-allow-fail \
  [--router router2] --report ... --placed-svg ...
```

Run A used the netlist of the work tree at commit 744508c, the book and scorer not yet
committed (router1, seeds 1 and 2). Run B used the netlist of the work tree at commit
d399c4c, with the scorer as it stood before its commit 7a7d4b5 (router2, seeds 1 to
3). Neither run finished routing, and both were
stopped. The figures below are the placer's post-placement estimates.

## Device use (run B, nextpnr after packing)

| resource | used | of | share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 51,899 | 83,640 | 62 % |
| TRELLIS_FF | 53,779 | 83,640 | 64 % |
| TRELLIS_RAMW (LUT RAM) | 1,731 | 10,455 | 16 % |
| DP16KD | 166 | 208 | 79 % |
| MULT18X18D | 0 | 156 | 0 % |
| EHXPLLL | 2 | 4 | 50 % |
| DCCA (global clocks) | 10 | 56 | |
| TRELLIS_IO | 101 | 365 | 27 % |
| IOLOGIC, SIOLOGIC | 72, 13 | 224, 141 | |

Both PLLs were accepted with their reference clk_25m entering on a bank 8 general pin
through fabric routing, and usb_clkout was accepted as a clock from a bank 4 general
pin and promoted to a global network. nextpnr derived the four PLL output
constraints from the 25 MHz constraint (93.76 MHz for core).

Utilization by unit comes from the out-of-context runs of each unit (synthesis
figures), against the budget:

| unit | LUT4 | CCU2C | FF | EBR | budget LUT | budget EBR | record |
|---|---|---|---|---|---|---|---|
| feed port, each of A and B | 886 | | 1,021 | 2 | 6,000 for A, B, C | 12 | runs/ooc_front.md |
| order port C | 1,028 | | 1,408 | 0 | (above) | (above) | runs/ooc_front.md |
| arbiter | 579 | 339 | 1,577 | 0 | 2,500 with decoders | 6 | runs/ooc_arbiter.md |
| book, scheduler, order builder | 4,953 | 689 | 4,042 | 25 | 7,000 book + features, 3,500 orders | 20 + 6 | runs/ooc_book.md |
| feature engine | 3,703 | 728 | 4,355 | 0 | (with the book) | | runs/ooc_feature.md |
| scorer (binning, 32 lanes, adder tree) | 14,860 | 1,844 | 33,004 | 128 | 25,000 | 128 | runs/ooc_scorer.md |
| SDRAM controller and journal | 567 | 72 | 1,147 | 8 | 2,700 | 8 | sdram unit record |

The scorer also uses 1,536 TRELLIS_DPR16X4 (the lanes' bin codes) and binning alone
takes about 7,000 LUT against the 3,000 estimate. No unit was padded or cut.

## Timing

Post-placement estimates of run B, seed 2 (run A's seed 1 was similar, core 44.2 MHz):

| clock | target (MHz) | estimate (MHz) |
|---|---|---|
| core | 93.75 | 53.76 |
| tx | 125 | 71.74 |
| rx_a | 125 | 80.89 |
| rx_b | 125 | 71.42 |
| rx_c | 125 | 75.52 |
| sdram | 100 | 77.25 |
| usb | 60 | 85.46 |
| clk_25m (reset control) | 25 | 202.72 |

Routing did not converge. Run A's router1 still had 225,000 arcs to route after
1,000 s. Run B's router2 went from 74,585 overused wires to 5,053 at iteration 17 and
then back up to 11,915 at iteration 29, when it was stopped.

```
Info:     iter=17 wires=1192968 overused=5053 overuse=5075 archfail=NA
Info:     iter=29 wires=1231108 overused=11915 overuse=12039 archfail=NA
```

## Cause and fix

Every domain missed, including the small receive domains that meet 163 MHz or more
out of context, which pointed at something shared rather than at unit logic. nextpnr
times the LSR pin of a flip-flop like a data input, and each domain's reset was an
ordinary routed net. A test block of 16,000 flip-flops on one reset synchronizer
showed how much a large reset net costs, with the reset net as its critical path:

```
Info:   clk-to-q  0.46  0.46 Source rst_TRELLIS_FF_Q.Q
Info:    routing  5.03  5.49 Net rst (84,54) -> (33,17)
Info:      setup  0.36  5.85 Source q_..._TRELLIS_FF_Q.LSR
```

| test block | Fmax |
|---|---|
| reset on fabric routing | 170.91 MHz |
| reset through a DCCA on a global network | 491.88 MHz |

The six largest domain resets (core, rx_a, rx_b, rx_c, tx, sdram) now go through a
DCCA each (commit cf39f17), which uses 16 of the 16 global networks together with the
ten clocks. nextpnr gives a global net zero delay, so the reset recovery margin it
reports is the fabric part only.

Correction: the commit message of cf39f17 says that the core reset reaches about
45,000 flip-flops. A count in the netlist afterwards gave 4,125 loads on the core
reset, because most data registers have no reset. The reset was therefore not the
main cause, and the second run (runs/pnr_second.md) shows it.

The placement of run B (share of occupied sites per region, darker is fuller):

![placement](img/pnr_first_placed.png)

## Not checked in these runs

No routed timing, no hold figure and no bitstream came out of these runs. Pad and
IO-register timing of the RGMII, SDRAM and USB interfaces is not reported by
nextpnr and is budgeted separately.
