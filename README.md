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
runs the short top-level testbench (19 scenarios in Verilator), synthesizes the whole
design with Yosys, packs it with nextpnr-ecp5 and shows that each planted fault of
tests/mutants.tsv is caught. `.ci/run` installs the Python packages into build/venv
and calls it. A failing scenario passes CI only when tests/known_misses.txt lists it
with its reason (the list is empty).

Longer runs, outside continuous integration:

| target | what it does |
|---|---|
| make pnr | place and route of the whole design on four seeds side by side, timing per clock |
| make pnr-trial | the same on seeds 2 and 3 with failing timing allowed, to record routed figures |
| make paths | placement of seed 1 and the slowest paths of every clock (tools/placed_paths.py) |
| make bitstream | bitstream of the committed seed |
| make sim-full | every testbench scenario at full length, including the rate run |
| make million | the million-vector trigger comparison of fixed-point against floating-point scoring |
| make model | the Murphi models of the A/B arbitration and of the book pipeline |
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

Figures name the commit and the run record that made them.

| item | target | figure | commit, record |
|---|---|---|---|
| short top-level testbench (CI) | every scenario passes | 19 of 19 scenarios | 10800f3, `make sim` |
| full-length testbench | every scenario passes | 20 of 20 scenarios with 512-tree images, 25,594 evaluations and 10,275 orders checked | 10800f3, runs/testbench_full.md |
| wire-to-wire latency, covered class | 3 µs | 2,967 ns worst (one evaluation ahead), 2,183 ns idle, with 600 ns of assumed PHY allowances | 10800f3, runs/testbench_full.md |
| other instruments during a rebuild replay | 3 µs | 2,686 ns worst | 10800f3, runs/testbench_full.md |
| admission rate | 500,000 a second, conflation above | 501,341 a second admitted in rate_cap, 4,480 of 20,000 requests conflated | 10800f3, runs/testbench_full.md |
| fixed-point against floating-point trigger decisions | at least 99.9 % of 1,000,000 | 99.946 % (540 misses, all listed) | 8436165, runs/million_vectors.md |
| Murphi models | no error | A/B messages 2,186,028 states, book pipeline 2,678,193 states, both clean | 744508c, runs/murphi.md |
| reference model tests | pass | 90 pytest cases pass | 8436165 |
| unit testbenches | pass | 11 of 11 | 10800f3, tools/run_units.sh |
| planted faults | every one caught | 4 of 4 (M1 to M3 by the unit testbenches, M4 by the pin check) | 1c74050, tests/mutants.tsv |
| line coverage of rtl/ | 90 % | 96.7 % under the short scenarios | 311ac2f, runs/release_checks.md |
| four-state run after reset (Icarus) | no unknown control output | none in 20 µs on the RTL and on Yosys's flattened RTL | 0768d4e, runs/release_checks.md |
| synthesis | about 50,000 LUT (estimate) | 40,730 LUT4 with carry cells, 1,715 LUT-RAM cells, 59,788 FF, 167 EBR, 0 MULT18, 2 PLL | 10800f3, runs/pnr_fourth.md |
| routed device use | | 52,952 TRELLIS_COMB (63 %), 59,788 FF (71 %), 167 of 208 EBR (80 %) | 10800f3, runs/pnr_fourth.md |
| netlist smoke test | burst_frames passes on gates | passed on the netlist of b900233; later netlists not simulated on gates | b900233, runs/release_checks.md |
| continuous integration | `.ci/run` passes from a clean clone with an empty HOME, about 20 minutes | 14 min 54 s, every stage passed | f37f11c |
| pin plan | every port placed with its IO standard | 101 ports on the fixed banks, checked against the database | tools/check_pins.py |
| timing closure | every clock, hold too, on the committed seed and one of three others | not met: seed 2 of four meets every clock (core 94.46 MHz, tx 130.50, sdram 114.68, no hold violation reported), seeds 1, 3 and 4 route the core at 73.72, 84.35 and 75.35 MHz | 39ebcbb, runs/pnr_fifth.md |
| first complete route | one place and route of the whole design | router1 on the static placement, 1,401 s; core 68.22 MHz, bitstream packed | b900233, runs/pnr_third.md |

## Known issues

Each entry is open, with its reason. Rows of doc/design_review.rst that are still open
are listed there with their cases.

| issue | reason and best figure |
|---|---|
| Timing closes on one seed of four | On the netlist of 39ebcbb seed 2 meets every clock, while seeds 1, 3 and 4 route the core at 73.72, 84.35 and 75.35 MHz and each also misses a receive, transmit or SDRAM clock (runs/pnr_fifth.md). The arbiter's wait and timeout decision, the register bus's local decode and the journal's drain handshake pass or fail with placement. Two well-founded attempts have been made: domain resets on global networks (runs/pnr_second.md) and registered unit interfaces with retimed unit internals, which took the routed core from 68.22 to 94.46 MHz (runs/pnr_fourth.md, runs/pnr_fifth.md). Next: register the arbiter's decision (a cycle on the main path, with 33 ns of latency margin left), a second stage in the bus's local decode, and the journal crossing rewrite once its reset_sdram failure is understood. |
| Hold is not fully analysed | nextpnr reports hold violations, but it gives ECP5 global networks zero delay, so clock skew and the reset recovery through the global resets are not in its figures. |
| Interface pad timing is assumed | nextpnr does not report IO register and pad timing. The SDRAM budget uses data sheet figures marked assumed with routed fabric delays (runs/interface_budget.md). The RGMII and USB budgets need a routed design and are not written. The PHY allowances of 400 ns and 200 ns in the latency figures are assumed. |
| Messages deep in a long frame can miss 3 µs | The feed FIFO is read at 3 core cycles a message, so a message with n messages ahead of it in its frame waits 32n ns. The bound holds for n up to 26 with the scorer idle and 13 with one evaluation ahead (design review V1). |
| Stale feed entry after a cut frame | A frame cut off right after byte 22 of a message and followed closely by the next frame leaves an entry that is committed with the next frame (design review D13, not yet fixed or covered). |
| Journal crossings not retimed | A rewrite of the journal's record and drain crossings met its own timing but made the reset_sdram scenario see a READ before the controller's new initialisation, so it was left out. The drain handshake misses 100 MHz by 0.31 ns on one of two routed seeds (runs/pnr_fourth.md). |
| Synthesis tool messages | Yosys reports that yosys-abc aborts with an assertion in its &mfs step and continues with the mapping. The netlist of b900233 passed the smoke scenario on gates. `(* keep *)` on a variable did not keep identical registers apart under read_slang, so every copy that must stay apart is written in a process of its own. |
| LUT and EBR against the estimates | Binning takes about 7,000 LUT against 3,000, the book 18 EBR, the scheduler and order builder 7 EBR against 6. The whole design is about 40,000 LUT4 with carry cells and 166 EBR. Nothing was padded or cut. |
| Open design review rows | V5 (half-loaded image after a core reset), V7 (journal record lost at a core reset), V9 (two gap waits back to back), V12 (session number wrap) and parts of V3 and V18 are open, each with its case in doc/design_review.rst. R7 and D6 (USB and RGMII budgets) wait for a routed design. |
| Port C receive | Frames to the card are counted and dropped; the host cannot read them. |
| Growth to 560 trees | Not started. The lane count is a parameter and 35 lanes pass the scorer's unit test, but they are not timed. |
