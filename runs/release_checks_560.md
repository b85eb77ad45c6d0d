# Release checks at 560 trees, run one by one

The steps of `make release` were run one at a time on the 560-tree design, after
`make pnr` had closed timing on 1944398 (runs/pnr_eleventh.md), beside other runs on
the same machine. `make release` itself, which runs them in one command from a clean
checkout, was not run.

| check | commit | result | wall time |
|---|---|---|---|
| `make bitstream` | 1944398 | seed 1 packs, 1,842,815 bytes compressed; `timing: closed` read again from the kept seeds | 6 min 14 s |
| `make million` | 1944398 | `PASS: match 99.90670% at or above 99.9%`, 560-tree model | 4 min 51 s |
| `make model` | 1944398 | ab_messages 2,186,028 states, arb_fast_path 1,495,741, book_pipeline 2,678,193, `No error found` in each | 5 min 7 s |
| `make xcheck` | 1944398 | failed: Icarus refused the RTL as written (`scorer.sv:295: error: A reference to a net or variable (b) is not allowed in a constant expression`); the elaborated netlist passed | 2 min 49 s |
| `make xcheck` | be156a2 | `xcheck rtl: PASS` and `xcheck elaborated: PASS`, 20,000 samples, 0 problems | about 5 min |
| `make netlist-sim` | 1944398 | first run stopped with a TypeError in tools/netlist_smoke.py after the build (the testbench's generate() had gained an argument); with the call of be156a2, burst_frames passes on gates, covered class 2,966 ns | 17 min 50 s |
| `make coverage` | 1944398 | `coverage: PASS, 97.4% of 3966 rtl lines in 29 scenarios, target 90%` | 24 min |

The full-length testbench at 560 trees ran on bee04f0 and ee6fa27
(runs/testbench_560.md), whose RTL lacks the network settings, the RTL changes that
came with the floorplan and the usb domain on PLL2, and was not repeated on 1944398. The scorer unit test passes on be156a2 as well, and the short testbench runs
in continuous integration.
