# Top-level testbench runs: Verilator against the reference model, and the Icarus four-state run
ROOT   := ../..
O      := $(ROOT)/build/tb
MODEL  := $(O)/model/libqlbmodel.a
BIN    := $(O)/obj/Vtb_top
export TMPDIR := /tmp

TB_SV  := $(ROOT)/tb/models/EHXPLLL.v $(ROOT)/tb/models/zbt_sram.sv $(ROOT)/tb/models/mdio_phy.sv \
          $(ROOT)/tb/tb_rgmii_rx.sv $(ROOT)/tb/tb_rgmii_tx.sv $(ROOT)/tb/tb_qspi.sv \
          $(ROOT)/tb/tb_sram_link.sv $(ROOT)/tb/tb_top.sv
TB_CPP := $(abspath $(ROOT)/tb/dpi/tb_dpi.cpp)

.PHONY: all build ci smoke long fourstate lint clean snapshot cases coverage pins fullrate

all: ci

$(MODEL): $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model -j 8 O=$(abspath $(O))/model $(abspath $(MODEL))

# FILES can name a frozen copy of the RTL (make snapshot) while units change under us
FILES  ?= build/synth/files.f

$(ROOT)/build/synth/files.f: FORCE
	$(MAKE) -C $(ROOT) files

FORCE:

snapshot: $(ROOT)/build/synth/files.f
	rm -rf $(O)/snap && mkdir -p $(O)/snap
	cp -r $(ROOT)/rtl $(O)/snap/rtl
	sed 's,^,build/tb/snap/,' $(ROOT)/build/synth/files.f > $(O)/snap/files.f

# The RTL files set no time scale, and the PLL model needs 1 ps
$(BIN): $(MODEL) $(ROOT)/$(FILES) $(TB_SV) $(TB_CPP) $(wildcard $(ROOT)/rtl/*/*.sv)
	cd $(ROOT) && verilator --binary --timing -j 8 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-PINMISSING \
	  -O2 --x-assign unique --x-initial unique \
	  -f $(FILES) $(TB_SV:$(ROOT)/%=%) $(TB_CPP) \
	  --top-module tb_top -Mdir build/tb/obj \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath $(ROOT)/model)" \
	  -LDFLAGS "$(abspath $(MODEL))" > build/tb/verilator.log 2>&1 || { tail -40 build/tb/verilator.log; exit 1; }

build: $(BIN)

# The bench with pins only, as a netlist needs it: NETLIST_FILES lists the
# netlist and its cell models, and by default the RTL stands in for it
NETLIST_FILES ?= $(FILES)
PINS_BIN := $(O)/pins/Vtb_top

$(PINS_BIN): $(MODEL) $(TB_SV) $(TB_CPP)
	cd $(ROOT) && verilator --binary --timing -j 8 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-PINMISSING -DNETLIST \
	  -O2 --x-assign unique --x-initial unique \
	  -f $(NETLIST_FILES) $(TB_SV:$(ROOT)/%=%) $(TB_CPP) \
	  --top-module tb_top -Mdir build/tb/pins \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath $(ROOT)/model)" \
	  -LDFLAGS "$(abspath $(MODEL))" > build/tb/verilator_pins.log 2>&1 || { tail -40 build/tb/verilator_pins.log; exit 1; }

pins: $(PINS_BIN)
	BIN=$(abspath $(PINS_BIN)) ./run.sh smoke.list

# Line coverage of the RTL over the CI cases, outside CI
COV_BIN := $(O)/cov/Vtb_top

$(COV_BIN): $(BIN)
	cd $(ROOT) && verilator --binary --timing -j 8 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-PINMISSING --coverage-line \
	  -O2 --x-assign unique --x-initial unique \
	  -f $(FILES) $(TB_SV:$(ROOT)/%=%) $(TB_CPP) \
	  --top-module tb_top -Mdir build/tb/cov \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath $(ROOT)/model)" \
	  -LDFLAGS "$(abspath $(MODEL))" > build/tb/verilator_cov.log 2>&1 || { tail -40 build/tb/verilator_cov.log; exit 1; }

coverage: $(COV_BIN)
	rm -rf $(O)/cov/runs && mkdir -p $(O)/cov/runs
	-BIN=$(abspath $(COV_BIN)) COVERAGE_DIR=$(abspath $(O)/cov/runs) ./run.sh ci.list > $(O)/cov/runs.txt
	./coverage.sh $(O)/cov/runs

# the top_*.scn cases, checked in standalone mode like every other case
$(O)/gen_top_cases: gen_top_cases.cpp $(MODEL)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -I$(ROOT)/model $< $(MODEL) -o $@

$(O)/model/qlb_run: $(MODEL)
	$(MAKE) -C $(ROOT)/model O=$(abspath $(O))/model $(abspath $@)

cases: $(O)/gen_top_cases $(ROOT)/build/fullrate/gen_fullrate $(O)/model/qlb_run
	$(O)/gen_top_cases $(ROOT)/tests/cases
	$(ROOT)/build/fullrate/gen_fullrate $(ROOT)/tests/cases 200 ci burst
	$(O)/model/qlb_run $(ROOT)/tests/cases/top_*.scn

# Full-rate runs outside CI, five at a time; their cases are generated into build/fullrate
$(ROOT)/build/fullrate/gen_fullrate: gen_fullrate.cpp $(MODEL)
	mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -I$(ROOT)/model $< $(MODEL) -o $@

fullrate: $(BIN) $(ROOT)/build/fullrate/gen_fullrate
	./fullrate.sh

ci: $(BIN)
	./run.sh ci.list

smoke: $(BIN)
	./run.sh smoke.list

long: $(BIN)
	./run.sh long.list

fourstate:
	./fourstate.sh

# The bench itself, in both modes, with the waivers of tb/lint.vlt
lint: $(ROOT)/build/synth/files.f
	cd $(ROOT) && for mode in "" -DNETLIST; do \
	  verilator --lint-only -Wall --timing --timescale 1ps/1ps $$mode tb/lint.vlt -f $(FILES) \
	    $(TB_SV:$(ROOT)/%=%) --top-module tb_top || exit 1; done
	./fourstate.sh nets
	cd $(ROOT) && verilator --lint-only -Wall --timing --timescale 1ps/1ps tb/lint.vlt -f $(FILES) \
	  tb/models/EHXPLLL.v tb/models/zbt_sram.sv tb/tb_qspi.sv tb/tb_sram_link.sv -Ibuild/tb/iv_nets tb/tb_fourstate.sv \
	  --top-module tb_fourstate

clean:
	rm -rf $(O)
