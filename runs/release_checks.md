# Release checks outside continuous integration

Three checks are run before a release in addition to the CI set: line coverage of the RTL under the top-level testbench, the testbench's smoke scenario on the synthesized netlist and a four-state run of tenorite_top in Icarus. Each writes only into build/release/ and exits non-zero on a miss.

| make target | script | passes when |
|---|---|---|
| coverage | flow/coverage.sh | every short scenario passes and writes its coverage data, and at least 90 % of the instrumented rtl/ lines are hit |
| netlist-sim | flow/netlist_sim.sh | the smoke scenario (burst_frames) passes on the netlist of flow/synth.sh |
| xcheck | tb/xcheck/run.sh | Icarus compiles rtl/ and no control output is X or Z after reset, with the USB and RGMII transmit pins idle |

The RTL changed during these runs, so each result names its tree by commit and the uncommitted scorer edits of the moment. The coverage figures are from commit 311ac2f, the netlist and its RTL reference from commit 3b16ef1, and the four-state run from commit 7c6d4d2.

## Line coverage

The testbench is built with the Verilator command of tb/Makefile plus `--coverage-line`, and with tools/coverage_main.cpp in place of the generated main. That main clears Verilator's fatal-on-error flag, so a scenario that ends in `$fatal` still writes its coverage data, and writes the data next to the scenario's own output because tb/run.py starts all scenarios in one directory. The 19 short scenarios are merged with `verilator_coverage`, written as an lcov tracefile and reported by tools/coverage_report.py. Only files under rtl/ are counted. A file from rtl/files.f that holds procedural code but has no coverage point is reported as not elaborated. Files with only assignments and instances have no line points in Verilator and are not counted.

```
19 passed, 0 failed
coverage: PASS, 96.7% of 2905 rtl lines in 19 scenarios, target 90%
```

| directory | lines | covered | percent |
|---|---|---|---|
| rtl/arb | 178 | 178 | 100.0 |
| rtl/book | 815 | 783 | 96.1 |
| rtl/common | 201 | 201 | 100.0 |
| rtl/core | 364 | 339 | 93.1 |
| rtl/feature | 262 | 251 | 95.8 |
| rtl/host | 294 | 287 | 97.6 |
| rtl/mac | 418 | 399 | 95.5 |
| rtl/score | 334 | 333 | 99.7 |
| rtl/top | 39 | 39 | 100.0 |
| total | 2905 | 2810 | 96.7 |

| least covered file | covered | percent | lines never hit |
|---|---|---|---|
| rtl/mac/mac_tx.sv | 46 of 57 | 80.7 | 70-73, 80-86 |
| rtl/host/host_master.sv | 29 of 33 | 87.9 | 59-61, 76 |
| rtl/core/model_loader.sv | 149 of 163 | 91.4 | 92, 94, 259, 261-269, 289, 302 |
| rtl/score/leaf_adder.sv | 13 of 14 | 92.9 | 58 |
| rtl/core/regbus.sv | 152 of 162 | 93.8 | 124-126, 143-144, 162, 164, 207, 222, 334 |

The whole check took 9 min 19 s on a loaded machine, most of it in the Verilator build.

An earlier run on a tree before commit 3b16ef1 measured 94.4 % of 2735 lines while all 19 scenarios failed, and it reported rtl/host/sdram_ctrl.sv, sdram_io.sv and journal_dma.sv as not elaborated (they were in the file list before the top level used them). It was a FAIL for both reasons.

The report was also shown to fail on bad inputs.

| input | result |
|---|---|
| target raised to 99 % | `line coverage 94.4% is below the target of 99%`, FAIL |
| one DA line of coverage.info corrupted | `unparsable coverage report line .../bad.info:120: DA:12;7`, FAIL, no figures |
| coverage.info missing | `no coverage report`, FAIL, no figures |
| coverage.dat of model_swap deleted | `no coverage data from 1 scenarios: model_swap`, FAIL |

## Netlist smoke test

flow/netlist_sim.sh reads the JSON netlist of flow/synth.sh, renames the module to tenorite_top_gates and writes it with `write_verilog -noattr`. The netlist is flat, so the nets that the testbench probes by name (clk_core, the seven domain resets and the scorer output in core) are turned into extra output ports with `rename -output`, and tools/netlist_shell.py writes a tenorite_top shell that restores the pin list and holds those nets, so both probe macros of tenorite_tb point at dut. The TRELLIS_IO cells are turned back into BB and GSR is removed from the IDDRX1F and ODDRX1F cells, because Verilator refuses the tristate test in the Yosys TRELLIS_IO model and the behavioural models in tb/prims/ecp5_prims.sv have no GSR parameter. The Yosys cell models (`yosys-config --datdir`, ecp5/cells_sim.v) are read as a library, so the behavioural PLL, DDR and pad models take precedence. The testbench is then built by tb/Makefile with RTL_LIST pointing at a generated file list, and burst_frames is run through tools/netlist_smoke.py, which reuses the generator, simulator call and checker of tb/run.py with a 3 h wall-clock limit instead of 420 s.

The netlist of the current RTL cannot be used yet.

```
ERROR: Object `core.score_valid' not found!
netlist-sim: FAIL, netlist conversion
```

score_valid and score_ready in tenorite_core are absorbed into LUTs and renamed, while score, score_meta and score_top survive as register outputs. On a copy of the same tree with `(* keep *)` on those two declarations the conversion and the build work. The copy was also simulated as RTL with the same stimulus, for reference.

| netlist | cells | LUT4 | TRELLIS_FF | CCU2C | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| commit 3b16ef1 | 94,079 | 30,658 | 56,962 | 4,440 | 1,731 | 166 |

| run | Verilator build | simulation | result |
|---|---|---|---|
| copy with keep, RTL | 2 min | 1.0 ms in 12 s | PASS |
| copy with keep, netlist | 11 min 30 s | 1.16 ms in 35 s | FAIL at host line 3733 |
| same netlist, stuck-at-1 on rsp_usb_data[32] | 9 min 24 s | 5 s | FAIL from host line 2, every answer has status 01 |

The build of about 94,000 cells was accepted at this length (15 jobs, `-O3` and `-CFLAGS -O2`, on a machine shared with other runs). Gate-level simulation runs at about 33 us of simulated time per second, a third of the RTL speed.

The netlist answers the image check differently from the RTL. After the host writes the image CRC (0x000004) it polls STATUS (0x000002) until the check state (bits 2:1) is passed. The RTL reads 0x72 (passed) at the first poll, the netlist reads 0x74 (failed) until the poll times out, so no evaluation reaches the scorer.

```
RTL      A 3733 8 a1 00 00000072 961937000
netlist  A 3733 8 a1 00 00000074 961937000
```

Either the CRC over the image writes in rtl/core/model_loader.sv or the write path into it behaves differently after synthesis. Reading IMAGE_CRC back in the netlist run would tell which. A copy of an earlier tree (before commit 3b16ef1) failed sooner, at the first rebuild of an instrument, where the netlist read rebuild status 0x52 (mismatch) and the RTL 0x32 (cleared). Synthesis reports these candidates, which were not traced further:

- 14 strongly connected components found by ABC9, each through flip-flop slices created by dfflegalize,
- `asynchronous load value missing` for the block-local variables appended and fetched (rtl/book/book.sv) and direct (rtl/book/scheduler.sv), declared inside `always_ff` blocks with an asynchronous reset,
- a non-constant asynchronous reset value for current and op_instrument in rtl/book/book.sv, which load from msg while rst is high.

## Four-state run

tb/xcheck/xcheck_tb.sv drives clk_25m, three idle 125 MHz receive clocks and a 60 MHz usb_clkout with no data to read (RXF_N high) and room to write (TXE_N low), and holds rst_btn_n low for 2 us. When both PLLs are locked and the seven domain resets are released it waits 2 us and then samples every output on a 1 ns grid for 20 us, off the clock edges. Every output must be 0 or 1, and phy_mdio and sdram_dq may float but never be driven X. usb_rd_n, usb_wr_n and usb_oe_n must be high, usb_data must be released, the three tx_ctl pins must be low and each forwarded TXC must show 2,500 rising edges (within two) in the window.

Icarus 13 does not accept the RTL as written, so the check fails.

| construct | file and line |
|---|---|
| `inside` | rtl/book/book.sv 218, 249, 702, 830, rtl/score/scorer.sv 182, 191, rtl/core/regbus.sv 120, 132, 135, 182 |
| assignment pattern with member names | rtl/book/book.sv 617, 827, rtl/feature/feature_engine.sv 63 |
| `'{default: '0}` | rtl/core/regbus.sv 192, 193, rtl/top/tenorite_top.sv 93 |

Icarus stops at parse errors, so the list may be incomplete. As a substitute the same RTL is elaborated by Yosys (read_slang, proc, bwmuxmap) and written as plain Verilog, which Icarus accepts. The if and case statements become multiplexers there, so an X select spreads as it would in gates, and memories and registers without a reset keep their X.

```
XCHECK reset released and plls locked at 2159 ns
XCHECK 20000 samples from 4159 to 24159 ns, 0 problems
xcheck elaborated: PASS
```

With `+plant=x` (usb_wr_n forced to X in the window) the same run reports `usb_wr_n is X or Z` at every sample and fails with 6,000 problems in a 3 us window. The normal run takes about 3.5 min.

## Results

| check | result | note |
|---|---|---|
| coverage | PASS, 96.7 % | 19 of 19 short scenarios passed |
| netlist-sim | FAIL | probe nets removed by synthesis, and with them kept the netlist fails the image check |
| xcheck | FAIL | Icarus refuses rtl/, the elaborated substitute passes |

## Not checked

The netlist smoke test has not passed on any tree, so scores and orders have not been compared on gates. The full-length scenarios were not run with coverage. Glitches shorter than the 1 ns sampling grid are not seen by the four-state run, and the inout pins are only checked while the card is idle.

## Four-state run on the RTL itself

After the constructs that Icarus 13 rejected were rewritten (commit after fc5cde7,
"Rewrite the constructs Icarus rejects"), `make xcheck` compiles rtl/ as written:

```
xcheck rtl: PASS
xcheck elaborated: PASS
```

Both runs sampled every output 20,000 times from 4,159 to 24,159 ns with no unknown or
floating control output. The same run with `+plant=x` reported 6,000 problems and
exited 1. The rewrites were proven equivalent to the previous RTL with Yosys's equiv
passes for mac_tx, regbus, node_lane and scorer. book, arbiter and feature_engine
were not proven (their registers became memories or the reverse under read_slang);
their unit testbenches and the 19 short scenarios pass on the new RTL.

## Gate-level mismatch explained

The netlist smoke test's image check failed on gates because Yosys's ECP5 simulation
library declares DP16KD as an empty black box, so every block RAM read returned zero.
With the DP16KD model in tb/prims/ecp5_bram_sim.sv the model loader's and the book's
unit testbenches pass on their synthesized netlists (53,155 model writes and 62,510
book checks). The 14 loops that ABC9 reports are the synchronous-reset counters
request_hold and hold_count of the reset control, counted through their reset pins,
not combinational loops. The smoke scenario on the whole netlist has not completed.

## Netlist smoke test passed

The smoke scenario passed on the whole synthesized netlist of commit b900233
(`flow/netlist_sim.sh`). The Verilator build of the gate netlist took 6,386 s on a
machine loaded with place-and-route runs, and the simulation 95 s. The first attempt
of the scenario step crashed in tools/netlist_smoke.py, which still expected two values
from the generator of tb/run.py after it had gained the scenario's time limit; the
script now takes the limit and passes it to the simulator.

```
  burst_frames: covered class worst 2932 ns against 3000 ns: met
PASS burst_frames
```

Every score and order of burst_frames matched the reference model on gates, with the
same latency per class as the RTL of that commit. The netlist of the later timing
changes has not been simulated at gate level.
