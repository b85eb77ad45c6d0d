# Network settings taken whole

Each configuration handshake used to take its source value in every core cycle, and
the host writes a feed's group and port, the card MAC and the order template one
register word at a time. A handshake that started between two of those writes sent a
value that was half old and half new, and the receive or transmit port used it until
the next change arrived. The order header checksum had a second, shorter window: it was
formed on tx four cycles after the template arrived, so an order that started in those
cycles paired new addresses with the old checksum.

The register words are now staged, and a write of NETWORK_COMMIT (0x000017) loads the
staged words of each selected setting into its handshake in one core cycle (6dd9e42).
The header checksum is formed in core from the staged addresses and crosses with the
template (b52ab8a). No register was added on a crossing, so the crossing check keeps
its names.

## Settings unit test

`tb/unit/common/tb_settings.sv`, run by `tb/unit/common/run.sh`, drives the register
bus and the four handshakes wired as in the top level, with the destinations on
125 MHz clocks a few hundred ppm apart. In 800 rounds the host stages new values whose
every word differs from the old one, with 0 to 12 core cycles between words and 0 to
20 before the commit, and commits one or two settings at a time. A destination fails
the test when it takes a value that was never committed or that is older than the one
it holds, and the template fails when its checksum is not that of its addresses. A
core reset falls in the middle of the run.

Results on a52e0da:

```
setting 0: 263 commits, 262 taken, 0 half-updated, 0 uncommitted
setting 1: 233 commits, 232 taken, 0 half-updated, 0 uncommitted
setting 2: 253 commits, 252 taken, 0 half-updated, 0 uncommitted
setting 3: 212 commits, 211 taken, 0 half-updated, 0 uncommitted
template checksums: 0 wrong
PASS tb_settings
```

The one commit per setting not taken is the zero value of the core reset, which the
next commit replaced before it crossed.

## Planted faults

| plant | result |
|---|---|
| the commit strobe held high in every cycle, which is the handshake's behaviour before the change | 278, 246, 264 and 1,547 half-updated values of settings 0 to 3 and 828 uncommitted ones, FAIL with 3,168 errors |
| the checksum pipeline made 8 cycles longer, so that it has not settled at the commit | 9 templates with a wrong checksum, FAIL |
| the commit bits taken from data bits 4:1 in the register bus | the register bus unit test fails on 3 commit checks |

## Other checks on a52e0da

| check | result |
|---|---|
| `make lint` | no warning |
| register bus unit test (NETWORK_COMMIT reads 0 and sends one-cycle strobes) | PASS, 54,435 commands |
| MAC unit tests with the checksum formed in core | 6 of 6 pass |
| core, SDRAM and clock-crossing unit tests | pass |
| `make pytest` | 138 passed, 1 expected failure |
| `make sim` (JOBS=4), the testbench commits every setting after writing it | 23 of 24 pass, late_pair is the listed miss at 3,405 ns |
| `make check-pins` | pass, 101 pins |
| `make synth` | 49,555 LUT4 with carry cells (38,597 LUT4, 5,479 CCU2C), 58,779 FF, 176 EBR, 27 MULT18X18D, against 49,677, 58,706, 176 and 27 on 6d452a9 |
| `make pack` | pass |

## Place and route

Seed 1, the committed seed, was placed and routed on the RTL of b52ab8a with
`flow/pnr.sh 1` and failing timing allowed, in 39 minutes. The core misses its clock at
92.10 MHz against 93.75 MHz, where 6d452a9 reached 95.32 MHz on the same seed. Its
worst path lies in the feature engine, from a level flag across the die into a carry
chain, and touches no register of the settings change. The netlist gained 73
flip-flops, and the placement moved with it, as the timing margin entry of the README
expects.

```
Info:   clk-to-q  0.46  0.46 Source core.u_feature_engine.bid_ok_TRELLIS_FF_Q_3.Q
Info:    routing  3.64  4.10 Net core.u_feature_engine.bid_ok[3] (83,26) -> (23,20)
Info:    routing  4.12  9.32 Net core.u_feature_engine.direct_CCU2C_S0_A0[1] (28,20) -> (104,21)
Info: 1.87 ns logic, 8.99 ns routing
Warning: Max frequency for clock                  '$glbnet$clk_core': 92.10 MHz (FAIL at 93.76 MHz)
```

| clock or check | seed 1, 6d452a9 | seed 1, b52ab8a |
|---|---|---|
| core | 95.32 MHz | 92.10 MHz, fails |
| tx | 141.82 MHz | 139.51 MHz |
| rx_a, rx_b, rx_c | 145.86 to 163.03 MHz | 140.55, 152.51, 145.33 MHz |
| sdram, usb | 135.14, 118.30 MHz | 125.96, 116.23 MHz |
| crossings | 1,151 timed paths, 0 unexplained | 1,167 timed paths and 735 distributed RAM reads, 0 unexplained, pass |
| hold | pass, 0.363 ns tolerated | pass, 0.363 ns tolerated |
| USB outputs at the bridge's setup | -0.012 ns | -0.287 ns |

The order template crossing now has 214 timed paths, the 16 checksum bits among them,
with 5.612 ns of slack.

Seeds 2 to 4 followed on the same netlist, side by side. Seeds 3 and 4 meet every clock,
and seeds 1 and 2 miss the core. The crossing and hold checks pass on all four.

| seed | core (MHz) | tx (MHz) | crossings | hold |
|---|---|---|---|---|
| 1 | 92.10, fails | 139.51 | pass | pass, 0.363 ns tolerated |
| 2 | 91.05, fails | 141.72 | pass | pass, 0.363 ns tolerated |
| 3 | 93.98 | 137.16 | pass | pass, 0.363 ns tolerated |
| 4 | 96.81 | 126.50 | pass | pass, 0.394 ns tolerated |

With the committed seed 1 failing, `make pnr` would report timing as not closed, while
seeds 3 and 4 would close it.

burst_frames and late_pair gave the same latencies (2,954 ns and 3,405 ns covered
worst) on the RTL of 6d452a9, so the change moved no order.

## Not checked

- The testbench never rewrites a setting while traffic runs, so a live change is
  covered by the unit test only.
- The core clock is not met on seeds 1 and 2. `make pnr` itself was not run, and the
  interface budgets were read on seed 1 only.
- `make mutants` and the full-length testbench were not run.
