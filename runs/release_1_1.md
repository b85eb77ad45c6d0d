# Release 1.1 checks

Every check below ran on the RTL of d9aa01b, the last commit that changed rtl/, from one
build folder, with `make pnr` of the same netlist running beside it. Against release
1.0 the lanes read through the EBR output register and carry fewer registers, the
feature engine's control paths are shorter, the RTL is written in constructs that
Icarus accepts, and flow/floorplan.py fixes 47 block RAMs and multipliers
(runs/pnr_seventh.md).

| check | make target | result |
|---|---|---|
| short testbench | sim | 23 of 24 scenarios pass; late_pair fails as its listed known miss |
| full-length testbench | sim-full | 24 of 25 scenarios pass; late_pair fails as its listed known miss |
| million-vector comparison | million | 99.914 % (860 misses, all listed), at least 99.9 % required |
| Murphi models | model | three models, no error |
| four-state run | xcheck | PASS on the RTL as written and on the elaborated RTL |
| line coverage | coverage | 97.2 % of 3,862 rtl/ lines under the 24 short scenarios, 90 % required |
| netlist smoke test | netlist-sim | not finished: the gate-level testbench was still compiling after 70 minutes beside place and route when this record was written; the last pass is on f708445 (runs/release_1_0.md) |
| place and route | pnr | committed seed 1 meets every clock and the routed checks; seeds 2 to 4 miss the core, so timing is not closed (runs/pnr_seventh.md) |
| bitstream | bitstream | stops with `make pnr`; seed 1's configuration packs with ecppack by hand |

## Full-length testbench

`make sim-full JOBS=4` checked 59,567 evaluations and 16,354 orders against the
reference model in 1,493 s of simulation wall time. Every figure is the same as in
release 1.0, because the changes keep the cycle behaviour.

```
  burst_frames: covered class worst 2957 ns against 3000 ns: met
  rate_cap: admissions 12337 in 24.608 ms = 501,341/s against a cap of 501,337/s, conflated 4480 of 20000
  long_frame: covered class worst 2925 ns against 3000 ns: met
  late_pair: covered class worst 3415 ns against 3000 ns: missed
testbench: 24 scenarios passed, 1 failed, 1 of them known misses
```

| class or figure | scenario | result |
|---|---|---|
| covered class, worst | burst_frames, one evaluation ahead | 2,957 ns against 3,000 ns |
| first message, scorer idle | burst_frames | 2,173 ns |
| update behind 44 sequence-only messages | long_frame | 2,610 ns idle, 2,925 ns one ahead |
| two orders from the end of a largest frame | late_pair | 3,415 ns, the listed miss |
| admission rate | rate_cap | 501,341 a second, 4,480 of 20,000 requests conflated |
| image load under full scoring | live_swap | 61,649 writes in 46.07 ms, every write accepted within 41 core cycles |

## Four-state run

tb/xcheck/run.sh now compiles the RTL as written in Icarus Verilog 13 together with the
DP16KD model of tb/prims, and samples every control output for 20 us after reset.

```
XCHECK reset released and plls locked at 2159 ns
XCHECK 20000 samples from 4159 to 24159 ns, 0 problems
XCHECK PASS
xcheck rtl: PASS
xcheck elaborated: PASS
```

With +plant=x the RTL run reported `usb_wr_n is X or Z` and exited 1.

## Million-vector comparison and Murphi models

Neither the reference model nor the Murphi models changed. `make million` gave 99.914 %
again, and `make model` found no error: ab_messages 2,186,028 states (29 s), the
arbiter's fast path 1,495,741 (80 s), the book pipeline 2,678,193 (176 s).

## Not checked

The smoke scenario on the synthesized netlist of d9aa01b did not finish in the session:
its Verilator build compiled for more than 70 minutes beside four place and route runs.
Seeds 2 to 4 of the place and route miss the core clock, so the release does not meet
the criterion of the committed seed and one other. The four-state run watches the pins
while idle after reset, without traffic.
