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

STATUS_TABLE

## Known issues

KNOWN_ISSUES
