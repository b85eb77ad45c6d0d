# Arbiter and receive path, out-of-context timing

The arbiter with one-cycle sequence-only messages (rtl/arb/arbiter.sv with the package)
was synthesized alone and placed and routed out of context at 125 MHz, a third above the
93.75 MHz core clock, on seeds 1, 2 and 3 side by side. The receive path (feed_rx_path
with mac_rx, feed_decoder and feed_fifo) changed with it and was run at 166 MHz as in
runs/ooc_receive.md, its core side judged against 125 MHz. The "before" rows are the
netlists of fee9975.

```
yosys -p "read_slang rtl/common/tenorite_pkg.sv rtl/arb/arbiter.sv --top arbiter" \
      -p "synth_ecp5 -nowidelut -top arbiter -json arbiter.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 125 \
  --json arbiter.json --seed N

yosys -p "read_verilog -lib +/ecp5/cells_bb.v" \
      -p "read_slang <package, reset_sync, sync_bits, crossing_reset(_side), handshake_sync,
          counter_bank, crc32_byte, mac_rx, feed_decoder, feed_fifo, feed_rx_path> --top feed_rx_path" \
      -p "synth_ecp5 -nowidelut -top feed_rx_path -json feed_rx_path.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 166 \
  --json feed_rx_path.json --seed N
```

## Cause and fix

In the full device the arbiter's wait and timeout decision, which fed the enables of
the session state, was the worst core path (10.93 ns to 11.52 ns against 10.67 ns). In
the new arbiter restarts, drops of older heads, skips, waits and timeouts are found one
cycle after the heads settle and taken from registers in the next cycle, so the session
state (started, session, waiting, timer, the timed-out marks) is enabled from those
registers, the settling flag and the pass. Of the session state only the timed-out
marks keep their names through synthesis. In a run of the final netlist with those names
kept (below), their worst endpoint is 6.26 ns to 6.60 ns on the three seeds, the slow
decision registers that keep their names 3.9 ns to 5.5 ns and the skip target 6.4 ns
to 7.5 ns.

Passes and duplicates are decided in the cycle after the compares, so the compares and
the pass now fill a cycle each. The unfinished change reached 117.03 to 120.69 MHz.
Its worst paths ran from a slot's session through a 16-bit subtraction and a zero test
into the number compares, and from the compares into four registered copies of the
slot state. Three changes followed, each rerun on the unit testbench, and took the three
seeds to 125.61 to 130.50 MHz.

* The session of each slot is compared a cycle ahead, against the session and against
  the one a pending restart brings, and only the number compares stay in the cycle.
* The compares of the slots are registered once, next to the compare logic, and the
  decision copies read that register.
* The output register uses the control copy of the decision, and the skip target is
  registered when the skip is found.

A copy of E that catches up one cycle late, with the owed pass entering the compares as
their lowest bit, was tried and left out: each feed's owed bit reached nine carry chains
and the three seeds fell to 114.77 to 118.61 MHz.

With the arrival timestamp taken beside every word (below), which adds 24 bits to what
a slot takes with a message's first word, the three seeds gave 115.42 to 122.65 MHz. The
worst path of every seed runs from a feed's decision copy into the enables of that
feed's copy of E (128 registers). In the run with names kept, the worst named endpoints
are the copy of E (7.85 ns to 8.20 ns) and the registered session compares of the slots
(up to 8.11 ns).

```
Info:   clk-to-q  0.46  0.46 Source for_feed_LUT4_Z_1_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_C_LUT4_C_B_LUT4_Z_A_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.66 Source expected_copy[0]_TRELLIS_FF_Q_76.CE
Info: 1.92 ns logic, 6.75 ns routing
ERROR: Max frequency for clock 'clk': 115.42 MHz (FAIL at 125.00 MHz)
```

The feed FIFO's read side first took each word's place in its message from the type
and instrument flag of the word before, to put the timestamp into word 2. That decode
sat behind the block RAM output (5.05 ns clock to out) and took the core side to 114.32
to 121.70 MHz. The read side now passes the frame's timestamp beside every word, as it
does the session, and decodes nothing. Its worst core path on seed 1 is again a plain
capture behind the RAM.

```
Info:   clk-to-q  5.05  5.05 Source fifo.mem.0.1.DOB11
Info:      setup  0.00  6.91 Source fifo.fetch_header_LUT4_Z_D_LUT4_Z_2_D_TRELLIS_FF_Q.M
Info: 5.05 ns logic, 1.86 ns routing
```

## Results

Maximum frequency after routing, in MHz.

| netlist | clock | target | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| arbiter, before | core | 125 | 154.13 | 167.06 | 158.58 |
| arbiter, unfinished change | core | 125 | 120.69 | 117.59 | 117.03 |
| arbiter, after | core | 125 | 122.65 | 115.42 | 122.20 |
| receive path, before | rx | 166 | 189.18 | 195.43 | 185.70 |
| receive path, before | core | 125 | 144.63 | 151.22 | 143.06 |
| receive path, timestamp decoded at the RAM output | core | 125 | 117.90 | 121.70 | 114.32 |
| receive path, after | rx | 166 | 185.53 | 190.37 | 201.21 |
| receive path, after | core | 125 | 144.82 | 167.67 | 144.07 |

| netlist | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| arbiter, before | 584 | 339 | 1,577 | 0 |
| arbiter, after | 1,920 | 931 | 2,079 | 0 |
| receive path, before | 913 | 207 | 1,087 | 4 |
| receive path, after | 898 | 207 | 1,100 | 4 |

The arbiter grew because every slot and the word at each read port are compared with E,
E + 1 and the rejoin threshold in every cycle (24 carry chains of 64 bits) and because
each feed has two slots.

## Failed and not checked

The arbiter misses 125 MHz on all three seeds, by 0.24 ns to 0.66 ns (worst 115.42 MHz,
23 % above the core clock). A run of the same netlist without the final renaming pass of
synthesis placed differently and gave 120.03, 126.63 and 123.26 MHz, so the seeds move
the result by about 5 %. The full device was not placed and routed with the new arbiter,
so its paths there are not known, and neither is hold. The register names waiting,
timer, session and started do not survive synthesis, so their own endpoints could not be
read.

## Rerun after the rewrite for Icarus (c0e0a33)

The arbiter's wire-only struct arrays became packed and its indexed members go through
plain vectors, so that Icarus accepts the RTL. The logic is the same (a Yosys equivalence
check of old and new passed), but synthesis builds a different netlist, and the same
out-of-context run at 125 MHz now meets on all three seeds.

| netlist | LUT4 | CCU2C | FF | seed 1 (MHz) | seed 2 (MHz) | seed 3 (MHz) |
|---|---|---|---|---|---|---|
| arbiter, f708445 | 1,920 | 931 | 2,079 | 122.65 | 115.42 | 122.20 |
| arbiter, c0e0a33 | 1,935 | 931 | 2,079 | 133.37 | 129.60 | 130.07 |

```
Info: Max frequency for clock 'clk': 133.37 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk': 129.60 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk': 130.07 MHz (PASS at 125.00 MHz)
```

The gain comes from the different netlist of one and the same logic, which was not
traced further. With the seed spread of about 5 % found above, a margin of 4 % on seed 2
is thin.
