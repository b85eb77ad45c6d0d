# Feature engine, out-of-context timing

The feature engine (rtl/feature/feature_engine.sv) was synthesized alone and placed and
routed out of context at 125 MHz, a third above the 93.75 MHz core clock, to leave room
for the routing of the full design. The commands were:

```
yosys -p "read_slang rtl/common/tenorite_pkg.sv rtl/feature/feature_engine.sv --top feature_engine; synth_ecp5 -nowidelut -top feature_engine -json build/core/ooc/feature_engine.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 125 --json build/core/ooc/feature_engine.json --seed N
```

## Result

The final run uses the revised DIFF shifts of the feature table (shift 0, 1 or 4
instead of 4, 6 or 8). The shifts are wiring, so the logic is the same as in the
runs before the change apart from the saturation tests that the synthesis tool folds.

| seed | Fmax (MHz) | worst path (ns) | at 125 MHz |
|---|---|---|---|
| 1 | 125.23 | 7.99 | pass |
| 2 | 119.76 | 8.35 | fail |
| 3 | 119.42 | 8.37 | fail |
| 4 | 124.10 | 8.06 | fail |

Every seed meets the core clock with at least 2.3 ns of slack against 10.67 ns. The
125 MHz margin target is met on one seed of four.

```
Info: 	        TRELLIS_COMB:    5337/  83640     6%
Info: 	          TRELLIS_FF:    4355/  83640     5%
Info: 	          MULT18X18D:       0/    156     0%
Info: 	              DP16KD:       0/    208     0%
Info:   clk-to-q  0.46  0.46 Source bid_qty[3]_TRELLIS_FF_Q_24.Q
Info:      setup  0.36  8.35 Source partial_TRELLIS_FF_Q_224.LSR
Info:   clk-to-q  0.46  0.46 Source step_TRELLIS_FF_Q.Q
Info:      setup  0.36  8.37 Source norm_place[1]_TRELLIS_FF_Q_1.LSR
```

Two paths share the limit. One runs from the operand register through a 36-bit
subtraction and the sign-bit saturation test into the register that holds the
saturation choice. The other runs from the step counter through the NORM operand
select and the 36-bit sum into the nibble flags, with 2.3 ns of routing on the step
counter's fan-out. No multiplier is used, because every scale in the feature table is
a power of two and the shifts are cheaper in fabric than the steering a multiplier
would need.

## Fixes on the way

The first placed version computed every DIFF feature in one cycle from the operand
register. Saturation was a pair of 39-bit compares, which Yosys built as carry chains
(1,915 CCU2C in synthesis), so it was replaced by a test of the sign bits before the
first placement. That version reached 90.25 MHz. The subtraction was followed by eight
LUT levels of saturation and missing-value selection into the feature register. The
subtraction and the saturation decision were then given one cycle and the final 16-bit
value the next, with a 2-bit choice (pass, high, low, missing) in between.

The next limit was the leading-one search in the NORM units, a 36-bit priority chain of
12 LUT levels. It was split into nibble flags formed in the cycle of the sum and a
nibble select in the following cycle. After that the barrel shift by n, with its
saturation, set the limit at ten levels. The shift was divided into a shift by four
bits per nibble, done with the nibble select, and a shift of 0 to 3 bits with the
output write.

| version | Fmax, seed 1 (MHz) | LUT4 | CCU2C | FF | critical path |
|---|---|---|---|---|---|
| DIFF in one cycle | 90.25 | 3,687 | 728 | 3,518 | subtract, saturate, select into feat_values |
| DIFF in two cycles | 107.19 | 3,760 | 728 | 4,442 | leading-one chain in NORM |
| nibble leading one | 111.94 | not recorded | | | NORM barrel shift and output |
| shift split by nibble | 124.94 | 3,659 | 728 | 4,355 | DIFF subtract and saturation choice |
| revised shifts | 125.23 | 3,703 | 728 | 4,355 | as above, or NORM operand select |

The LUT4 and CCU2C columns are Yosys synthesis figures. In nextpnr the final version
takes 5,337 LUT sites, because each CCU2C fills two. Seeds 2 to 4 of the version before
the shift change reached 124.44, 125.88 and 124.75 MHz.

## Not checked

The book was not placed with the engine, so the 7,000 LUT estimate for the book and
the feature engine together is not measured here. The engine's I/O are unconstrained in
this run, so paths to and from the book, scheduler and scorer are checked only in the
full design. Three of four seeds miss the 125 MHz margin target by up to 0.37 ns. A
register on the NORM operand select would remove one of the two limiting paths at the
cost of one cycle of latency, and was not tried.
