SHELL := /bin/bash
ROOT := $(abspath .)
export TMPDIR ?= /tmp

include flow/Makefile

SIGNOFF_CORES ?= 4
SRAM_SLACK_NS ?= 0.5
SRAM_CHECK_STAGE ?= 4_cts
CORE_INPUTS = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard flow/psi_core/*.tcl flow/psi_core/*.mk flow/psi_core/constraints/*.sdc))

.PHONY: ci model cases cases-check cases-eco1 cases-check-eco1 eco1-sources bench-eco1 bench early-core early-chip floorplan-check sram-structure sram-check \
  reset-x scan-chains scan-shift current-density flat-timing idle-power utilization views chip pads-doc images keep-core synth place cts route final chip-floorplan signoff release handoff clock-gates mbist-timed clean

# reference model and its cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	python3 model/gen_cases.py --check tests/cases

# release 1.1 cases, in a folder of their own beside release 1.0's
cases-eco1:
	python3 model/gen_cases.py --release 1.1 --out tests/cases/release_1_1

cases-check-eco1:
	python3 model/gen_cases.py --release 1.1 --check tests/cases/release_1_1

# bench, coverage and mutants on the RTL
bench:
	signoff run signoff/psi_chip.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/psi_chip.bench
	signoff run signoff/psi_core.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/psi_core.bench

# release 1.1 sources: the frozen rtl and tb with the ECO's patches, and its bench on them
ECO1_SOURCES = build/eco1/src

eco1-sources:
	scripts/eco1_sources.sh $(ECO1_SOURCES)

bench-eco1: eco1-sources
	signoff run signoff/psi_chip_eco1.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/psi_chip_eco1.bench
	signoff run signoff/psi_core_eco1.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/psi_core_eco1.bench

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

ci: model cases-check cases-check-eco1 bench bench-eco1 reset-x floorplan-check sram-structure early-core early-chip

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

# every level through sign-off, then the project's own checks; each runs whatever failed before it
PROJECT_CHECKS = reset-x scan-shift sram-check utilization flat-timing idle-power clock-gates current-density

# each whole run adds its row to runs/signoff.csv; the chip's run reads the partition's report, so they run in turn
SIGNOFF_RECORD ?= --record

# The timed memory test takes about an hour on four threads, so it runs beside the sign-off runs, on the
# flow's parasitics of both levels (those of the flat timing), since sign-off empties its folder as it starts.
MBIST_TIMED_LOG = build/mbist_timed/mbist_timed.log

signoff: chip
	status=0; \
	mkdir -p $(dir $(MBIST_TIMED_LOG)); \
	( PSI_MBIST_TIMED_PARASITICS=flow $(MAKE) mbist-timed > $(MBIST_TIMED_LOG) 2>&1 ) & timed=$$!; \
	signoff run signoff/psi_core.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	signoff run signoff/psi_chip.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	for check in $(PROJECT_CHECKS); do \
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

# release 1.1: an ECO on release 1.0's routed partition, views of the new partition, and the chip's
# layout merged again around them from the chip's own unchanged database
ECO1_CORE = $(PSI_CORE_WORK)/results/ihp-sg13g2/psi_core/eco1
ECO1_CORE_VIEWS = $(ROOT)/build/psi_core/views_eco1
ECO1_CHIP = $(PSI_CHIP_WORK)/results/ihp-sg13g2/psi_chip/eco1
ECO1_SYNTH_RESULTS = $(PSI_CORE_WORK)/results/ihp-sg13g2/psi_core/eco1_synth
ECO1_CORE_STAMP = $(PSI_CORE_WORK)/.inputs-eco1.sha256
ECO1_CHIP_STAMP = $(PSI_CHIP_WORK)/.inputs-eco1.sha256
ECO1_SYNTH_STAMP = $(PSI_CORE_WORK)/.inputs-eco1_synth.sha256
ECO1_FOLDERS = $(foreach kind,results logs reports objects,$(PSI_CORE_WORK)/$(kind)/ihp-sg13g2/psi_core/eco1)
ECO1_SYNTH_FOLDERS = $(foreach kind,results logs reports objects,$(PSI_CORE_WORK)/$(kind)/ihp-sg13g2/psi_core/eco1_synth)
ECO1_CHIP_FOLDERS = $(foreach kind,results logs reports objects,$(PSI_CHIP_WORK)/$(kind)/ihp-sg13g2/psi_chip/eco1)
ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/psi_core/config.mk \
  WORK_HOME=$(PSI_CORE_WORK) FLOW_VARIANT=eco1 NUM_CORES=4 PSI_ECO_FILL_HALO=8 PSI_ECO_SETUP_MARGIN=0.3
ECO1_CHIP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/psi_chip/config.mk \
  WORK_HOME=$(PSI_CHIP_WORK) FLOW_VARIANT=eco1 PSI_CORE_VARIANT=eco1 \
  CORE_LEF=$(ECO1_CORE_VIEWS)/psi_core.lef CORE_LIBS=$(ECO1_CORE_VIEWS)
ECO1_STEP = $(ECO1_ORFS) --eval='eco1-step: ; $$(OPENROAD_CMD) $(ROOT)/flow/eco1/$$(ECO1_SCRIPT).tcl' eco1-step ECO1_SCRIPT

.PHONY: eco1-synth eco1-core eco1-views eco1-chip images-eco1

# the patched RTL synthesised as release 1.0's was, for the equivalence of the ECO's netlist
eco1-synth: eco1-sources
	KEEP_CLEAR="$(ECO1_SYNTH_FOLDERS)" scripts/keep_build.sh $(ECO1_SYNTH_STAMP) \
	  $(sort $(wildcard $(ECO1_SOURCES)/rtl/*.v)) flow/psi_core/config.mk flow/psi_core/constraints/psi_core_flow.sdc
	$(PSI_CORE_ORFS) FLOW_VARIANT=eco1_synth \
	  VERILOG_FILES="$(filter-out %/psi_chip.v,$(sort $(wildcard $(ROOT)/$(ECO1_SOURCES)/rtl/*.v)))" synth
	scripts/promote_stamp.sh $(ECO1_SYNTH_STAMP)

# the change placed, routed and repaired on release 1.0's final database, then the flow's final report
# and GDS; fill over the partition is drawn at the top, as for release 1.0, and density is judged there
eco1-core: final
	KEEP_CLEAR="$(ECO1_FOLDERS)" scripts/keep_build.sh $(ECO1_CORE_STAMP) \
	  $(PSI_CORE_RESULTS)/6_final.odb $(PSI_CORE_RESULTS)/6_final.sdc $(sort $(wildcard flow/eco1/eco_*.tcl))
	if [ ! -f $(ECO1_CORE)/6_final.gds ]; then \
	  mkdir -p $(ECO1_CORE) && \
	  cp $(PSI_CORE_RESULTS)/6_final.odb $(ECO1_CORE)/5_0_start.odb && \
	  cp $(PSI_CORE_RESULTS)/6_final.sdc $(ECO1_CORE)/5_0_start.sdc && \
	  $(ECO1_STEP)=eco_place && $(ECO1_STEP)=eco_route && $(ECO1_STEP)=eco_timing && \
	  cp $(ECO1_CORE)/5_0_start.sdc $(ECO1_CORE)/5_route.sdc && \
	  $(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(ECO1_ORFS) do-gds || exit 1; \
	fi
	scripts/promote_stamp.sh $(ECO1_CORE_STAMP)

# picture of the changed region in doc/images, from the ECO's final database
images-eco1:
	PSI_IMAGE_ODB=$(ECO1_CORE)/6_final.odb PSI_IMAGE_PNG=doc/images/psi_core_eco1_change.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -gui flow/eco1/change_image.tcl

eco1-views: eco1-core
	$(MAKE) psi_core-views PSI_CORE_VARIANT=eco1 PSI_CORE_VIEWS=$(ECO1_CORE_VIEWS)

# the chip's database, netlist and parasitics are release 1.0's; only its layout takes the new partition
ECO1_CHIP_KEPT = 1_2_yosys.v 1_synth.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc

eco1-chip: chip eco1-views
	KEEP_CLEAR="$(ECO1_CHIP_FOLDERS)" scripts/keep_build.sh $(ECO1_CHIP_STAMP) \
	  $(foreach file,$(ECO1_CHIP_KEPT),$(PSI_CHIP_RESULTS)/$(file)) $(ECO1_CORE)/6_final.gds flow/psi_chip/fill.py
	if [ ! -f $(ECO1_CHIP)/6_final.gds ]; then \
	  mkdir -p $(ECO1_CHIP_FOLDERS) && \
	  for file in $(ECO1_CHIP_KEPT); do cp $(PSI_CHIP_RESULTS)/$$file $(ECO1_CHIP)/ || exit 1; done && \
	  $(ECO1_CHIP_ORFS) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged && \
	  $(MAKE) psi_chip-gds PSI_CHIP_VARIANT=eco1 || exit 1; \
	fi
	scripts/promote_stamp.sh $(ECO1_CHIP_STAMP)

# sign-off of release 1.1 at both levels, recorded, then the project's own checks on the ECO's
# databases and netlists, with the timed memory test beside them as for release 1.0
ECO1_SIGNOFF_CORE = build/signoff/psi_core_eco1
ECO1_SIGNOFF_CHIP = build/signoff/psi_chip_eco1
ECO1_CHECKS = PSI_CORE_VARIANT=eco1 PSI_CHIP_VARIANT=eco1 PSI_CORE_VIEWS=$(ECO1_CORE_VIEWS) \
  FLAT_TIMING=build/flat_timing/eco1 CORE_SIGNOFF_OUT=$(ECO1_SIGNOFF_CORE) CHIP_SIGNOFF_OUT=$(ECO1_SIGNOFF_CHIP) \
  RESET_X_RTL=$(ECO1_SOURCES)/rtl RESET_X_OUT=build/reset_x/eco1 \
  PSI_CORE_CHECK_ODB=$(ECO1_CORE)/6_final.odb CLOCK_GATES=build/clock_gates/eco1 \
  PSI_CHECK_SYNTH_ODB=$(ECO1_SYNTH_RESULTS)/1_synth.odb
ECO1_PROJECT_CHECKS = eco1-chip-frozen reset-x scan-shift sram-check utilization-eco1 flat-timing idle-power clock-gates current-density
ECO1_MBIST_TIMED_LOG = build/mbist_timed/eco1/mbist_timed.log

.PHONY: eco1-chip-frozen utilization-eco1 mbist-timed-eco1 signoff-eco1 release-eco1 handoff-eco1 release-1.1

# the chip's database, netlists and parasitics in release 1.1 are release 1.0's files, byte for byte
ECO1_CHIP_START = $(PSI_CHIP_WORK)/results/ihp-sg13g2/psi_chip/base

eco1-chip-frozen:
	status=0; \
	for file in $(ECO1_CHIP_KEPT); do \
	  if cmp -s $(ECO1_CHIP_START)/$$file $(ECO1_CHIP)/$$file; then \
	    echo "pass  $$file equals release 1.0's"; \
	  else \
	    echo "FAIL  $$file differs from release 1.0's, or is missing"; status=1; \
	  fi; \
	done; \
	exit $$status

# the ECO's partition has no placement stage of its own, so utilization is read on its final database
utilization-eco1:
	$(MAKE) psi_core-check-floorplan PSI_CORE_VARIANT=eco1 PSI_CORE_CHECK_ODB=$(ECO1_CORE)/6_final.odb

mbist-timed-eco1:
	PSI_MBIST_TIMED_CORE=$(ECO1_CORE) PSI_MBIST_TIMED_CHIP=$(ECO1_CHIP) PSI_MBIST_TIMED_WORK=$(ROOT)/build/mbist_timed/eco1 \
	  PSI_MBIST_TIMED_BENCH=$(ROOT)/$(ECO1_SOURCES)/tb/psi_chip_tb.sv scripts/mbist_timed.sh

signoff-eco1: eco1-chip eco1-synth
	status=0; \
	mkdir -p $(dir $(ECO1_MBIST_TIMED_LOG)); \
	( PSI_MBIST_TIMED_PARASITICS=flow $(MAKE) mbist-timed-eco1 > $(ECO1_MBIST_TIMED_LOG) 2>&1 ) & timed=$$!; \
	signoff run signoff/psi_core_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(ECO1_SIGNOFF_CORE) || status=1; \
	signoff run signoff/psi_chip_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(ECO1_SIGNOFF_CHIP) || status=1; \
	for check in $(ECO1_PROJECT_CHECKS); do \
	  $(MAKE) $$check $(ECO1_CHECKS) || { echo "project check $$check failed"; status=1; }; \
	done; \
	wait $$timed || { echo "project check mbist-timed failed"; status=1; }; \
	grep -E '^(FAIL|FIGURE|mbist_timed|timing checks)' $(ECO1_MBIST_TIMED_LOG) || { echo "project check mbist-timed printed no verdict"; status=1; }; \
	exit $$status

release-eco1:
	status=0; \
	signoff run signoff/psi_core_eco1.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release/psi_core_eco1 || status=1; \
	signoff run signoff/psi_chip_eco1.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release/psi_chip_eco1 || status=1; \
	exit $$status

HANDOFF_RUN_ECO1 ?= r16

handoff-eco1:
	$(MAKE) handoff $(ECO1_CHECKS) HANDOFF_RUN=$(HANDOFF_RUN_ECO1) HANDOFF_OUT=build/handoff_eco1 \
	  HANDOFF_WORK=build/handoff_eco1_work HANDOFF_CORE_TOML=signoff/psi_core_eco1.toml HANDOFF_CHIP_TOML=signoff/psi_chip_eco1.toml

# release 1.1 from a clean checkout: release 1.0's databases, the ECO, its recorded sign-off and the
# project's checks, the release bars, and the hand-off of its views
release-1.1:
	$(MAKE) signoff-eco1
	$(MAKE) release-eco1
	$(MAKE) handoff-eco1
