# Hold at the block RAM inputs

nextpnr gives the global clock networks zero delay, so tools/check_hold.py covers the
skew between a register and the block RAM it feeds with an assumed 0.30 ns. Twice a
flip-flop placed in the slice beside a block RAM reached a DIB input 0.456 ns after the
edge, against 0.228 ns of hold (-0.072 ns). This record removes that exposure at the
block RAM inputs and shows the routed result on seeds 2 and 3 of the netlist of
401453c, against the same seeds of 6d452a9.

## Cause

A flip-flop's clock-to-Q delay is at least 0.378 ns in the Trellis cell data of speed
grade 7, and the shortest route nextpnr found from a neighbouring slice into a block
RAM added 0.077 ns. The DP16KD hold times differ by input, from 0.003 ns (ADA) to
0.357 ns (WEB). Every input whose hold exceeds 0.378 - 0.30 = 0.078 ns keeps the bound
only through its route. On 6d452a9 a flip-flop drives 5,818 block RAM inputs with no
cell between, and 1,747 of them are of that kind:

| input | hold (ns) | driven straight by a flip-flop, 6d452a9 | buffer LUTs needed |
|---|---|---|---|
| ADA | 0.003 | 1,517 | 0 |
| DIA | 0.028 | 2,544 | 0 |
| CEA, CEB | 0.061, 0.065 | 5, 5 | 0 |
| ADB | 0.093 | 1,451 | 1 |
| WEA | 0.095 | 152 | 1 |
| DIB | 0.228 | 128 | 1 |
| WEB | 0.357 | 16 | 2 |

The 2,672 block RAM data bits named in the README before this change are the DIA and
DIB rows together. Port A's data inputs keep 0.350 ns with no route at all, so of the
data bits only the 128 on port B were exposed, while the read addresses on port B (lane
node and leaf addresses, binning) and the write enables were exposed as well and had
not been counted. Seed 3 of 6d452a9 shows it: lane node and leaf address registers sit
beside their RAMs and reach ADB 0.456 ns after the edge, 0.063 ns from the bound.

The Trellis timing data cannot replace the assumed bound. The interconnect file of
speed grade 7 has 368 delay classes, all for general routing, slices and block RAM. The
Trellis pip classifier names the pips out of the global branch wires global_to_*, and
no such class is in the file (nor in speed grades 6 and 8), the clock tree's other pips
get no class, and the cell file has no global buffer. nextpnr's chip database gives such
pips a default delay, and its timing analysis leaves the clock nets out. No per-tile or
per-branch clock delay can be read from the data, so no skew bound can be derived.

A placement rule was not taken either. The RAMs other than the 47 bound cells of the
floorplan have no site before placement, so a pre-placement rule cannot know which
slices lie beside them, and the distance a rule would keep is itself turned into delay
only by the same routing model.

## Fix

flow/ram_hold.py runs after synthesis (401453c). It reads the minimum clock-to-Q
(0.378 ns) and LUT (0.176 ns) delays and every DP16KD hold time from the Trellis cell
data, and gives every block RAM input that a flip-flop drives straight as many buffer
LUTs as it needs to keep 0.30 ns with no route: clock-to-Q plus the LUTs, less the hold
time. The LUTs of one flip-flop form a chain that its RAM inputs share. The hold check
now lists, for every seed, the inputs a flip-flop still drives straight and those among
them that are exposed, and fails when one of those misses the bound after its route.

| netlist | inputs behind LUTs | LUT4 added | LUT4 with carry cells | share of the device |
|---|---|---|---|---|
| 6d452a9 (512 trees) | 1,747 of 166 block RAMs | 1,218 from 1,214 flip-flops | 49,677 to 50,895 | 59.4 % to 60.9 % |
| 9450916 on main (560 trees, 35 lanes) | 1,846 of 175 block RAMs | 1,284 from 1,280 flip-flops | 52,330 to 53,614 | 62.6 % to 64.1 % |

The 560-tree figure comes from synthesizing 9450916 with its own flow and running
flow/ram_hold.py on the result, outside the branch. The step needs no change to the RTL
for the added lanes.

## Routed result

The netlist of 6d452a9 was routed again with `make pnr-trial` (seeds 2 and 3), which
reproduced the ninth record's figures for both seeds. The netlist of 401453c was routed
on the same seeds with flow/pnr.sh and the same settings (TIMING_ALLOW_FAIL=1, output
in a folder of its own), one seed started as each seed of the first run finished, so
that two seeds routed at a time. `make routed-checks` then ran on every seed.

| figure | seed 2, 6d452a9 | seed 2, 401453c | seed 3, 6d452a9 | seed 3, 401453c |
|---|---|---|---|---|
| core (MHz, target 93.75) | 100.24 | 100.39 | 95.68 | 93.47, missed |
| tx (125) | 146.31 | 135.46 | 146.41 | 152.07 |
| rx_a, rx_b, rx_c (125) | 153.21, 153.28, 144.84 | 139.96, 164.02, 166.11 | 149.21, 139.51, 157.83 | 148.21, 163.96, 142.57 |
| sdram (100) | 132.75 | 129.40 | 134.34 | 135.39 |
| usb (60) | 113.46 | 113.48 | 116.39 | 121.46 |
| block RAM inputs driven straight by a flip-flop | 5,818 | 4,071 | 5,818 | 4,071 |
| of them exposed | 1,747 | 0 | 1,747 | 0 |
| worst exposed input after the skew bound (ns) | 0.292 | none | 0.063 | none |
| earliest ADB arrival, less hold (ns) | 0.592 | 0.855 | 0.363 | 1.070 |
| earliest DIB arrival, less hold (ns) | 0.715 | 0.906 | 0.527 | 0.747 |
| earliest WEA arrival, less hold (ns) | 0.622 | 0.934 | 0.622 | 1.051 |
| earliest WEB arrival, less hold (ns) | 1.325 | 1.746 | 1.257 | 1.815 |
| largest skew every domain tolerates (ns) | 0.394 | 0.394 | 0.363 | 0.394 |
| hold, crossings (1,151 timed paths, 735 RAM reads) | pass, pass | pass, pass | pass, pass | pass, pass |

The 4,071 inputs still driven straight are port A's data (2,544), address (1,517) and
the reciprocal tables' clock enables (10), whose margin with no route is at least
0.313 ns. Every exposed input of 6d452a9 now sits behind its LUTs, and the worst block
RAM input of the new netlist keeps 0.128 ns after the bound (DIA, 0.456 ns against
0.028 ns of hold). The smallest tolerated skew of both new seeds, 0.394 ns, is set by
register-to-register paths (0.662 ns against 0.268 ns of hold), no longer by a block
RAM. Seed 3 of 6d452a9, before:

```
core      data   119188     0.456  0.093   0.063       0
  core data: core.u_scorer.group[1].lane[1].u_lane.a0[14] -> core.u_scorer.group[1].lane[1].u_lane.node_ram.block[1].ram ADB4
largest skew every domain tolerates: 0.363 ns
block RAM inputs fed straight from a flip-flop: 5818, exposed (clock to Q less hold below the skew bound): 1747
    0.063  core.u_scorer.group[1].lane[1].u_lane.a0[14] -> core.u_scorer.group[1].lane[1].u_lane.node_ram.block[1].ram ADB4
    0.063  core.u_scorer.group[2].lane[2].u_lane.leaf_addr[10] -> core.u_scorer.group[2].lane[2].u_lane.leaf_ram.block[0].ram ADB4
check_hold: pass
```

Seed 3 of 401453c, after:

```
core      data   119188     0.662  0.268   0.094       0
largest skew every domain tolerates: 0.394 ns
block RAM inputs fed straight from a flip-flop: 4071, exposed (clock to Q less hold below the skew bound): 0
check_hold: pass
```

The LUTs cost little setup time. The slowest of the 1,747 paths through them keeps
3.765 ns of slack on seed 2 and 2.875 ns on seed 3 (a lane's node address, a0[20], into
ADB10). Seed 3 misses the core clock by 0.033 ns at one endpoint, on the arbiter's
forget path, which passes no hold LUT:

```
build/pnr-fix/seed3: 1 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.033     1  core.arb_forget -> core.u_arbiter.landing
```

This is the seed-to-seed movement of the core that the README lists under timing
margin. The USB outputs keep 0.002 ns of the bridge's assumed setup on both new seeds
(-0.141 ns on seed 2 of 6d452a9), and the SDRAM output enable keeps 2.012 ns or more.

## Checks seen to fail

tests/test_routed_checks.py builds a small routed seed with a flip-flop beside a
block RAM. Wired straight to DIB0 it fails with `fault: 1 exposed block RAM inputs
below zero, worst -0.087 ns`, and through a buffer LUT it passes with no exposed input.
tests/test_ram_hold.py checks the chains on a small netlist (one LUT for DIB, two for
WEB, none for DIA or a logic-driven input), and that a second run and a netlist without
a block RAM stop the step.

On routed data, a copy of seed 2 of 401453c had the LUT in front of
core.u_model_loader.buy_mirror.0.0 DIB9 taken out of the dump and the SDF file, with
the flip-flop wired to the pin over 0.077 ns of route:

```
block RAM inputs fed straight from a flip-flop: 4072, exposed (clock to Q less hold below the skew bound): 1
   -0.087  core.u_model_loader.buy_mirror.0.0_DIB9 -> core.u_model_loader.buy_mirror.0.0 DIB9
fault: core data: 1 endpoints below zero, worst -0.087 ns
fault: 1 exposed block RAM inputs below zero, worst -0.087 ns
check_hold: FAIL
```

Seed 3 of 6d452a9 checked with `--skew 0.37` fails at the six lane addresses that
tolerate 0.363 ns (`fault: 6 exposed block RAM inputs below zero, worst -0.007 ns`).

## Not checked

Seeds 1 and 4 were not routed, so `make pnr` and its verdict did not run on 401453c,
and seed 3 misses the core by 0.033 ns. The skew bound of 0.30 ns is still assumed, and
no figure from a data sheet or from the Trellis data supports it. Register-to-register
paths between slices (0.268 ns of hold) and the write inputs of LUT RAM (up to 0.320 ns)
still depend on their routes for part of the bound. Their worst routed margin is
0.094 ns after it on both new seeds. Every figure rests on nextpnr's delay model, whose
delays come from the Trellis data. The 560-tree netlist was synthesized and counted
but not routed. The full CI set was not run on 401453c. The pytest suite passed (143
cases and one listed expected failure), `make pack` passed, both routed seeds keep all
1,218 LUTs, and `make netlist-sim` passed burst_frames on the synthesized netlist with
the LUTs in it (covered class 2,954 ns, as on 6d452a9).
