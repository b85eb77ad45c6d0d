ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/tb
RTL_LIST ?= $(ROOT)/rtl/files.f
JOBS ?= 15
# C++ optimisation and verilator's grouping of its output files; the gate-level build
# takes -O1 and no grouping, because one group of 14 files of the netlist had not
# compiled after 80 minutes at -O2, where the whole build took 7 minutes this way
CXX_OPT ?= -O2
OUTPUT_GROUPS ?=

TB_SOURCES := $(ROOT)/tb/prims/ecp5_prims.sv $(ROOT)/tb/prims/ecp5_bram_sim.sv $(addprefix $(ROOT)/tb/,tb_config.sv drift_clock.sv \
	rgmii_source.sv rgmii_sink.sv usb_host.sv sdram_model.sv tenorite_tb.sv)
RTL_SOURCES := $(shell test -f $(RTL_LIST) && sed -e 's/\#.*//' $(RTL_LIST) | grep -v '^\s*-' | sed -e 's|^\s*||' -e 's|^\([^/]\)|$(ROOT)/\1|')
BINARY := $(BUILD)/obj/Vtenorite_tb

.PHONY: short full selftest build clean

short: $(BINARY)
	python3 $(ROOT)/tb/run.py --binary $(BINARY) --runs $(BUILD)/short --jobs $(JOBS)

full: $(BINARY)
	python3 $(ROOT)/tb/run.py --binary $(BINARY) --runs $(BUILD)/full --full --jobs $(JOBS)

# the checker on a run made from the reference, clean and with planted faults
selftest:
	python3 -m pytest -q -p no:cacheprovider $(ROOT)/tb/test_check.py

build: $(BINARY)

$(BINARY): $(TB_SOURCES) $(RTL_SOURCES) $(RTL_LIST)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -O3 --top-module tenorite_tb \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
		--timescale 1ns/1ps -CFLAGS $(CXX_OPT) $(if $(OUTPUT_GROUPS),--output-groups $(OUTPUT_GROUPS)) \
		--build-jobs $(JOBS) -Mdir $(BUILD)/obj \
		-f $(RTL_LIST) $(TB_SOURCES)

clean:
	rm -rf $(BUILD)
