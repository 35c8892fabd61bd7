# BeamDemod build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

THREADS ?= 8
export THREADS
ROUTE_THREADS ?= $(THREADS)
# The ECO stage's repairs in place of flow/config.tcl's list; none passes the routed database through
ECO_REPAIRS ?=
export ECO_REPAIRS

YOSYS ?= yosys
OPENROAD ?= openroad
TCLSH ?= tclsh

# RTL in the order of design.json, else the package first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/bd_pkg.sv $(filter-out rtl/bd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export RTL_FILES

SRAM_SOURCES := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib) \
                $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef)

# Hash the common sections of flow/config.tcl and the one of a stage, so that a setting reruns only its own stage
# and those after it
SECTIONS := design|kit|corners|synthesis|floorplan|power grid|placement|clock tree|routing|detailed route|antenna rounds|final|eco
settings = $(shell awk '/^\# ($(SECTIONS))/{section = substr($$0, 3)} section ~ /^(design|kit|corners|$(1))/' flow/config.tcl | sha256sum)

# Rewrite a stage's stamp only when the content of its inputs or settings changes, so that a fresh checkout with
# new file dates rebuilds nothing that is up to date
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

.PHONY: all views synth floorplan pdn gpl place cts grt route droute eco final gds handoff power-sources clock-report check-floorplan check-floorplan-bad check-floorplan-band-bad check-place-bad check-drv eco-hold-test solver-test backend-test \
	scan-sim bench early ci ci-bench ci-place signoff reset-sim latency pulse-width regport clean FORCE \
	check-handoff check-handoff-bad
FORCE:

all: place check-floorplan check-drv

# flow stages

views: build/views/views.done
build/views/inputs.sha: FORCE
	$(call stamp,flow/views.tcl $(SRAM_SOURCES),$(call settings,views))
build/views/views.done: build/views/inputs.sha
	$(TCLSH) flow/views.tcl | tee build/views/views.log
	touch $@

synth: build/synth/beamdemod.v
build/synth/inputs.sha: build/views/views.done FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/fa_map.v flow/abc_map.abc build/views/*.lib,$(RTL_FILES) $(call settings,synthesis))
build/synth/beamdemod.v: build/synth/inputs.sha
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }
	@grep -E '^(synth|puts):|^End of script' build/synth/synth.log

floorplan: build/floorplan/2_floorplan.odb
build/floorplan/inputs.sha: build/synth/beamdemod.v FORCE
	$(call stamp,build/synth/beamdemod.v build/views/*.l* flow/floorplan.tcl flow/common.tcl,$(THREADS) $(call settings,floorplan))
build/floorplan/2_floorplan.odb: build/floorplan/inputs.sha
	$(OPENROAD) -no_init -exit flow/floorplan.tcl 2>&1 | tee build/floorplan/floorplan.log

pdn: build/pdn/3_pdn.odb
build/pdn/inputs.sha: build/floorplan/2_floorplan.odb FORCE
	$(call stamp,build/floorplan/2_floorplan.odb flow/pdn.tcl flow/common.tcl,$(THREADS) $(call settings,power grid))
build/pdn/3_pdn.odb: build/pdn/inputs.sha
	$(OPENROAD) -no_init -exit flow/pdn.tcl 2>&1 | tee build/pdn/pdn.log

place: build/place/4_place.odb
build/place/inputs.sha: build/pdn/3_pdn.odb FORCE
	$(call stamp,build/pdn/3_pdn.odb flow/place.tcl flow/check_place.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl flow/image.tcl flow/common.tcl constraints/beamdemod_func.sdc,$(THREADS) $(call settings,placement))
build/place/4_place.odb: build/place/inputs.sha
	$(OPENROAD) -no_init -exit flow/place.tcl 2>&1 | tee build/place/place.log
	PLACED_DB=$@ $(OPENROAD) -no_init -exit flow/check_place.tcl 2>&1 | tee build/place/check_place.log
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$@ IMAGE_PNG=build/place/4_place.png \
	  $(OPENROAD) -no_init -exit flow/image.tcl > build/place/image.log 2>&1
	@tail -1 build/place/image.log

# Global placement and scan chains alone with the placement checks, for CI; the whole stage writes the same database
# on its way
gpl: build/place/4_gpl.odb
build/place/gpl_inputs.sha: build/pdn/3_pdn.odb FORCE
	$(call stamp,build/pdn/3_pdn.odb flow/place.tcl flow/check_place.tcl flow/scan_stitch.tcl flow/common.tcl constraints/beamdemod_func.sdc,$(THREADS) $(call settings,placement))
build/place/4_gpl.odb: build/place/gpl_inputs.sha
	PLACE_STOP=gpl $(OPENROAD) -no_init -exit flow/place.tcl 2>&1 | tee build/place/gpl.log
	PLACED_DB=$@ PLACED_STAGE=gpl PLACED_REPORTS=build/place/reports/gpl $(OPENROAD) -no_init -exit flow/check_place.tcl 2>&1 \
	  | tee build/place/check_place_gpl.log

cts: build/cts/5_cts.odb
build/cts/inputs.sha: build/place/4_place.odb FORCE
	$(call stamp,build/place/4_place.odb flow/cts.tcl flow/clocked.tcl flow/common.tcl constraints/beamdemod_func.sdc,$(THREADS) $(call settings,clock tree))
build/cts/5_cts.odb: build/cts/inputs.sha
	$(OPENROAD) -no_init -exit flow/cts.tcl 2>&1 | tee build/cts/cts.log

grt: build/route/6_grt.odb
build/route/grt_inputs.sha: build/cts/5_cts.odb FORCE
	$(call stamp,build/cts/5_cts.odb flow/grt.tcl flow/clock_balance.tcl flow/clocked.tcl flow/common.tcl constraints/beamdemod_func.sdc,$(THREADS) $(call settings,clock tree|routing))
build/route/6_grt.odb: build/route/grt_inputs.sha
	$(OPENROAD) -no_init -exit flow/grt.tcl 2>&1 | tee build/route/grt.log

# The detailed route, the antenna rounds and the ECO stage may take their own thread count (ROUTE_THREADS), which
# their stamps hold instead of THREADS, so that they can run wider than the stages before them without redoing them
# Detailed route, then the antenna rounds with the saved database and its reports
route: build/route/7_route.odb
droute: build/route/7_detailed.odb
build/route/inputs.sha: build/route/6_grt.odb FORCE
	$(call stamp,build/route/6_grt.odb flow/route.tcl flow/clocked.tcl flow/common.tcl constraints/beamdemod_func.sdc,$(ROUTE_THREADS) $(call settings,routing|detailed route))
build/route/7_detailed.odb: build/route/inputs.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/route.tcl 2>&1 | tee build/route/route.log
build/route/antenna_inputs.sha: build/route/7_detailed.odb FORCE
	$(call stamp,build/route/7_detailed.odb flow/route_antenna.tcl flow/clocked.tcl flow/common.tcl constraints/beamdemod_func.sdc,$(ROUTE_THREADS) $(call settings,routing|detailed route|antenna rounds))
build/route/7_route.odb: build/route/antenna_inputs.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/route_antenna.tcl 2>&1 | tee build/route/route_antenna.log

eco: build/eco/8_eco.odb
build/eco/inputs.sha: build/route/7_route.odb FORCE
	$(call stamp,build/route/7_route.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_hold.py flow/eco_route.tcl flow/eco_load.tcl flow/eco_clean.tcl flow/eco_clean.sh flow/clocked.tcl flow/common.tcl constraints/beamdemod_func.sdc,$(ROUTE_THREADS) $(ECO_REPAIRS) $(call settings,clock tree|routing|detailed route|eco))
# Edit, hold the routed nets as special wiring, route the others, give their new wiring to the edited database, and
# let the router clear the markers over the whole database
TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
build/eco/8_eco.odb: build/eco/inputs.sha
	rm -f $@ build/eco/edit.def build/eco/edit.odb
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/eco_extract.tcl 2>&1 | tee build/eco/eco.log
	# OpenROAD can stop with signal 11 in its exit after the edit step has written everything (run route-9's ECO:
	# edit.def ends with END DESIGN). Go on only if the step's last line was printed and its database exists.
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/eco.tcl 2>&1 | tee -a build/eco/eco.log || \
	  { tail -n 30 build/eco/eco.log | grep -q '^eco: edits written: done' && tail -n 2 build/eco/edit.def | grep -q '^END DESIGN' && \
	    [ -s build/eco/edit.odb ] && echo "eco: openroad stopped with an error after the edits were written; they are kept" | \
	    tee -a build/eco/eco.log; }
	if [ -f build/eco/edit.def ]; then \
	  python3 flow/eco_hold.py hold $(TECH_LEF) build/eco/edit.def build/eco/held.def build/eco/route_list.txt \
	    $(CELL_LEF) build/route/7_route.def | tee -a build/eco/eco.log && \
	  python3 flow/eco_hold.py guides build/route/7_route.def build/eco/edit.def build/eco/route_list.txt \
	    build/eco/edit.guide build/eco/route.guide | tee -a build/eco/eco.log && \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/eco_route.tcl 2>&1 | tee build/eco/eco_route.log && \
	  python3 flow/eco_hold.py wires build/eco/routed.def build/eco/route_list.txt build/eco/wires.txt \
	    | tee -a build/eco/eco.log && \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/eco_load.tcl 2>&1 | tee build/eco/eco_load.log && \
	  THREADS=$(ROUTE_THREADS) flow/eco_clean.sh $(OPENROAD); \
	fi
	test -f $@

final: build/final/beamdemod.odb
build/final/inputs.sha: build/eco/8_eco.odb FORCE
	$(call stamp,build/eco/8_eco.odb flow/final.tcl flow/image.tcl flow/common.tcl,$(call settings,final))
build/final/beamdemod.odb: build/final/inputs.sha
	$(OPENROAD) -no_init -exit flow/final.tcl 2>&1 | tee build/final/final.log
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$@ IMAGE_PNG=build/final/beamdemod.png \
	  $(OPENROAD) -no_init -exit flow/image.tcl > build/final/image.log 2>&1
	@tail -1 build/final/image.log

# Stream the cells from the kit and the SRAMs from their own GDS
KLAYOUT ?= klayout
SRAM_GDS := $(foreach master,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)
gds: build/final/beamdemod.gds
build/final/gds_inputs.sha: build/final/beamdemod.odb FORCE
	$(call stamp,build/final/beamdemod.def flow/gds.py build/views/*.lef $(SRAM_GDS),)
build/final/beamdemod.gds: build/final/gds_inputs.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd input_def=build/final/beamdemod.def -rd output_gds=$@.new \
	  -rd lef_files="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(wildcard build/views/*.lef)" \
	  -rd gds_files="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" \
	  -rd top_cell=beamdemod -rd layer_map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map 2>&1 | tee build/final/gds.log
	mv $@.new $@

# Abstract, netlist and SDCs, then parasitics and a timing model for each corner, one session each
CORNERS := $(shell echo 'source flow/config.tcl; foreach {corner rules role} $$corners {puts $$corner}' | $(TCLSH))
handoff: build/handoff/handoff.done
build/handoff/inputs.sha: build/final/beamdemod.odb FORCE
	$(call stamp,build/final/beamdemod.odb flow/handoff.tcl flow/clocked.tcl flow/common.tcl constraints/beamdemod_func.sdc constraints/beamdemod_shift.sdc,$(THREADS))
build/handoff/handoff.done: build/handoff/inputs.sha
	$(OPENROAD) -no_init -exit flow/handoff.tcl 2>&1 | tee build/handoff/handoff.log
	for corner in $(CORNERS); do \
	  HANDOFF_CORNER=$$corner $(OPENROAD) -no_init -exit flow/handoff.tcl 2>&1 | tee -a build/handoff/handoff.log || exit 1; \
	done
	touch $@

# Supply feed points for sign-off, at the ends of the met5 straps
power-sources: signoff/beamdemod.sources.toml
# from the content of the power grid, not the dates: a fresh checkout's file is newer than any build
build/pdn/sources_inputs.sha: build/pdn/3_pdn.odb FORCE
	$(call stamp,build/pdn/3_pdn.odb flow/power_sources.tcl,)
signoff/beamdemod.sources.toml: build/pdn/sources_inputs.sha
	$(OPENROAD) -no_init -exit flow/power_sources.tcl 2>&1 | tail -3

# Insertion and skew of each domain at every corner; CLOCK_DB and limits as CLOCK=NS or skew=NS may be given
CLOCK_DB ?= build/cts/5_cts.odb
clock-report: $(CLOCK_DB)
	$(TCLSH) flow/clock_report.tcl $(CLOCK_DB) $(CLOCK_LIMITS)

# checks on the placed design
check-floorplan: build/place/4_place.odb
	$(OPENROAD) -no_init -exit flow/check_floorplan.tcl 2>&1 | tee build/place/check_floorplan.log

# The floorplan check on a broken copy of the globally placed design must fail on each break
check-floorplan-bad: build/place/4_gpl.odb
	SOURCE_DB=build/place/4_gpl.odb BAD_DB=build/place/bad_floorplan.odb \
	  $(OPENROAD) -no_init -exit tests/floorplan/bad_floorplan.tcl 2>&1 | tee build/place/bad_floorplan.log
	! PLACED_DB=build/place/bad_floorplan.odb PLACED_STAGE=gpl $(OPENROAD) -no_init -exit flow/check_floorplan.tcl \
	  > build/place/check_floorplan_bad.log 2>&1
	@for item in "FAIL  u_snap1 oriented MX" "FAIL  u_wgt against the north edge" "FAIL  logic rectangle" \
	    "FAIL  clk_core pin"; do \
	  grep -q "$$item" build/place/check_floorplan_bad.log || { echo "check-floorplan-bad: no '$$item'"; exit 1; }; \
	  echo "check-floorplan-bad: caught '$$item'"; \
	done

# The floorplan check on a broken copy of the placed design must refuse a cell in a north RAM's halo and one on a
# blocked column channel, while it accepts the cells in the band of the north RAMs
check-floorplan-band-bad: build/place/4_place.odb
	SOURCE_DB=build/place/4_place.odb BAD_DB=build/place/bad_band.odb \
	  $(OPENROAD) -no_init -exit tests/floorplan/bad_band.tcl 2>&1 | tee build/place/bad_band.log
	! PLACED_DB=build/place/bad_band.odb $(OPENROAD) -no_init -exit flow/check_floorplan.tcl \
	  > build/place/check_floorplan_band_bad.log 2>&1
	@grep -q "FAIL  no cell outside the rectangle, the column channels and the north band (2 cells" \
	  build/place/check_floorplan_band_bad.log || { grep 'FAIL  ' build/place/check_floorplan_band_bad.log; \
	  echo "check-floorplan-band-bad: the two moved cells not both refused"; exit 1; }
	@echo "check-floorplan-band-bad: caught both moved cells"

# The placement checks on a broken copy of the globally placed design and a broken SDC must fail on each break and
# on nothing else
check-place-bad: build/place/4_gpl.odb
	@mkdir -p build/place/bad
	SOURCE_DB=build/place/4_gpl.odb BAD_DB=build/place/bad/bad_place.odb SOURCE_SDC=constraints/beamdemod_func.sdc \
	  BAD_SDC=build/place/bad/bad_place.sdc $(OPENROAD) -no_init -exit tests/place/bad_place.tcl 2>&1 \
	  | tee build/place/bad_place.log
	! PLACED_DB=build/place/bad/bad_place.odb PLACED_STAGE=gpl PLACED_SDC=build/place/bad/bad_place.sdc \
	  PLACED_REPORTS=build/place/bad $(OPENROAD) -no_init -exit flow/check_place.tcl > build/place/check_place_bad.log 2>&1
	@for item in "check_setup finds reg_ack" "FAIL  no unconstrained endpoint" \
	    "unbounded crossing clk_ctl to clk_core at u_regs/u_req_sync/" "FAIL  every crossing bounded" \
	    "macro u_snap1/u_macro overlaps u_snap0/u_macro" "FAIL  macros fixed" \
	    "/VPWR has no supply net" "FAIL  every supply pin on a net"; do \
	  grep -q "$$item" build/place/check_place_bad.log || { echo "check-place-bad: no '$$item'"; exit 1; }; \
	  echo "check-place-bad: caught '$$item'"; \
	done
	@failed=$$(grep -c 'FAIL  ' build/place/check_place_bad.log); [ "$$failed" -eq 4 ] || \
	  { grep 'FAIL  ' build/place/check_place_bad.log; echo "check-place-bad: $$failed failures, 4 expected"; exit 1; }

# Slew and load with the test ports free, failing on a violation on the scan_en or test_mode nets
check-drv: build/place/4_place.odb
	$(OPENROAD) -no_init -exit flow/check_drv.tcl 2>&1 | tee build/place/check_drv.log

# Shift every scan chain in a gate netlist written from the placed (or SCAN_DB) database
SCAN_DB ?= build/place/4_place.odb
scan-sim: $(SCAN_DB)
	SCAN_DB=$(SCAN_DB) tests/scan/run.sh

# checks on the hand-off views

# LEF, GDS and each corner's Liberty against the final database
check-handoff: build/handoff/handoff.done build/final/beamdemod.gds
	@mkdir -p build/check_handoff
	OPENROAD=$(OPENROAD) SIGNOFF=$(SIGNOFF) python3 flow/check_handoff.py 2>&1 | tee build/check_handoff/check_handoff.log

# The hand-off check on broken copies of the views must fail on each break and on nothing else
check-handoff-bad: build/handoff/handoff.done build/final/beamdemod.gds
	@mkdir -p build/check_handoff
	OPENROAD=$(OPENROAD) SIGNOFF=$(SIGNOFF) python3 tests/handoff/bad_handoff.py 2>&1 \
	  | tee build/check_handoff/bad_handoff.log

# bench and sign-off

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/beamdemod.toml

# Lock, design, RTL bench and mutants, as CI runs them
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench -j $(THREADS)

# Constraints and taps on the placed database
early: build/place/4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/place/4_place.odb --out build/signoff/early -j $(THREADS)

# The test command of the README: the bench with its mutants and coverage beside the flow through global placement,
# with the floorplan check and the early sign-off run on that database
ci:
	$(MAKE) -j3 ci-bench ci-place solver-test
	$(MAKE) backend-test

# The solver's unit test: schedule constants, generated files, the model's error budget and the RTL against the
# model at N = 2, 3 and 4 (tests/unit/solver/run.sh)
solver-test:
	SOLVER_SCRATCH=build/unit/solver bash tests/unit/solver/run.sh

# The back end's unit test: combiner, interpolator, derotator and demapper against the model on four generated
# cases, one group of them with saturated combined samples (tests/unit/backend/run.sh)
backend-test:
	BUILD_DIR=build/unit/backend sh tests/unit/backend/run.sh
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j 6
ci-place: build/place/4_gpl.odb check-floorplan-bad check-place-bad eco-hold-test
	PLACED_DB=build/place/4_gpl.odb PLACED_STAGE=gpl $(OPENROAD) -no_init -exit flow/check_floorplan.tcl 2>&1 \
	  | tee build/place/check_floorplan_gpl.log
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/place/4_gpl.odb --out build/signoff/early -j $(THREADS)

# The ECO stage's DEF tool on a small case (tests/ecohold/run.py; --bad must fail)
eco-hold-test:
	python3 tests/ecohold/run.py

# Everything from a clean checkout: the flow to GDS and hand-off views, the whole sign-off run, then every own check.
# The own checks run whatever the sign-off run's verdict (run signoff-7 ended in SIGNOFF FAIL and make stopped before
# them); the target fails at the end if the command or any own check did.
OWN_CHECKS := check-floorplan check-floorplan-band-bad clock-report scan-sim reset-sim regport latency pulse-width check-handoff check-handoff-bad
signoff: gds handoff power-sources
	@failed=""; $(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(THREADS) || failed=" signoff-run"; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check CLOCK_DB=build/final/beamdemod.odb SCAN_DB=build/final/beamdemod.odb \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off run and every own check passed"

# own checks

# Netlist and RTL from an unknown state through reset
reset-sim: build/synth/beamdemod.v
	tests/reset/run.sh

# Resets swept over register accesses, with the crossing data watched inside the testbench
regport:
	tests/regport/run.sh

# UW to first combined sample, on the workload and lagspread runs
latency:
	tests/latency/run.sh

# Gated root phases in the stop and restart runs
pulse-width:
	tests/clockgate/run.sh

clean:
	rm -rf build/views build/synth build/floorplan build/pdn build/place build/scan build/cts build/route build/eco \
	  build/final build/handoff build/check_handoff
