# ==========================================================================
# Makefile : teds_demod build, checks and sign-off
# ==========================================================================

THREADS     ?= 4
SIGNOFF_CFG := signoff/teds_demod.toml
FLOW        := $(MAKE) -C flow THREADS=$(THREADS)
PLACED      := build/flow/3_1_place_global.odb

.PHONY: all model-check vectors doppler bench mutants function synth floorplan place_global place \
        early check-floorplan check-floorplan-bad ci clean layout-png

all: place

# ==========================================================================
# Model and vectors
# ==========================================================================

model-check:
	python3 model/teds_model.py --selftest
	python3 model/teds_model.py --check tests/cases/*/

vectors:
	python3 model/gen_vectors.py

doppler:
	python3 model/doppler_study.py

# ==========================================================================
# Function: testbench and mutants through the sign-off command
# ==========================================================================

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants -j $(THREADS) --out build/signoff/mutants

function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

# ==========================================================================
# Flow stages
# ==========================================================================

synth floorplan place:
	$(FLOW) $@

place_global:
	$(FLOW) $(abspath $(PLACED))

early: place_global
	signoff run $(SIGNOFF_CFG) --early $(PLACED) -j $(THREADS) --out build/signoff/early

check-floorplan check-floorplan-bad: place_global
	$(FLOW) $@

# ==========================================================================
# Continuous integration
# ==========================================================================

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/flow build/signoff

# ==========================================================================
# Layout picture
# ==========================================================================

LAYOUT_DB ?= $(PLACED)
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
              $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
              $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

layout-png:
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_DEF=build/layout.def openroad -no_init -no_splash -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_png.py -rd layout=build/layout.def -rd png=runs/layout_placed.png -rd lefs="$(LAYOUT_LEFS)"
