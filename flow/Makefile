PSI_CORE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

PSI_CORE_WORK ?= $(PSI_CORE_ROOT)/build/psi_core
PSI_CORE_VARIANT ?= base
PSI_CORE_RESULTS = $(PSI_CORE_WORK)/results/ihp-sg13g2/psi_core/$(PSI_CORE_VARIANT)
PSI_CORE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PSI_CORE_ROOT)/flow/psi_core/config.mk \
  WORK_HOME=$(PSI_CORE_WORK) FLOW_VARIANT=$(PSI_CORE_VARIANT)

.PHONY: psi_core-synth psi_core-floorplan psi_core-global-place psi_core-place \
  psi_core-cts psi_core-route psi_core-finish psi_core-check-floorplan psi_core-image psi_core-clean

psi_core-synth:
	$(PSI_CORE_ORFS) synth

psi_core-floorplan:
	$(PSI_CORE_ORFS) floorplan

psi_core-global-place:
	$(PSI_CORE_ORFS) 3_3_place_gp

psi_core-place:
	$(PSI_CORE_ORFS) place

psi_core-cts:
	$(PSI_CORE_ORFS) cts

psi_core-route:
	$(PSI_CORE_ORFS) route

# The flow's GDS merge depends on its phony KLayout check, so it would run at every call and write the
# signed-off GDS again with new timestamps; -o keeps the check from remaking anything, and the merge then
# runs only where the routed database or the cell layouts are newer than the merged GDS.
psi_core-finish:
	$(PSI_CORE_ORFS) -o check-klayout finish

# the check reads the flow's settings from the environment that the flow exports
PSI_CORE_CHECK_ODB ?= $(PSI_CORE_RESULTS)/3_3_place_gp.odb

psi_core-check-floorplan:
	$(PSI_CORE_ORFS) --eval='psi-check: ; $$(OPENROAD_CMD) $(PSI_CORE_ROOT)/flow/check_floorplan.tcl' \
	  PSI_CHECK_ODB=$(PSI_CORE_CHECK_ODB) psi-check

psi_core-image:
	$(PSI_CORE_ORFS) --eval='psi-image: ; $$(OPENROAD_CMD) -gui $(PSI_CORE_ROOT)/flow/psi_core/image.tcl' \
	  PSI_IMAGE_ODB=$(PSI_CORE_CHECK_ODB) PSI_IMAGE_PNG=$(PSI_CORE_WORK)/psi_core_floorplan.png psi-image

psi_core-clean:
	rm -rf $(PSI_CORE_WORK)/results/ihp-sg13g2/psi_core/$(PSI_CORE_VARIANT) \
	  $(PSI_CORE_WORK)/logs/ihp-sg13g2/psi_core/$(PSI_CORE_VARIANT) \
	  $(PSI_CORE_WORK)/objects/ihp-sg13g2/psi_core/$(PSI_CORE_VARIANT) \
	  $(PSI_CORE_WORK)/reports/ihp-sg13g2/psi_core/$(PSI_CORE_VARIANT)

# partition views for the top, one session a corner so that each view keeps its own corner's delays
PSI_CORE_ABSTRACT_SOURCE ?= 6_final
PSI_CORE_VIEWS = $(PSI_CORE_ROOT)/build/psi_core/views

.PHONY: psi_core-views psi_chip-floorplan psi_chip-place psi_chip-route psi_chip-finish
# the result port's arcs are measured on the same database and written into each view (flow/abstract)
PSI_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
PSI_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PSI_CORE_ABSTRACT_SPEF = $(if $(filter 6_final,$(PSI_CORE_ABSTRACT_SOURCE)),$(PSI_CORE_RESULTS)/6_final.spef)

psi_core-views:
	mkdir -p $(PSI_CORE_VIEWS)
	for corner in slow typ fast; do \
	  $(PSI_CORE_ORFS) ABSTRACT_SOURCE=$(PSI_CORE_ABSTRACT_SOURCE) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(PSI_CORE_RESULTS)/psi_core_$$corner.lib $(PSI_CORE_VIEWS)/; \
	  case $$corner in \
	    slow) cells=slow_1p08V_125C; srams=slow_1p08V_125C ;; \
	    typ) cells=typ_1p20V_25C; srams=typ_1p20V_25C ;; \
	    fast) cells=fast_1p32V_m40C; srams=fast_1p32V_m55C ;; \
	  esac; \
	  PSI_ARCS_LIBS="$(PSI_STDCELL_LIB)_$$cells.lib $(PSI_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_$$srams.lib $(PSI_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_$$srams.lib" \
	  PSI_ARCS_ODB=$(PSI_CORE_RESULTS)/$(PSI_CORE_ABSTRACT_SOURCE).odb PSI_ARCS_SPEF=$(PSI_CORE_ABSTRACT_SPEF) \
	  PSI_ARCS_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  PSI_ARCS_OUT=$(PSI_CORE_VIEWS)/result_arcs_$$corner.tsv \
	    openroad -exit -no_init -no_splash -threads 4 $(PSI_CORE_ROOT)/flow/abstract/result_arcs.tcl || exit 1; \
	  python3 $(PSI_CORE_ROOT)/flow/abstract/result_arcs.py $(PSI_CORE_VIEWS)/psi_core_$$corner.lib \
	    $(PSI_CORE_VIEWS)/result_arcs_$$corner.tsv || exit 1; \
	done
	cp $(PSI_CORE_RESULTS)/psi_core.lef $(PSI_CORE_VIEWS)/
	tclsh $(PSI_CORE_ROOT)/flow/psi_core/abstract_fix.tcl $(PSI_CORE_VIEWS)/psi_core.lef 0.1807

# chip, from the partition's views
PSI_CHIP_WORK ?= $(PSI_CORE_ROOT)/build/psi_chip
PSI_CHIP_VARIANT ?= base
PSI_CHIP_RESULTS = $(PSI_CHIP_WORK)/results/ihp-sg13g2/psi_chip/$(PSI_CHIP_VARIANT)
PSI_CHIP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PSI_CORE_ROOT)/flow/psi_chip/config.mk WORK_HOME=$(PSI_CHIP_WORK) \
  FLOW_VARIANT=$(PSI_CHIP_VARIANT) PSI_CORE_VARIANT=$(PSI_CORE_VARIANT)

.PHONY: psi_chip-cts psi_chip-gds psi_chip-check-routes psi_chip-image psi_chip-clean

# each stage runs again from the results of the one before
psi_chip-floorplan:
	$(PSI_CHIP_ORFS) clean_floorplan
	$(PSI_CHIP_ORFS) floorplan

psi_chip-place:
	$(PSI_CHIP_ORFS) clean_place
	$(PSI_CHIP_ORFS) place

psi_chip-cts:
	$(PSI_CHIP_ORFS) clean_cts
	$(PSI_CHIP_ORFS) cts

psi_chip-route:
	$(PSI_CHIP_ORFS) clean_route
	$(PSI_CHIP_ORFS) route

psi_chip-finish:
	$(PSI_CHIP_ORFS) clean_finish
	$(PSI_CHIP_ORFS) finish

# seal ring and fill on the merged layout: the kit's seal ring and TopMetal fill, then Activ, GatPoly and
# Metal1 to Metal5 fill of the project's own; 6_final.gds is the sealed and filled chip
PSI_KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PSI_KIT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PSI_KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(PSI_KIT_KLAYOUT)/tech/scripts

psi_chip-gds:
	die=$$(awk '$$1 == "DIEAREA" { print $$7 / 1000; exit }' $(PSI_CHIP_RESULTS)/6_final.def); \
	$(PSI_KIT_RUN)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(PSI_CHIP_RESULTS)/6_1_merged.gds -rd output=$(PSI_CHIP_RESULTS)/6_2_sealed.gds
	$(PSI_KIT_RUN)/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(PSI_CHIP_RESULTS)/6_3_topmetal_fill.gds $(PSI_CHIP_RESULTS)/6_2_sealed.gds
	klayout -b -r $(PSI_CORE_ROOT)/flow/psi_chip/fill.py -rd top_cell=psi_chip \
	  -rd input=$(PSI_CHIP_RESULTS)/6_3_topmetal_fill.gds -rd output=$(PSI_CHIP_RESULTS)/6_final.gds

# length and wire delay of the result port's routes, with the flow's views and the final parasitics
psi_chip-check-routes:
	$(PSI_CHIP_ORFS) --eval='psi-check: ; $$(OPENROAD_EXE) -python -no_splash $(PSI_CORE_ROOT)/flow/psi_chip/check_result_routes.py' \
	  PSI_CHECK_ODB=$(PSI_CHIP_RESULTS)/6_final.odb PSI_CHECK_SPEF=$(PSI_CHIP_RESULTS)/6_final.spef psi-check

# picture of the sealed and filled chip
psi_chip-image:
	klayout -zz -r $(PSI_CORE_ROOT)/flow/psi_chip/chip_image.py \
	  -rd input=$(PSI_CHIP_RESULTS)/6_final.gds -rd image=$(PSI_CHIP_WORK)/psi_chip.png

psi_chip-clean:
	rm -rf $(PSI_CHIP_RESULTS) $(PSI_CHIP_WORK)/logs/ihp-sg13g2/psi_chip/$(PSI_CHIP_VARIANT) \
	  $(PSI_CHIP_WORK)/objects/ihp-sg13g2/psi_chip/$(PSI_CHIP_VARIANT) \
	  $(PSI_CHIP_WORK)/reports/ihp-sg13g2/psi_chip/$(PSI_CHIP_VARIANT)
