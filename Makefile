# ============================================================================
# Makefile    magnesite-SISO implementation flow
# ============================================================================

THREADS  ?= 8
CORNERS  ?= SS TT FF

# Speed grade: release 1.1's 937.5 MHz by default, 1000 MHz with GRADE=1000.
# Each grade builds into folders of its own and signs off under names of its
# own (siso_tile_1000, magnesite_siso_1000), so both build from one checkout.
# The flow's scripts and the functional SDC read GRADE from the environment.
GRADE ?=
ifeq ($(GRADE),)
SUFFIX :=
else ifeq ($(GRADE),1000)
SUFFIX := _1000
else
$(error GRADE is 1000 or empty, not '$(GRADE)')
endif
export GRADE

export THREADS
export TMPDIR := /tmp

# Each level's layout is built with a thread count of its own, fixed here,
# and each level's sign-off run with a number of jobs of its own. THREADS
# serves the project's checks and the hand-off views.
THREADS_siso_tile          := 8
THREADS_magnesite_siso     := 12
SIGNOFF_JOBS_siso_tile      := 4
SIGNOFF_JOBS_magnesite_siso := 8

OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_siso_tile      := openroad -no_init -no_splash -threads $(THREADS_siso_tile) -exit
OPENROAD_magnesite_siso := openroad -no_init -no_splash -threads $(THREADS_magnesite_siso) -exit
OPENDB    := openroad -no_init -no_splash -python -exit
STAMP     := python3 flow/stamp.py

TILE_NAME := siso_tile$(SUFFIX)
TOP_NAME  := magnesite_siso$(SUFFIX)
TILE      := build/$(TILE_NAME)
TOP       := build/$(TOP_NAME)
SIGNOFF_DIR := build/signoff

TILE_FILES  ?= $(shell python3 flow/design_files.py designs/siso_tile.json files)
TOP_FILES   ?= $(shell python3 flow/design_files.py designs/magnesite_siso.json files)
PERIOD_PS   := $(shell python3 flow/design_files.py designs/siso_tile.json period_ps)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
REPAIR_CORNERS := SS FF

LOADING     := flow/platform.tcl flow/load.tcl
BACK_END    := flow/timing.tcl $(LOADING)
CONSTRAINTS := flow/constraints/func.sdc flow/constraints/shift.sdc
TILE_SDC    := $(CONSTRAINTS) flow/constraints/siso_tile.sdc
TOP_SDC     := $(CONSTRAINTS) flow/constraints/magnesite_siso.sdc

.DELETE_ON_ERROR:
.PHONY: FORCE synth-tile floorplan-tile place-tile abstract-tile \
        synth-top floorplan-top place-top early check-floorplan signoff ci \
        stitch-tile stitch-top cts-tile route-tile eco-tile gds-tile views \
        cts-top route-top eco-top gds-top eco pictures

# ============================================================================
# Stages after placement, alike at both levels
# ============================================================================

# $(call back_end,FOLDER,LEVEL,SDC FILES,EXTRA INPUTS,GDS,LEFS,EMPTY CELLS,CLOCK TREE SCRIPT,FINAL STAGE SCRIPTS,PATCH SCRIPT)
# The patch script, if any, runs in a session of its own after the final
# stage and rewrites its database, netlist and parasitics.
define back_end
$(1)/cts.stamp: $(1)/stitch.odb $(4) FORCE
	@$$(STAMP) $$@ $(1)/stitch.odb $(8) $$(BACK_END) $(3) $(4)

$(1)/cts.odb: $(1)/cts.stamp
	LEVEL=$(2) CORNER="$$(REPAIR_CORNERS)" $$(OPENROAD_$(2)) $(8) > $(1)/cts.log 2>&1 || (tail -20 $(1)/cts.log; exit 1)
	@cat $(1)/cts.rpt

$(1)/route_global.stamp: $(1)/cts.odb FORCE
	@$$(STAMP) $$@ $(1)/cts.odb flow/global_route.tcl flow/tile_tracks.tcl flow/port_buffers.tcl $$(BACK_END) $(3)

$(1)/route_global.odb: $(1)/route_global.stamp
	LEVEL=$(2) CORNER="$$(REPAIR_CORNERS)" $$(OPENROAD_$(2)) flow/global_route.tcl > $(1)/global_route.log 2>&1 || (tail -20 $(1)/global_route.log; exit 1)
	@cat $(1)/route_global.rpt

$(1)/route.stamp: $(1)/route_global.odb FORCE
	@$$(STAMP) $$@ $(1)/route_global.odb flow/detail_route.tcl $$(LOADING)

$(1)/route.odb: $(1)/route.stamp
	LEVEL=$(2) $$(OPENROAD_$(2)) flow/detail_route.tcl > $(1)/detail_route.log 2>&1 || (tail -20 $(1)/detail_route.log; exit 1)
	@cat $(1)/route.rpt

$(1)/fill.stamp: $(1)/route.odb FORCE
	@$$(STAMP) $$@ $(1)/route.odb flow/fill.tcl $$(LOADING)

$(1)/fill.odb: $(1)/fill.stamp
	LEVEL=$(2) $$(OPENROAD_$(2)) flow/fill.tcl > $(1)/fill.log 2>&1 || (tail -20 $(1)/fill.log; exit 1)

$(1)/eco.stamp: $(1)/fill.odb FORCE
	@$$(STAMP) $$@ $(1)/fill.odb $(9) flow/port_buffers.tcl $$(BACK_END) $(3) value:eco_rounds=$$(ECO_ROUNDS_$(2)) $(10)

$(1)/final.odb: $(1)/eco.stamp
	LEVEL=$(2) CORNER="$$(CORNERS)" ECO_ROUNDS=$$(ECO_ROUNDS_$(2)) $$(OPENROAD_$(2)) $(lastword $(9)) > $(1)/eco.log 2>&1 || (tail -20 $(1)/eco.log; exit 1)
	$(if $(10),LEVEL=$(2) CORNER="$$(CORNERS)" $$(OPENROAD_$(2)) $(10) > $(1)/patch.log 2>&1 || (tail -20 $(1)/patch.log; exit 1))
	@cat $(1)/final.rpt

$(1)/final_patches.txt: $(1)/final.odb flow/wire_patches.py
	$$(OPENDB) flow/wire_patches.py $(1)/final.odb $$@ > $(1)/wire_patches.log 2>&1 || (tail -20 $(1)/wire_patches.log; exit 1)

# The stream is ordered by content, like the stages before it, and writes
# no time into the GDS, so that a later checkout streams the same bytes.
$(1)/gds.stamp: $(1)/final_patches.txt $(5) FORCE
	@$$(STAMP) $$@ $(1)/final.def $(1)/final_patches.txt flow/stream.py $(5)

$(1)/final.gds: $(1)/gds.stamp
	klayout -b -r flow/stream.py -rd design=$(2) -rd in_def=$(1)/final.def -rd out_file=$$@ \
	    -rd patch_file=$(1)/final_patches.txt \
	    -rd tech_file=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$$(STREAM_LEFS) $(6)" \
	    -rd gds_files="$$(STREAM_GDS) $(5)" -rd allow_empty="$(7)" > $(1)/stream.log 2>&1 || (tail -20 $(1)/stream.log; exit 1)
	@tail -1 $(1)/stream.log
endef

# Repair rounds on the extracted database. In a fresh session the round's
# detailed route lays new wires over the old ones (1.19 million markers at
# the top in R15, as on the tile in R10); the top's final stage
# (flow/top_eco.tcl) therefore routes the whole top again from its guides.
# The tile's timing is met, so its round does not run.
ECO_ROUNDS_siso_tile      := 2
ECO_ROUNDS_magnesite_siso := 1

STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
STREAM_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# ============================================================================
# siso_tile
# ============================================================================

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
place-tile: $(TILE)/place.odb
stitch-tile: $(TILE)/stitch.odb
abstract-tile: $(TILE)/siso_tile.lef $(foreach corner,$(CORNERS),$(TILE)/siso_tile_$(corner).lib)

$(TILE)/synth.stamp: FORCE
	@$(STAMP) $@ $(TILE_FILES) flow/synth.tcl flow/platform.tcl value:$(PERIOD_PS)

$(TILE)/synth.v: $(TILE)/synth.stamp
	DESIGN=siso_tile OUT=$(TILE) CLOCK_PERIOD_PS=$(PERIOD_PS) SYNTH_FILES="$(TILE_FILES)" \
	    BLACKBOXES="" yosys -c flow/synth.tcl > $(TILE)/synth.log 2>&1 || (tail -20 $(TILE)/synth.log; exit 1)
	mv $(TILE)/synth_partial.v $@
	@grep -E "cells$$|Chip area" $(TILE)/synth_stat.txt

$(TILE)/floorplan.stamp: $(TILE)/synth.v FORCE
	@$(STAMP) $@ $(TILE)/synth.v flow/tile_floorplan.tcl flow/tile_pins.py flow/scan_swap.py $(LOADING)

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	LEVEL=siso_tile $(OPENROAD_siso_tile) flow/tile_floorplan.tcl > $(TILE)/floorplan.log 2>&1 || (tail -20 $(TILE)/floorplan.log; exit 1)
	$(OPENDB) flow/tile_pins.py $(TILE)/floorplan_grid.odb $(TILE)/floorplan_pins.odb >> $(TILE)/floorplan.log 2>&1 || (tail -20 $(TILE)/floorplan.log; exit 1)
	$(OPENDB) flow/scan_swap.py $(TILE)/floorplan_pins.odb $@ >> $(TILE)/floorplan.log 2>&1 || (tail -20 $(TILE)/floorplan.log; exit 1)
	@cat $(TILE)/floorplan.rpt

$(TILE)/place.stamp: $(TILE)/floorplan.odb FORCE
	@$(STAMP) $@ $(TILE)/floorplan.odb flow/place.tcl $(LOADING) $(TILE_SDC)

$(TILE)/place.odb: $(TILE)/place.stamp
	LEVEL=siso_tile $(OPENROAD_siso_tile) flow/place.tcl > $(TILE)/place.log 2>&1 || (tail -20 $(TILE)/place.log; exit 1)
	@cat $(TILE)/place.rpt

$(TILE)/stitch.stamp: $(TILE)/place.odb FORCE
	@$(STAMP) $@ $(TILE)/place.odb flow/scan_stitch.py

$(TILE)/stitch.odb: $(TILE)/stitch.stamp
	$(OPENDB) flow/scan_stitch.py $(TILE)/place.odb $@ > $(TILE)/stitch.log 2>&1 || (tail -20 $(TILE)/stitch.log; exit 1)
	@tail -1 $(TILE)/stitch.log

cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/final.odb
gds-tile: $(TILE)/final.gds
views: abstract-tile gds-tile

$(eval $(call back_end,$(TILE),siso_tile,$(TILE_SDC),flow/scan_restitch.tcl flow/port_buffers.tcl,,,,flow/cts.tcl,flow/eco.tcl))

# Views for the top, from the routed tile, one corner a session
# The LEF keeps its own stamp, so that a change to the timing views leaves
# the top's floorplan alone.
$(TILE)/abstract_lef.stamp: $(TILE)/final.odb FORCE
	@$(STAMP) $@ $(TILE)/final.odb flow/abstract.tcl $(LOADING)

$(TILE)/siso_tile.lef: $(TILE)/abstract_lef.stamp
	LEVEL=siso_tile CORNER=SS VIEW=lef $(OPENROAD_siso_tile) flow/abstract.tcl > $(TILE)/abstract_lef.log 2>&1 || (tail -20 $(TILE)/abstract_lef.log; exit 1)

$(TILE)/abstract.stamp: $(TILE)/final.odb FORCE
	@$(STAMP) $@ $(TILE)/final.odb $(TILE)/final.spef flow/abstract.tcl flow/merge_model.py \
	    flow/constraints/model_ports.sdc $(LOADING) $(TILE_SDC) \
	    value:$(OUTPUT_ARRIVAL_SS),$(OUTPUT_ARRIVAL_TT),$(OUTPUT_ARRIVAL_FF)

# Each corner's model: write_timing_model's arcs, then the check arcs found
# with the derates in place and each output's earliest arrival, each in a
# session of its own. The slow view keeps the latest clock-to-output arcs,
# for setup; the typical and fast views take the earliest, for hold.
OUTPUT_ARRIVAL_SS := latest
OUTPUT_ARRIVAL_TT := earliest
OUTPUT_ARRIVAL_FF := earliest

$(TILE)/siso_tile_%.lib: $(TILE)/abstract.stamp
	LEVEL=siso_tile CORNER=$* VIEW=lib $(OPENROAD_siso_tile) flow/abstract.tcl > $(TILE)/abstract_$*.log 2>&1 || (tail -20 $(TILE)/abstract_$*.log; exit 1)
	LEVEL=siso_tile CORNER=$* VIEW=checks $(OPENROAD_siso_tile) flow/abstract.tcl > $(TILE)/abstract_$*_checks.log 2>&1 || (tail -20 $(TILE)/abstract_$*_checks.log; exit 1)
	python3 flow/merge_model.py $(TILE)/siso_tile_$*_writer.lib $(TILE)/siso_tile_$*_checks.txt $@ $(OUTPUT_ARRIVAL_$*)

# ============================================================================
# magnesite_siso
# ============================================================================

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
stitch-top: $(TOP)/stitch.odb

$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_FILES) flow/synth.tcl flow/platform.tcl value:$(PERIOD_PS)

$(TOP)/synth.v: $(TOP)/synth.stamp
	DESIGN=magnesite_siso OUT=$(TOP) CLOCK_PERIOD_PS=$(PERIOD_PS) SYNTH_FILES="$(TOP_FILES)" \
	    BLACKBOXES="siso_tile" yosys -c flow/synth.tcl > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)
	mv $(TOP)/synth_partial.v $@
	@grep -E "cells$$|Chip area" $(TOP)/synth_stat.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TILE)/siso_tile.lef FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(TILE)/siso_tile.lef flow/top_floorplan.tcl flow/top_macros.py \
	    flow/top_grid.tcl flow/scan_swap.py $(LOADING)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	LEVEL=magnesite_siso $(OPENROAD_magnesite_siso) flow/top_floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)
	$(OPENDB) flow/top_macros.py $(TOP)/floorplan_die.odb $(TOP)/floorplan_macros.odb >> $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)
	LEVEL=magnesite_siso $(OPENROAD_magnesite_siso) flow/top_grid.tcl >> $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)
	$(OPENDB) flow/scan_swap.py $(TOP)/floorplan_grid.odb $@ >> $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)
	@cat $(TOP)/floorplan.rpt

$(TOP)/place.stamp: $(TOP)/floorplan.odb $(TILE)/siso_tile_SS.lib FORCE
	@$(STAMP) $@ $(TOP)/floorplan.odb $(TILE)/siso_tile_SS.lib flow/place.tcl $(LOADING) $(TOP_SDC)

$(TOP)/place.odb: $(TOP)/place.stamp
	LEVEL=magnesite_siso $(OPENROAD_magnesite_siso) flow/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; exit 1)
	@cat $(TOP)/place.rpt

$(TOP)/stitch.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(TOP)/place.odb flow/scan_stitch.py

$(TOP)/stitch.odb: $(TOP)/stitch.stamp
	$(OPENDB) flow/scan_stitch.py $(TOP)/place.odb $@ > $(TOP)/stitch.log 2>&1 || (tail -20 $(TOP)/stitch.log; exit 1)
	@tail -1 $(TOP)/stitch.log

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
eco: eco-tile eco-top

TILE_VIEWS := $(foreach corner,$(CORNERS),$(TILE)/siso_tile_$(corner).lib)
SRAM_LEFS  := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The memories have no layout, so their cells stay empty in the GDS.
# The top's clock tree is its own script, which reads the routed tile's
# insertion from the tile's final tree report.
$(eval $(call back_end,$(TOP),magnesite_siso,$(TOP_SDC),$(TILE_VIEWS) $(TILE)/final_tree.rpt flow/top_scan_restitch.tcl flow/port_buffers.tcl,$(TILE)/final.gds,$(SRAM_LEFS) $(TILE)/siso_tile.lef,fake.*,flow/top_cts.tcl,flow/eco.tcl flow/top_eco.tcl,flow/top_patch.tcl))

# ============================================================================
# Checks
# ============================================================================

# Constraints and taps before routing: the placed tile, the top's netlist
early: $(TILE)/stitch.odb abstract-tile $(TOP)/synth.v
	signoff run signoff/$(TILE_NAME).toml --early $(TILE)/stitch.odb
	signoff run signoff/$(TOP_NAME).toml --early $(TOP)/synth.v

check-floorplan: $(TILE)/stitch.odb
	$(OPENDB) flow/check_floorplan.py siso_tile $(TILE)/stitch.odb --grade=$(GRADE)
	@if [ -f $(TOP)/stitch.odb ]; then $(OPENDB) flow/check_floorplan.py magnesite_siso $(TOP)/stitch.odb --grade=$(GRADE); \
	else echo "check-floorplan: magnesite_siso is not stitched, so only siso_tile was checked"; fi

ci:
	bash flow/ci_checks.sh

# Directed cases: generated under tests/cases beside the bench's twelve runs,
# and run on the same bench and RTL. The C++ is compiled without
# optimisation, which takes a third off the build for a run of a few
# thousand cycles.
DIRECTED       := build/directed
DIRECTED_BENCH := $(DIRECTED)/obj/Vmagnesite_siso_tb
DIRECTED_TESTS := bank_keep bank_ahead packet_lead bank_hold bank_lag marker_burst set_wrap payload_noise
DIRECTED_FILES  = $(shell python3 -c 'import glob, json; design = json.load(open("designs/magnesite_siso.json")); \
                      print(*[name for pattern in design["files"] + design["bench"]["files"] for name in sorted(glob.glob(pattern))])') \
                  $(wildcard rtl/models/*.sv)

.PHONY: test-directed

$(DIRECTED_BENCH): $(DIRECTED_FILES)
	@mkdir -p $(DIRECTED)
	verilator --binary --timing -j 4 --top-module magnesite_siso_tb --timescale 1ns/1ps -Wno-fatal \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(DIRECTED)/obj $(DIRECTED_FILES) \
	    > $(DIRECTED)/build.log 2>&1 || (tail -20 $(DIRECTED)/build.log; exit 1)

test-directed: $(DIRECTED_BENCH)
	@failed=""; \
	for test in $(DIRECTED_TESTS); do \
	    log=$(DIRECTED)/$$test.log; \
	    if timeout 120 $(DIRECTED_BENCH) +test=$$test +period_ns=1.06667 > $$log 2>&1 \
	        && grep -qx "BENCH PASS" $$log && ! grep -q "^ERROR\|BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	        echo "test-directed: $$test passed"; \
	    else \
	        grep "^ERROR\|%Error" $$log | head -10; \
	        grep "BENCH" $$log; \
	        echo "test-directed: $$test FAILED ($$log)"; \
	        failed="$$failed $$test"; \
	    fi; \
	done; \
	[ -z "$$failed" ]

# Tile banks: lanes of the top whose tiles take their configuration chain
# from a packet lane of their own, so that packets can run ahead of a first
# slot, at both metric widths
BANKS_BENCH := $(DIRECTED)/banks/Vtile_banks_tb
BANKS_FILES  = $(filter-out tb/%,$(DIRECTED_FILES)) tests/tile_banks_tb.sv

.PHONY: test-banks

$(BANKS_BENCH): $(BANKS_FILES)
	@mkdir -p $(DIRECTED)/banks
	verilator --binary --timing -j 4 --top-module tile_banks_tb --timescale 1ns/1ps -Wno-fatal \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(DIRECTED)/banks $(BANKS_FILES) \
	    > $(DIRECTED)/banks_build.log 2>&1 || (tail -20 $(DIRECTED)/banks_build.log; exit 1)

test-banks: $(BANKS_BENCH)
	@log=$(DIRECTED)/banks.log; \
	if timeout 120 $(BANKS_BENCH) +period_ns=1.06667 > $$log 2>&1 \
	    && grep -qx "BENCH PASS" $$log && ! grep -q "^ERROR\|BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    grep "^SM_WIDTH" $$log; echo "test-banks: passed"; \
	else \
	    grep "^SM_WIDTH\|^ERROR\|%Error\|BENCH" $$log | head -20; echo "test-banks: FAILED ($$log)"; exit 1; \
	fi

# Pictures of the routed levels for the run records
pictures: runs/$(TILE_NAME)_routed.png runs/$(TOP_NAME)_routed.png

runs/%_routed.png: build/%/final.gds flow/routed_picture.py
	klayout -b -r flow/routed_picture.py -rd gds_file=$< -rd layer_file=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd picture=$@ -rd width=$(if $(filter siso_tile%,$*),700,1400)

# ============================================================================
# Project checks
# ============================================================================

# Each check reads the latest database of a level, and fails when an input is
# missing. The clock check needs a built tree, the tile track check a routed
# tile, flat timing and IR need the sign-off runs of both levels, and the
# mutant proof the tile's run.
# Every check is given the grade, reads that grade's folders and runs, and
# works in build/checks$(SUFFIX). The checks that time confirm that their
# sessions took the func period of the grade's locked limits.
TILE_LATEST  = $(firstword $(wildcard $(TILE)/final.odb $(TILE)/route.odb $(TILE)/cts.odb) $(TILE)/stitch.odb)
TOP_LATEST   = $(firstword $(wildcard $(TOP)/final.odb $(TOP)/route.odb $(TOP)/cts.odb) $(TOP)/stitch.odb)
TILE_TREE    = $(firstword $(wildcard $(TILE)/final.odb $(TILE)/route.odb) $(TILE)/cts.odb)
TOP_TREE     = $(firstword $(wildcard $(TOP)/final.odb $(TOP)/route.odb) $(TOP)/cts.odb)
TILE_ROUTED  = $(firstword $(wildcard $(TILE)/final.odb $(TILE)/route.odb) $(TILE)/route.odb)
CHECKS_LAYOUT  := check-scan-shift check-reset-x check-targets check-clock check-tile-tracks
CHECKS_SIGNOFF := check-flat-timing check-ir check-mutant-proof
CHECKS         := $(CHECKS_LAYOUT) $(CHECKS_SIGNOFF)

.PHONY: checks checks-layout checks-signoff check-faults $(CHECKS)

check-scan-shift:
	@status=0; \
	python3 flow/checks/scan_shift.py siso_tile $(TILE_LATEST) --grade=$(GRADE) || status=1; \
	python3 flow/checks/scan_shift.py magnesite_siso $(TILE_LATEST) $(TOP_LATEST) --grade=$(GRADE) || status=1; \
	exit $$status

check-reset-x:
	python3 flow/checks/reset_x.py --grade=$(GRADE)

# Utilisation, outline, channels and chains are placement targets, which
# check-floorplan holds on the stitched levels.
check-targets:
	@status=0; \
	$(OPENDB) flow/check_floorplan.py siso_tile $(TILE)/stitch.odb --grade=$(GRADE) || status=1; \
	$(OPENDB) flow/check_floorplan.py magnesite_siso $(TOP)/stitch.odb --grade=$(GRADE) || status=1; \
	$(OPENDB) flow/checks/targets.py siso_tile $(TILE_LATEST) || status=1; \
	$(OPENDB) flow/checks/targets.py magnesite_siso $(TOP_LATEST) $(TILE_LATEST) || status=1; \
	exit $$status

# ASAP7 has one set of extraction rules, so a final database has one SPEF
# for every corner.
check-clock:
	python3 flow/checks/clock.py magnesite_siso --grade=$(GRADE) --tile-db $(TILE_TREE) --top-db $(TOP_TREE) \
	    $(if $(filter %/final.odb,$(TILE_TREE)),--tile-spef $(TILE)/final.spef) \
	    $(if $(filter %/final.odb,$(TOP_TREE)),--top-spef $(TOP)/final.spef)

check-tile-tracks:
	$(OPENDB) flow/checks/tile_tracks.py $(TILE_ROUTED) --grade=$(GRADE)

check-flat-timing:
	python3 flow/checks/flat_timing.py --grade=$(GRADE)

check-mutant-proof:
	python3 flow/checks/mutant_proof.py siso_tile --grade=$(GRADE)

check-ir:
	python3 flow/checks/ir.py $(SIGNOFF_DIR)/$(TILE_NAME)/report.json $(SIGNOFF_DIR)/$(TOP_NAME)/report.json --grade=$(GRADE)

# Every check runs, whatever an earlier one found. The layout checks read
# only the built levels; the others read the sign-off runs of both levels.
checks checks-layout checks-signoff:
	@failed=""; \
	for check in $(if $(filter checks-layout,$@),$(CHECKS_LAYOUT),$(if $(filter checks-signoff,$@),$(CHECKS_SIGNOFF),$(CHECKS))); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL ($$failed )"; exit 1; fi; \
	echo "$@: PASS"

# Each check seen to fail on an input made bad on purpose
check-faults:
	python3 tests/faults/run_faults.py --grade=$(GRADE)

# ============================================================================
# Sign-off of both levels
# ============================================================================

# The tile's run goes first, because the top's levels check reads it, and
# it runs alone: sign-off gives each mutant proof 20 CPU seconds, and one
# tile mutant needs about 15 on a quiet machine and more beside other work
# (R34), though the tile's draw passes without it since R38. The project's
# checks then run in two groups: those that read
# only the built levels beside the top's run, and those that read both runs
# (flat timing, drop, the mutant proof) after it.
signoff: views
	@status=0; \
	signoff run signoff/$(TILE_NAME).toml -j $(SIGNOFF_JOBS_siso_tile) || status=1; \
	$(MAKE) --no-print-directory gds-top || status=1; \
	if [ -f $(TOP)/final.gds ]; then \
	    signoff run signoff/$(TOP_NAME).toml -j $(SIGNOFF_JOBS_magnesite_siso) > $(TOP)/signoff_run.log 2>&1 & top=$$!; \
	    $(MAKE) --no-print-directory checks-layout || status=1; \
	    wait $$top || status=1; \
	    cat $(TOP)/signoff_run.log; \
	else \
	    echo "signoff: magnesite_siso has no GDS, so its run did not start"; status=1; \
	    $(MAKE) --no-print-directory checks-layout || status=1; \
	fi; \
	$(MAKE) --no-print-directory checks-signoff || status=1; \
	exit $$status

# ============================================================================
# Hand-off views of both levels
# ============================================================================

# Built from the routed databases as they stand: no prerequisite here names
# a file of the flow, which would let make rebuild the routed levels. Each
# stamp hashes the inputs that its sessions read instead, and a missing one
# stops the stamp.
HANDOFF       ?= build/handoff$(SUFFIX)
HANDOFF_RUN   := HANDOFF=$(HANDOFF) CORNERS="$(CORNERS)" $(OPENROAD) flow/handoff.tcl
HANDOFF_MODES := func shift
PYTHON_EXE    ?= python3
empty         :=
space         := $(empty) $(empty)
comma         := ,

.PHONY: handoff handoff-views

# $(call handoff_level,LEVEL,EXTRA INPUTS,SDC FILES)
define handoff_level
$(HANDOFF)/$(1)/netlist.stamp: FORCE
	@$$(STAMP) $$@ build/$(1)$(SUFFIX)/final.odb flow/handoff.tcl $$(LOADING) $(2) value:$$(subst $$(space),$$(comma),$$(CORNERS))

# The netlist session also writes $(1).pg.v and the parasitics of every corner.
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/netlist.stamp
	LEVEL=$(1) VIEW=netlist $$(HANDOFF_RUN) > $(HANDOFF)/$(1)/netlist.log 2>&1 || (tail -20 $(HANDOFF)/$(1)/netlist.log; exit 1)

$(HANDOFF)/$(1)/sdc.stamp: FORCE
	@$$(STAMP) $$@ build/$(1)$(SUFFIX)/final.odb build/$(1)$(SUFFIX)/final.spef flow/handoff.tcl $$(LOADING) $(2) $(3)

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/sdc.stamp
	LEVEL=$(1) VIEW=sdc MODE=$$* $$(HANDOFF_RUN) > $(HANDOFF)/$(1)/sdc_$$*.log 2>&1 || (tail -20 $(HANDOFF)/$(1)/sdc_$$*.log; exit 1)

$(HANDOFF)/$(1)/copy.stamp: FORCE
	@$$(STAMP) $$@ build/$(1)$(SUFFIX)/final.gds

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/copy.stamp
	cp build/$(1)$(SUFFIX)/final.gds $$@

handoff-views: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).gds $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
endef

$(eval $(call handoff_level,siso_tile,,$(TILE_SDC)))
$(eval $(call handoff_level,magnesite_siso,$(TILE)/siso_tile.lef $(TILE_VIEWS),$(TOP_SDC)))

# The tile's own abstract and timing views, as the top was built with them
$(HANDOFF)/siso_tile/views.stamp: FORCE
	@$(STAMP) $@ $(TILE)/siso_tile.lef $(TILE_VIEWS)

$(HANDOFF)/siso_tile/siso_tile.lef $(foreach corner,$(CORNERS),$(HANDOFF)/siso_tile/siso_tile_$(corner).lib) &: $(HANDOFF)/siso_tile/views.stamp
	cp $(TILE)/siso_tile.lef $(TILE_VIEWS) $(HANDOFF)/siso_tile/

# The top's abstract: M1 to M7 closed over the core, M8 and M9 supply pins
$(HANDOFF)/magnesite_siso/lef.stamp: FORCE
	@$(STAMP) $@ $(TOP)/final.odb flow/handoff.tcl $(LOADING) $(TILE)/siso_tile.lef

$(HANDOFF)/magnesite_siso/magnesite_siso.lef: $(HANDOFF)/magnesite_siso/lef.stamp
	LEVEL=magnesite_siso VIEW=lef $(HANDOFF_RUN) > $(HANDOFF)/magnesite_siso/lef.log 2>&1 || (tail -20 $(HANDOFF)/magnesite_siso/lef.log; exit 1)

# The top's timing model, one corner a session, as the tile's: the writer's
# arcs, then the check margins with the derates in place and each output's
# earliest arrival. Each session reads the tile's view of its corner and
# the memories' typical views as their timing.
$(HANDOFF)/magnesite_siso/lib.stamp: FORCE
	@$(STAMP) $@ $(TOP)/final.odb $(TOP)/final.spef flow/handoff.tcl flow/merge_model.py \
	    flow/constraints/func.sdc $(LOADING) $(TILE)/siso_tile.lef $(TILE_VIEWS) \
	    value:$(OUTPUT_ARRIVAL_SS),$(OUTPUT_ARRIVAL_TT),$(OUTPUT_ARRIVAL_FF)

$(HANDOFF)/magnesite_siso/magnesite_siso_%.lib: $(HANDOFF)/magnesite_siso/lib.stamp
	LEVEL=magnesite_siso CORNER=$* VIEW=lib $(HANDOFF_RUN) > $(HANDOFF)/magnesite_siso/lib_$*.log 2>&1 || (tail -20 $(HANDOFF)/magnesite_siso/lib_$*.log; exit 1)
	LEVEL=magnesite_siso CORNER=$* VIEW=checks $(HANDOFF_RUN) > $(HANDOFF)/magnesite_siso/lib_$*_checks.log 2>&1 || (tail -20 $(HANDOFF)/magnesite_siso/lib_$*_checks.log; exit 1)
	python3 flow/merge_model.py $(HANDOFF)/magnesite_siso/magnesite_siso_$*_writer.lib \
	    $(HANDOFF)/magnesite_siso/magnesite_siso_$*_checks.txt $@ $(OUTPUT_ARRIVAL_$*)

handoff-views: $(HANDOFF)/siso_tile/siso_tile.lef $(HANDOFF)/magnesite_siso/magnesite_siso.lef \
               $(foreach corner,$(CORNERS),$(HANDOFF)/siso_tile/siso_tile_$(corner).lib $(HANDOFF)/magnesite_siso/magnesite_siso_$(corner).lib)

# Both checks run, whatever the first found, and keep their reports.
handoff: handoff-views
	@status=0; \
	python3 flow/checks/handoff_liberty.py --grade=$(GRADE) --work $(HANDOFF)/checks/liberty \
	    --netlist $(HANDOFF)/magnesite_siso/magnesite_siso.v --tile-liberty $(TILE)/siso_tile_CORNER.lib \
	    --spef $(HANDOFF)/magnesite_siso/magnesite_siso_CORNER.spef \
	    --model $(HANDOFF)/magnesite_siso/magnesite_siso_CORNER.lib > $(HANDOFF)/handoff_liberty.rpt 2>&1 || status=1; \
	cat $(HANDOFF)/handoff_liberty.rpt; \
	$(PYTHON_EXE) flow/checks/lef_gds.py --lef $(HANDOFF)/magnesite_siso/magnesite_siso.lef \
	    --gds $(HANDOFF)/magnesite_siso/magnesite_siso.gds > $(HANDOFF)/lef_gds.rpt 2>&1 || status=1; \
	cat $(HANDOFF)/lef_gds.rpt; \
	exit $$status
