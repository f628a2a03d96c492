# ==========================================================================
# Makefile : teds_demod build, checks and sign-off
# ==========================================================================

THREADS     ?= 4
SIGNOFF_CFG := signoff/teds_demod.toml
FLOW        := $(MAKE) -C flow THREADS=$(THREADS)
PLACED      := build/flow/3_1_place_global.odb

.PHONY: all model-check vectors doppler bench mutants function synth floorplan place_global place \
        cts route final gds check-clock-tree check-clock-tree-final check-clock-tree-bad check-clock-tree-wires-bad \
        early check-floorplan check-floorplan-bad ci clean layout-png signoff signoff-report own-checks \
        views view-gds view-lef view-lib view-netlist view-spef view-sdc

all: place

# ==========================================================================
# Model and vectors
# ==========================================================================

model-check:
	python3 model/teds_model.py --selftest
	python3 model/teds_model.py --check $(dir $(wildcard tests/cases/*/cfg.hex))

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
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# ==========================================================================
# Flow stages
# ==========================================================================

synth floorplan place cts route final gds check-clock-tree check-clock-tree-final check-clock-tree-bad \
  check-clock-tree-wires-bad:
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

.PHONY: layout-png-routed

LAYOUT_WORK         ?= build/layout
LAYOUT_DB           ?= build/flow/4_1_cts.odb
LAYOUT_PNG          ?= runs/layout_placed.png
LAYOUT_TITLE        ?= teds_demod, $(LAYOUT_DB)
LAYOUT_ROUTED_DB    ?= build/flow/final.odb
LAYOUT_ROUTED_PNG   ?= runs/layout_routed.png
LAYOUT_ROUTED_TITLE ?= teds_demod, $(LAYOUT_ROUTED_DB)

layout-png:
	mkdir -p $(LAYOUT_WORK)
	openroad -python -no_splash scripts/layout_shapes.py --db $(LAYOUT_DB) --out $(LAYOUT_WORK)/placed.shapes
	klayout -zz -r scripts/layout_png.py -rd shapes=$(LAYOUT_WORK)/placed.shapes -rd png=$(LAYOUT_PNG) \
	    -rd title="$(LAYOUT_TITLE)"

layout-png-routed:
	mkdir -p $(LAYOUT_WORK)
	openroad -python -no_splash scripts/layout_shapes.py --wires --db $(LAYOUT_ROUTED_DB) --out $(LAYOUT_WORK)/routed.shapes
	klayout -zz -r scripts/layout_png.py -rd shapes=$(LAYOUT_WORK)/routed.shapes -rd png=$(LAYOUT_ROUTED_PNG) \
	    -rd title="$(LAYOUT_ROUTED_TITLE)"

# ==========================================================================
# Own checks
# ==========================================================================

.PHONY: scan-shift scan-shift-bad four-state four-state-bad clock-gate-bad sram-clock-stop sram-clock-stop-bad \
        hold-buffers hold-buffers-bad netlist-placed power-breakdown power-breakdown-bad

PDK_ROOT       ?= /opt/pdk
CHECKS         ?= build/checks
NETLIST        ?= build/flow/final.v
HOLD_DB        ?= build/flow/final.odb
HOLD_LIMIT_PCT ?= 8
FLOW_BUILD     ?= build/flow
PLACED_DETAIL  ?= $(FLOW_BUILD)/3_3_place_detail.odb
CELL_VERILOG   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SRAM_COPY      := $(CHECKS)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.v

# own_check NAME, LOG, COMMAND: passes on exit 0 with the check's PASS line.
# A run that ends without a verdict (a crash, a missing tool) is a FAIL.
define own_check
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1; status=$$?; grep -v '^\[INFO' $(2); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS $(1):' $(2); then \
	  grep -q '^FAIL' $(2) || echo "FAIL $(1): ended with code $$status and no verdict, see $(2)"; exit 1; \
	fi
endef

# own_check_bad NAME, LOG, COMMAND, PATTERN: passes only when the check fails
# with a FAIL line that matches PATTERN, which names the planted fault.
define own_check_bad
	@mkdir -p $(dir $(2))
	@if $(3) > $(2) 2>&1; then \
	  grep -v '^\[INFO' $(2); echo "FAIL $(1)-bad: the check passed a broken input"; exit 1; \
	fi
	@grep -E '$(4)' $(2) || { grep -v '^\[INFO' $(2); echo "FAIL $(1)-bad: the check failed, but not on the planted fault"; exit 1; }
	@echo "PASS $(1)-bad: the check failed on the broken input"
endef

# Netlist of the detailed placement, for use before the final netlist exists
netlist-placed:
	@mkdir -p $(CHECKS)
	BUILD=$(FLOW_BUILD) THREADS=1 DATABASE=$(PLACED_DETAIL) NETLIST=$(CHECKS)/placed.v \
	  openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl

# Scan shift
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(CELL_VERILOG) \
             --stub tb/sram_shift_stub.sv --bench tb/scan_shift_tb.sv

scan-shift:
	$(call own_check,scan-shift,$(CHECKS)/scan_shift/check.log,$(SCAN_SHIFT) --netlist $(NETLIST) --work $(CHECKS)/scan_shift)

scan-shift-bad:
	@mkdir -p $(CHECKS)/scan_shift_bad
	@python3 tests/cases/scan_shift_bad.py $(NETLIST) $(CHECKS)/scan_shift_bad/netlist.v \
	  || { echo "FAIL scan-shift-bad: no broken copy of $(NETLIST)"; exit 1; }
	$(call own_check_bad,scan-shift,$(CHECKS)/scan_shift_bad/check.log,$(SCAN_SHIFT) --netlist $(CHECKS)/scan_shift_bad/netlist.v --work $(CHECKS)/scan_shift_bad,^FAIL scan-shift: (chain|the chains))

# Four-state RTL run
# The kit's SRAM model uses mem before declaring it, which Icarus rejects.
# The run-time copy declares it first and turns off the per-access messages.
$(SRAM_COPY): $(wildcard $(SRAM_VERILOG))
	@test -f $(SRAM_VERILOG) || { echo "FAIL four-state: no SRAM model $(SRAM_VERILOG)"; exit 1; }
	@mkdir -p $(@D)
	{ echo "// Generated by the root Makefile from the PDK's $(notdir $(SRAM_VERILOG))"; \
	  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	      -e '/^  reg  csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	      -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(SRAM_VERILOG); } > $@
	@grep -q '^  reg \[DATA_WIDTH-1:0\] mem' $@ || { rm -f $@; echo "FAIL four-state: the SRAM model copy has no early mem declaration"; exit 1; }

FOUR_STATE = python3 scripts/four_state.py --cells $(CELL_VERILOG) --sram $(SRAM_COPY) --bench tb/four_state_tb.sv

four-state: $(SRAM_COPY)
	$(call own_check,four-state,$(CHECKS)/four_state/check.log,$(FOUR_STATE) --work $(CHECKS)/four_state)

four-state-bad: $(SRAM_COPY)
	$(call own_check_bad,four-state,$(CHECKS)/four_state_bad/check.log,$(FOUR_STATE) --work $(CHECKS)/four_state_bad --patch tests/cases/four_state_bad.patch,^FAIL four-state: [a-z_]+ is [xz])

# The same run holds every power clock gate closed through idle stretches.
# A gate stuck open, or one whose test enable is inverted, changes no output
# and escapes the bench, so each must fail here.
clock-gate-bad: $(SRAM_COPY)
	$(call own_check_bad,clock-gate,$(CHECKS)/clock_gate_bad/check.log,$(FOUR_STATE) --work $(CHECKS)/clock_gate_bad --patch tests/cases/clock_gate_bad.patch,^FAIL clock-gate: the pipeline clock ran)
	$(call own_check_bad,clock-gate,$(CHECKS)/clock_gate_test_bad/check.log,$(FOUR_STATE) --work $(CHECKS)/clock_gate_test_bad --patch tests/cases/clock_gate_test_bad.patch,^FAIL clock-gate: the pipeline clock ran)
	$(call own_check_bad,clock-gate,$(CHECKS)/clock_gate_sram_bad/check.log,$(FOUR_STATE) --work $(CHECKS)/clock_gate_sram_bad --patch tests/cases/sram_gate_open_bad.patch,^FAIL clock-gate: the clock of u_grid_store.u_grid_ram3.u_port0_gate ran)
	$(call own_check_bad,clock-gate,$(CHECKS)/clock_gate_update_bad/check.log,$(FOUR_STATE) --work $(CHECKS)/clock_gate_update_bad --patch tests/cases/update_gate_open_bad.patch,^FAIL clock-gate: the clock of u_anchor_est.u_update_gate ran)
	$(call own_check_bad,clock-gate,$(CHECKS)/clock_gate_pilot_bad/check.log,$(FOUR_STATE) --work $(CHECKS)/clock_gate_pilot_bad --patch tests/cases/pilot_gate_open_bad.patch,^FAIL clock-gate: the clock of u_grid_store.u_pilot_gate ran)

# SRAM clock stops
# The locked bench runs with a monitor bound into every SRAM wrapper. A
# port gate without its trailing edge or its reset term, or one held open,
# changes no output and passes the bench, so only the monitor can fail on it.
SRAM_JOBS       ?= $(THREADS)
SRAM_CLOCK_STOP  = python3 scripts/sram_clock_stop.py --cells $(CELL_VERILOG) --sram $(SRAM_COPY) \
                   --monitor tb/sram_clock_monitor.sv --jobs $(SRAM_JOBS)
SRAM_STOP_BAD   := sram-clock-stop-bad-trailing sram-clock-stop-bad-reset sram-clock-stop-bad-select \
                   sram-clock-stop-bad-open

.PHONY: $(SRAM_STOP_BAD)

sram-clock-stop: $(SRAM_COPY)
	$(call own_check,sram-clock-stop,$(CHECKS)/sram_clock_stop/check.log,$(SRAM_CLOCK_STOP) --work $(CHECKS)/sram_clock_stop)

# The bad cases build side by side with one thread each, because a single
# large file of the bench takes most of each build.
sram-clock-stop-bad: $(SRAM_COPY)
	@$(MAKE) --no-print-directory -j $(THREADS) -O $(SRAM_STOP_BAD) SRAM_JOBS=1

sram-clock-stop-bad-trailing: $(SRAM_COPY)
	$(call own_check_bad,sram-clock-stop,$(CHECKS)/sram_clock_stop_trailing_bad/check.log,$(SRAM_CLOCK_STOP) --work $(CHECKS)/sram_clock_stop_trailing_bad --patch tests/cases/sram_trailing_edge_bad.patch,^FAIL sram-clock-stop: u_[a-z0-9_.]+ port [01] clock stopped after an edge that sampled the port selected)

sram-clock-stop-bad-reset: $(SRAM_COPY)
	$(call own_check_bad,sram-clock-stop,$(CHECKS)/sram_clock_stop_reset_bad/check.log,$(SRAM_CLOCK_STOP) --work $(CHECKS)/sram_clock_stop_reset_bad --patch tests/cases/sram_reset_term_bad.patch,^FAIL sram-clock-stop: u_[a-z0-9_.]+ port [01] clock stood still before any edge sampled the port)

sram-clock-stop-bad-select: $(SRAM_COPY)
	$(call own_check_bad,sram-clock-stop,$(CHECKS)/sram_clock_stop_select_bad/check.log,$(SRAM_CLOCK_STOP) --work $(CHECKS)/sram_clock_stop_select_bad --patch tests/cases/sram_select_edge_bad.patch,^FAIL sram-clock-stop: u_[a-z0-9_.]+ port 0 selected edges got no port clock edge)

sram-clock-stop-bad-open: $(SRAM_COPY)
	$(call own_check_bad,sram-clock-stop,$(CHECKS)/sram_clock_stop_open_bad/check.log,$(SRAM_CLOCK_STOP) --work $(CHECKS)/sram_clock_stop_open_bad --patch tests/cases/sram_gate_open_bad.patch,^FAIL sram-clock-stop: u_grid_store.u_grid_ram3 port 0 gate passed edges while the port was idle)

# Hold-buffer area
HOLD_BUFFERS = HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl

hold-buffers:
	$(call own_check,hold-buffers,$(CHECKS)/hold_buffers/check.log,DATABASE=$(HOLD_DB) $(HOLD_BUFFERS))

hold-buffers-bad:
	@mkdir -p $(CHECKS)/hold_buffers_bad
	@rm -f $(CHECKS)/hold_buffers_bad/padded.odb
	@SOURCE_DATABASE=$(HOLD_DB) BAD_DATABASE=$(CHECKS)/hold_buffers_bad/padded.odb \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/hold_buffers_bad.tcl > $(CHECKS)/hold_buffers_bad/pad.log 2>&1 \
	  && test -f $(CHECKS)/hold_buffers_bad/padded.odb \
	  || { cat $(CHECKS)/hold_buffers_bad/pad.log; echo "FAIL hold-buffers-bad: no padded copy of $(HOLD_DB)"; exit 1; }
	$(call own_check_bad,hold-buffers,$(CHECKS)/hold_buffers_bad/check.log,DATABASE=$(CHECKS)/hold_buffers_bad/padded.odb $(HOLD_BUFFERS),^FAIL hold-buffers: hold buffers are)

# Power by unit, group, macro port and register bank, from a sign-off run's
# power and activity. The instance sum must match the run's figure.
POWER_RUN       ?= build/signoff/full
POWER_BREAKDOWN  = openroad -python -no_splash scripts/power_breakdown.py --db $(POWER_RUN)/layout/final.odb \
                   --activity $(POWER_RUN)/activity/activity.tcl --report $(POWER_RUN)/report.json

power-breakdown:
	$(call own_check,power-breakdown,$(CHECKS)/power_breakdown/check.log,$(POWER_BREAKDOWN) --power $(POWER_RUN)/power/instances.tsv --out $(CHECKS)/power_breakdown)

power-breakdown-bad:
	@mkdir -p $(CHECKS)/power_breakdown_bad
	@python3 tests/cases/power_breakdown_bad.py $(POWER_RUN)/power/instances.tsv $(CHECKS)/power_breakdown_bad/instances.tsv \
	  || { echo "FAIL power-breakdown-bad: no broken copy of $(POWER_RUN)/power/instances.tsv"; exit 1; }
	$(call own_check_bad,power-breakdown,$(CHECKS)/power_breakdown_bad/check.log,$(POWER_BREAKDOWN) --power $(CHECKS)/power_breakdown_bad/instances.tsv --out $(CHECKS)/power_breakdown_bad,^FAIL power-breakdown: .* line [0-9]+ is not parsed)

# ==========================================================================
# Hand-off views
# ==========================================================================

# Each view is written from the routed database of one revision, and each
# Liberty corner in an OpenROAD session of its own. VIEW_FLOW is the target
# that builds the revision's folder: give VIEW_FLOW= to write the views of
# a folder that is already built.
VIEW_BUILD  ?= build/flow
VIEW_KIT    ?= build/flow/kit
VIEW_FLOW   ?= gds
VIEW_LIMITS ?=
VIEWS        = $(VIEW_BUILD)/views
VIEW_FILES  := teds_demod.gds teds_demod.lef teds_demod_ss.lib teds_demod_ff.lib teds_demod.v \
               teds_demod_ss.spef teds_demod_ff.spef teds_demod_func.sdc teds_demod_shift.sdc
VIEW_RUN     = $(VIEW_LIMITS) BUILD=$(VIEW_BUILD) KIT=$(VIEW_KIT) THREADS=$(THREADS) VIEW=$(1) \
               openroad -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl

.PHONY: eco-views check-views

view-gds: $(VIEW_FLOW)
	@mkdir -p $(VIEWS)
	cp $(VIEW_BUILD)/final.gds $(VIEWS)/teds_demod.gds

view-lef: $(VIEW_FLOW)
	$(call VIEW_RUN,lef)

# The models are written from the func SDC view.
view-lib: view-sdc
	$(call VIEW_RUN,lib_ss)
	$(call VIEW_RUN,lib_ff)

view-netlist: $(VIEW_FLOW)
	@mkdir -p $(VIEWS)
	cp $(VIEW_BUILD)/final.v $(VIEWS)/teds_demod.v

view-spef: $(VIEW_FLOW)
	@mkdir -p $(VIEWS)
	cp $(VIEW_BUILD)/final_ss.spef $(VIEWS)/teds_demod_ss.spef
	cp $(VIEW_BUILD)/final_ff.spef $(VIEWS)/teds_demod_ff.spef

view-sdc: $(VIEW_FLOW)
	$(call VIEW_RUN,sdc_func)
	$(call VIEW_RUN,sdc_shift)

# Every view must exist and hold something, and each SDC must read in any
# timer without Tcl. Brace-quoted names are left out of the search, since
# synthesis gives flops names with a '$' in them.
define VIEW_CHECK
	@status=0; \
	for file in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$file || { echo "FAIL views: $(VIEWS)/$$file is missing or empty"; status=1; }; \
	done; \
	for mode in func shift; do \
	  file=$(VIEWS)/teds_demod_$$mode.sdc; test -f $$file || continue; \
	  if sed -e 's/{[^{}]*}//g' $$file | grep -n -E '[$$]|(^|[[;])[[:space:]]*(source|if)\b|info exists'; then \
	    echo "FAIL views: $$file is not plain SDC"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "PASS views: $(words $(VIEW_FILES)) files in $(VIEWS)"
endef

check-views:
	$(VIEW_CHECK)

views: view-gds view-lef view-lib view-netlist view-spef view-sdc
	$(VIEW_CHECK)

# The ECO revision's views, from build/eco with its hold uncertainty and
# transition cap
ECO_BUILD  ?= build/eco
ECO_LIMITS := HOLD_UNCERTAINTY=0.06 MAX_TRANSITION=1.0

eco-views:
	$(MAKE) --no-print-directory views VIEW_BUILD=$(ECO_BUILD) VIEW_FLOW=$(if $(VIEW_FLOW),eco-gds) \
	  VIEW_LIMITS="$(ECO_LIMITS)"

# ==========================================================================
# Sign-off
# ==========================================================================

# From a clean checkout: both revisions to GDS, the full sign-off run of
# each in both modes, the project's own checks on their final databases and
# the views. Every step runs, and the target fails if any of them failed.
# Once the base is at GDS, two lanes run side by side: the base's sign-off,
# own checks and views (SIDE_THREADS cores) beside the two ECO rounds
# (THREADS cores); then the ECO's own checks and views (SIDE_THREADS) beside
# its sign-off (THREADS). The side lane's output goes to build/logs/ and is
# printed when the lane ends. The lanes share no file that either writes,
# and each make reads the content stamps through files of its own
# (flow/Makefile). A base that does not reach GDS stops the target; an ECO
# that does not reach GDS leaves its sign-off and checks to run one after
# another, as each would build it again. The base's stages up to GDS, which
# run alone, take GDS_THREADS. On 15 cores: THREADS=8 SIDE_THREADS=7
# GDS_THREADS=15.
SIDE_THREADS ?= $(THREADS)
GDS_THREADS  ?= $(THREADS)
SIDE_LOGS    := build/logs
own-checks: final
	@status=0; \
	for check in check-clock-tree-final check-clock-tree-bad check-clock-tree-wires-bad scan-shift scan-shift-bad four-state four-state-bad clock-gate-bad \
	             sram-clock-stop sram-clock-stop-bad hold-buffers hold-buffers-bad check-floorplan check-floorplan-bad; do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check THREADS=$(THREADS) || { echo "MISS $$check"; status=1; }; \
	done; exit $$status

# ECO revision: hold and transition repair on the routed base, in a build
# folder of its own (flow/eco.mk).
.PHONY: eco eco-gds eco-touch eco-touch-bad eco-touch-bad-move eco-touch-bad-removed check-clock-tree-eco eco-checks signoff-eco

eco eco-gds eco-touch eco-touch-bad eco-touch-bad-move eco-touch-bad-removed check-clock-tree-eco:
	$(FLOW) $@

# The own checks on the ECO database and netlist
eco-checks: eco
	@status=0; \
	for check in eco-touch eco-touch-bad eco-touch-bad-move eco-touch-bad-removed check-clock-tree-eco; do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check THREADS=$(THREADS) || { echo "MISS $$check"; status=1; }; \
	done; \
	for check in hold-buffers scan-shift; do \
	  echo "=== $$check (ECO)"; $(MAKE) --no-print-directory $$check THREADS=$(THREADS) CHECKS=build/checks_eco \
	    HOLD_DB=build/eco/final.odb NETLIST=build/eco/final.v || { echo "MISS $$check (ECO)"; status=1; }; \
	done; exit $$status

# make signoff runs both with the release bars (RELEASE_FLAGS), under which
# nothing may be open. RELEASE_FLAGS=--record instead renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
RELEASE_FLAGS ?= --release
signoff-eco: eco-gds
	signoff run signoff/teds_demod_eco.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/eco

signoff-report: gds
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/full

signoff:
	@mkdir -p $(SIDE_LOGS); \
	$(MAKE) --no-print-directory gds THREADS=$(GDS_THREADS) || \
	  { echo "FAIL signoff: the base revision did not reach GDS; no sign-off step was run"; exit 1; }; \
	status=0; \
	( status=0; \
	  $(MAKE) --no-print-directory signoff-report THREADS=$(SIDE_THREADS) SIGNOFF_FLAGS="$(RELEASE_FLAGS)" || status=1; \
	  $(MAKE) --no-print-directory own-checks THREADS=$(SIDE_THREADS) || status=1; \
	  $(MAKE) --no-print-directory views THREADS=$(SIDE_THREADS) || status=1; \
	  exit $$status ) > $(SIDE_LOGS)/signoff_base.log 2>&1 & side=$$!; \
	echo "=== base sign-off, own checks and views: $(SIDE_LOGS)/signoff_base.log"; \
	eco=0; $(MAKE) --no-print-directory eco-gds THREADS=$(THREADS) || { eco=1; status=1; }; \
	wait $$side || { echo "MISS base sign-off lane"; status=1; }; \
	echo "=== $(SIDE_LOGS)/signoff_base.log"; cat $(SIDE_LOGS)/signoff_base.log; \
	if [ $$eco -ne 0 ]; then \
	  $(MAKE) --no-print-directory signoff-eco THREADS=$(THREADS) SIGNOFF_FLAGS="$(RELEASE_FLAGS)" || status=1; \
	  $(MAKE) --no-print-directory eco-checks THREADS=$(THREADS) || status=1; \
	  $(MAKE) --no-print-directory eco-views THREADS=$(THREADS) || status=1; \
	  exit $$status; \
	fi; \
	( status=0; \
	  $(MAKE) --no-print-directory eco-checks THREADS=$(SIDE_THREADS) || status=1; \
	  $(MAKE) --no-print-directory eco-views THREADS=$(SIDE_THREADS) || status=1; \
	  exit $$status ) > $(SIDE_LOGS)/signoff_eco_checks.log 2>&1 & side=$$!; \
	echo "=== ECO own checks and views: $(SIDE_LOGS)/signoff_eco_checks.log"; \
	$(MAKE) --no-print-directory signoff-eco THREADS=$(THREADS) SIGNOFF_FLAGS="$(RELEASE_FLAGS)" || status=1; \
	wait $$side || { echo "MISS ECO checks lane"; status=1; }; \
	echo "=== $(SIDE_LOGS)/signoff_eco_checks.log"; cat $(SIDE_LOGS)/signoff_eco_checks.log; \
	exit $$status
