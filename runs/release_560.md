# Release checks at 560 trees

`make release` ran as one command on feb08fd in a clean clone with a build folder of
its own, an empty HOME and the Python environment that `.ci/run` makes, and passed in
140 min 7 s, beside a clean-clone CI run for its first 40 minutes and a second one from
the end of its full-length testbench into its place and route. feb08fd holds the
560-tree design with the timing fixes of the twelfth place and route (43fda8d,
runs/pnr_twelfth.md), whose RTL and constraints it shares.

```
testbench: 28 scenarios passed, 1 failed, 1 of them known misses
make test: every stage passed
testbench: 29 scenarios passed, 1 failed, 1 of them known misses
timing: closed (committed seed met, 3 of 3 other seeds met)
ecppack --compress build/pnr/seed1/tenorite.config build/pnr/seed1/tenorite.bit
PASS: match 99.90670% at or above 99.9%
coverage: PASS, 97.4% of 3975 rtl lines in 29 scenarios, target 90%
netlist-sim: testbench built on the netlist in 411 s
xcheck rtl: PASS
xcheck elaborated: PASS
make release: every stage passed
release rc=0 wall=8407 s commit=feb08fd
```

| check | make target | result |
|---|---|---|
| lint, pin plan, pytest, unit testbenches, short testbench, synthesis, packing, planted faults | test | every stage passed; 177 pytest cases and two listed expected failures, 11 of 11 unit testbenches, 28 of 29 short scenarios (late_pair is the listed miss), 4 of 4 planted faults caught |
| full-length testbench | sim-full | 29 of 30 scenarios pass; late_pair fails as its listed known miss |
| place and route | pnr | closed: all four seeds meet every clock, hold and the routed checks |
| bitstream | bitstream | seed 1's configuration packs, 1,843,436 bytes compressed |
| million-vector comparison | million | 99.9067 % on 560-tree models (933 misses, each listed with its cause), at least 99.9 % required |
| Murphi models | model | three models, no error |
| line coverage | coverage | 97.4 % of 3,975 rtl/ lines under the 29 short scenarios, 90 % required |
| netlist smoke test | netlist-sim | burst_frames passes on the synthesized netlist with the hold buffers, covered class 2,966 ns |
| four-state run | xcheck | PASS on the RTL as written and on the elaborated RTL |

## Full-length testbench

The full run checked 70,452 evaluations and 20,524 orders against the reference model,
with 560-, 547- and 512-tree images.

```
  burst_frames: covered class worst 2969 ns against 3000 ns: met
  rate_cap: admissions 12337 in 24.608 ms = 501,341/s against a cap of 501,337/s, conflated 4480 of 20000
  long_frame: covered class worst 2936 ns against 3000 ns: met
  late_pair: covered class worst 3425 ns against 3000 ns: missed
  live_swap: 24676 evaluations during the load, 501,329/s against a cap of 501,337/s
  ignored_ahead_5: covered class worst 2780 ns against 3000 ns: met
  ignored_ahead_6: covered class worst 2813 ns against 3000 ns: met
testbench: 29 scenarios passed, 1 failed, 1 of them known misses
```

| class or figure | scenario | result |
|---|---|---|
| covered class, worst | burst_frames, one evaluation ahead | 2,969 ns against 3,000 ns (31 ns of margin) |
| first message, scorer idle | burst_frames | 2,185 ns |
| update behind 44 sequence-only messages | long_frame | 2,619 ns idle, 2,936 ns with one evaluation ahead |
| update behind 5 and 6 book messages that raise no evaluation | ignored_ahead_5, ignored_ahead_6 | 2,780 and 2,813 ns, scorer idle |
| two orders from the end of a largest frame | late_pair | 3,425 ns, the listed miss |
| admission rate | rate_cap | 501,341 a second, 4,480 of 20,000 requests conflated |
| whole 560-tree image under full scoring | live_swap | 65,781 writes in 49.22 ms at 501,329 evaluations a second, every write accepted within 41 core cycles against 187 |

## Place and route and bitstream

`make pnr` placed and routed the four seeds side by side in 43 minutes, and their
figures equal those of runs/pnr_twelfth.md to the last digit: core 96.91, 99.20, 94.88
and 100.31 MHz, every other clock met on every seed, hold met, and the crossing, hold
and interface checks passed on every seed. `make bitstream` followed in the same make
run and packed seed 1.

## Other checks

`make million` matched 999,067 of 1,000,000 trigger decisions, as on 1944398, because
neither the reference model nor the images changed. `make model` built and ran the
three Murphi models from scratch: ab_messages 2,186,028 states (28 s), the book pipeline
2,678,193 (160 s) and the arbiter's fast path 1,495,741 (69 s), each with no error.
The models describe the protocols, not the register copies, and the arbiter's new ahead
flag is such a copy of existing compares; the arbiter's unit testbench checks it.

```
XCHECK 20000 samples from 4160 to 24160 ns, 0 problems
xcheck rtl: PASS
xcheck elaborated: PASS
  burst_frames: covered class worst 2966 ns against 3000 ns: met
PASS burst_frames
```

The gate-level testbench built in 411 s at -O1 and ran burst_frames (52 messages) in
160 s. Its covered-class figure (2,966 ns) comes from a shorter stimulus than the full
run's and is not comparable with 2,969 ns.

## After the release commit

830ed92 changes how `make test` runs its stages (the testbenches beside synthesis, each
planted fault against the unit testbenches of its file) and neither the RTL nor the
constraints. `.ci/run` passed on it from a clean clone in 1,335 s beside the end of this release's
full-length testbench and its place and route. `make release` was started on 830ed92 as well and stopped during
its planted-fault stage, so it has no result. On 52de5e5, which adds only this record
and the README to 830ed92, `.ci/run` passed from a clean clone in 1,194 s with nothing
else running on the machine.

## Not checked

The bitstream has not been loaded into a device. The four-state run watches only the
pins after reset, and the netlist smoke test runs one short scenario. The interface
margins rest on the assumed figures listed by tools/interface_budget.py.
