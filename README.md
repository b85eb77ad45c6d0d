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
runs the short top-level testbench (29 scenarios in Verilator), synthesizes the whole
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
digest per stage in build/stamps), never because of file dates. A seed whose place and
route failed is recorded with its failure and not routed again while its inputs are
unchanged, so `make bitstream` and `make release` after `make pnr` reuse every seed.
`build/` may be a link to a cache folder.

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

The release commit is 6d452a9. `make release` passed on it as one command from a clean
clone with an empty HOME (runs/release_1_3.md), and every figure names the commit and
the run record that made it. The commits after it stage the network settings behind
NETWORK_COMMIT and form the order header checksum in core (6dd9e42, b52ab8a). On them
the lint, the unit testbenches they touch, the pytest suite, the short testbench,
synthesis and packing pass. Place and route meets every clock on seeds 3 and 4, but
the core misses on the committed seed 1 (92.10 MHz) and on seed 2
(runs/network_settings.md). On fb4b2c7, which merges the 560-tree scorer and binds its
lanes, split tables, book and scheduler to the floorplan of the specification, `make
pnr` meets every clock and hold on all four seeds, the core at 98.22 to 103.54 MHz
(runs/pnr_tenth.md). The rows below that name 6d452a9 were not repeated.

| item | target | figure | commit, record |
|---|---|---|---|
| release checks | `make release` passes from a clean checkout | passed in 104 min 58 s | 6d452a9, runs/release_1_3.md |
| short top-level testbench (CI) | every scenario passes or is a listed miss | 23 of 24 pass, late_pair is the listed miss | 6d452a9, runs/release_1_3.md |
| full-length testbench | every scenario passes or is a listed miss | 24 of 25 pass with 512-tree images, 59,567 evaluations and 16,354 orders checked; late_pair is the listed miss | 6d452a9, runs/release_1_3.md |
| wire-to-wire latency, covered class | 3 µs | 2,957 ns worst (one evaluation ahead), 2,173 ns idle, with 600 ns of assumed PHY allowances | 6d452a9, runs/release_1_3.md |
| latency table, idle case | the specification's table bounds the testbench | 2,174 ns in the table, 2,130 to 2,170 ns over 16 traced orders, every line within its figure | a52e0da, runs/latency_idle.md |
| network settings | a setting never crosses half-updated | 961 commits of four settings taken whole, none half-updated, every template checksum right | a52e0da, runs/network_settings.md |
| update last in a largest frame (44 sequence-only messages ahead) | 3 µs | 2,610 ns idle, 2,925 ns with one evaluation ahead | 6d452a9, runs/release_1_3.md |
| two orders from the last two messages of a largest frame | 3 µs | 3,415 ns, not met (review W2, V8) | 6d452a9, runs/release_1_3.md |
| admission rate | 500,000 a second, conflation above | 501,341 a second admitted, 4,480 of 20,000 requests conflated | 6d452a9, runs/release_1_3.md |
| model load under full scoring | every write accepted within 187 core cycles | 61,649 writes in 46.07 ms at 501,340 evaluations a second, at most 41 cycles | 6d452a9, runs/release_1_3.md |
| fixed-point against floating-point trigger decisions | at least 99.9 % of 1,000,000 | 99.914 % on the ratio, weighted-price and notional features (860 misses, all listed) | 6d452a9, runs/million_vectors.md, runs/release_1_3.md |
| feature engine | bit-exact with the reference model | 12,233 rows bit-exact in three handshake phases, with the cycle counts of b4c2fd7 | d9aa01b, runs/ooc_feature.md, runs/pnr_seventh.md |
| Murphi models | no error | A/B messages 2,186,028 states, arbiter fast path 1,495,741, book pipeline 2,678,193, all clean | 6d452a9, runs/release_1_3.md |
| unit testbenches | pass | 11 of 11 | 6d452a9, runs/release_1_3.md |
| line coverage of rtl/ | 90 % | 97.2 % of 3,909 lines under the 24 short scenarios | 6d452a9, runs/release_1_3.md |
| four-state run after reset (Icarus) | no unknown control output | none in 20 µs, on the RTL as written and on Yosys's elaboration of it | 6d452a9, runs/release_1_3.md |
| netlist smoke test | burst_frames passes on gates | passes on the synthesized netlist, covered class 2,954 ns | 6d452a9, runs/release_1_3.md |
| synthesis | about 50,000 LUT (estimate) | 49,677 LUT4 with carry cells (38,719 LUT4, 5,479 CCU2C), 1,765 LUT-RAM cells, 58,706 FF (70 %), 176 EBR, 27 MULT18X18D, 2 PLL | 6d452a9, runs/pnr_ninth.md |
| arbiter out of context | 125 MHz, a third above the core clock | 129.60 to 133.37 MHz on three seeds | c0e0a33, runs/ooc_arbiter.md |
| timing closure | every clock, hold too, on the committed seed and one of three others | closed: the committed seed 1 meets every clock (core 95.32 MHz, rx 145.86 to 163.03, tx 141.82, sdram 135.14, usb 118.30) and hold, and so do seeds 2 and 3 (core 100.24 and 95.68 MHz); seed 4 meets the core (95.88 MHz) and misses tx at 120.69 MHz | 6d452a9, runs/pnr_ninth.md |
| clock crossings | every crossing bounded in the routed design | on every seed, 1,151 timed crossing paths and 735 distributed RAM reads within their bounds, none unexplained; hold passes on all four seeds with up to 0.363 ns of unseen skew | 6d452a9, runs/pnr_ninth.md |
| interface budgets | every margin positive | every margin positive on the committed seed except the USB strobes and data outputs, -0.012 ns at the bridge's assumed setup; the SDRAM output enable keeps 1.838 ns or more on every seed | 6d452a9, runs/interface_budget.md, runs/pnr_ninth.md |
| bitstream | packs | `make release` packs seed 1 (1,758,870 bytes compressed) after place and route reports timing closed; not loaded into a device | 6d452a9, runs/release_1_3.md |
| continuous integration | `.ci/run` passes from a clean clone with an empty HOME, about 20 minutes | every stage passed from a clean clone of 6d452a9 with an empty HOME in 19 min 6 s, beside two other runs: 138 pytest cases and one listed expected failure, 11 of 11 unit testbenches, 23 of 24 short scenarios (late_pair listed), synthesis, packing and 4 of 4 planted faults caught | 6d452a9, clean-clone CI run |
| pin plan | every port placed with its IO standard | 101 ports on the fixed banks, checked against the Trellis database by tools/check_pins.py | 6d452a9, clean-clone CI run |

## Known issues

Each entry is open, with its reason. Rows of doc/design_review.rst that are still open
are listed there with their cases.

| issue | reason and best figure |
|---|---|
| Timing margin on every seed | `make pnr` on fb4b2c7 (560 trees) meets every clock on all four seeds, and the core clears its period by 0.485 to 1.008 ns, where 6d452a9 cleared 0.17 to 0.69 ns. The closest core paths lie in the arbiter, the scheduler, the book and the binning write, and half of the arbiter's cells still lie above row 20, far from its feed FIFOs in row 46 (runs/pnr_tenth.md). Port C's transmit MAC feeds the RGMII output registers with no gate between (7a2d10c), so tx met on every seed although the path is not floorplanned; on 6d452a9 seed 4 missed tx at 120.69 MHz (runs/pnr_ninth.md). With the book's EBRs left to the placer the arbiter moved to the top left corner and the core missed on every seed (85.68 to 90.83 MHz on 398c38c, runs/pnr_tenth.md). The settings change (b52ab8a) had moved the 512-tree core to 92.10 and 91.05 MHz on seeds 1 and 2 (runs/network_settings.md). Earlier attempts that moved the core: domain resets on global networks (runs/pnr_second.md), registered unit interfaces and retimed internals (runs/pnr_fourth.md, runs/pnr_fifth.md), copies of merged registers (runs/pnr_sixth.md), fewer flip-flops, a floorplan and a shorter feature engine control (runs/pnr_seventh.md), local copies of the admission, E-enable and binning decisions (runs/pnr_eighth.md), and the scheduler's own copy of the admission slice's full flag (runs/pnr_ninth.md). |
| Gate-level build time | The gate-level testbench builds in 7 to 8 minutes only at -O1 with ungrouped output (7ee3e9e); at -O2 with grouped output one file did not compile in 80 minutes. The smoke scenario is the only gate-level run. |
| Two orders from the end of a largest frame miss 3 µs | late_pair: the first order leaves at about 2,630 ns and the second waits 784 ns for port C behind it, 3,415 ns in the full run (review W2 and V8, a listed miss). Two orders of one frame keep the bound only when the first comes from the frame's first message. |
| Book messages that raise no evaluation | A message behind more than 5 book messages that raise no evaluation can miss 3 µs (review W9). With the scorer idle, an update behind 5 and 6 of them at the end of a largest frame left at 2,779 and 2,805 ns in the short run of 2999931 (ignored_ahead_5 and ignored_ahead_6, in the run record "Top-level testbench at 560 trees"). |
| USB outputs at the bridge's setup | The strobes and data outputs leave IO registers on the rising edge of usb_clkout, which has no PCLK pin in its bank. On the committed seed of 6d452a9 they miss the bridge's assumed 8 ns setup by 0.012 ns, and by 0.141 ns on seeds 2 and 4, while seed 3 keeps 0.002 ns; the margin moves with the clock's route (+1.733 ns on a trial route of 7d6aebe). The specification's remedy, a phase-advanced clock from a spare PLL, is not built (review R7, runs/interface_budget.md, runs/pnr_ninth.md). |
| Hold and pad timing rest on assumptions | nextpnr gives the global networks zero delay. tools/check_hold.py bounds the skew it leaves out with an assumed 0.30 ns, for which no data sheet figure was found. A flip-flop placed beside a block RAM reaches its data input 0.456 ns after the edge against 0.228 ns of hold, 0.072 ns short of that bound: this happened at the journal ring on a trial route of 7d6aebe and at the trigger table on seed 2 of e545095. ad92960 gates the trigger table's data, but 2,672 block RAM data bits are still fed straight from flip-flops, so a new route can fall short again; all four seeds of 6d452a9 pass with 0.363 ns tolerated. The pad, bridge, PHY and SDRAM figures of the interface budgets are assumed. |
| Crossing reads of distributed RAM | The feed and command FIFOs and the order payload store are written in one domain and read in another from LUT RAM. nextpnr has no arc from the write clock to the read data, so the check lists these reads without a delay. Each entry is read at least two destination cycles after its write. |
| A feed FIFO reset drops more than the specification says | A FIFO reset also drops a complete entry waiting behind the arbiter's head, where the specification names only the FIFO's messages and a partly read one. |
| Image check of an empty image | An empty image has CRC 0, which a check against 0 accepts. |
| Testbench details | The reset_usb check of the byte in flight depends on timing, and the loader probe uses internal names. |
| LUT and EBR against the estimates | Binning takes about 7,000 LUT against 3,000 and the book 18 EBR. The whole design is 49,677 LUT4 with carry cells and 176 EBR (6d452a9). Nothing was padded or cut. |
| Synthesis tool messages | Yosys reports that yosys-abc aborts with an assertion in its &mfs step and continues. Identical registers are merged across instances unless each is written in a process of its own with `(* keep *)`, which this release does for the crossing resets, the handshakes' and the scorer's out-of-reset flags, the book's slice and beat copies and the feature engine's sequence copies. |
| Crossing check by names | tools/check_crossings.py finds each crossing by the names of its registers, which synthesis may take from another unit's nets. Since e56939f it also reads a flip-flop's data net; a crossing whose registers lose every name is reported as unexplained and fails the check, as it did on ad92960 before that change. |
| Port C receive | Frames to the card are counted and dropped; the host cannot read them. |
| Growth to 560 trees | The 35-lane scorer takes 185 EBR and meets every clock on four seeds of fb4b2c7 (runs/pnr_tenth.md). `make release` and a bitstream of fb4b2c7 were not run. |
