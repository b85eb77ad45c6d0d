# Scorer timing out of context

The scorer is timed alone at 125 MHz, a third above the 93.75 MHz core clock, to
leave room for the full device. Every run uses `flow/ooc_scorer.sh 32 1 2 3`, which
synthesizes with `synth_ecp5 -nowidelut` and places and routes three seeds side by
side with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--freq 125 --placer static`. Input and output ports are not timed in this mode.

## Feature select in LUT RAM (synthesis only)

The planned feature select, two 64-way multiplexers of 9-bit codes per lane fed by a
576-bit bin broadcast, was synthesized at LANES = 4 and 8. The difference gives
1,128 LUT4 and 41 CCU2C per lane, almost all of it multiplexers (486 LUT4 for one
two-level 64-way 9-bit multiplexer with `-nowidelut`), which is about 39,000 LUT for
32 lanes. The lanes now hold the codes in sixteen 16 x 9 LUT RAMs per lane, loaded
eight codes a cycle. The same comparison then gives 262 LUT4 and 48 TRELLIS_DPR16X4
per lane, about 630 LUT sites. The price is 5 cycles of latency, 91 cycles instead
of 86 at 32 lanes.

## Run 1

| item | value |
|---|---|
| LUT4, CCU2C, DPR16X4 | 14,860, 1,844, 1,536 |
| TRELLIS_COMB, TRELLIS_FF | 28,674 (34 %), 33,004 (39 %) |
| DP16KD | 128 (61 %) |
| Fmax, seed 1, 2, 3 | stopped in routing, stopped in routing, 81.98 MHz |

Seed 1 routed at more than 50 s per 1,000 arcs and was stopped with seed 2 once
seed 3 had shown the cause. The worst path ran from the binning sequencer through
the split-table write decision to the address registers of all 32 split RAMs:

```
Info:   clk-to-q  0.46  0.46 Source load_next_..._TRELLIS_FF_CE.Q
Info:    routing  3.46  11.43 Net u_binning.pair[0].a_addr_TRELLIS_FF_Q_1_CE_LUT4_Z_C[2] (49,48) -> (107,55)
Info: 1.71 ns logic, 10.49 ns routing
```

A split-table write is now held in the binning stage and each RAM pair decides on
its own when it lands. Every pair runs its own copy of the search sequencer (kept
apart from the others with `keep`), the feature registers follow the input while the
stage is idle so acceptance needs no wide enable, and sat28 looks at the top three
bits of the sum instead of two comparisons.

## Run 2

| item | value |
|---|---|
| TRELLIS_COMB, TRELLIS_FF | 29,517 (35 %), 33,283 (39 %) |
| Fmax, seed 1, 2, 3 | 112.26, 107.71, 116.27 MHz |

Three different paths were worst, all of them long routes:

| seed | path | routing |
|---|---|---|
| 1 | central busy, acceptance, then the pair sequencers across the die | 7.62 ns |
| 2 | load start (since_load compare), then the release of every pair sequencer | 6.09 ns |
| 3 | node RAM output (4.85 ns clock to out) to the first-level select registers | 3.75 ns |

Each pair now decides acceptance from feat_valid and its own sequencer copy. The
release after the code load is registered once in the binning stage and reaches the
pairs from that register, a cycle later. The node RAM output goes into a single
register next to the RAM before it fans out. That register takes the place of the
spare delay stage at the end of the node ring, so the ring stays 8 cycles long and the
walk may start one cycle earlier after the load (latency 92 to 91).
