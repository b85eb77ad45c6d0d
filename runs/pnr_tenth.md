# Tenth place and route: the 560-tree scorer on a floorplan

The second release scores up to 560 trees on 35 lanes in nine code-load groups, with a
sixth adder level and 185 of the 208 EBR in use. This record places that scorer on a
floorplan that binds every lane's and every split table's block RAM, reads the trial
routes of that floorplan, and gives `make pnr` on the netlist that takes their fixes.
Every run used flow/pnr.sh (static placer, router1, four seeds side by side); trial
runs add only --timing-allow-fail.

## Floorplan

In its final form (fb4b2c7) flow/floorplan.py binds 204 block RAMs and multipliers
before placement: the 47 of the first release, the 32 split tables in row 22, the
book's and the scheduler's 20 EBRs in row 46, and the 105 lane EBRs by lane group in
rows 82, 70 and 46. The specification's Floorplan section gives the sites. Its first
form (f6eceb5) bound 184 cells, with the book and the scheduler left free. With the
lane count set to 34 in a copy of the script, nextpnr stopped on the trial netlist
below before placement:

```
RuntimeError: floorplan: core\.u_scorer\.group\[8\]\.lane\[\d\]\.u_lane\.(node|leaf)_ram\. matches 9 DP16KD cells, 6 sites are planned
ERROR: Error occurred while executing Python script floorplan_bad.py
```

## Trial routes of the first floorplan

The first floorplan (f6eceb5) put split tables 0 to 15 at columns 15 to 49 and 16 to 31
at columns 78 to 111 of row 22, and the lane groups as they are now. It was routed with
the first release's RTL (6d452a9) and the scorer at 35 lanes, which is the 560-tree
scorer without its tree count: 38,934 LUT4, 5,604 CCU2C, 61,177 FF, 185 EBR.

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 95.44 | 86.11 | 91.98 | 96.92 |
| tx | 125 | 131.67 | 137.31 | 142.53 | 144.01 |
| rx_a | 125 | 154.66 | 153.96 | 150.42 | 144.86 |
| rx_b | 125 | 163.43 | 157.41 | 145.37 | 153.92 |
| rx_c | 125 | 152.84 | 159.92 | 151.19 | 154.32 |
| sdram | 100 | 117.98 | 110.38 | 124.13 | 109.13 |
| usb | 60 | 122.90 | 111.86 | 126.17 | 117.86 |

Crossings and hold passed on all four seeds, with 0.363 ns of tolerated skew in every
domain. The closest hold end is a lane's leaf address into its leaf bank (0.456 ns
against 0.093 ns of hold), the same exposure as in the first release. No scorer,
binning or feature engine endpoint failed on any seed. All failing core endpoints but
one start at the arbiter:

```
seed2: 62 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.947    32  core.u_arbiter.for_e -> core.u_arbiter.expected_copy[0]
 -0.457    29  core.u_arbiter.for_e -> core.u_arbiter.expected_next_copy[0]
 -0.021     1  core.u_book.sweep_next -> core.u_book.open_next
seed3: 11 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.206     7  core.u_arbiter.for_e -> core.u_arbiter.expected_copy[0]
 -0.158     1  core.arb_forget -> core.u_arbiter.for_e
```

On seed 2 the fast decision copy of feed A's E starts at X7/Y39, passes a LUT at
X8/Y16 and five more at X7/Y38 to X11/Y26, and ends at an E register at X3/Y4:

```
    0.460  X7/Y39/SLICEC.FF0    core.u_arbiter.for_e_LUT4_Z_C_LUT4_C_A_TRELLIS_FF_Q.Q
    2.620  X8/Y16/SLICEB.K1     core.u_arbiter.for_e_LUT4_Z_C_LUT4_Z_D_LUT4_Z_C_LUT4_Z_D_LUT4_Z_1.D
    7.698  X8/Y38/SLICEB.K0     core.u_arbiter.for_e_LUT4_Z_1.F
    9.399  X11/Y26/SLICEA.K1    core.u_arbiter.for_e_LUT4_D_1.F
   11.613  X3/Y4/SLICEB.FF0     core.u_arbiter.expected_copy[0]_TRELLIS_FF_Q_65.CE
```

The placement shows why: the binning pairs and the feature engine filled the upper
half from column 15 on, and the arbiter was squeezed into columns 3 to 11 from row 4 to
row 39, so feed A's 128 E registers and the decision that enables them lay 35 rows
apart.

## Changes for the 560-tree netlist

- Port C transmit (7a2d10c). Seed 4 of 6d452a9 missed tx at 120.69 MHz on the path from
  the MAC's tx_valid at X122 to the RGMII output register at X4. The only gate on the
  paths from the MAC to the output registers was TX_EN xor TX_ER. The MAC now keeps
  that value in a register of its own, so every such path is a register, one wire and
  a register, however far apart the placer puts them. The mac unit tests pass.
- The ninth record's trial C, written again (349e794, 68fbdff): four output groups of
  16 features in the feature engine, each with its own sequence copy (13 copies) and a
  registered step 9 enable; the scorer's split write from a flag of its own; and each
  binning pair's next probe merged with the other address loads ahead of the compare,
  with keep on the merged terms, so the compare passes one gate to the port address.
  The binning change costs 467 LUT4 against the first release's binning on the same
  netlist.
- The arbiter's fast decision into E (c345c8d). Each feed's copy of E is written in
  two halves of 32 bits, each enabled by a decision copy of its own, so no decision
  drives more than 64 enables. The arbiter testbench checks every cycle that both
  halves' view and compare copies equal the control copy; with one half's view held
  for a cycle, it failed at cycle 45 of skew_duplicates.
- The split tables take every open site of row 22 from column 31 to 114 (398c38c), to
  leave the upper left to the arbiter.

The scorer's kind write, the other path that replaced trial C's in the ninth record,
did not show in any report of this record, so it was left as it is.

With the 560-tree RTL merged in (4cc606d), synthesis of 398c38c gave 41,583 LUT4,
5,821 CCU2C, 62,149 FF, 1,909 DPR16X4, 185 EBR and 27 MULT18X18D.

## make pnr on 398c38c

| clock | target (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 90.83 | 89.27 | 85.68 | stopped |
| tx | 125 | 141.28 | 139.39 | 143.10 | |
| rx_a | 125 | 128.01 | 134.83 | 146.95 | |
| rx_b | 125 | 150.29 | 132.89 | 151.17 | |
| rx_c | 125 | 151.61 | 156.01 | 173.64 | |
| sdram | 100 | 134.70 | 144.30 | 138.72 | |
| usb | 60 | 121.57 | 115.04 | 118.08 | |

Seed 4 still had 47,774 overused wires after 3,446 s of routing (its placement
estimated the core at 65.10 MHz and rx_a at 98.31 MHz) and was stopped, with the
run, to start the next netlist. Every failing core endpoint of seeds 1 to 3 lies in
the arbiter, from the feed words through the compares to the registered compare
copies and the slow decisions:

```
seed1: 14 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.343     3  core.arb_feed_data[184] -> core.u_arbiter.for_feed
 -0.343     7  core.arb_feed_data[184] -> core.u_arbiter.for_e
seed2: 14 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.536     2  core.u_arbiter.landing_flags -> core.u_arbiter.empty[0]
 -0.303     7  core.u_arbiter.landing_flags -> core.u_arbiter.for_e
seed3: 26 core endpoints below 0.000 ns of slack, period 10.666 ns
 -1.005    12  core.arb_feed_data[187] -> core.u_arbiter.for_e
 -0.716     2  core.arb_feed_data[187] -> core.u_arbiter.empty[0]
```

No endpoint ends at a copy of E any more, and none lies in the scorer, the binning or
the feature engine. On seed 1 the feed A word leaves its slice at X5/Y56, is compared
at X4/Y60 and reaches a compare copy at X15/Y9, 51 rows up. The book's 18 EBRs, left to
the placer, went to the twelve sites of row 22 left of column 31 and to six sites
between columns 22 and 33 of row 46. The book's logic filled columns 8 to 28 from row 21 to 52, and the
arbiter moved above it into the top left corner (half of its cells above row 16),
while its feed FIFOs sit in row 46. The floorplan of fb4b2c7 binds the book's RAMs and
the scheduler's to row 46, right of the feed FIFOs.

## Checks of the RTL changes

The changes of this record keep the cycle timing. On the RTL of fb4b2c7, which has the
560-tree RTL and the network settings merged in, the 11 unit testbenches pass and the
short testbench passes 28 of its 29 scenarios, late_pair being the listed miss at
3,421 ns, with burst_frames at 2,967 ns and long_frame at 2,934 ns, as in the 560-tree
testbench record. Applied to the first release's RTL (594980f, 32 lanes), they pass
the 11 unit testbenches and 23 of 24 short scenarios with burst_frames at 2,954 ns and
late_pair at 3,405 ns, the figures of 594980f. The other stages of `make test` pass on
fb4b2c7's RTL too: lint, the pin and clock checks, pytest (167 passed, 2 expected
failures), synthesis, packing and the planted faults (4 of 4 caught).

## make pnr on fb4b2c7

fb4b2c7 binds the book's 18 EBRs to columns 22 to 60 of row 46 and the scheduler's two
to columns 62 and 64, which leaves 8 EBR to the placer. It also carries the network
settings of the merged RTL. Synthesis: 41,597 LUT4, 5,813 CCU2C, 62,222 FF, 1,909
DPR16X4, 185 EBR, 27 MULT18X18D. `make pnr` took 64 min 49 s beside other runs.

| clock | target (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 103.54 | 98.22 | 98.43 | 103.08 |
| tx | 125 | 141.40 | 137.99 | 147.73 | 134.64 |
| rx_a | 125 | 136.84 | 143.45 | 134.68 | 137.40 |
| rx_b | 125 | 141.38 | 146.69 | 156.59 | 139.80 |
| rx_c | 125 | 160.88 | 157.53 | 141.38 | 130.94 |
| sdram | 100 | 133.90 | 135.56 | 117.01 | 131.96 |
| usb | 60 | 117.79 | 135.12 | 116.29 | 117.01 |

```
timing: closed (committed seed met, 3 of 3 other seeds met)
```

Every seed meets every clock. The core clears its period by 1.008 ns on seed 1, 0.485
ns on seed 2, 0.507 ns on seed 3 and 0.965 ns on seed 4, where the first release
cleared 0.17 to 0.69 ns. The closest core endpoints (tools/setup_paths.py with a slack
bound) lie in the scheduler, the arbiter, the book and the binning write:

```
build/pnr/seed1: 6 core endpoints below 1.100 ns of slack, period 10.666 ns
  1.008     3  core.u_scheduler.decided_replay -> core.u_scheduler.decided_replay
  1.080     2  core.arb_feed_data[170] -> core.u_arbiter.empty[0]
build/pnr/seed2: 5 core endpoints below 0.600 ns of slack, period 10.666 ns
  0.485     2  core.arb_feed_data[196] -> core.u_arbiter.for_e
  0.496     1  core.u_book.current -> core.u_book.next_action
build/pnr/seed3: 1 core endpoints below 0.600 ns of slack, period 10.666 ns
  0.507     1  core.u_scorer.u_binning.write_pair[1] -> core.u_scorer.u_binning
build/pnr/seed4: 4 core endpoints below 1.000 ns of slack, period 10.666 ns
  0.965     1  core.u_arbiter.claim -> core.u_arbiter.empty[0]
  0.970     1  core.u_arbiter.claim -> core.u_arbiter.for_e
```

Crossings and hold pass on all four seeds: 1,167 timed crossing paths and 735
distributed RAM reads within their bounds, none unexplained, and every domain
tolerates 0.363 ns of clock skew against the assumed 0.30 ns. The closest hold end is
again a lane's address register into its own EBR (0.456 ns against 0.093 ns of hold).
Port C's transmit path meets tx on every seed although its cells still spread from
column 29 to 117 (seed 1).

| figure (ns) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| USB strobes and data out, setup at the bridge (assumed 8 ns) | -0.525 | -0.012 | -0.357 | -0.922 |
| SDRAM write data, setup, hold | 2.344, 3.730 | 2.249, 3.730 | 2.373, 3.730 | 2.371, 3.730 |
| SDRAM output enable, setup, hold | 1.842, 4.010 | 2.009, 4.010 | 2.009, 4.016 | 1.841, 4.016 |

| core (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 6d452a9, 512 trees, first floorplan (ninth record) | 95.32 | 100.24 | 95.68 | 95.88 |
| 35 lanes on 6d452a9's RTL, floorplan f6eceb5 (trial) | 95.44 | 86.11 | 91.98 | 96.92 |
| 398c38c, split tables from column 31, book free | 90.83 | 89.27 | 85.68 | stopped |
| fb4b2c7, book and scheduler bound | 103.54 | 98.22 | 98.43 | 103.08 |

## Placement

![placement](img/pnr_tenth_placed.png)

Placement of seed 1 of fb4b2c7, the committed seed, one pixel block per tile in the
colour of the group that has most cells there: lane groups in alternating blues and
greens (groups 0 to 3 along the bottom, 4 to 6 above them, 7 and 8 in the middle
right), binning red, feature engine orange, adder tree black, book and scheduler brown,
arbiter purple, order builder teal, port C magenta, everything else grey. The white
lines are the EBR rows.

## Not done

The USB outputs miss the bridge's assumed setup on every seed, by up to 0.922 ns, and
the phase-advanced clock that would fix them is not built. Half of the arbiter's cells
still lie above row 20, far from its feed FIFOs in row 46, and it holds the closest
core paths of seeds 2 and 4 and one within 0.1 ns of the closest on seed 1. Port C's transmit path was not floorplanned. The kind write,
the hold exposure of the lanes' and split tables' address registers and the placer's
region constraints were not tried. Seed 4 of 398c38c was stopped before its route
finished. The full-length testbench, `make release` and the interface budgets of the
trial routes beyond the USB and SDRAM lines were not run or read. The global clock
networks carry zero delay in nextpnr, so every setup and hold figure rests on that
model and on the assumed 0.30 ns skew bound.
