SHELL := /bin/bash
ROOT := $(abspath .)
export TMPDIR ?= /tmp

include flow/Makefile

SIGNOFF_CORES ?= 4
SRAM_SLACK_NS ?= 0.5
SRAM_CHECK_STAGE ?= 4_cts
CORE_INPUTS = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard flow/psi_core/*.tcl flow/psi_core/*.mk flow/psi_core/constraints/*.sdc))

.PHONY: ci model cases cases-check bench long-frame early-core early-chip floorplan-check sram-structure sram-check \
  reset-x scan-chains scan-shift current-density antenna antenna-selftest flat-timing idle-power utilization views chip pads-doc images keep-core synth place cts route final chip-floorplan signoff release handoff clock-gates mbist-timed clean

# reference model and its cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	python3 model/gen_cases.py --check tests/cases

# bench, coverage and mutants on the RTL
bench:
	signoff run signoff/psi_chip.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/psi_chip.bench
	signoff run signoff/psi_core.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/psi_core.bench

# partition through global placement
CORE_STAMP = $(PSI_CORE_WORK)/.inputs-$(PSI_CORE_VARIANT).sha256
CORE_FOLDERS = $(foreach kind,results logs reports objects,$(PSI_CORE_WORK)/$(kind)/ihp-sg13g2/psi_core/$(PSI_CORE_VARIANT))

keep-core:
	KEEP_CLEAR="$(CORE_FOLDERS)" scripts/keep_build.sh $(CORE_STAMP) $(CORE_INPUTS)

synth: keep-core
	$(MAKE) psi_core-synth
	scripts/promote_stamp.sh $(CORE_STAMP)

place: keep-core
	$(MAKE) psi_core-global-place
	scripts/promote_stamp.sh $(CORE_STAMP)

floorplan-check: place
	$(MAKE) psi_core-check-floorplan

early-core: place
	signoff run signoff/psi_core.toml --early $(PSI_CORE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out build/signoff/psi_core.early

# chip netlist for its constraints, with psi_core as a black box
build/psi_chip/psi_chip_netlist.v: rtl/psi_chip.v rtl/psi_core.v flow/psi_chip/netlist.tcl
	mkdir -p build/psi_chip
	PSI_CHIP_NETLIST=$@ yosys -q -c flow/psi_chip/netlist.tcl

early-chip: build/psi_chip/psi_chip_netlist.v
	signoff run signoff/psi_chip.toml --early build/psi_chip/psi_chip_netlist.v -j $(SIGNOFF_CORES) --out build/signoff/psi_chip.early

# functional sram paths on the placed partition; CI judges their structure, the slack is judged on the final database
sram-structure: place
	PSI_CHECK_ODB=$(PSI_CORE_RESULTS)/3_3_place_gp.odb PSI_CHECK_SDC=flow/psi_core/constraints/psi_core_func.sdc \
	  PSI_SRAM_SLACK_NS=none openroad -exit -threads 4 flow/check_sram_paths.tcl

sram-check:
	PSI_CHECK_ODB=$(PSI_CORE_RESULTS)/6_final.odb PSI_CHECK_SPEF=$(PSI_CORE_RESULTS)/6_final.spef \
	  PSI_CHECK_SDC=flow/psi_core/constraints/psi_core_func.sdc PSI_CHECK_PROPAGATED=1 \
	  PSI_SRAM_SLACK_NS=$(SRAM_SLACK_NS) openroad -exit -threads 4 flow/check_sram_paths.tcl

# four-state reset simulation of the chip's RTL
RESET_X_RTL ?= rtl
RESET_X_OUT ?= build/reset_x/sim

reset-x:
	scripts/check_reset_x.sh $(RESET_X_RTL) $(RESET_X_OUT)

# a frame of 4,110 lines at the pins, against the model's records of a short frame that stands for it
long-frame:
	scripts/long_frame.sh rtl build/long_frame

ci: model cases-check bench long-frame reset-x antenna-selftest floorplan-check sram-structure early-core early-chip

# full build and sign-off, outside CI
cts: keep-core
	$(MAKE) psi_core-cts
	scripts/promote_stamp.sh $(CORE_STAMP)

# the chip's floorplan on views of the partition after its clock tree
chip-floorplan: cts
	$(MAKE) psi_core-views PSI_CORE_ABSTRACT_SOURCE=4_cts
	$(MAKE) psi_chip-floorplan

route: keep-core
	$(MAKE) psi_core-route
	scripts/promote_stamp.sh $(CORE_STAMP)

final: keep-core
	$(MAKE) psi_core-finish
	scripts/promote_stamp.sh $(CORE_STAMP)

# scan chains traced on the final database, then shifted through on the final netlist
SCAN_CHECK = build/scan_check/$(PSI_CORE_VARIANT)

scan-chains:
	mkdir -p $(SCAN_CHECK)
	PSI_CHECK_ODB=$(PSI_CORE_RESULTS)/6_final.odb PSI_SCAN_CHAIN_FILE=$(SCAN_CHECK)/scan_chains.txt \
	  openroad -exit -no_init -threads 2 flow/check_scan_chains.tcl

scan-shift: scan-chains
	scripts/scan_shift.sh $(PSI_CORE_RESULTS)/6_final.v $(SCAN_CHECK)/scan_chains.txt $(SCAN_CHECK)

# current density of the supply grids, from the ir check's files of the whole sign-off runs
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CORE_SIGNOFF_OUT ?= build/signoff/psi_core
CHIP_SIGNOFF_OUT ?= build/signoff/psi_chip

current-density:
	python3 flow/check_current_density.py $(CORE_SIGNOFF_OUT) $(PLATFORM_LEF)/sg13g2_tech.lef \
	  --cells $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
	python3 flow/check_current_density.py $(CHIP_SIGNOFF_OUT) $(PLATFORM_LEF)/sg13g2_tech.lef \
	  --cells $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef $(PSI_CORE_VIEWS)/psi_core.lef

# the kit's antenna rules on both levels' final GDS, with the memories' metal and gates, a diode or driver
# counted only from the metal that joins it (scripts/check_antenna.sh)
ANTENNA_OUT ?= build/antenna
ANTENNA_THREADS ?= 4
CORE_CELL_LEFS = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
CHIP_CELL_LEFS = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef $(PSI_CORE_VIEWS)/psi_core.lef

antenna:
	status=0; \
	ANTENNA_DEF=$(PSI_CORE_RESULTS)/6_final.def ANTENNA_LEFS="$(CORE_CELL_LEFS)" \
	  scripts/check_antenna.sh $(PSI_CORE_RESULTS)/6_final.gds psi_core $(ANTENNA_OUT)/psi_core $(ANTENNA_THREADS) || status=1; \
	ANTENNA_DEF=$(PSI_CHIP_RESULTS)/6_final.def ANTENNA_LEFS="$(CHIP_CELL_LEFS)" \
	  scripts/check_antenna.sh $(PSI_CHIP_RESULTS)/6_final.gds psi_chip $(ANTENNA_OUT)/psi_chip $(ANTENNA_THREADS) || status=1; \
	exit $$status

# the antenna check on a drawn layout with two gates over the limit, one of which the kit's own deck passes
antenna-selftest:
	mkdir -p $(ANTENNA_OUT)/selftest
	klayout -b -r scripts/antenna_bad_layout.py -rd output=$(ANTENNA_OUT)/selftest/bad.gds
	! scripts/check_antenna.sh $(ANTENNA_OUT)/selftest/bad.gds top $(ANTENNA_OUT)/selftest 2 > $(ANTENNA_OUT)/selftest/check.log
	cat $(ANTENNA_OUT)/selftest/check.log
	grep -q '^gate at 1.00 0.50: Ant.b_Metal1 at 500.0' $(ANTENNA_OUT)/selftest/check.log
	grep -q '^gate at 201.00 0.50: Ant.b_Metal2 at 303.2' $(ANTENNA_OUT)/selftest/check.log
	grep -q '^FIGURE antenna_gates 2$$' $(ANTENNA_OUT)/selftest/check.log
	@echo "antenna-selftest: pass, both gates failed"

# idle standard-cell power against full load, from the workload's windows on the final netlist
idle-power:
	PSI_CORE_RESULTS=$(PSI_CORE_RESULTS) scripts/idle_power.sh

# clock gates and the subtree behind each, with its idle and load power from the idle-power windows
CLOCK_GATES = build/clock_gates/$(PSI_CORE_VARIANT)
CLOCK_GATES_STAGE ?= 6_final

clock-gates:
	mkdir -p $(CLOCK_GATES)
	PSI_CHECK_ODB=$(PSI_CORE_RESULTS)/$(CLOCK_GATES_STAGE).odb \
	  PSI_CHECK_SPEF=$(if $(filter 6_final,$(CLOCK_GATES_STAGE)),$(PSI_CORE_RESULTS)/6_final.spef) \
	  PSI_GATES_WINDOWS=build/idle_power/$(PSI_CORE_VARIANT)$(if $(filter-out 6_final,$(CLOCK_GATES_STAGE)),.$(CLOCK_GATES_STAGE)) \
	  PSI_GATES_TABLE=$(CLOCK_GATES)/clock_gates.txt \
	  openroad -exit -no_init -no_splash -threads 2 -log $(CLOCK_GATES)/clock_gates.log flow/check_clock_gates.tcl

# flat timing across both levels, from their routed databases, one sta session a corner
FLAT_TIMING = build/flat_timing

flat-timing:
	mkdir -p $(FLAT_TIMING)
	PSI_FLAT_ODB=$(PSI_CHIP_RESULTS)/6_final.odb PSI_FLAT_NETLIST=$(FLAT_TIMING)/psi_chip.v \
	  openroad -no_init -no_splash -exit flow/flat/netlist.tcl
	PSI_FLAT_ODB=$(PSI_CORE_RESULTS)/6_final.odb PSI_FLAT_NETLIST=$(FLAT_TIMING)/psi_core.v \
	  openroad -no_init -no_splash -exit flow/flat/netlist.tcl
	status=0; \
	for corner in slow fast; do \
	  PSI_FLAT_CORNER=$$corner PSI_FLAT_REPORTS=$(FLAT_TIMING) \
	  PSI_FLAT_CHIP_NETLIST=$(FLAT_TIMING)/psi_chip.v PSI_FLAT_CHIP_SPEF=$(PSI_CHIP_RESULTS)/6_final.spef \
	  PSI_FLAT_CORE_NETLIST=$(FLAT_TIMING)/psi_core.v PSI_FLAT_CORE_SPEF=$(PSI_CORE_RESULTS)/6_final.spef \
	    sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl > $(FLAT_TIMING)/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|Error|Warning|flat timing)' $(FLAT_TIMING)/flat_timing_$$corner.log; \
	done; \
	exit $$status

# utilization and outline of the placed partition
utilization:
	$(MAKE) psi_core-check-floorplan PSI_CORE_CHECK_ODB=$(PSI_CORE_RESULTS)/3_place.odb

# the partition's views, then the chip around them to its sealed and filled GDS
views: final
	$(MAKE) psi_core-views

chip: views
	$(MAKE) psi_chip-floorplan psi_chip-place psi_chip-cts psi_chip-route psi_chip-finish psi_chip-gds \
	  psi_chip-image psi_chip-check-routes

# pad list and bond diagram in doc/, from the chip's floorplan
pads-doc:
	PAD_DATABASE=$(PSI_CHIP_RESULTS)/2_floorplan.odb PAD_DOCUMENT=doc/pads.rst openroad -exit -no_init flow/psi_chip/pad_list.tcl
	floorplan="$$(tclsh flow/psi_chip/die_area.tcl $(PSI_CORE_VIEWS)/psi_core.lef flow/psi_chip/pads.tsv 112)" && set -- $$floorplan && \
	  $(PYTHON_EXE) flow/psi_chip/bond_diagram.py --die-area "0 0 $$1 $$1" --pad-pitch 112 --first-pad $$6

# layout pictures of both levels in doc/images, from their final GDS
images:
	klayout -zz -r flow/psi_chip/chip_image.py -rd input=$(PSI_CORE_RESULTS)/6_final.gds -rd image=doc/images/psi_core_routed.png
	klayout -zz -r flow/psi_chip/chip_image.py -rd input=$(PSI_CHIP_RESULTS)/6_final.gds -rd image=doc/images/psi_chip.png

# every level through sign-off, and the project's own checks; each runs whatever failed before it
# Only current-density reads sign-off's results, so the others run beside the sign-off runs.
PROJECT_CHECKS = reset-x scan-shift sram-check utilization flat-timing idle-power clock-gates antenna
PROJECT_CHECKS_AFTER = current-density
PROJECT_CHECKS_LOG = build/project_checks.log

# each whole run adds its row to runs/signoff.csv; the chip's run reads the partition's report, so they run in turn
SIGNOFF_RECORD ?= --record

# The timed memory test takes about an hour on four threads, so it runs beside the sign-off runs, on the
# flow's parasitics of both levels (those of the flat timing), since sign-off empties its folder as it starts.
MBIST_TIMED_LOG = build/mbist_timed/mbist_timed.log

signoff: chip
	status=0; \
	mkdir -p $(dir $(MBIST_TIMED_LOG)); \
	( PSI_MBIST_TIMED_PARASITICS=flow $(MAKE) mbist-timed > $(MBIST_TIMED_LOG) 2>&1 ) & timed=$$!; \
	( checks=0; for check in $(PROJECT_CHECKS); do \
	    $(MAKE) $$check || { echo "project check $$check failed"; checks=1; }; \
	  done; exit $$checks ) > $(PROJECT_CHECKS_LOG) 2>&1 & beside=$$!; \
	signoff run signoff/psi_core.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	signoff run signoff/psi_chip.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	wait $$beside || status=1; \
	cat $(PROJECT_CHECKS_LOG); \
	for check in $(PROJECT_CHECKS_AFTER); do \
	  $(MAKE) $$check || { echo "project check $$check failed"; status=1; }; \
	done; \
	wait $$timed || { echo "project check mbist-timed failed"; status=1; }; \
	grep -E '^(FAIL|FIGURE|mbist_timed|timing checks)' $(MBIST_TIMED_LOG) || { echo "project check mbist-timed printed no verdict"; status=1; }; \
	exit $$status

# the release bars on both levels, after make signoff has recorded its figures, which a release compares
release:
	status=0; \
	signoff run signoff/psi_core.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release/psi_core || status=1; \
	signoff run signoff/psi_chip.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release/psi_chip || status=1; \
	exit $$status

# the memory test runs at both corners on the routed netlists of both levels, with SDF annotated
mbist-timed:
	scripts/mbist_timed.sh

# hand-off views and reports of both levels, from the signed-off databases and the whole sign-off runs
HANDOFF_RUN ?= r15
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORE_TOML ?= signoff/psi_core.toml
HANDOFF_CHIP_TOML ?= signoff/psi_chip.toml

handoff:
	HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_CORE_RESULTS=$(PSI_CORE_RESULTS) HANDOFF_CHIP_RESULTS=$(PSI_CHIP_RESULTS) \
	  HANDOFF_CORE_VIEWS=$(PSI_CORE_VIEWS) HANDOFF_CORE_SIGNOFF=$(CORE_SIGNOFF_OUT) HANDOFF_CHIP_SIGNOFF=$(CHIP_SIGNOFF_OUT) \
	  HANDOFF_CHIP_GDS=$(PSI_CHIP_RESULTS)/6_final.gds HANDOFF_FLAT_TIMING=$(FLAT_TIMING) \
	  HANDOFF_IDLE_POWER=build/idle_power/$(PSI_CORE_VARIANT)/power.log HANDOFF_SCAN_CHAINS=$(SCAN_CHECK)/scan_chains.txt \
	  HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORE_TOML=$(ROOT)/$(HANDOFF_CORE_TOML) \
	  HANDOFF_CHIP_TOML=$(ROOT)/$(HANDOFF_CHIP_TOML) scripts/handoff.sh

clean:
	rm -rf build/psi_core build/psi_chip build/signoff
