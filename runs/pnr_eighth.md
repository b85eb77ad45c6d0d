# Eighth place and route: the core on three seeds of four

The seventh record closed the core on seed 1 alone. This record reads every failing
endpoint of the next netlist, e545095, on all four seeds, fixes the four causes it found
in ad92960, and gives the routed checks of the result. Every run used `make pnr`
(flow/pnr.sh: static placer, router1, four seeds side by side).

## e545095: no seed meets the core

e545095 copied the arbiter's registered compares for each fast decision and the
admission valid for each sequence copy of the feature engine. Synthesis: 38,378 LUT4,
5,477 CCU2C, 58,611 FF, 176 EBR.

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 90.38 | 90.74 | 82.37 | 87.05 |
| tx | 125 | 138.43 | 149.81 | 126.95 | 150.22 |
| rx_a | 125 | 138.89 | 144.55 | 159.82 | 157.60 |
| rx_b | 125 | 156.47 | 163.35 | 148.88 | 153.21 |
| rx_c | 125 | 163.99 | 165.04 | 156.86 | 144.47 |
| sdram | 100 | 129.07 | 125.66 | 131.39 | 131.32 |
| usb | 60 | 122.59 | 109.13 | 117.67 | 112.52 |

The hold check failed on seed 2, at one block RAM data input: the model-write register
mw_data[27], placed beside the trigger table, reached DIB9 0.456 ns after the edge,
against 0.228 ns of hold and the assumed 0.30 ns of clock skew (-0.072 ns).

nextpnr's report names one path per clock. tools/setup_paths.py, new in ad92960, walks
the routed timing graph of the SDF file and ranks every core endpoint below zero slack
by its launching register:

```
seed1: 33 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.399    14  core.u_arbiter.target -> core.u_arbiter.expected_copy[0]
 -0.189    16  core.u_arbiter.target -> core.u_arbiter.expected_next_copy[0]
 -0.189     2  core.u_feature_engine.sequence_copy[9].copy_next -> core.u_feature_engine.feat_values
 -0.107     1  core.u_order_builder.buy_position_2[0] -> core.u_order_builder.clear_3
seed2: 16 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.354     8  core.u_feature_engine.admit -> core.u_scorer.u_binning
 -0.248     8  core.u_feature_engine.sequence_copy[8].at_on_beat -> core.u_feature_engine.feat_meta
seed3: 108 core endpoints below 0.000 ns of slack, period 10.666 ns
 -1.475     2  core.u_feature_engine.admit -> core.u_scheduler.tally_select
 -0.899    88  core.u_feature_engine.admit -> core.u_scheduler.lookup_valid
 -0.593     7  core.u_feature_engine.admit -> core.u_scheduler.decided_replay
seed4: 61 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.821     8  core.u_feature_engine.admit -> core.u_scheduler.decided_replay
 -0.534    51  core.u_feature_engine.admit -> core.u_scheduler.lookup_valid
 -0.291     1  core.u_book.current[0] -> core.u_book.new_word[1]
```

The names are the cells' names after synthesis, which it takes from a net nearby. The
netlist's connections show what the registers are:

- "core.u_feature_engine.admit" on seeds 3 and 4 is the scheduler's token count. Its
  "a token is held" LUT also made the admission valid for the feature engine's eleven
  admission copies, which pulled the LUT 44 columns away from the scheduler (seed 3:
  tokens at X16, LUT at X60, the scheduler's admission at X60, its queue and pending
  bits at X7 to X15), and every admission path crossed the die twice.
- On seed 2 it is the feature engine's output valid (control.out_full), which reaches
  all 32 binning pairs: 8.62 ns of wire from X121 to pair 10 at X2, then three LUTs of
  the pair's sequencer.
- On seed 1 the fast decision of feed A's view copy, five LUT levels at X23 to X25,
  enables the 128 E registers by feed A's compare logic at X3 (9.36 ns of wire).

## Fixes (ad92960)

- Scheduler: the admission reads its own copies of head_valid and of "a token is held",
  and the valid that leaves for the feature engine comes from a second pair of copies.
  tb_scheduler checks every cycle that the copies equal the state and that the
  admission inside equals the handshake outside; with one copy fed from the current
  instead of the next token count, the check failed at cycle 42.
- Arbiter: each feed's copy of E is enabled by a decision copy of its own (view_e and
  e_flags), beside the view copy that serves the feed's reads. tb_arbiter checks every
  cycle that every view and compare copy equals the control copy; with feed B's compare
  copy loaded a cycle late, it failed at cycle 1 of the first test.
- Binning: each pair forms its next sequencer state for both values of in_valid, kept
  apart, so in_valid passes one LUT before a register.
- Order builder: the trigger tables' write data pass a gate with the write valid, a LUT
  between the register and the RAM's data input. The written words are unchanged.

Units 11/11 and the short testbench (23 of 24, late_pair the listed miss) passed on
ad92960. Synthesis: 38,669 LUT4, 5,479 CCU2C (49,627 LUT4 with carry cells), 1,765
DPR16X4, 58,705 FF (70 %), 176 EBR, 27 MULT18X18D, 2 PLL; nextpnr counts 60,217 of
83,640 LUT sites (71 %) with the carry and RAM cells.

## ad92960: the core on seeds 1 to 3

| clock | target (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 97.76 | 95.12 | 94.10 | 91.07 |
| tx | 125 | 145.69 | 132.98 | 142.65 | 147.34 |
| rx_a | 125 | 146.93 | 134.77 | 138.79 | 135.12 |
| rx_b | 125 | 141.08 | 143.68 | 149.30 | 155.13 |
| rx_c | 125 | 160.28 | 151.03 | 147.99 | 150.04 |
| sdram | 100 | 130.26 | 128.85 | 147.21 | 119.93 |
| usb | 60 | 116.00 | 119.18 | 133.55 | 118.93 |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 97.76 MHz (PASS at 93.76 MHz)
```

Seed 1 clears the core period by 0.44 ns, seed 2 by 0.15 ns and seed 3 by 0.04 ns. Seed
4 misses by 0.32 ns at seven endpoints, all on one path: the scheduler's head_valid at
X14 into the admission LUT at X67 and back into the queue count at X11 to X14. The
admission still reads the admission slice's full flag, which sits by the feature engine.

## Two trials against seed 4's path, not committed

Two further netlists were placed and routed with `make pnr` in a separate checkout, to
move the admission LUT of seed 4. Neither is in the repository; both passed the core
and scheduler unit testbenches, with a check of the new copy that failed on a planted
fault, and neither was run through the full testbench.

| core (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| ad92960 | 97.76 | 95.12 | 94.10 | 91.07 |
| trial 1: the scheduler reads its own copy of the admission slice's full flag | 97.93 | 81.48 | 95.51 | 83.91 |
| trial 2: trial 1, and the evaluation counter counts the slice's own transfer record | 94.89 | 93.48 | 94.89 | 97.57 |

In trial 1 the admission LUT still went 70 columns from the scheduler (seed 2: from
head_valid at X15 to X85 and back, -1.607 ns): its pull was the 32-bit evaluation
counter, which it enables and whose value feeds the slice's data by the feature engine.
Trial 2 counts the slice's transfers instead, and no scheduler path fails on any seed;
seed 2 misses by 0.032 ns at three of the feature engine's output registers, fed from
sequence copy 9, and by 0.017 ns at one binning register. The routed checks of the
trials were not read. Trial 2 meets the core on three seeds, as ad92960 does, with less
margin on the committed seed (0.13 ns against 0.44 ns), so ad92960 stays the release
netlist and trial 2's changes are left for the next netlist.

## Routed checks

The crossing check first failed on every seed with two unexplained paths between sdram
and usb. Synthesis had named the journal drain crossing's reset-pair registers after a
net of the SDRAM controller (sdram_controller.plan_read_valid_...), and their output
nets too, so no name matched the crossing table. e56939f also reads a flip-flop's data
net, which kept its name (journal.drain_crossing.reset_pair.side_a.hold_...), and adds a
test that fails without it. After it, on each of the four seeds:

```
1151 timed paths and 735 distributed RAM reads between domains, 0 unexplained, 0 disagreements with the nextpnr report
check_crossings: pass
```

The hold check passes every domain on all four seeds with the assumed 0.30 ns skew bound;
the smallest margin before skew is 0.363 ns (a core block RAM address input and the
synchronizer chains), so every domain tolerates 0.363 ns of unseen skew.

With the crossing check of e56939f, `make pnr` on ad92960 gives its verdict:

```
  problem: core: 91.07 MHz below 93.76 MHz
timing: closed (committed seed met, 2 of 3 other seeds met)
```

The interface budgets of the three seeds that meet every clock:

| figure | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| USB strobes and data out, setup at the bridge (assumed 8 ns) | -0.012 | -0.441 | -0.141 |
| USB inputs on the falling edge, setup, hold | 3.414, 5.942 | 3.745, 5.513 | 3.529, 5.813 |
| SDRAM write data, setup, hold | 1.287, 3.841 | 1.731, 3.861 | 1.455, 3.995 |
| SDRAM output enable, setup, hold | 1.356, 4.314 | -0.669, 4.340 | 0.930, 4.250 |
| SDRAM read capture, setup, hold | 2.494, 3.605 | 2.494, 3.605 | 2.494, 3.605 |
| RGMII receive, setup, hold (each port) | 1.047, 0.785 | 1.047, 0.785 | 1.047, 0.785 |
| RGMII transmit, setup, hold (each port) | 0.500, 0.500 | 0.500, 0.500 | 0.500, 0.500 |

The USB outputs miss the bridge's assumed setup on every seed, by 0.012 ns on the
committed seed; the phase-advanced clock that the specification gives as the remedy is
not built. On seed 2 the SDRAM output enable, which leaves a fabric register on the
falling edge, lags the forwarded clock by up to 8.669 ns and misses by 0.669 ns; it
holds 1.356 ns on the committed seed. On seed 4, which misses the core, the USB outputs
keep 0.002 ns and the output enable 0.988 ns. runs/interface_budget.md has the committed
seed's budget in full.

## Placement

![placement](img/pnr_eighth_placed.png)

Placement of seed 1 of ad92960, the committed seed. Darker is fuller.

## Not done

Seed 3 clears the core by 0.04 ns and seed 4 misses it; trial 2 above removes seed 4's
cause but was not taken into this release. The feature engine's
sequence copies still place decode LUTs up to 70 columns from both their source and
their registers (e545095 seed 1: X121 to X46 and back to X111), and the book's message
decode still runs six LUT levels across 30 columns (e545095 seed 4, -0.291 ns). The
global clock networks carry zero delay in nextpnr, so every setup and hold figure rests
on that model and on the assumed 0.30 ns skew bound.
