# langouste-qlb build, test and implementation targets
SHELL      := /bin/bash
export TMPDIR := /tmp

BUILD      := build
SPEED      ?= 8
SEED       ?= 3
SEEDS      ?= 3 1 2 4
DEVICE     := --85k --package CABGA381 --speed $(SPEED)

RTL_PKG    := rtl/common/qlb_pkg.sv
RTL        := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*/*.sv)))
PRIMS      := flow/ecp5_blackbox.sv
LPF        := constraints/qlb_top.lpf
STAGE      := python3 scripts/stage.py

.PHONY: all test lint files synth units pack pnr pnr-run release signoff model fullrate clean

all: test

# The list is written under a name of this shell's own, because lint, synthesis
# and the testbench may make it at the same time
files:
	mkdir -p $(BUILD)/synth
	list=$(BUILD)/synth/files.f.$$$$; printf '%s\n' $(RTL) > $$list; \
	cmp -s $$list $(BUILD)/synth/files.f && rm -f $$list || mv $$list $(BUILD)/synth/files.f

# Lint
lint: files
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-TIMESCALEMOD -DSYNTHESIS \
	  $(PRIMS) -f $(BUILD)/synth/files.f --top-module qlb_top
	yosys -q -p "read_slang $(PRIMS) -f $(BUILD)/synth/files.f --top qlb_top -D SYNTHESIS --empty-blackboxes; hierarchy -check -top qlb_top"

# Synthesis and packing, redone when the content of their inputs changes
synth: files
	$(STAGE) $(BUILD)/synth/synth.stamp --inputs $(RTL) $(PRIMS) flow/synth.ys \
	  --outputs $(BUILD)/synth/qlb_top.json -- yosys -q -l $(BUILD)/synth/yosys.log flow/synth.ys

# Cells of each unit against the customer's estimate, from a hierarchical synthesis
units: files
	mkdir -p $(BUILD)/units
	$(STAGE) $(BUILD)/units/units.stamp --inputs $(RTL) $(PRIMS) flow/synth_units.ys \
	  --outputs $(BUILD)/units/stat.txt $(BUILD)/units/send.txt -- yosys -q -l $(BUILD)/units/yosys.log flow/synth_units.ys
	python3 scripts/unit_utilization.py $(BUILD)/units/stat.txt $(BUILD)/units/send.txt --out $(BUILD)/units/units.md

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/qlb_top.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log

# Full-size place and route of one seed, with bitstream and placement picture.
# PLAN names a plan of the floorplan script, which then constrains placement
# on the heap placer; without it the static placer places the logic freely
# around the EBR sites that flow/ebr_plan.py gives each unit, after its
# plan EBR_PLAN (rows or steer_mid). ROUTER names nextpnr's router. The
# plans go into the stage's command, so a run folder placed under one plan
# is redone under another. Before routing, flow/dump_placement.py writes the
# placement and its predicted arc delays, from which scripts/place_paths.py
# lists the longest paths while the router still runs. ANCHOR names a plan
# of flow/anchor_plan.py, which after the EBR sites binds flip-flops of the
# unit links and ports inside each unit's area for the static placer, and
# lists them in anchors.json beside the run.
PLAN       ?=
ANCHOR     ?=
ROUTER     ?= router1
PLACER     ?= $(if $(PLAN),heap,static)
RUN        ?= s$(SPEED)_seed$(SEED)$(if $(PLAN),_$(PLAN))$(if $(ANCHOR),_anchor_$(ANCHOR))$(if $(filter-out router1,$(ROUTER)),_$(ROUTER))
PNR        := $(BUILD)/pnr/$(RUN)
FLOORPLAN  := $(if $(PLAN),flow/floorplan.py,$(if $(ANCHOR),flow/anchor_plan.py,flow/ebr_plan.py))
DUMP       := flow/dump_placement.py
EBR_PLAN   ?= rows

PNR_CMD = nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/qlb_top.json --lpf $(LPF) --seed $(SEED) \
  --placer $(PLACER) --pre-place $(FLOORPLAN) --pre-route $(DUMP) --router $(ROUTER) \
  --report $(PNR)/report.json --detailed-timing-report \
  --write $(PNR)/placed.json --textcfg $(PNR)/qlb_top.config --log $(PNR)/nextpnr.log

# nextpnr exits 1 when a clock misses its target; a run that routed is still
# packed, and scripts/pnr_summary.py gives the timing verdict
pnr: synth
	$(MAKE) pnr-run

pnr-run:
	mkdir -p $(PNR)
	echo '$(PNR_CMD)' > $(PNR)/command.txt
	$(STAGE) $(PNR)/pnr.stamp \
	  --inputs $(BUILD)/synth/qlb_top.json $(LPF) $(FLOORPLAN) $(if $(ANCHOR),flow/ebr_plan.py) $(DUMP) \
	  --outputs $(PNR)/report.json $(PNR)/placed.json -- \
	  env QLB_FLOORPLAN=$(PLAN) QLB_EBR_PLAN=$(EBR_PLAN) QLB_PLACE_DUMP=$(PNR)/place_dump.json \
	  $(if $(ANCHOR),QLB_ANCHOR_PLAN=$(ANCHOR) QLB_ANCHOR_LIST=$(PNR)/anchors.json) $(PNR_CMD) \
	  || grep -q '^Info: Routing complete' $(PNR)/nextpnr.log
	ecppack --compress $(PNR)/qlb_top.config $(PNR)/qlb_top.bit
	python3 scripts/placement_png.py $(PNR)/placed.json $(PNR)/placement.png
	$(if $(PLAN),set -o pipefail; python3 scripts/check_floorplan.py $(PNR)/placed.json | tee $(PNR)/floorplan.txt)

# Release runs: synthesis once, then the committed seed and three others as
# four background jobs (nextpnr uses one core), all four reported
release: synth
	pids=; for s in $(SEEDS); do \
	  $(MAKE) pnr-run SEED=$$s > $(BUILD)/pnr_s$(SPEED)_seed$$s.log 2>&1 & pids="$$pids $$!"; \
	done; for p in $$pids; do wait $$p || true; done
	python3 scripts/release_report.py $(addprefix $(BUILD)/pnr/s$(SPEED)_seed,$(SEEDS)) \
	  --committed $(SEED) --out $(BUILD)/pnr/release_s$(SPEED).md

# Release sign-off, outside CI: the Icarus four-state run, then line coverage
# of the top-level CI cases, beside top_smoke on the synthesized netlist, with
# a log each in build/signoff. The first two take turns because both rewrite
# build/synth/files.f; the netlist run synthesizes its own copy of the RTL.
# Every run is reported, and any one failing fails the target.
signoff:
	mkdir -p $(BUILD)/signoff
	bash tests/top/netlist.sh all > $(BUILD)/signoff/netlist.log 2>&1 & netlist=$$!; \
	status=0; \
	$(MAKE) -C tests/top fourstate > $(BUILD)/signoff/fourstate.log 2>&1 || status=1; \
	$(MAKE) -C tests/top coverage > $(BUILD)/signoff/coverage.log 2>&1 || status=1; \
	wait $$netlist || status=1; \
	for run in fourstate coverage netlist; do \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/signoff/$$run.log | tail -n 1); \
	  echo "$$run: $${line:-no tally, see $(BUILD)/signoff/$$run.log}"; \
	done; \
	exit $$status

# Protocol models, outside CI
model:
	$(MAKE) -C formal/murphi check

# Full-length rate runs at the pins, outside CI (LENGTH_US sets the traffic length)
fullrate:
	$(MAKE) -C tests/top fullrate

# The CI check list
test:
	python3 scripts/run_checks.py

clean:
	rm -rf $(BUILD)/*
