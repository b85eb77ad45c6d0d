# tenorite-gbdt

FPGA image of a tick-to-trade card that scores gradient-boosted tree ensembles of
512 trees (depth 5) on market data. Redundant A and B copies of a multicast feed
arrive on two gigabit RGMII ports; the first copy of each sequence number updates the
book of one of 256 instruments, whose 64 features are binned and scored, and a score
past the instrument's trigger sends an order on a third port within per-instrument
limits. Every evaluation is journaled. The device is the LFE5U-85F, speed grade 7,
CABGA554. The design targets 500,000 evaluations a second within 3 µs from the last
bit in to the first bit out.

The reference manual is in doc/: the specification (doc/specification.rst), the
ports, registers and formats (doc/interface.rst) and the design review table
(doc/design_review.rst).

## Build and test

The test command is

    make test

It lints the RTL, checks the pin plan, runs the reference model's tests, runs the
short top-level testbench in Verilator, synthesizes the whole design with Yosys, packs
it with nextpnr-ecp5 and shows that the planted faults of tests/mutants.tsv are
caught. `.ci/run` installs the Python packages it needs into build/venv and calls it.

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

Tools: Yosys with read_slang, nextpnr-ecp5 and ecppack, Verilator 5, Python 3.11
with numpy and pytest, and Debian's rumur for the Murphi models.

## Status

Open and met items are listed below with the run and commit that produced each
figure.

## Known issues

