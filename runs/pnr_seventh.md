# Seventh place and route: from no route to the core clock

The sixth record's netlist (f708445) did not route on any seed. This record finds the
cause, takes the flip-flops from 80 % to 70 % of the device, floorplans the units that
the placer scattered, and shortens the feature engine's control paths. Every run used
`make pnr` (flow/pnr.sh: static placer, router1, four seeds side by side) unless marked
as a trial, which adds only --timing-allow-fail.

## Cause: a full device and a legaliser that moves cells far

A placement of f708445 was dumped before routing (a pre-route hook) and its wire use
estimated per tile and per unit. The static placer reported 79.8 % of the flip-flop
sites and 73.0 % of the LUT sites in use, above its 70 % target, and its legalisation
lengthened the placed wire by 57 % (HPWL 570,817 before, 896,314 after). 1,485 control
sets need at least 33,849 of the 41,820 slices for their flip-flops alone. A router2 run
of the same placement, stopped after six iterations at 42,608 overused wires, wrote its
congestion by net: the arbiter's decision, the feature engine's sequence copies and the
book's pipeline led, and the worst tiles lay around the book and the feature engine.

```
Info: ⌁   group FF pre-spacer utilisation 79.80% (target 70.00%)
Info: HPWL after legalise: 896314.000000 (delta: 325496.500000)
```

## Fix 1: fewer flip-flops in the lanes (7d6aebe)

Each lane's node RAM and leaf bank now return their data through the EBR's own output
register (REGMODE OUTREG), which replaces a 72-bit and a 36-bit slice register, writes
its bin code RAMs and its loader data straight from the group registers, and keeps two
instead of eight copies of the code RAM read address. The cycle behaviour is unchanged
(scorer unit test, core test and short run). The DP16KD model of tb/prims gained the
output register and is now read by every simulation.

| netlist | LUT4 | CCU2C | FF | FF share | HPWL after legalise |
|---|---|---|---|---|---|
| f708445 | 37,327 | 5,479 | 66,746 | 80 % | 896,314 (seed 1) |
| 7d6aebe | 37,545 | 5,479 | 57,242 | 68 % | 620,571 to 644,759 (seeds 1 to 3) |

A trial of 7d6aebe routed in 2,351 s (seed 1) and 3,139 s (seed 2).

| clock | target (MHz) | seed 1 | seed 2 |
|---|---|---|---|
| core | 93.75 | 86.10 | 72.31 |
| tx | 125 | 139.47 | 134.72 |
| rx_a | 125 | 124.66 | 95.12 |
| rx_b | 125 | 111.94 | 102.39 |
| rx_c | 125 | 125.77 | 130.67 |
| sdram | 100 | 129.72 | 108.18 |
| usb | 60 | 119.52 | 118.22 |

The failing endpoints of both seeds, listed from the routed timing graph:

- Split tables (26 and 68 core endpoints, up to -0.84 ns). The output register put the
  route from the EBR row into the compare cycle. The tables went back to a slice entry
  register by the compare logic (90d5875).
- Feed FIFOs (78 rx_b endpoints on seed 1, about 500 rx_a and rx_b endpoints on seed 2,
  up to -2.51 ns). The four EBRs of port A's FIFO lay at columns 53, 93, 111 and 120 of
  row 46 and those of port B at columns 105 to 114 of row 70, while both ports' pins are
  on the left edge. flow/floorplan.py now binds them beside the pins (90d5875).
- Feature engine control (6 and 94 core endpoints, up to -3.16 ns), from book.row_valid
  through seven LUTs into the control registers. Its next state is now formed for both
  values of row_valid, which only selects (90d5875).

On seed 1 the hold check failed at one endpoint, the journal record register into the
ring's EBR data input (0.456 ns against 0.228 ns of hold and the assumed 0.30 ns of
skew), and passed on seed 2 with 0.363 ns of tolerated skew. The crossing check passed
on seed 2.

## Fix 2: floorplan (90d5875)

flow/floorplan.py binds 47 cells before placement: both feed FIFOs in row 46 beside the
receive pins, the journal ring in row 70 beside the SDRAM data pins, and the feature
engine's reciprocal tables and 27 multipliers in one block. It stops the run when a
group matches another number of cells than it has sites; with eight journal sites
planned for seven EBRs (a copy of the script, floorplan_bad.py), nextpnr stopped with exit
code 125:

```
RuntimeError: floorplan: journal\.record_crossing\.mem\. matches 7 DP16KD cells, 8 sites are planned
ERROR: Error occurred while executing Python script floorplan_bad.py
```

`make pnr` of 90d5875 routed every seed in 1,091 to 1,383 s and met every clock but the
core on all four.

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 75.11 | 80.34 | 84.47 | 75.28 |
| tx | 125 | 135.37 | 143.60 | 146.46 | 136.97 |
| rx_a | 125 | 136.11 | 154.30 | 134.37 | 129.62 |
| rx_b | 125 | 139.51 | 143.12 | 145.18 | 157.48 |
| rx_c | 125 | 140.08 | 147.19 | 150.06 | 148.88 |
| sdram | 100 | 131.75 | 130.98 | 126.63 | 124.81 |
| usb | 60 | 127.11 | 112.06 | 123.23 | 126.86 |

Every core critical path ran from the feature engine's control registers through the
start decode into the enables of feat_meta, which the placer puts by the binning about
4 ns of wire away (seed 3: 1.29 ns of logic, 10.55 ns of wire). Synthesis had also
shared the start decode with the enables of the row register, which spread across the
engine.

## Fix 3: feature engine control (5c4341e, d9aa01b)

c0e0a33 rewrote the RTL for Icarus without changing its logic, which changed the
arbiter's netlist (runs/ooc_arbiter.md). 5c4341e then takes feat_meta a cycle after the
start, which is exact because no admission falls on a start or the cycle after it (the
feature testbench now stops if one does, and stopped on a copy that admits from step 1),
and gives the row register its own sequence copy, so that its enables share no logic
with the control.

`make pnr` of 5c4341e (38,347 LUT4, 58,283 FF) routed seeds 1, 3 and 4 in 1,126 to
1,356 s; seed 2 still had 27,538 overused wires after 1,793 s and was stopped.

| clock | target (MHz) | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|
| core | 93.75 | 88.53 | 89.39 | 84.20 |
| tx | 125 | 161.71 | 156.86 | 141.16 |
| rx_a | 125 | 150.13 | 156.94 | 148.83 |
| rx_b | 125 | 164.72 | 160.54 | 147.84 |
| rx_c | 125 | 159.77 | 164.61 | 149.32 |
| sdram | 100 | 136.65 | 133.49 | 129.95 |
| usb | 60 | 130.38 | 119.32 | 110.27 |

On seeds 3 and 4 the worst core path ran from the book's row_beat register into one
beat decode that synthesis shared between all eleven sequence copies (3.1 to 4.4 ns of
wire on each side of it). d9aa01b gives every copy and the control a kept copy of the
beat number from the book. On seed 1 the worst path was the arbiter's decision, from a
feed's head view through the empty flags into the enables of the wait state, 11.30 ns
with 9.38 ns of wire across rows 36 to 78.

## Result on d9aa01b

Synthesis: 38,232 LUT4, 5,479 CCU2C (49,190 LUT4 with carry cells), 1,765 DPR16X4,
58,316 FF (70 %), 176 EBR, 27 MULT18X18D, 2 PLL. `make pnr` routed every seed in 1,316
to 1,819 s, with the release checks running beside it.

| clock | target (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 95.31 | 88.87 | 82.63 | 92.87 |
| tx | 125 | 147.89 | 143.53 | 131.49 | 160.80 |
| rx_a | 125 | 151.38 | 144.63 | 147.15 | 142.78 |
| rx_b | 125 | 144.34 | 155.28 | 157.04 | 154.68 |
| rx_c | 125 | 155.38 | 157.58 | 152.09 | 155.35 |
| sdram | 100 | 128.73 | 136.09 | 132.22 | 135.39 |
| usb | 60 | 125.00 | 123.82 | 116.86 | 120.96 |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 95.31 MHz (PASS at 93.76 MHz)
```

Seed 1 meets every clock with the core 0.17 ns inside its period. The routed checks pass
on all four seeds, and on seed 1 the crossing check bounds 1,151 timed paths and 735
distributed RAM reads between domains with none unexplained, and the hold check passes
every domain with up to 0.363 ns of skew that nextpnr does not see (the assumed bound is
0.30 ns). The interface budgets of all four seeds put the USB outputs 0.095 to 0.141 ns
short of the bridge's assumed setup and every other margin above zero
(runs/interface_budget.md). The worst core paths of seeds 2 and 4 are the feature
engine's sequence copy of the row register into the enables of the flow sums (11.25 ns,
10.17 ns of wire) and the arbiter's empty flags into the enables of its timeout state
(10.77 ns, 8.85 ns of wire).

The committed seed meets every clock, hold and the routed checks, but none of seeds 2
to 4 meets the core (82.63 to 92.87 MHz), so `make pnr` reports timing as not closed:

```
timing: NOT closed (committed seed met, 0 of 3 other seeds met)
```

`make bitstream` depends on `make pnr` and stops with it. ecppack run by hand on seed
1's configuration packs it (1,753,290 bytes compressed, 3 s).

## Placement

![placement](img/pnr_seventh_placed.png)

Placement of seed 1 of d9aa01b, the committed seed. Darker is fuller.

## Not done

The core clears on seed 1 by 0.17 ns, so the next change to the core's logic can lose
it. The arbiter's decision and the feature engine's enables spread across 40 to 80 rows
and are the next paths to shorten. The USB outputs miss the bridge's assumed setup by
0.141 ns on seed 1 (runs/interface_budget.md). The global clock networks carry zero
delay in nextpnr, so the core's 0.17 ns and every hold figure rest on that model and on
the assumed 0.30 ns skew bound.
