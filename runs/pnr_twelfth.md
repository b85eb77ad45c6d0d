# Twelfth place and route: every seed meets every clock at 560 trees

`make pnr` was run on 43fda8d, which takes the netlist of the eleventh record
(1944398, runs/pnr_eleventh.md) with be156a2's tree limits and a fix at each of the
three paths that missed there:

- c33c84b: the binning decodes the pair of a held split write in each of its 32 pairs,
  as the write is taken, where one five-bit register was compared in every pair
  (seed 3 missed the core by 0.035 ns from write_pair).
- c33c84b: port A's decoder keeps whether messages remain in a register of its own,
  formed from the next values of the message count and of the messages seen, so the
  six-bit compare is off the byte counters' enables (seed 3 missed rx_a by 0.148 ns
  from message_count).
- 43fda8d: the arbiter forms each slot's ahead flag beside its compares, so the slow
  decisions select one registered flag for the head (seed 4 missed the core by
  0.206 ns from the slot copy of the landing flags into the slow decision registers).

The unit testbenches (11 of 11) and the short top-level run (28 of 29, late_pair the
listed miss) passed on 43fda8d before the route. The four seeds ran side by side with
flow/pnr.sh, the floorplan of the specification and the routed checks of every seed,
in 42 minutes of wall time beside other runs. The verdict:

```
timing: closed (committed seed met, 3 of 3 other seeds met)
```

Synthesis gave 42,950 LUT4 (1,284 of them hold buffers in front of 1,846 block RAM
inputs), 5,815 CCU2C, 1,909 DPR16X4, 62,279 FF, 185 EBR, 27 MULT18X18D and 3 PLL.

## Per seed

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 96.91 | 99.20 | 94.88 | 100.31 |
| tx | 125 | 143.06 | 145.24 | 145.75 | 137.61 |
| rx_a | 125 | 137.89 | 146.05 | 157.23 | 132.03 |
| rx_b | 125 | 154.68 | 149.61 | 145.45 | 154.99 |
| rx_c | 125 | 159.52 | 156.08 | 161.34 | 167.36 |
| sdram | 100 | 135.24 | 139.72 | 133.37 | 142.05 |
| usb | 60 | 133.98 | 121.07 | 125.57 | 127.55 |

Hold passes on every seed with no violation, and every domain tolerates 0.394 ns of
clock skew that nextpnr does not see. The hold check finds 4,323 block RAM inputs fed
straight from a flip-flop on every seed and none exposed. Every seed has 1,167 timed
crossing paths and 735 distributed RAM reads within their bounds, none unexplained.
Every interface margin is positive on every seed:

| interface | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| USB outputs, setup at the bridge (ns) | 2.248 | 2.248 | 2.248 | 2.248 |
| USB inputs, setup at the IDDRX1F (ns) | 1.638 | 1.638 | 1.638 | 1.638 |
| SDRAM write data, setup (ns) | 2.178 | 1.723 | 1.984 | 2.029 |
| SDRAM output enable, setup (ns) | 2.004 | 2.004 | 1.714 | 1.959 |

RGMII receive keeps 1.047 ns of setup and 0.785 ns of hold, RGMII transmit 0.500 ns
each, SDRAM command and address 3.000 and 3.700 ns and the read capture 2.494 and
3.605 ns, on every seed, all at the assumed figures of the budget.

## Closest paths

The slowest core path of each seed, from nextpnr's report:

| seed | core path (ns, period 10.666) | from | to |
|---|---|---|---|
| 1 | 10.319 | order builder buy_position (X120/Y52) | order builder clear (X122/Y79) |
| 2 | 10.081 | feature engine sequencer copy (X122/Y56) | the same group (X117/Y59) |
| 3 | 10.540 | order builder buy_position (X105/Y57) | order builder clear (X122/Y79) |
| 4 | 9.969 | arbiter feed B copy of E (X12/Y19) | control decision (X10/Y21) |

None of the three paths that missed in the eleventh record is the slowest of its
clock on any seed. The order builder's path from a side's position to the clear flags
spans 22 to 27 rows on seeds 1 and 3 and leaves 0.126 ns on seed 3, the smallest core
margin of the four; it is the next candidate for a register of its own. On port A the
new register's own enable is the slowest rx_a path of seed 1 (7.252 ns of 8).

## Placement

![placement of seed 1](img/pnr_twelfth_placed.png)

Placement of the committed seed, drawn by tools/placement_groups.py: lane groups in
alternating blues and greens, binning red, the feature engine orange, the book and
scheduler brown, the arbiter purple, the order builder teal, port C magenta and the
adder tree black.

## Not run here

The bitstream and the other release checks of this netlist are in the release record
of the 560-tree design, from `make release` on a clean checkout.
