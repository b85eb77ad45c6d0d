# Arbiter, out-of-context timing

The arbiter (rtl/arb/arbiter.sv with the package) was synthesized alone and placed and
routed out of context on the LFE5U-85F, speed grade 7, at a 125 MHz target, well above
the 93.75 MHz of clk_core. Three seeds ran side by side.

```
yosys -p "read_slang rtl/common/tenorite_pkg.sv rtl/arb/arbiter.sv --top arbiter;
          hierarchy -check -top arbiter; synth_ecp5 -nowidelut -top arbiter -json arbiter.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 125 \
  --json arbiter.json --seed N
```

## Results

| item | value |
|---|---|
| LUT4 (synthesis) | 579 |
| CCU2C (synthesis) | 339 |
| TRELLIS_COMB (placed, LUT4 and carry halves) | 1,331 |
| TRELLIS_FF | 1,577 |
| EBR, MULT18 | 0 |
| Fmax, seeds 1, 2, 3 | 161.3 MHz, 150.8 MHz, 160.9 MHz |

Most flip-flops hold message data: two assembled heads and two pairs of first words
(about 700), the output message (204), four snapshots of E (256) and seven 32-bit
counters (224).

The worst path now runs from a head register through a 64-bit compare into a registered
flag, for example

```
Info:   clk-to-q  0.46  0.46 Source head[0]_TRELLIS_FF_Q_17.Q
Info:      setup  0.00  6.22 Source at[0]_TRELLIS_FF_Q_1.DI
```

## Cause and fix

The first version compared both heads with E, chose the action and updated E and the
counters in one cycle. It missed 125 MHz on every seed and also missed 93.75 MHz. The path
ran through a 64-bit carry chain, six levels of decision logic and a 32-bit counter adder.

```
ERROR: Max frequency for clock 'clk': 85.76 MHz (FAIL at 125.00 MHz)
```

The head classification (session compare, compares with E and with the rejoin snapshot,
which head is lower, window expired) is now registered, and a decision is taken only when
no head, E or mark changed in the previous cycle. The counters add their increments one
cycle after the decision. A decision now takes 2 cycles, which leaves the latency from
the first word at the FIFO read port to msg_valid at 5 cycles and the throughput at one
number every 4 cycles when both feeds carry it (line rate needs one every 24).

| version | LUT4 | CCU2C | FF | Fmax (3 seeds) |
|---|---|---|---|---|
| decision in one cycle | 584 | 339 | 1,550 | 85.8 to 88.9 MHz |
| registered classification | 579 | 339 | 1,577 | 150.8 to 161.3 MHz |

Not checked here: timing in the full design, where the arbiter shares the core clock
region with the book and the feature engine.
