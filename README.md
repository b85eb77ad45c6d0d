# tenorite-gbdt

FPGA image of a tick-to-trade card that scores gradient-boosted tree ensembles of
512 trees (depth 5) on market data. Redundant A and B copies of a multicast feed
arrive on two gigabit RGMII ports. The first copy of each sequence number updates the
book of one of 256 instruments, whose 64 features are binned and scored, and a score
past the instrument's trigger sends an order on a third port within per-instrument
limits. Every evaluation is journaled to SDRAM and drained over a USB FIFO bridge.
The device is the LFE5U-85F, speed grade 7, CABGA554. The design targets 500,000
evaluations a second within 3 µs from the last bit in to the first bit out.

The reference manual is in doc/: the specification (doc/specification.rst), the
ports, registers and formats (doc/interface.rst) and the design review table
(doc/design_review.rst). The pin plan is constraints/tenorite.lpf.

## Build and test

The test command is

    make test

It lints the RTL with Verilator, checks the pin plan and clock constraints against the
Trellis database, runs the reference model's pytest suite and every unit testbench,
runs the short top-level testbench (24 scenarios in Verilator), synthesizes the whole
design with Yosys, packs it with nextpnr-ecp5 and shows that each planted fault of
tests/mutants.tsv is caught. `.ci/run` installs the Python packages into build/venv
and calls it. A failing scenario passes CI only when tests/known_misses.txt lists it
with its reason (late_pair is listed, see the known issues).

Longer runs, outside continuous integration:

| target | what it does |
|---|---|
| make pnr | place and route of the whole design on four seeds side by side, the crossing, hold and interface checks of every seed, and the verdict: the committed seed (COMMITTED_SEED in the Makefile) and at least one other must meet every clock and pass the checks |
| make pnr-trial | the same on seeds 2 and 3 with failing timing allowed, to record routed figures |
| make paths | placement of seed 1 and the slowest paths of every clock (tools/placed_paths.py) |
| make bitstream | bitstream of the committed seed |
| make sim-full | every testbench scenario at full length, including the rate run |
| make million | the million-vector trigger comparison of fixed-point against floating-point scoring |
| make model | the Murphi models of the A/B arbitration, the arbiter's fast path and the book pipeline |
| make coverage, netlist-sim, xcheck | line coverage of rtl/, the smoke scenario on the synthesized netlist, the four-state run in Icarus |
| make release | all of the above from a clean checkout |

Every stage is rerun when the content of its inputs changes (tools/stage.py keeps a
digest per stage in build/stamps), never because of file dates. `build/` may be a
link to a cache folder.

Tools: Yosys with read_slang, nextpnr-ecp5 and ecppack, Verilator 5, Icarus Verilog,
Python 3.11 with numpy and pytest, and Debian's rumur for the Murphi models.

## Layout

| path | content |
|---|---|
| rtl/ | SystemVerilog: common crossings, MAC, arbiter, book, features, scorer, core, host, top |
| model/ | Python reference model (package tenorite_model) |
| tests/ | pytest of the model, planted-fault table, known misses, generated test inputs in tests/cases/ |
| tb/ | top-level testbench, unit testbenches in tb/unit/, behavioural primitive models |
| murphi/ | Murphi models of the protocols |
| flow/, tools/ | synthesis, place and route and checking scripts |
| runs/ | run records and report excerpts |

## Status

The release candidate is d9aa01b, the last commit that changed rtl/. The release checks
below ran on its RTL (runs/release_1_1.md), and every figure names the commit and the
run record that made it.

| item | target | figure | commit, record |
|---|---|---|---|
| short top-level testbench (CI) | every scenario passes or is a listed miss | 23 of 24 pass, late_pair is the listed miss | d9aa01b, runs/release_1_1.md |
| full-length testbench | every scenario passes or is a listed miss | 24 of 25 pass with 512-tree images, 59,567 evaluations and 16,354 orders checked; late_pair is the listed miss | d9aa01b, runs/release_1_1.md |
| wire-to-wire latency, covered class | 3 µs | 2,957 ns worst (one evaluation ahead), 2,173 ns idle, with 600 ns of assumed PHY allowances | d9aa01b, runs/release_1_1.md |
| update last in a largest frame (44 sequence-only messages ahead) | 3 µs | 2,610 ns idle, 2,925 ns with one evaluation ahead | d9aa01b, runs/release_1_1.md |
| two orders from the last two messages of a largest frame | 3 µs | 3,415 ns, not met (review W2, V8) | d9aa01b, runs/release_1_1.md |
| admission rate | 500,000 a second, conflation above | 501,341 a second admitted, 4,480 of 20,000 requests conflated | d9aa01b, runs/release_1_1.md |
| model load under full scoring | every write accepted within 187 core cycles | 61,649 writes in 46.07 ms at 501,340 evaluations a second, at most 41 cycles | d9aa01b, runs/release_1_1.md |
| fixed-point against floating-point trigger decisions | at least 99.9 % of 1,000,000 | 99.914 % on the ratio, weighted-price and notional features (860 misses, all listed) | d9aa01b, runs/million_vectors.md, runs/release_1_1.md |
| feature engine | bit-exact with the reference model | 12,233 rows bit-exact in three handshake phases, with the cycle counts of b4c2fd7 | d9aa01b, runs/ooc_feature.md, runs/pnr_seventh.md |
| Murphi models | no error | A/B messages 2,186,028 states, arbiter fast path 1,495,741, book pipeline 2,678,193, all clean | d9aa01b, runs/release_1_1.md |
| unit testbenches | pass | 11 of 11 | 26eca9f, clean-clone CI run |
| line coverage of rtl/ | 90 % | 97.2 % of 3,862 lines under the 24 short scenarios | d9aa01b, runs/release_1_1.md |
| four-state run after reset (Icarus) | no unknown control output | none in 20 µs, on the RTL as written and on Yosys's elaboration of it | d9aa01b, runs/release_1_1.md |
| netlist smoke test | burst_frames passes on gates | not finished on d9aa01b when this status was written (the gate-level testbench was still compiling after 70 minutes beside place and route); it passed on the netlist of f708445 | f708445, runs/release_1_0.md; d9aa01b, runs/release_1_1.md |
| synthesis | about 50,000 LUT (estimate) | 49,190 LUT4 with carry cells (38,232 LUT4, 5,479 CCU2C), 1,765 LUT-RAM cells, 58,316 FF (70 %), 176 EBR, 27 MULT18X18D, 2 PLL | d9aa01b, runs/pnr_seventh.md |
| arbiter out of context | 125 MHz, a third above the core clock | 129.60 to 133.37 MHz on three seeds | c0e0a33, runs/ooc_arbiter.md |
| timing closure | every clock, hold too, on the committed seed and one of three others | not closed: the committed seed 1 meets every clock (core 95.31 MHz, rx 144.34 to 155.38, tx 147.89, sdram 128.73, usb 125.00) and hold, but seeds 2 to 4 reach the core at only 88.87, 82.63 and 92.87 MHz | d9aa01b, runs/pnr_seventh.md |
| clock crossings | every crossing bounded in the routed design | on seed 1, 1,151 timed crossing paths and 735 distributed RAM reads within their bounds, none unexplained; hold passes with up to 0.363 ns of unseen skew | d9aa01b, runs/pnr_seventh.md |
| interface budgets | every margin positive | every margin positive on seed 1 except the USB strobes and data outputs, -0.141 ns at the bridge's assumed setup | d9aa01b, runs/interface_budget.md |
| bitstream | packs | seed 1's configuration packs with ecppack by hand; `make bitstream` stops because `make pnr` reports timing not closed | d9aa01b, runs/pnr_seventh.md |
| continuous integration | `.ci/run` passes from a clean clone with an empty HOME, about 20 minutes | every stage passed from a clean clone of 26eca9f with an empty HOME in 17 min 56 s, with the gate-level build running beside it | 26eca9f |
| pin plan | every port placed with its IO standard | 101 ports on the fixed banks, checked against the Trellis database by tools/check_pins.py | 26eca9f, clean-clone CI run |

## Known issues

Each entry is open, with its reason. Rows of doc/design_review.rst that are still open
are listed there with their cases.

| issue | reason and best figure |
|---|---|
| Timing closure | `make pnr` on d9aa01b: the committed seed 1 meets every clock (core 95.31 MHz against 93.75 MHz), hold and the routed checks, but seeds 2 to 4 reach the core at 88.87, 82.63 and 92.87 MHz, so the verdict is not closed (runs/pnr_seventh.md). Their worst paths are the feature engine's enables and the arbiter's decision, each spread over 40 to 80 rows. Attempts that moved the core: domain resets on global networks (runs/pnr_second.md), registered unit interfaces and retimed internals (runs/pnr_fourth.md, runs/pnr_fifth.md), copies of merged registers (runs/pnr_sixth.md), and fewer flip-flops, a floorplan and a shorter feature engine control (runs/pnr_seventh.md). The committed seed clears by 0.17 ns. |
| Gate-level smoke test of d9aa01b | The gate-level testbench did not finish compiling in the session, beside four place and route runs, so the smoke scenario last passed on the netlist of f708445 (runs/release_1_1.md). |
| Two orders from the end of a largest frame miss 3 µs | late_pair: the first order leaves at about 2,630 ns and the second waits 784 ns for port C behind it, 3,415 ns in the full run (review W2 and V8, a listed miss). Two orders of one frame keep the bound only when the first comes from the frame's first message. |
| Book messages that raise no evaluation | A message behind more than 5 book messages that raise no evaluation can miss 3 µs (review W9). |
| USB outputs at the bridge's setup | The strobes and data outputs leave IO registers on the rising edge of usb_clkout, which has no PCLK pin in its bank. On the committed seed they miss the bridge's assumed 8 ns setup by 0.141 ns, and the margin moves with the clock's route (+1.733 ns on a trial route of 7d6aebe). The specification's remedy, a phase-advanced clock from a spare PLL, is not built (review R7, runs/interface_budget.md). |
| Hold and pad timing rest on assumptions | nextpnr gives the global networks zero delay. On a trial route of 7d6aebe one block RAM data input of the journal ring fell 0.072 ns short of the assumed bound, which the committed seed passes. tools/check_hold.py bounds the skew it leaves out with an assumed 0.30 ns, for which no data sheet figure was found, and the pad, bridge, PHY and SDRAM figures of the interface budgets are assumed. |
| Latency table against the testbench | The first message with the scorer idle takes 2,173 ns in the testbench against 2,147 ns in the specification's table. The 26 ns are not traced to a line. |
| Crossing reads of distributed RAM | The feed and command FIFOs and the order payload store are written in one domain and read in another from LUT RAM. nextpnr has no arc from the write clock to the read data, so the check lists these reads without a delay. Each entry is read at least two destination cycles after its write. |
| A feed FIFO reset drops more than the specification says | A FIFO reset also drops a complete entry waiting behind the arbiter's head, where the specification names only the FIFO's messages and a partly read one. |
| Settings and image checks | A multi-word setting can cross half-updated while the host rewrites it, and an empty image has CRC 0, which a check against 0 accepts. |
| Testbench details | The reset_usb check of the byte in flight depends on timing, and the loader probe uses internal names. |
| LUT and EBR against the estimates | Binning takes about 7,000 LUT against 3,000 and the book 18 EBR. The whole design is 49,190 LUT4 with carry cells and 176 EBR (d9aa01b). Nothing was padded or cut. |
| Synthesis tool messages | Yosys reports that yosys-abc aborts with an assertion in its &mfs step and continues. Identical registers are merged across instances unless each is written in a process of its own with `(* keep *)`, which this release does for the crossing resets, the handshakes' and the scorer's out-of-reset flags, the book's slice and beat copies and the feature engine's sequence copies. |
| Port C receive | Frames to the card are counted and dropped; the host cannot read them. |
| Growth to 560 trees | Not started. 35 lanes pass the scorer's unit test, but they are not timed, and they would take 185 EBR. |
