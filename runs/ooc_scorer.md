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
stage is idle so acceptance needs no wide enable, the code rows of the load bus
follow the binning codes while no load runs, and sat28 looks at the top three bits
of the sum instead of two comparisons.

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

## Run 3

| item | value |
|---|---|
| TRELLIS_COMB, TRELLIS_FF | 29,535 (35 %), 35,838 (42 %) |
| Fmax, seed 1, 2, 3 | 116.35, 82.16, 77.83 MHz |

Seeds 2 and 3 failed on the load decision. The compare on since_load, the credit
check and load_next drove the write enables of the result entries across the die:

```
Info:    routing  4.46  8.60 Net lane_write_LUT4_Z_D_LUT4_Z_B[3] (101,59) -> (15,56)
Info:    routing  3.37  12.17 Net load_next_LUT4_Z_C_LUT4_Z_C_LUT4_C_Z (15,56) -> (80,56)
Info:      setup  0.00  12.17 Source meta_mem_TRELLIS_FF_Q_10.CE
Info: 2.00 ns logic, 10.18 ns routing
```

Seed 1 showed the deeper cause. The path started at `go` itself and reached a lane
across the die, because synthesis had merged the eight identical group copies of
the walk start, and likewise the lane control and the code load registers of all
32 lanes, into single registers. The group registers, the lane control (root issue,
stage tags, leaf accumulation control) and the lane copy of the code bus now carry
`keep`, which adds about 3,200 flip-flops. Room for the next walk and the free
result entry are held in registers, so load_next is one gate after the binning
state, and the result entry is filled one cycle after the load from registered
enables.

## Run 4

| item | value |
|---|---|
| LUT4 (logic, carry, RAM, RAM write) | 28,630 (34 %): 15,734, 3,680, 6,144, 3,072 |
| TRELLIS_COMB, TRELLIS_FF | 29,536 (35 %), 39,021 (46 %) |
| TRELLIS_RAMW (LUT RAM blocks) | 1,536 (14 %), which use 58 % of the LUT RAM slots |
| DP16KD | 128 (61 %) |
| Fmax, seed 1, 2, 3 | 130.11, 135.08, 135.48 MHz |

All three seeds pass 125 MHz. The worst path of seed 1 is the leaf RAM output into
its first register, mostly the RAM's own clock to out:

```
Info:   clk-to-q  5.05  5.05 Source group[7].lane[0].u_lane.leaf_ram.mem.0.0.DOB6
Info:    routing  2.64  7.69 Net group[7].lane[0].u_lane.leaf_rdata[24] (37,22) -> (37,48)
Info: 5.05 ns logic, 2.64 ns routing
```

Seed 2 ends in the base score add and sat28 (bank select from the result entry,
then a 30-bit carry chain), seed 3 in the binning compare, code update and next
probe address (1.71 ns logic, 5.67 ns routing).

## Summary

| run | change before the run | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| 1 | feature select in LUT RAM | not routed | not routed | 81.98 MHz |
| 2 | split writes per pair, sequencer copies, capture while idle | 112.26 MHz | 107.71 MHz | 116.27 MHz |
| 3 | acceptance per pair, registered release, register after node RAM | 116.35 MHz | 82.16 MHz | 77.83 MHz |
| 4 | `keep` on replicated registers, registered load decision | 130.11 MHz | 135.08 MHz | 135.48 MHz |

Not checked here: paths from and to the scorer's ports, which out-of-context mode
does not time. The widest of them, feat_valid into the acceptance logic of all 32
RAM pairs, crosses the die in the full design and must be read in the first full
run. Hold times were not looked at, and LANES = 35 was simulated but not timed.
