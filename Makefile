SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
PYTHON ?= python3
STAGE := $(PYTHON) tools/stage.py
SEEDS ?= 1 2 3 4

RTL := $(shell grep -v '^\s*\(//\|$$\)' rtl/files.f 2>/dev/null)
LPF := constraints/tenorite.lpf

.PHONY: test lint check-pins pytest sim synth pack pnr release model million mutants ooc clean

# the continuous-integration set, in order of cost
test: lint check-pins pytest sim synth pack mutants
	@echo "make test: every stage passed"

lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-PINCONNECTEMPTY --timescale 1ps/1ps --top-module tenorite_top \
	  -f rtl/files.f tb/prims/ecp5_prims.sv

check-pins:
	$(PYTHON) tools/check_pins.py --lpf $(LPF) --top rtl/top/tenorite_top.sv
	$(PYTHON) tools/check_clocks.py $(LPF)

pytest:
	$(PYTHON) -m pytest -q tests

sim:
	$(MAKE) -C tb short

sim-full:
	$(MAKE) -C tb full

synth: build/synth/tenorite.json

build/synth/tenorite.json: FORCE
	mkdir -p build/synth
	$(STAGE) synth --in $(RTL) rtl/files.f flow/synth.sh flow/io_cells.v --out $@ -- flow/synth.sh
	$(PYTHON) tools/utilization.py build/synth/utilization.txt

pack: synth
	mkdir -p build/pack
	$(STAGE) pack --in build/synth/tenorite.json $(LPF) --out build/pack/packed.json -- \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/tenorite.json \
	    --lpf $(LPF) --pack-only --write build/pack/packed.json --log build/pack/nextpnr.log -q

# full place and route on every seed, side by side, then timing per clock
pnr: synth
	mkdir -p build/pnr
	for seed in $(SEEDS); do \
	  $(STAGE) pnr-seed$$seed --in build/synth/tenorite.json $(LPF) flow/pnr.sh \
	    --out build/pnr/seed$$seed/report.json -- flow/pnr.sh $$seed & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	$(PYTHON) tools/timing_report.py $(foreach seed,$(SEEDS),build/pnr/seed$(seed)/report.json); \
	exit $$status

bitstream: pnr
	ecppack --compress build/pnr/seed1/tenorite.config build/pnr/seed1/tenorite.bit

release: test sim-full pnr bitstream million
	@echo "make release: every stage passed"

model:
	$(MAKE) -C murphi

million:
	$(PYTHON) tools/million_vectors.py

mutants:
	$(PYTHON) tools/mutants.py run

clean:
	rm -rf build/synth build/pack build/pnr build/stamps

FORCE:
