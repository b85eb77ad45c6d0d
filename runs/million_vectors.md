# Million-vector trigger match

The fixed-point decisions of the card match the floating-point decisions on 99.914 %
of one million generated vectors (999,140 of 1,000,000, 860 misses) with the ratio,
weighted-price and notional features of the reference model at 101d223. The
requirement is at least 99.9 %. The previous feature table, with NORM as a shift by
the power of two below x + y, matched on 99.946 % (540 misses, model at 8436165).

The vectors are the book rows of 256 generated instruments after each of one million
updates. The model is a generated ensemble of 512 trees of depth 5 with numeric and
categorical nodes, missing values in both directions, categories above 27 and
thresholds drawn from the values that the features take on generated books. The fixed
path computes the 64 fixed-point features, bins them in the compiled image and sums
the rounded leaves with sat28. The floating-point path scores the float ensemble on
the same features in real arithmetic. Each instrument has its own buy and sell
trigger, placed at drawn quantiles of its scores on a separate calibration set, so
that 14.5 % of the vectors trigger a buy and 15.2 % a sell. A decision (buy, sell or
none) counts as a miss when the two paths differ, and the float path uses the fixed
triggers times 2^-16.

```
python3 tools/million_vectors.py --seed 20261 --trees 512 --csv runs/million_vectors_misses.csv
```

The run took 395 s on one core while other jobs shared the machine. The tool exits
with an error below 99.9 %.

## 560 trees

The model of the growth to 560 trees matches on 99.907 % (999,067 of 1,000,000, 933
misses) with the reference model at a63d5cc, so it still meets 99.9 %. The generator
draws the same first 512 trees from the same seed and threshold pool and adds 48 more
of the same kind. The base score is drawn after the trees and the triggers are placed
on the new calibration scores, so both differ from the 512-tree run.

```
python3 tools/million_vectors.py --seed 20261 --trees 560 --csv runs/million_vectors_560_misses.csv
```

`make million` runs the same comparison without the misses file, because 560 trees is
the tool's default. It passed in 4 min 55 s on one core, beside another copy of the
same run, the repeated 512-tree run and synthesis and simulation jobs on the other cores.

| model | reference model | match | misses | buy | sell | run time |
|---|---|---|---|---|---|---|
| 512 trees, first release | 101d223 | 99.914 % | 860 | 14.5 % | 15.2 % | 395 s |
| 560 trees | a63d5cc | 99.907 % | 933 | 14.4 % | 13.9 % | 295 s |

The 512-tree run was repeated at a63d5cc with `--trees 512`. It gave the same 860
misses, line for line, as the file of the first release, so applying the tree count,
which adds trees 512 to 559 as zero, changes nothing for that model. The repeat
rewrote only the generator line of runs/million_vectors_misses.csv, which now names
`--trees 512`.

| cause | 512 trees | 560 trees |
|---|---|---|
| trade_notional | 124 | 134 |
| flow features (31, 53, 54) | 268 | 286 |
| depth features 48, 49, 51, 52 | 202 | 222 |
| VWAP gaps (47, 50) | 112 | 117 |
| micro_gap | 26 | 23 |
| ratio features (20 to 27, 55 to 57) | 67 | 84 |
| size_diff_2, saturated | 0 | 1 |
| leaf and base rounding (paths equal) | 45 | 42 |
| two features together | 16 | 24 |
| total | 860 | 933 |

Every miss but one has a cause already seen in the 512-tree run. Vector 746,443 (instrument
250) has size_diff_2 = 36,223 against a threshold of 36,848, both above the 16-bit
range. The fixed feature saturates at 32,767 and the compiled split value is clamped to
32,767, so the card goes right where the float model goes left, and the score lands
on the sell side in the float model only. The same vector is in the 512-tree run,
where its decisions agree. It is the only miss from saturation at this seed.

All 933 misses are in runs/million_vectors_560_misses.csv, a generated file written
by the command above, with both scores, both decisions and every node where the paths
parted. The first 10 follow.

| vector | instrument | fixed score | float score | buy trigger | sell trigger | fixed | float | cause |
|---|---|---|---|---|---|---|---|---|
| 4370 | 59 | -0.393890 | -0.477265 | -0.471954 | -1.457184 | buy | none | ask_depth_2 x=994.5 t=994.5 |
| 8004 | 167 | 0.023911 | 0.050912 | 0.043442 | -1.195953 | none | buy | depth_imbalance_3 x=-4313.63 t=-4313.71 |
| 9042 | 156 | -1.256500 | -1.281666 | -0.080780 | -1.278427 | none | sell | trade_notional x=10997.6 t=10997.1 |
| 9150 | 254 | -0.352905 | -0.241788 | -0.325073 | -1.348511 | none | buy | bid_depth_2 x=662.5 t=662.5; bid_depth_2 x=662.5 t=662.5 |
| 9235 | 252 | -0.994583 | -1.037115 | 0.021454 | -1.033661 | none | sell | buy_flow x=848.562 t=848.062 |
| 9674 | 246 | -0.531799 | -0.504956 | -0.529495 | -1.560791 | none | buy | buy_flow x=209.812 t=209.375 |
| 10658 | 223 | 0.066284 | -0.002399 | 0.056900 | -1.376328 | buy | none | buy_flow x=137.625 t=137.375 |
| 11013 | 2 | -1.167328 | -1.098225 | -0.062195 | -1.103424 | sell | none | sell_flow x=360.938 t=360.062 |
| 11408 | 43 | -1.245789 | -1.154576 | -0.082428 | -1.242752 | sell | none | trade_notional x=11189.8 t=11189.4 |
| 11776 | 83 | -1.505997 | -1.469647 | -0.131409 | -1.478149 | sell | none | net_flow x=-189.625 t=-189.812 |

Two other seeds of the whole comparison (books, threshold pool, ensemble and
triggers) were run at 560 trees with the tool and model of a63d5cc, to see how close
the committed seed runs to the limit. Their misses were counted by cause in the log
and not written to a file.

| seed | match | misses | from saturation | buy | sell |
|---|---|---|---|---|---|
| 20261 (above) | 99.907 % | 933 | 1 | 14.4 % | 13.9 % |
| 20262 | 99.914 % | 860 | 12 | 12.9 % | 18.8 % |
| 20263 | 99.919 % | 815 | 76 | 15.9 % | 16.8 % |

The committed seed has the lowest match, 67 misses above the limit. On the other two
seeds saturation causes more misses. Their threshold pools hold values above 32,767 on
bid_qty_3, ask_qty_3, size_diff_2, size_diff_3 and bid_depth_3 (up to 78,491 on
size_diff_3), where the card compares a saturated feature with the clamped split value.

## Ratio and weighted-price features

NORM became a true ratio through a reciprocal table and a multiply, and four features
that repeated others became the microprice gap, the two VWAP gaps and the log notional
of the last trade. Their real values fall between fixed-point steps like those of the
shifted DIFF features below, so their units were chosen on a separate study of 200,000
vectors (book and ensemble seeds from 11) before the run above.

| MICRO unit (per tick) | VWAP unit (per tick) | vectors | match |
|---|---|---|---|
| 2^6 | 2^4 | 100,000 of the comparison's seed | 99.638 % |
| 2^8 | 2^8 | 200,000 of the study set | 99.896 % |
| 2^9 | 2^9 | 200,000 of the study set | 99.899 % |
| 2^10 | 2^9 | 200,000 of the study set | 99.904 % |
| 2^10 | 2^8 | 200,000 of the study set | 99.909 % |

The first row was the first draft, measured on 100,000 vectors of the comparison's
own seed before the study set was used. The last row was taken: MICRO in 2^-10 of a
tick of 2 x microprice - M2 and the VWAP gaps in 2^-8, which saturate at 32 and 128
ticks. The log notional keeps 512 steps an octave, the most that 16 bits allow for
products up to 2^63, and leads the misses of the final run.

## Earlier fix of the DIFF shifts

With the shifts of the first feature table the match was 95.925 %
(40,753 misses). Every miss but eight came from a node where the two paths parted on
a quantity, depth or flow feature. DIFF(x, y, s) floors away s fraction bits, while a
threshold taken from real feature values (bid_qty_0 = 27.4375 with s = 4, for
example) falls inside one fixed-point step. The compiled split value is ceil(t), so
every vector in [t, ceil(t)) goes left in the card and right in the float model.

The fix gives these features finer units and keeps their range for the generated
books. Integer quantities now have shift 0, which is exact up to 32,767, and the flow
EMAs keep 4 of their 8 fraction bits. Saturation caused no miss in either run, so the
smaller range costs nothing on this data. The shifts were chosen on a separate study
of 100,000 vectors (book seed 11, ensemble seed 1) before this run.

| features | draft shift | new shift |
|---|---|---|
| 12..19 bid_qty_i, ask_qty_i, 29 trade_qty, 43..46 size_diff_i | 4 | 0 |
| 47 bid_depth_1, 50 ask_depth_1 | 6 | 0 |
| 48, 49 bid_depth_2, 3 and 51, 52 ask_depth_2, 3 | 6 | 1 |
| 31 net_flow, 53 buy_flow, 54 sell_flow | 8 | 4 |

| run | match | misses | quantity | depth | flow | leaf rounding only |
|---|---|---|---|---|---|---|
| draft shifts (`--shifts draft`) | 95.925 % | 40,753 | 36,418 | 31,683 | 8,604 | 8 |
| new shifts | 99.946 % | 540 | 0 | 228 | 267 | 48 |

A miss is counted under every feature group in which one of its trees parted, so the
group columns add up to more than the miss count. One miss of the new run parted on
flow_imbalance.

## Misses of the final run

| cause | misses |
|---|---|
| trade_notional | 124 |
| flow features (31, 53, 54) | 268 |
| depth features 48, 49, 51, 52 | 202 |
| VWAP gaps (47, 50) | 112 |
| micro_gap | 26 |
| ratio features (20 to 27, 55 to 57) | 67 |
| leaf and base rounding (paths equal) | 45 |
| two features together | 16 |

The cause of every miss is a node where the real value and the fixed-point value lie
on either side of a threshold taken from real values, or, for the leaf-rounding misses,
a fixed score within a few steps of the trigger. No miss came from saturation. All 860
misses are in runs/million_vectors_misses.csv (generated by the command above), with
both scores, both decisions and every node where the paths parted. The first 20 follow.

| vector | instrument | fixed score | float score | buy trigger | sell trigger | fixed | float | cause |
|---|---|---|---|---|---|---|---|---|
| 70 | 248 | -1.529556 | -1.502194 | -0.613647 | -1.517578 | sell | none | ask_vwap_gap x=1298.41 t=1298.25 |
| 690 | 77 | -1.967194 | -1.998087 | -0.427505 | -1.979858 | none | sell | bid_depth_2 x=458.5 t=458.5 |
| 1239 | 3 | -1.087967 | -1.131418 | -0.129623 | -1.117813 | none | sell | ask_depth_2 x=514.5 t=514.5 |
| 3231 | 59 | -0.749283 | -0.869832 | -0.772125 | -1.690720 | buy | none | ask_depth_2 x=994.5 t=994.5; micro_gap x=-1337.58 t=-1337.72 |
| 3684 | 122 | -0.271729 | -0.351062 | -0.345703 | -1.854889 | buy | none | trade_notional x=11289.5 t=11289.2 |
| 6119 | 142 | -0.448532 | -0.501178 | -0.485748 | -1.632736 | buy | none | ask_depth_2 x=2149.5 t=2149.5; ask_depth_2 x=2149.5 t=2149.5 |
| 6580 | 104 | -1.555939 | -1.593746 | -0.314301 | -1.593185 | none | sell | bid_depth_2 x=713.5 t=713.5 |
| 7379 | 104 | -1.589798 | -1.627589 | -0.314301 | -1.593185 | none | sell | bid_depth_2 x=713.5 t=713.5 |
| 7624 | 115 | -0.024323 | -0.087855 | -0.067093 | -1.304245 | buy | none | sell_flow x=549.375 t=549.188 |
| 7878 | 115 | -0.023346 | -0.073497 | -0.067093 | -1.304245 | buy | none | sell_flow x=549.375 t=549.188 |
| 8811 | 116 | -0.359558 | -0.304322 | -0.356949 | -1.559891 | none | buy | sell_flow x=1458.88 t=1458.06 |
| 9250 | 220 | -0.286163 | -0.336093 | -0.296906 | -2.234222 | buy | none | ask_depth_3 x=973.5 t=973.5; bid_depth_2 x=450.5 t=450.5 |
| 11721 | 207 | -1.401596 | -1.450577 | 0.304550 | -1.421707 | none | sell | level_imbalance_0 x=-2586.95 t=-2586.95 |
| 12545 | 97 | -0.202042 | -0.251742 | -0.218597 | -1.767746 | buy | none | net_flow x=-30.0625 t=-30.5625 |
| 12565 | 114 | -1.409286 | -1.334473 | -0.054276 | -1.378128 | sell | none | ask_depth_3 x=703.5 t=703.5 |
| 12843 | 40 | -1.638351 | -1.579079 | -0.355621 | -1.637665 | sell | none | bid_vwap_gap x=-1599.36 t=-1599.02; bid_vwap_gap x=-1599.36 t=-1599.02 |
| 13235 | 83 | -0.476593 | -0.445326 | -0.446503 | -1.682312 | none | buy | net_flow x=-189.625 t=-189.812 |
| 14348 | 120 | -1.089828 | -0.990108 | 0.024124 | -1.035629 | sell | none | ask_vwap_gap x=2019.76 t=2019.94; ask_vwap_gap x=2019.76 t=2019.94 |
| 14967 | 9 | -1.849274 | -1.793008 | -0.035614 | -1.820633 | sell | none | trade_notional x=10982.4 t=10982.2; trade_notional x=10982.4 t=10982.2 |
| 15080 | 56 | -0.225647 | -0.225663 | -0.225662 | -1.858826 | buy | none | leaf rounding, score difference 1.642e-05 |

## Not checked

The book activity comes from the model's own market generator, so the ranges behind
the shifts and units (quantities to 32,767, flow EMAs to 2,047, spreads and VWAP gaps
within the saturation limits above) hold for these books only. The compiler clamps a
threshold beyond the range to 32,767, and the tool reports such misses as saturation.
The 512-tree run has none and the 560-tree run one, from a size_diff_2 above the
range. The RTL computes the same fixed-point features as the model only where the
feature engine's unit test and the top-level testbench show it. The check runs
outside CI because of its length.
