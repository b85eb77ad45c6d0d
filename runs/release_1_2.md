# Release 1.2 checks

Every check below ran on the RTL of ad92960, the last commit that changed rtl/, in a
clean checkout with a build folder of its own (the netlist smoke test with the build
settings of 7ee3e9e), while `make pnr` of the same netlist ran beside it. Against release 1.1 (d9aa01b), b2f6110, e545095 and ad92960
give the arbiter, the scheduler, the binning pairs and the feature engine's admission
copies of their registered state, so that each decision sits by what it enables, enable
the row register from one-hot beat strobes, clear the arbiter's wait a cycle after its
decision, and gate the trigger tables' write data (runs/pnr_eighth.md). Every
testbench figure below equals release 1.1's.

| check | make target | result |
|---|---|---|
| short testbench | sim | 23 of 24 scenarios pass; late_pair fails as its listed known miss |
| full-length testbench | sim-full | 24 of 25 scenarios pass; late_pair fails as its listed known miss |
| million-vector comparison | million | 99.914 % (860 misses, all listed), at least 99.9 % required |
| Murphi models | model | three models, no error |
| four-state run | xcheck | PASS on the RTL as written and on the elaborated RTL |
| line coverage | coverage | 97.2 % of 3,906 rtl/ lines under the 24 short scenarios, 90 % required |
| netlist smoke test | netlist-sim | burst_frames passes on the synthesized netlist |
| place and route | pnr | closed: the committed seed 1 and seeds 2 and 3 meet every clock, hold and the routed checks; seed 4 misses the core (runs/pnr_eighth.md) |
| bitstream | bitstream | seed 1's configuration packs, 1,769,084 bytes compressed |

## Full-length testbench

`make sim-full JOBS=4` checked 59,567 evaluations and 16,354 orders against the
reference model in 1,668 s, with place and route running beside it.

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
| image load under full scoring | live_swap | 61,649 writes in 46.07 ms, every write accepted within 41 core cycles |

## Four-state run and coverage

```
XCHECK 20000 samples from 4159 to 24159 ns, 0 problems
xcheck rtl: PASS
xcheck elaborated: PASS
coverage: PASS, 97.2% of 3906 rtl lines in 24 scenarios, target 90%
```

The four-state run watches the pins for 20 us after reset, without traffic.

## Million-vector comparison and Murphi models

Neither the reference model nor murphi/ changed since release 1.1. `make million` gave
99.914 % again (999,140 of 1,000,000, 860 misses, 232 s). `make model` found its three
verifier logs current, because murphi/ is the same as in e545095, where they ran in the
same checkout earlier the same day: ab_messages 2,186,028 states (30 s), the arbiter's fast
path 1,495,741 (73 s), the book pipeline 2,678,193 (169 s), each with no error. The
Murphi models describe the protocols, not the register copies that ad92960 adds; the
copies are checked by the unit testbenches (runs/pnr_eighth.md).

## Place and route and bitstream

`make bitstream` ran `make pnr` to its verdict and packed the committed seed. Seeds 1 to
3 were kept from the earlier `make pnr` of the same netlist, and seed 4, which misses
the core, was placed and routed again with the same result (91.07 MHz).

```
timing: closed (committed seed met, 2 of 3 other seeds met)
ecppack --compress build/pnr/seed1/tenorite.config build/pnr/seed1/tenorite.bit
```

The bitstream has not been loaded into a device.

## Netlist smoke test

flow/netlist_sim.sh ran on the synthesized netlist of ad92960. At -O2 with verilator's
output grouped into eight files, one file had not compiled after 80 minutes, beside
place and route, and the build was stopped. 7ee3e9e builds the gate-level testbench at
-O1 with every output file compiled on its own; `make netlist-sim JOBS=12` then built
it in 451 s and ran the smoke scenario in 575 s in all.

```
netlist-sim: testbench built on the netlist in 451 s
  burst_frames: covered class worst 2954 ns against 3000 ns: met
PASS burst_frames
1 passed, 0 failed
```

The smoke stimulus has 52 messages, so its worst covered-class figure (2,954 ns) is
not comparable with the full run's 2,957 ns.

## Not checked

`make release` was not run as one command. Its targets ran one at a time on the same
RTL as listed above: `make test` in the clean-clone CI run of the status, the unit
testbenches and the short testbench in the eighth place and route record, and the rest
in this record. Seed 4 of place and route misses the core clock, which the verdict
allows. The four-state run watches only the pins after reset, the netlist smoke test
runs one short scenario, and no bitstream was loaded into a device.
