# Soft-bit combining buffer: layout, testbench, project checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.NOTPARALLEL:
.DEFAULT_GOAL := all

THREADS ?= 4
FLOW_THREADS ?= $(THREADS)
export FLOW_THREADS
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/flow.mk

LEVEL_BUILD = build/flow/$(1)
PLACED_DEF = $(call LEVEL_BUILD,$(1))/placed.def

.PHONY: all bench model check-placed check-floorplan check-floorplan-selftest slvt-share cell-counts \
  test-withdrawn signoff ci

# Every result from the committed files
all: harq_slice-views harq_buffer-views

# Testbench
# The same build as the sign-off bench: Verilator with timing, split output and unique X starts, run from the
# project's root with the first clock's period added last. The kit cells and the SRAM take the bench's own models.
# Verilator's own closing lines (starting with "- ") are not the bench's. The C++ is compiled without
# optimization, since the bench's long process takes gcc far over half an hour at -O1.
BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vharq_tb
BENCH_TIMEOUT ?= 120
json_list = $(shell $(PYTHON) -c 'import functools, json, sys; \
  print(" ".join(functools.reduce(lambda table, key: table[key], sys.argv[2].split("."), json.load(open(sys.argv[1])))))' $(1) $(2))
BENCH_RTL = $(call json_list,designs/harq_buffer.json,files)
BENCH_FILES = $(call json_list,designs/harq_buffer.json,bench.files)

$(BENCH_BIN): designs/harq_buffer.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) tb/models.f
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --output-groups $(THREADS) --output-split-cfuncs 1000 \
	  -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module harq_tb -Mdir $(BENCH_DIR)/obj -Irtl -Itb \
	  -f tb/models.f $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_BIN)
	mkdir -p $(BENCH_DIR)/runs
	$(PYTHON) -c 'import json; d=json.load(open("designs/harq_buffer.json")); \
	  print("\n".join(d["bench"]["plusargs"])); print("+period_ns=%g" % d["clocks"][0]["period_ns"])' > $(BENCH_DIR)/runs.txt
	period=$$(tail -n 1 $(BENCH_DIR)/runs.txt); passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/+//g; s/ /,/g'); log=$(BENCH_DIR)/runs/$$name.log; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BIN) $$args $$period > $$log 2>&1 && status=0 || status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "pass $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name: $$last (exit $$status, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < <(head -n -1 $(BENCH_DIR)/runs.txt); \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Protocol models, outside CI
model:
	murphi/run.sh

# Placed design gate
# Constraints that match nothing, unconstrained endpoints, illegal macros and unconnected supplies stop here.
check-placed:
	cd $(call LEVEL_BUILD,harq_slice); status=0; \
	LEVEL=harq_slice DEF=placed.def SDC=$(CURDIR)/constraints/harq_slice_flow.sdc PLATFORM_DIR=$(KIT_DIR) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(CURDIR)/scripts/check_placed.tcl > check_placed.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |passed, ' check_placed.log || tail -20 check_placed.log; \
	exit $$status

# Floorplan and scan targets
# Without a DEF for the top (FLOORPLAN_TOP_DEF empty) only its settings are held.
FLOORPLAN_INPUTS := --lef '$(KIT_DIR)/lef/*.lef' --lef '$(SLICE_VIEWS)/*.lef' --pending signoff/pending
FLOORPLAN_TOP_DEF ?= $(call PLACED_DEF,harq_buffer)

check-floorplan:
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --level harq_slice --config flow/harq_slice/config.mk \
	  --def $(call PLACED_DEF,harq_slice) --netlist $(call LEVEL_BUILD,harq_slice)/synth.v $(FLOORPLAN_INPUTS) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level harq_buffer --config flow/harq_buffer/config.mk \
	  $(if $(FLOORPLAN_TOP_DEF),--def $(FLOORPLAN_TOP_DEF) --netlist $(call LEVEL_BUILD,harq_buffer)/synth.v) \
	  $(FLOORPLAN_INPUTS) || status=1; \
	exit $$status

# The check must fail on a copy of the slice's DEF with the outline stretched south (where no pin stands), the
# SRAMs all in R0 and llr_valid moved to the north edge, and must name each of the three.
SELFTEST_DIR := build/check-floorplan-selftest

define SPOIL_DEF
import re, sys
text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
lx, ly, ux, uy = map(int, die.groups())
text = text.replace(die[0], f"DIEAREA ( {lx} {ly - (uy - ly) // 10} ) ( {ux} {uy} )")
text = re.sub(r"(fakeram_256x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN\b", r"\1N", text)
text, moved = re.subn(r"(- llr_valid \+ NET.*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", rf"\g<1>{(lx + ux) // 3} {uy}\2", text, count=1, flags=re.S)
if not moved:
    sys.exit("no llr_valid pin to move")
open(sys.argv[2], "w").write(text)
endef
export SPOIL_DEF

check-floorplan-selftest:
	mkdir -p $(SELFTEST_DIR)
	$(PYTHON) -c "$$SPOIL_DEF" $(call PLACED_DEF,harq_slice) $(SELFTEST_DIR)/spoiled.def
	if $(PYTHON) scripts/check_floorplan.py --level harq_slice --config flow/harq_slice/config.mk \
	    --def $(SELFTEST_DIR)/spoiled.def $(FLOORPLAN_INPUTS) > $(SELFTEST_DIR)/check.log 2>&1; then \
	  cat $(SELFTEST_DIR)/check.log; echo "selftest: the check passed a spoiled DEF"; exit 1; \
	fi
	grep -E '^FAIL' $(SELFTEST_DIR)/check.log
	for item in "outline:" "orientation:" "pins/sides: .*llr_valid on the north"; do \
	  grep -q "^FAIL harq_slice $$item" $(SELFTEST_DIR)/check.log || { echo "selftest: $$item was not caught"; exit 1; }; \
	done
	echo "selftest: the spoiled DEF fails on outline, orientation and pin sides"

# Vt share and sizes
slvt-share:
	$(PYTHON) scripts/slvt_share.py harq_slice=$(call LEVEL_BUILD,harq_slice)/synth.v \
	  harq_buffer=$(call LEVEL_BUILD,harq_buffer)/synth.v

cell-counts:
	$(PYTHON) scripts/cell_counts.py --slice-netlist $(call LEVEL_BUILD,harq_slice)/synth.v \
	  --top-netlist $(call LEVEL_BUILD,harq_buffer)/synth.v \
	  --slice-def $(call PLACED_DEF,harq_slice) --top-def $(call PLACED_DEF,harq_buffer) \
	  --pending signoff/pending

# Scan shift through every chain of each level's netlist
SCAN_THREADS ?= 2
.PHONY: scan-shift scan-shift-selftest

scan-shift:
	status=0; for level in harq_slice harq_buffer; do \
	  THREADS=$(SCAN_THREADS) PYTHON=$(PYTHON) tools/scan_shift.sh $$level || status=1; \
	done; exit $$status

scan-shift-selftest:
	THREADS=$(SCAN_THREADS) PYTHON=$(PYTHON) tools/scan_shift.sh --selftest tests/scan/broken_links.txt

# Flat timing across the levels, on both routed netlists and every slice copy's SPEF
# The development form times the placed top without parasitics on its own wires and never passes.
FLAT_THREADS ?= 2
.PHONY: flat-timing flat-timing-development flat-timing-selftest

flat-timing:
	THREADS=$(FLAT_THREADS) tools/flat_timing.sh

flat-timing-development:
	THREADS=$(FLAT_THREADS) tools/flat_timing.sh --development

flat-timing-selftest:
	THREADS=$(FLAT_THREADS) tools/flat_timing.sh --selftest

# Withdrawn SRAM
# WITHDRAWN_KIT=$(FLOW_HOME)/platforms/asap7 points the test at the stock platform, where it must fail.
WITHDRAWN_KIT ?= $(KIT_DIR)

test-withdrawn: kit
	SYNTHESIS="$(SYNTHESIS_CMD) $(CURDIR)/tools/synth.tcl" tests/withdrawn/run.sh $(WITHDRAWN_KIT) build/withdrawn

# Sign-off
# Each level is rebuilt, then signed off, the slice first since the top reads its run.
signoff: all
	status=0; \
	$(SIGNOFF) run signoff/harq_slice.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan slvt-share cell-counts || status=1; \
	$(SIGNOFF) run signoff/harq_buffer.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	exit $$status

# Continuous integration
# A step that fails while signoff/pending lists it as ci/STEP is open, and counts neither way. A listed step that
# passes fails the run until its row is removed.
CI_SIGNOFF_GROUPS := lock,design,bench,mutants,coverage
CI_STEPS := ci-lock ci-function ci-flow ci-scan-slice ci-scan-selftest ci-placed ci-equiv ci-top-synth ci-early-slice ci-early-top \
  ci-floorplan ci-floorplan-selftest ci-withdrawn
.PHONY: $(CI_STEPS)

ci:
	rm -f build/ci/summary.txt; passed=0; failed=0; failures=""; opened=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  listed=$$(grep -E "^ci/$$step[[:space:]]" signoff/pending || true); \
	  if $(MAKE) --no-print-directory $$step; then \
	    if [ -n "$$listed" ]; then \
	      echo "$$step passes, so its row ci/$$step must leave signoff/pending"; \
	      failed=$$((failed + 1)); failures="$$failures $$step"; \
	    else \
	      passed=$$((passed + 1)); \
	    fi; \
	  elif [ -n "$$listed" ]; then \
	    opened="$$opened $$step"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ -n "$$opened" ]; then echo "open, as signoff/pending lists:$$opened"; fi; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	mkdir -p build/ci; echo "$$passed passed, $$failed failed" | tee build/ci/summary.txt; \
	[ $$failed -eq 0 ]

ci-lock:
	$(SIGNOFF) lock

ci-function:
	$(SIGNOFF) run signoff/harq_buffer.toml -j $(THREADS) --only $(CI_SIGNOFF_GROUPS)

ci-flow:
	$(MAKE) --no-print-directory harq_slice-place

ci-scan-slice:
	THREADS=$(SCAN_THREADS) PYTHON=$(PYTHON) tools/scan_shift.sh harq_slice

ci-scan-selftest: scan-shift-selftest

ci-placed: check-placed

ci-equiv:
	$(MAKE) --no-print-directory harq_slice-equiv

ci-top-synth:
	$(MAKE) --no-print-directory harq_buffer-synth

ci-early-slice:
	$(SIGNOFF) run signoff/harq_slice.toml -j $(THREADS) --early $(call PLACED_DEF,harq_slice)

ci-early-top:
	$(SIGNOFF) run signoff/harq_buffer.toml -j $(THREADS) --early $(call LEVEL_BUILD,harq_buffer)/synth.v

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_TOP_DEF=

ci-floorplan-selftest: check-floorplan-selftest

ci-withdrawn: test-withdrawn

# Workload activity for power
# The bench is built again with SAIF tracing and the activity module bound in, and its workload run writes the
# switching activity of the whole design.
POWER_DIR := $(CURDIR)/build/power
POWER_BENCH := $(POWER_DIR)/obj/Vharq_tb
POWER_SAIF := $(POWER_DIR)/workload.saif

$(POWER_BENCH): designs/harq_buffer.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) tb/models.f
	mkdir -p $(POWER_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --trace-saif --trace-underscore --output-groups $(THREADS) \
	  --output-split-cfuncs 1000 -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module harq_tb \
	  -Mdir $(POWER_DIR)/obj -Irtl -Itb -f tb/models.f $(BENCH_RTL) $(BENCH_FILES) tb/harq_tb_activity.sv \
	  > $(POWER_DIR)/build.log 2>&1 || (tail -30 $(POWER_DIR)/build.log; exit 1)

$(POWER_SAIF): $(POWER_BENCH)
	period=$$($(PYTHON) -c 'import json; print("+period_ns=%g" % json.load(open("designs/harq_buffer.json"))["clocks"][0]["period_ns"])'); \
	timeout $(BENCH_TIMEOUT) $(POWER_BENCH) +test=workload +seed=1 $$period +activity=$(POWER_SAIF) \
	  > $(POWER_DIR)/workload.log 2>&1 || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	last=$$(grep -v '^- ' $(POWER_DIR)/workload.log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ]; then echo "workload run: $$last ($(POWER_DIR)/workload.log)"; exit 1; fi
	grep '^FIGURE' $(POWER_DIR)/workload.log

.PHONY: power
power: $(POWER_SAIF)
	$(MAKE) --no-print-directory power-levels
