# ==========================================================================
# eco.mk : hold and transition ECO on the routed base
# ==========================================================================

BUILD_ECO       ?= $(ROOT)/build/eco
BASE_DB         ?= $(BUILD)/final.odb
TOUCH_LIMIT_PCT ?= 2

# A resized or moved cell of the base ends at most this far from its place
# in the base revision (10 sites is 4.6 um).
ECO_MOVE_SITES  ?= 10
ECO_MOVE_ROWS   ?= 1

.PHONY: eco eco-gds eco-touch eco-touch-bad eco-touch-bad-move eco-touch-bad-removed check-clock-tree-eco

# ==========================================================================
# Content stamps
# ==========================================================================

# As in the base flow, a stamp is rewritten only when its inputs change,
# through a file of the make's own.
define eco_stamp
$(BUILD_ECO)/stamps/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; md5sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call eco_stamp,eco,$(ROUTE_TCL) $(HOLD_TCL) $(SDC_ALL) $(ROOT)/flow/eco_load.tcl $(ROOT)/flow/clock_level.tcl $(ROOT)/flow/eco.tcl))
$(eval $(call eco_stamp,eco_route,$(ROUTE_TCL) $(SDC_ALL) $(ROOT)/flow/route_procs.tcl $(ROOT)/flow/hold_procs.tcl \
  $(ROOT)/flow/eco_load.tcl $(ROOT)/flow/eco_route.tcl))

# ==========================================================================
# ECO database
# ==========================================================================

# The base's final stage writes the parasitics that the ECO reads beside
# its database.
eco_openroad = cd $(ROOT) && $(1) BUILD=$(BUILD) THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)

# Two rounds, each a repair stage (the repaired database with the touched
# nets unrouted, and their guides) and a route stage (the touched nets
# routed, fill and views). The first repairs the base at a 20% margin into
# first/. Its route can leave a few nets over 1.0 ns, laid longer than the
# repair's estimate, that the repair did not touch. The second round
# repairs those on the first round's extracted wires at 5% and writes the
# revision's final views. Both rounds hold the moves against the base.
ECO_FIRST  := $(BUILD_ECO)/first
ECO_BOUND  = ECO_ORIGIN_DATABASE=$(BASE_DB) ECO_MOVE_SITES=$(ECO_MOVE_SITES) ECO_MOVE_ROWS=$(ECO_MOVE_ROWS)
ECO_ROUND1 = BUILD_ECO=$(ECO_FIRST) BASE_DATABASE=$(BASE_DB) ECO_NAME=eco $(ECO_BOUND)
ECO_ROUND2 = BUILD_ECO=$(BUILD_ECO) BASE_DATABASE=$(ECO_FIRST)/final.odb ECO_NAME=touchup ECO_REPAIR_MARGIN=5 $(ECO_BOUND)

$(ECO_FIRST)/eco_repaired.odb: $(BUILD_ECO)/stamps/eco.md5 $(BASE_DB) $(KIT)
	@mkdir -p $(ECO_FIRST)/logs
	$(call eco_openroad,$(ECO_ROUND1)) -log $(ECO_FIRST)/logs/eco.log flow/eco.tcl

$(ECO_FIRST)/final.odb: $(BUILD_ECO)/stamps/eco_route.md5 $(ECO_FIRST)/eco_repaired.odb
	$(call eco_openroad,$(ECO_ROUND1)) -log $(ECO_FIRST)/logs/eco_route.log flow/eco_route.tcl

$(BUILD_ECO)/touchup_repaired.odb: $(BUILD_ECO)/stamps/eco.md5 $(ECO_FIRST)/final.odb
	@mkdir -p $(BUILD_ECO)/logs
	$(call eco_openroad,$(ECO_ROUND2)) -log $(BUILD_ECO)/logs/touchup.log flow/eco.tcl

$(BUILD_ECO)/final.odb: $(BUILD_ECO)/stamps/eco_route.md5 $(BUILD_ECO)/touchup_repaired.odb
	$(call eco_openroad,$(ECO_ROUND2)) -log $(BUILD_ECO)/logs/touchup_route.log flow/eco_route.tcl

eco: $(BUILD_ECO)/final.odb

$(BUILD_ECO)/final.gds: $(BUILD_ECO)/final.odb $(ROOT)/scripts/layout_gds.py
	@mkdir -p $(BUILD_ECO)/logs
	klayout -zz -r $(ROOT)/scripts/layout_gds.py -rd layout_def=$(BUILD_ECO)/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(LAYOUT_GDS)" \
	    -rd top=teds_demod > $(BUILD_ECO)/logs/final_gds.log 2>&1 || { cat $(BUILD_ECO)/logs/final_gds.log; exit 1; }
	@tail -1 $(BUILD_ECO)/logs/final_gds.log

eco-gds: $(BUILD_ECO)/final.gds

# ==========================================================================
# Touch budget
# ==========================================================================

# eco_check NAME, LOG, COMMAND: passes on exit 0 with the check's PASS line.
# A run that ends without a verdict (a crash, a missing tool) is a FAIL.
define eco_check
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1; status=$$?; grep -v '^\[INFO' $(2); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS $(1):' $(2); then \
	  grep -q '^FAIL' $(2) || echo "FAIL $(1): ended with code $$status and no verdict, see $(2)"; exit 1; \
	fi
endef

# eco_check_bad NAME, LOG, COMMAND, PATTERN: passes only when the check
# fails with a FAIL line that matches PATTERN, which names the planted fault.
define eco_check_bad
	@mkdir -p $(dir $(2))
	@if $(3) > $(2) 2>&1; then \
	  grep -v '^\[INFO' $(2); echo "FAIL $(1)-bad: the check passed a broken input"; exit 1; \
	fi
	@grep -E '$(4)' $(2) || { grep -v '^\[INFO' $(2); echo "FAIL $(1)-bad: the check failed, but not on the planted fault"; exit 1; }
	@echo "PASS $(1)-bad: the check failed on the broken input"
endef

ECO_TOUCH = cd $(ROOT) && BASE_DATABASE=$(BASE_DB) ECO_DATABASE=$(BUILD_ECO)/final.odb TOUCH_LIST=$(TOUCH_LIST) \
	TOUCH_LIMIT_PCT=$(TOUCH_LIMIT_PCT) ECO_MOVE_SITES=$(ECO_MOVE_SITES) ECO_MOVE_ROWS=$(ECO_MOVE_ROWS) \
	$(CHECK_ENV) openroad -no_init -no_splash -exit -threads 1 scripts/eco_touch.tcl

eco-touch: TOUCH_LIST = $(BUILD_ECO)/reports/eco_touch.txt
eco-touch: $(BUILD_ECO)/final.odb
	$(call eco_check,eco_touch,$(BUILD_ECO)/logs/eco_touch.log,$(ECO_TOUCH))

# tests/cases/eco_touch_bad.tcl resizes 3% of the ECO's cells in memory.
eco-touch-bad: TOUCH_LIST = $(BUILD_ECO)/reports/eco_touch_bad.txt
eco-touch-bad: CHECK_ENV = CHECK_DAMAGE=tests/cases/eco_touch_bad.tcl
eco-touch-bad: $(BUILD_ECO)/final.odb
	$(call eco_check_bad,eco_touch,$(BUILD_ECO)/logs/eco_touch_bad.log,$(ECO_TOUCH),^FAIL eco_touch: [0-9]+ of [0-9]+ base cells touched)

# tests/cases/eco_touch_bad_move.tcl moves one cell 12 sites along its row.
eco-touch-bad-move: TOUCH_LIST = $(BUILD_ECO)/reports/eco_touch_bad_move.txt
eco-touch-bad-move: CHECK_ENV = CHECK_DAMAGE=tests/cases/eco_touch_bad_move.tcl
eco-touch-bad-move: $(BUILD_ECO)/final.odb
	$(call eco_check_bad,eco_touch,$(BUILD_ECO)/logs/eco_touch_bad_move.log,$(ECO_TOUCH),^FAIL eco_touch: 1 resized or moved cells beyond the bound.* at 12 sites)

# tests/cases/eco_touch_bad_removed.tcl removes one cell.
eco-touch-bad-removed: TOUCH_LIST = $(BUILD_ECO)/reports/eco_touch_bad_removed.txt
eco-touch-bad-removed: CHECK_ENV = CHECK_DAMAGE=tests/cases/eco_touch_bad_removed.tcl
eco-touch-bad-removed: $(BUILD_ECO)/final.odb
	$(call eco_check_bad,eco_touch,$(BUILD_ECO)/logs/eco_touch_bad_removed.log,$(ECO_TOUCH),^FAIL eco_touch: 1 base cells removed)

# ==========================================================================
# Clock tree
# ==========================================================================

# The base's clock tree check on the ECO database, both modes, every corner
check-clock-tree-eco: CHECK_MODES = func shift
check-clock-tree-eco: $(BUILD_ECO)/final.odb
	$(CLOCK_TREE_CHECK)
