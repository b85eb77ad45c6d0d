# Release 1.3 checks

`make release` ran as one command on 6d452a9 in a clean clone with a build folder of its
own, an empty HOME and the Python environment that `.ci/run` makes, and passed in
104 min 58 s. Against release 1.2 (ad92960), 2b230f9 binds the SDRAM data registers
beside their pads, and 6d452a9 gives the scheduler its own copy of the admission slice's
full flag and counts evaluations from the slice's transfer (runs/pnr_ninth.md). Every
testbench figure below equals release 1.2's.

```
timing: closed (committed seed met, 2 of 3 other seeds met)
PASS: match 99.91400% at or above 99.9%
coverage: PASS, 97.2% of 3909 rtl lines in 24 scenarios, target 90%
netlist-sim: testbench built on the netlist in 429 s
xcheck elaborated: PASS
make release: every stage passed

real	104m58.159s
```

| check | make target | result |
|---|---|---|
| lint, pin plan, pytest, unit testbenches, short testbench, synthesis, packing, planted faults | test | every stage passed; 138 pytest cases and one listed expected failure, 11 of 11 unit testbenches, 23 of 24 short scenarios (late_pair is the listed miss), 4 of 4 planted faults caught |
| full-length testbench | sim-full | 24 of 25 scenarios pass; late_pair fails as its listed known miss |
| place and route | pnr | closed: the committed seed 1 and seeds 2 and 3 meet every clock, hold and the routed checks; seed 4 meets the core and misses tx (runs/pnr_ninth.md) |
| bitstream | bitstream | seed 1's configuration packs, 1,758,870 bytes compressed |
| million-vector comparison | million | 99.914 % (860 misses, all listed), at least 99.9 % required |
| Murphi models | model | three models, no error |
| line coverage | coverage | 97.2 % of 3,909 rtl/ lines under the 24 short scenarios, 90 % required |
| netlist smoke test | netlist-sim | burst_frames passes on the synthesized netlist, covered class 2,954 ns |
| four-state run | xcheck | PASS on the RTL as written and on the elaborated RTL |

## Full-length testbench

The full run checked 59,567 evaluations and 16,354 orders against the reference model
in 748 s of simulation (15 jobs).

```
  burst_frames: covered class worst 2957 ns against 3000 ns: met
  rate_cap: admissions 12337 in 24.608 ms = 501,341/s against a cap of 501,337/s, conflated 4480 of 20000
  long_frame: covered class worst 2925 ns against 3000 ns: met
  late_pair: covered class worst 3415 ns against 3000 ns: missed
  live_swap: 23097 evaluations during the load, 501,340/s against a cap of 501,337/s
testbench: 24 scenarios passed, 1 failed, 1 of them known misses
```

| class or figure | scenario | result |
|---|---|---|
| covered class, worst | burst_frames, one evaluation ahead | 2,957 ns against 3,000 ns |
| first message, scorer idle | burst_frames | 2,173 ns |
| update behind 44 sequence-only messages | long_frame | 2,610 ns idle, 2,925 ns with one evaluation ahead |
| two orders from the end of a largest frame | late_pair | 3,415 ns, the listed miss |
| admission rate | rate_cap | 501,341 a second, 4,480 of 20,000 requests conflated |
| image load under full scoring | live_swap | 61,649 writes in 46.07 ms at 501,340 evaluations a second, every write accepted within 41 core cycles |

## Place and route and bitstream

`make pnr` placed and routed the four seeds side by side, and its figures equal those of
runs/pnr_ninth.md to the last digit: core 95.32, 100.24, 95.68 and 95.88 MHz, seed 4
missing tx at 120.69 MHz. Crossings and hold passed on every seed, with at least
0.363 ns of skew tolerated. The interface budgets list the USB outputs on seeds 1, 2
and 4 (-0.012, -0.141 and -0.141 ns) and no other negative margin. `make bitstream`
followed in the same make run and packed seed 1.

```
  problem: tx: 120.69 MHz below 125.00 MHz
timing: closed (committed seed met, 2 of 3 other seeds met)
ecppack --compress build/pnr/seed1/tenorite.config build/pnr/seed1/tenorite.bit
```

A second `make pnr` in the same clone, after the release, kept all four seeds and did
not route seed 4 again (dcf12a6); it was stopped during the routed checks.

```
stage pnr-seed4: inputs unchanged, the last run failed with status 1; not run again
```

## Other checks

`make million` matched 999,140 of 1,000,000 trigger decisions (99.914 %, 860 misses, all
listed, 226 s), as in release 1.2, because neither the reference model nor the image
changed. `make model` built and ran the three Murphi models from scratch: ab_messages
2,186,028 states (29 s), the book pipeline 2,678,193 (171 s) and the arbiter's fast path
1,495,741 (73 s), each with no error. The models describe the protocols, not the
register copies; those are checked by the unit testbenches.

```
XCHECK 20000 samples from 4159 to 24159 ns, 0 problems
xcheck rtl: PASS
xcheck elaborated: PASS
  burst_frames: covered class worst 2954 ns against 3000 ns: met
PASS burst_frames
```

The gate-level testbench built in 429 s at -O1 and ran burst_frames (52 messages) in
113 s. Its worst covered-class figure (2,954 ns) comes from a shorter stimulus than the
full run's and is not comparable with 2,957 ns. Line coverage counts 3,909 lines of
rtl/, three more than release 1.2, after the scheduler and core changes of 6d452a9.

Earlier the same day `make release` also passed as one command on 6741c16 (the RTL of
ad92960) from a clean clone, in 95 min 53 s, with the figures of release 1.2.

## Not checked

The bitstream has not been loaded into a device. The four-state run watches only the
pins after reset, and the netlist smoke test runs one short scenario. Seed 4 of place
and route misses tx, which the verdict allows, and the USB outputs miss the bridge's
assumed setup by 0.012 ns on the committed seed (runs/interface_budget.md).
