# Bootes-AGU build

SHELL := /bin/bash

NUM_CORES ?= 4
SIGNOFF_JOBS ?= $(NUM_CORES)
OUT := build/signoff

# signoff and the flow run make themselves, serially, outside this make's job server
ALONE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL
SIGNOFF := $(ALONE) signoff

SLICE_BUILD := build/agu_slice
TOP_BUILD := build/bootes_agu

# The register crossing ECO (eco/): the patched copy of the sources, the
# synthesis of its RTL, and the top's routed database with the change
ECO_SRC := build/eco/src
ECO_DESIGN := build/eco/bootes_agu.json
ECO_SYNTH := build/bootes_agu_eco_synth
ECO_BUILD := build/bootes_agu_eco
ECO_PATCHES := eco/reg_crossing.patch

.PHONY: help ci ci-function ci-layout bench mutants coverage model \
        slice-synth slice-gp slice-legal slice-place slice-views \
        slice-final slice-eco slice-views-final top-synth top-place top-final top-eco top-abstract top-clock-slew top-eco2 handoff \
        eco-src top-eco-synth top-eco-crossing signoff-slice signoff-top signoff-top-frozen \
        early early-slice early-top \
        check-floorplan check-floorplan-placed \
        check-placed-slice signoff clean

help:
	@echo "make ci             the CI set: bench, mutants, coverage, slice to global placement, early checks, floorplan check"
	@echo "make bench          signoff --only lock,design,bench at both levels, the top before and after its ECO"
	@echo "make mutants        signoff --only mutants at the top level, after its ECO"
	@echo "make coverage       signoff --only coverage at the top level, after its ECO"
	@echo "make model          Murphi models (outside CI)"
	@echo "make slice-place    agu_slice through placement and repair"
	@echo "make top-place      bootes_agu through placement and repair"
	@echo "make signoff        both levels to GDS, their views, signoff at both levels and the project's checks"
	@echo "make checks         the project's own checks on the routed databases"
	@echo "make cases          each own check on its bad inputs, which it must fail"

# function checks
# The top's mutants and coverage are those of the ECO's RTL, the design as
# it stands; the frozen RTL keeps its bench run.
bench: eco-src
	$(SIGNOFF) run signoff/bootes_agu_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(OUT)/bootes_agu_eco.bench
	$(SIGNOFF) run signoff/bootes_agu.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(OUT)/bootes_agu.bench
	$(SIGNOFF) run signoff/agu_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(OUT)/agu_slice.bench

mutants: eco-src
	$(SIGNOFF) run signoff/bootes_agu_eco.toml --only mutants -j $(SIGNOFF_JOBS) --out $(OUT)/bootes_agu_eco.mutants

coverage: eco-src
	$(SIGNOFF) run signoff/bootes_agu_eco.toml --only coverage -j $(SIGNOFF_JOBS) --out $(OUT)/bootes_agu_eco.coverage

model:
	$(MAKE) -C model model

# agu_slice flow
slice-synth:
	$(ALONE) NUM_CORES=$(NUM_CORES) flow/run_agu_slice.sh synth

slice-gp:
	$(ALONE) NUM_CORES=$(NUM_CORES) flow/run_agu_slice.sh floorplan
	$(ALONE) NUM_CORES=$(NUM_CORES) flow/run_agu_slice.sh $(SLICE_BUILD)/results/3_3_place_gp.odb

slice-legal:
	$(ALONE) NUM_CORES=$(NUM_CORES) flow/run_agu_slice.sh place

slice-place:
	$(ALONE) NUM_CORES=$(NUM_CORES) flow/run_agu_slice.sh place

VIEW_SOURCE ?= 3_place
VIEW_SDC ?= flow/sdc/agu_slice_func.sdc

slice-views:
	$(ALONE) VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SDC=$(VIEW_SDC) NUM_CORES=$(NUM_CORES) flow/run_agu_slice.sh views

slice-final:
	$(ALONE) NUM_CORES=$(NUM_CORES) flow/run_agu_slice.sh finish

# Repair on the routed database (flow/common/eco_repair.tcl), from
# 5_route.odb each time, with the flow's extraction: the slew misses that
# only the routed wires show (slice run N: 6 pins at SS). Every signal wire
# is routed again from the kept guides (ECO_REROUTE guides). A second pass
# on the first's result takes the misses that the first pass's own wires
# leave (slice run P: 4 slew pins at SS and -1.0 ps of hold at FF).
slice-eco:
	$(ALONE) flow/run_agu_slice.sh eco ECO_REROUTE=guides
	$(ALONE) flow/run_agu_slice.sh eco ECO_REROUTE=guides ECO_INPUT=6_final.odb

slice-views-final:
	$(ALONE) VIEW_SOURCE=6_final NUM_CORES=$(NUM_CORES) flow/run_agu_slice.sh views

check-placed-slice:
	$(ALONE) scripts/check_placed.sh agu_slice $(SLICE_BUILD)/results/3_3_place_gp.odb flow/sdc/agu_slice_func.sdc

# bootes_agu flow
top-synth:
	$(ALONE) NUM_CORES=$(NUM_CORES) flow/run_bootes_agu.sh synth

top-place:
	$(ALONE) NUM_CORES=$(NUM_CORES) flow/run_bootes_agu.sh place

top-final:
	$(ALONE) NUM_CORES=$(NUM_CORES) flow/run_bootes_agu.sh finish

# Repair on the top's routed database (flow/common/eco_repair.tcl), from
# 5_route.odb each time, with the flow's extraction: the setup, hold and slew
# misses that only the routed wires show (top run 20: -31.0 ps of setup at
# SS, -17.6 ps of hold at FF, 5 slew pins). Only the changed nets are routed
# again (ECO_REROUTE changed in the run script). The last setup and slew
# misses then take faster threshold flavours of the same footprint
# (flow/common/eco_vt.tcl), which need no new routing. Top run 20 had a
# second pass on the first's result, with 20 ps of setup kept in hand; on
# top run 23 that pass stopped in its setup repair (RSZ-0074, a net whose
# global route in the first pass's database reaches 1 of its 13 pins), and
# the first pass had left no hold or capacitance miss (runs/top-route.rst).
# The repair pass can take the design's own edits (TOP_ECO_EDITS, passed as
# ECO_EDIT_TCL): for a database built before gate_clone.tcl made ICGx8DC
# copies and supply.tcl kept the PLL ring's straps apart, the copies' drive
# and the VDDPLL strap (flow/bootes_agu/eco_gate_drive.tcl, eco_pll_ring.tcl;
# top run 23). A database of the present flow needs neither, and
# eco_gate_drive.tcl's nearest-copy step takes no count of a copy's loads
# (top run 23: 16 registers and 92.5 ps of clock slew at one gate), so none
# is given unless set. An edit pass times the edited clock nets with the
# parasitics of their old pins, and needs a second pass on its result with
# fresh global routes (make top-eco2). The pass keeps 20 ps of setup in
# hand at SS, since flat timing read 16.7 ps less than the top's own
# timing with the slice views at the output tile_data[574] (top run 23:
# -7.5 against +9.2 ps), and so do the swaps. New and resized cells keep a
# site free at each side (ECO_NEW_PADDING), since top run 24's first pass
# stopped in its route on a register pin with no access point (DRT-1231);
# that it did with the free sites as well, so the pass is left out when the
# routed database has no miss (ECO_SKIP_CLEAN, flow/run_bootes_agu.sh), as
# top run 24's had none, and the swaps alone take setup towards the margin.
# A pass that stops with DRT-1231 runs again with the wires of that pin's net
# taken off as well, up to four times, and then with every signal wire taken
# off and routed from the kept guides (flow/run_bootes_agu.sh; top run 25:
# one register's scan enable pin, whose net taken off as well routed to no
# violation in 7 iterations).
# ECO_PINS_FROM names a file of such pins from an earlier pass on the same
# database, to begin with.
TOP_ECO_EDITS ?=
TOP_ECO_MARGIN ?= 20
top-eco:
	$(ALONE) ECO_SKIP_CLEAN=1 flow/run_bootes_agu.sh eco ECO_EDIT_TCL="$(TOP_ECO_EDITS)" SETUP_SLACK_MARGIN=$(TOP_ECO_MARGIN) ECO_NEW_PADDING=1
	$(ALONE) flow/run_bootes_agu.sh vt VT_SETUP_MARGIN=$(TOP_ECO_MARGIN)

# The slices' final abstract into the top's routed database, where a repair
# pass on the routed slice changed its obstructions and not its pins
# (flow/bootes_agu/slice_abstract.tcl; top run 25 on slice run Q). With an
# unchanged abstract it changes nothing.
top-abstract:
	$(ALONE) flow/run_bootes_agu.sh abstract

# Clock slew at the typical corner, which the flow does not time: the
# drivers of register clock pins over 57 ps take a faster flavour of their
# footprint (flow/bootes_agu/eco_clock_slew.tcl; top run 25: one ICGx8DC
# copy, 60.8 ps at TT against sign-off's 60).
top-clock-slew:
	$(ALONE) flow/run_bootes_agu.sh clock_slew

top-eco2:
	$(ALONE) flow/run_bootes_agu.sh eco ECO_INPUT=6_final.odb ECO_FRESH_GUIDES=1 SETUP_SLACK_MARGIN=$(TOP_ECO_MARGIN) ECO_NEW_PADDING=1
	$(ALONE) flow/run_bootes_agu.sh vt VT_SETUP_MARGIN=$(TOP_ECO_MARGIN)

# The register crossing ECO. The frozen design's RTL and flow rebuild top
# run 25's database; eco/reg_crossing.patch changes the RTL and the tests
# in a copy of the sources (ECO_SRC), and the sign-off configuration
# signoff/bootes_agu_eco.toml reads that copy through ECO_DESIGN.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb designs scripts views doc $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SRC)/designs/bootes_agu.json $(ECO_SRC)/ $(ECO_DESIGN)

# synthesis of the patched RTL, which the ECO's names and sign-off's
# equivalence check read
top-eco-synth: eco-src
	files=$$(ls $(ECO_SRC)/rtl/*.sv | grep -v -e '/agu_slice\.sv$$' -e '/agu_sram_' | tr '\n' ' '); \
	  $(ALONE) TOP_BUILD=$(ECO_SYNTH) TOP_CORES=4 flow/run_bootes_agu.sh synth TOP_VERILOG_FILES="$$files"

# The gate-level change (flow/bootes_agu/eco_reg_crossing.tcl) in a copy of
# the top's routed database, through the repair pass, which legalizes the
# new cells and routes the changed nets again; the crossing's registers
# then take the synthesized names (eco_reg_crossing_names.tcl). The pass
# repairs only what falls under 0 ps of setup and 5 ps of hold, so that it
# leaves the rest of the routed top alone: with the flow's 10 ps of hold it
# added 5 buffers at endpoints of top run 25 between 9.0 and 10 ps, which
# sign-off had passed.
top-eco-crossing: top-eco-synth
	rm -rf $(ECO_BUILD)
	cp -a $(TOP_BUILD) $(ECO_BUILD)
	$(ALONE) TOP_BUILD=$(ECO_BUILD) TOP_CORES=11 flow/run_bootes_agu.sh eco ECO_INPUT=6_final.odb \
	  ECO_EDIT_TCL=flow/bootes_agu/eco_reg_crossing.tcl ECO_LAST_TCL=flow/bootes_agu/eco_reg_crossing_names.tcl \
	  ECO_SYNTH_NETLIST=$(ECO_SYNTH)/results/1_2_yosys.v SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=5 ECO_NEW_PADDING=1

# GDS, abstracts, timing models, netlists, parasitics and constraints of both
# levels, with the PLL views and the budgets, into build/handoff; the top
# from the ECO's database
handoff:
	$(ALONE) TOP_BUILD=$(ECO_BUILD) flow/handoff.sh

# whole sign-off runs, the slice first, since the top's levels check reads it
signoff-slice:
	$(SIGNOFF) run signoff/agu_slice.toml -j $(SIGNOFF_JOBS) --out $(OUT)/agu_slice

signoff-top: eco-src
	$(SIGNOFF) run signoff/bootes_agu_eco.toml -j $(SIGNOFF_JOBS) --out $(OUT)/bootes_agu_eco

# the frozen top, top run 25, before the ECO
signoff-top-frozen:
	$(SIGNOFF) run signoff/bootes_agu.toml -j $(SIGNOFF_JOBS) --out $(OUT)/bootes_agu

# From a clean checkout: both levels to GDS, the hand-off views, the sign-off
# command and the project's own checks. Outside CI. Every step runs even when
# an earlier check fails, and make fails at the end if any did.
signoff:
	$(MAKE) slice-final
	$(MAKE) slice-eco
	$(MAKE) slice-views-final
	$(MAKE) top-final
	$(MAKE) top-eco
	$(MAKE) top-abstract
	$(MAKE) top-clock-slew
	$(MAKE) top-eco-crossing
	$(MAKE) handoff
	$(MAKE) -k signoff-slice signoff-top checks

# the project's own checks on the routed databases, each logged with its
# verdict on the last line
CHECK_OUT := build/checks
SLICE_FINAL := $(SLICE_BUILD)/results/6_final
TOP_FINAL := $(ECO_BUILD)/results/6_final
TOP_SIGNOFF := $(OUT)/bootes_agu_eco
CHECKS := scan-shift four-state four-state-gate gather-latency flat-timing port-budgets \
          slvt-share weight-bus ir-split clock-skew floorplan-slice floorplan-top
RUN_CHECK = mkdir -p $(CHECK_OUT) && set -o pipefail &&

.PHONY: checks cases pictures $(addprefix check-,$(CHECKS))

checks:
	$(MAKE) -k $(addprefix check-,$(CHECKS))

# The simulations run in the ECO's patched copy of the sources (make eco-src).
check-scan-shift: eco-src
	$(RUN_CHECK) cd $(ECO_SRC) && SIM_BUILD=$(CURDIR)/$(CHECK_OUT) scripts/scan_shift_sim.sh \
	  --slice $(CURDIR)/$(SLICE_FINAL).v --top $(CURDIR)/$(TOP_FINAL).v 2>&1 | tee $(CURDIR)/$(CHECK_OUT)/scan_shift.log

check-four-state: eco-src
	$(RUN_CHECK) cd $(ECO_SRC) && SIM_BUILD=$(CURDIR)/$(CHECK_OUT) scripts/four_state_sim.sh 2>&1 | tee $(CURDIR)/$(CHECK_OUT)/four_state.log

# The gate-level run applies the ECO's patches to its own copy of the bench.
check-four-state-gate:
	$(RUN_CHECK) SIM_BUILD=$(CHECK_OUT) scripts/four_state_gate.sh --slice $(SLICE_FINAL).v --top $(TOP_FINAL).v \
	  $(addprefix --eco ,$(ECO_PATCHES)) 2>&1 | tee $(CHECK_OUT)/four_state_gate.log

check-gather-latency: eco-src
	$(RUN_CHECK) cd $(ECO_SRC) && SIM_BUILD=$(CURDIR)/$(CHECK_OUT) scripts/gather_latency.sh 2>&1 | tee $(CURDIR)/$(CHECK_OUT)/gather_latency.log

check-flat-timing:
	$(RUN_CHECK) scripts/flat_timing.sh signoff --out $(CHECK_OUT)/flat_timing \
	  --top-netlist $(firstword $(wildcard $(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.pg.v) $(TOP_SIGNOFF)/layout/final.v) \
	  --top-spef $(TOP_SIGNOFF)/parasitics/CORNER.spef 2>&1 | tee $(CHECK_OUT)/flat_timing.log

check-port-budgets:
	$(RUN_CHECK) scripts/port_budgets.sh --out $(CHECK_OUT)/port_budgets --odb $(TOP_FINAL).odb --spef $(TOP_FINAL).spef \
	  2>&1 | tee $(CHECK_OUT)/port_budgets.log

check-slvt-share:
	$(RUN_CHECK) CHECK_ODB="$(SLICE_FINAL).odb $(TOP_FINAL).odb" openroad -no_init -no_splash -exit scripts/slvt_share.tcl 2>&1 | tee $(CHECK_OUT)/slvt_share.log

check-weight-bus:
	$(RUN_CHECK) CHECK_ODB=$(TOP_FINAL).odb openroad -no_init -no_splash -exit scripts/weight_bus.tcl 2>&1 | tee $(CHECK_OUT)/weight_bus.log

check-ir-split:
	$(RUN_CHECK) IR_OUT=$(CHECK_OUT)/ir_split scripts/ir_split.sh $(SLICE_FINAL).odb $(TOP_FINAL).odb 2>&1 | tee $(CHECK_OUT)/ir_split.log

check-clock-skew:
	$(RUN_CHECK) SKEW_SLICE_ODB=$(SLICE_FINAL).odb SKEW_TOP_ODB=$(TOP_FINAL).odb SKEW_SLICE_VIEWS=$(SLICE_BUILD)/views \
	  SKEW_OUT=$(CHECK_OUT)/clock_skew openroad -no_init -no_splash -exit scripts/clock_skew.tcl 2>&1 | tee $(CHECK_OUT)/clock_skew.log

check-floorplan-slice:
	$(RUN_CHECK) CHECK_ODB=$(SLICE_FINAL).odb openroad -no_splash -exit scripts/check_floorplan_slice.tcl 2>&1 | tee $(CHECK_OUT)/floorplan_slice.log

check-floorplan-top:
	$(RUN_CHECK) TOP_ODB=$(TOP_FINAL).odb openroad -no_splash -exit scripts/check_floorplan_top.tcl 2>&1 | tee $(CHECK_OUT)/floorplan_top.log

# routed layout pictures for the run records
pictures:
	PICTURE_ODB=$(SLICE_FINAL).odb PICTURE_PNG=runs/pictures/agu_slice_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl
	PICTURE_ODB=$(TOP_FINAL).odb PICTURE_PNG=runs/pictures/bootes_agu_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# each check against its bad inputs, which it must fail
cases: eco-src
	mkdir -p $(CHECK_OUT)/cases
	CASE_DIR=$(CHECK_OUT)/cases CASE_SLICE_ODB=$(SLICE_FINAL).odb CASE_TOP_ODB=$(TOP_FINAL).odb \
	  CASE_SLICE_VIEWS=$(SLICE_BUILD)/views tests/cases/run_cases.sh
	! SIM_BUILD=$(CHECK_OUT)/cases scripts/four_state_sim.sh --patch tests/cases/four_state_queue_no_reset.patch \
	  > $(CHECK_OUT)/cases/four_state.log 2>&1
	grep -q '^FOUR_STATE FAIL [0-9]* unknown samples, first tok_ready' $(CHECK_OUT)/cases/four_state.log
	! SIM_BUILD=$(CHECK_OUT)/cases scripts/gather_latency.sh --patch tests/cases/gather_latency_return_station.patch --limit 7 \
	  > $(CHECK_OUT)/cases/gather_latency.log 2>&1
	grep -q '^gather_latency: latency 8 edges is over the limit of 7' $(CHECK_OUT)/cases/gather_latency.log
	! (cd $(ECO_SRC) && SIM_BUILD=$(CURDIR)/$(CHECK_OUT)/cases scripts/scan_shift_sim.sh \
	  --slice $(CURDIR)/$(SLICE_FINAL).v --top $(CURDIR)/$(TOP_FINAL).v --cut $(CURDIR)/tests/cases/scan_shift_cut_si.txt) \
	  > $(CHECK_OUT)/cases/scan_shift.log 2>&1
	grep -q '^  FAIL chain 1: no scan input after ' $(CHECK_OUT)/cases/scan_shift.log
	grep -q '^  chain  1:   700 flops traced (broken in the trace), .* FAIL$$' $(CHECK_OUT)/cases/scan_shift.log
	grep -q '^FIGURE scan_chains_passed 12 of 16$$' $(CHECK_OUT)/cases/scan_shift.log
	! (cd $(ECO_SRC) && SIM_BUILD=$(CURDIR)/$(CHECK_OUT)/cases/eco scripts/four_state_sim.sh \
	  --patch $(CURDIR)/tests/cases/four_state_crossing_epoch.patch) > $(CHECK_OUT)/cases/four_state_epoch.log 2>&1
	grep -q 'CORE_READY never rose' $(CHECK_OUT)/cases/four_state_epoch.log
	! SIM_BUILD=$(CHECK_OUT)/cases scripts/four_state_gate.sh --slice $(SLICE_FINAL).v --top $(TOP_FINAL).v \
	  $(addprefix --eco ,$(ECO_PATCHES)) --case tests/cases/four_state_gate_ready_open.sed \
	  > $(CHECK_OUT)/cases/four_state_gate.log 2>&1
	grep -q '^FOUR_STATE FAIL [0-9]* unknown samples, first tok_ready$$' $(CHECK_OUT)/cases/four_state_gate.log
	grep -q '^four_state_gate: tok_ready (power-up) unknown from ' $(CHECK_OUT)/cases/four_state_gate.log

# constraints and taps before routing
early: early-slice early-top

early-slice:
	$(SIGNOFF) run signoff/agu_slice.toml --early $(SLICE_BUILD)/results/3_place.odb -j $(SIGNOFF_JOBS) --out $(OUT)/agu_slice.early

early-top:
	$(SIGNOFF) run signoff/bootes_agu.toml --early $(TOP_BUILD)/results/1_2_yosys.v -j $(SIGNOFF_JOBS) --out $(OUT)/bootes_agu.early

# floorplan and scan targets
check-floorplan: check-floorplan-placed

check-floorplan-placed:
	CHECK_ODB=$(SLICE_BUILD)/results/3_place.odb openroad -no_splash -exit scripts/check_floorplan_slice.tcl

# the CI set: function checks beside the placement chain
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) bench
	$(MAKE) mutants
	$(MAKE) coverage

ci-layout:
	$(MAKE) slice-gp
	$(MAKE) check-placed-slice
	$(MAKE) slice-legal
	$(MAKE) check-floorplan-placed
	$(MAKE) early-slice
	$(MAKE) slice-views VIEW_SOURCE=3_place
	$(MAKE) top-synth
	$(MAKE) early-top

clean:
	rm -rf build/agu_slice build/bootes_agu build/signoff
