TOP_BUILD ?= build/ddf_top
TOP_THREADS ?= 8
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM)/lib/NLDM

TOP_RTL ?= rtl/ddf_pkg.sv rtl/ddf_sync.sv rtl/ddf_clock_gate.sv $(sort $(wildcard rtl/ddf_top_*.sv)) rtl/ddf_top.sv
TOP_SDC_FUNC := constraints/ddf_top_func.sdc
TOP_SDC_SHIFT := constraints/ddf_top_shift.sdc

# synthesis reads the slice as a black box, so the provisional abstract serves there
# and the top netlist does not depend on the slice's timing
TOP_PROVISIONAL := $(TOP_BUILD)/provisional
TOP_SYNTH_SLICE_LIB := $(TOP_PROVISIONAL)/ddf_slice_slow.lib

# layout reads the hardened slice's routed views
SLICE_VIEWS ?= build/ddf_slice/views
TOP_SLICE_LEF := $(SLICE_VIEWS)/ddf_slice.lef
TOP_SLICE_LIB_SLOW := $(SLICE_VIEWS)/ddf_slice_slow.lib
TOP_SLICE_LIB_FAST := $(SLICE_VIEWS)/ddf_slice_fast.lib
TOP_SLICE_LIB_TYPICAL := $(SLICE_VIEWS)/ddf_slice_typical.lib
TOP_SLICE_GDS ?= build/ddf_slice/6_final.gds
TOP_SLICE_SCAN ?= build/ddf_slice/reports/scan_chains.txt
TOP_SLICE_VIEW_FILES := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST) $(TOP_SLICE_LIB_TYPICAL)

# kit views, LVT and RVT
top_corner_libs = $(foreach vt,L R,\
	$(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
TOP_LIBS_SLOW := $(call top_corner_libs,SS)
TOP_LIBS_FAST := $(call top_corner_libs,FF)
TOP_LIBS_TYPICAL := $(call top_corner_libs,TT)
TOP_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(foreach vt,L R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,L R,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

TOP_ENV := PLATFORM_DIR=$(TOP_PLATFORM) TOP_BUILD=$(TOP_BUILD) TOP_RTL="$(TOP_RTL)" TOP_THREADS=$(TOP_THREADS) \
	SLICE_LEF=$(TOP_SLICE_LEF) CELL_LIBS="$(TOP_LIBS_SLOW)" \
	SLOW_LIBS="$(TOP_LIBS_SLOW) $(TOP_SLICE_LIB_SLOW)" FAST_LIBS="$(TOP_LIBS_FAST) $(TOP_SLICE_LIB_FAST)" \
	TYPICAL_LIBS="$(TOP_LIBS_TYPICAL) $(TOP_SLICE_LIB_TYPICAL)" \
	TOP_SDC_FUNC=$(TOP_SDC_FUNC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT) TOP_SLICE_SCAN=$(TOP_SLICE_SCAN) \
	TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_CELL_LEFS="$(TOP_CELL_LEFS)" TOP_CELL_GDS="$(TOP_CELL_GDS)" \
	TOP_SLICE_GDS=$(TOP_SLICE_GDS) TOP_LAYER_TECH=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	TOP_RC_RULES=$(TOP_PLATFORM)/rcx_patterns.rules
TOP_OPENROAD := $(TOP_ENV) openroad -no_init -threads $(TOP_THREADS) -exit
TOP_PYTHON := $(TOP_ENV) openroad -no_init -threads $(TOP_THREADS) -python -exit
TOP_STAMP := sh flow/stamp.sh
TOP_LOG = $(TOP_BUILD)/logs
TOP_COMMON := flow/top.mk flow/top/load.tcl

.PHONY: top-synth top-floorplan top-pdn top-gpl top-scan top-place top-groute top-cts top-global-route \
	top-route top-eco top-patch top-final top-gds top-views top-clean FORCE
FORCE:

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-gpl: $(TOP_BUILD)/4_1_gpl.odb
top-scan: $(TOP_BUILD)/4_2_scan.odb
top-place: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/reports/ddf_top_shift.rpt
top-groute: $(TOP_BUILD)/5_groute.odb
top-cts: $(TOP_BUILD)/6_1_cts.odb
top-global-route: $(TOP_BUILD)/6_2_groute.odb
top-route: $(TOP_BUILD)/6_3_route.odb
top-eco: $(TOP_BUILD)/6_3_eco.odb
top-patch: $(TOP_BUILD)/6_3_patch.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-views: $(TOP_BUILD)/views/ddf_top.lef

# provisional slice abstract
$(TOP_PROVISIONAL)/ddf_slice.lef $(TOP_SYNTH_SLICE_LIB): flow/top/provisional_slice.py
	python3 flow/top/provisional_slice.py $(TOP_PROVISIONAL)

# the routed slice views are read, never rebuilt, by the top's stages
top_slice_check = @for file in $(1); do [ -f $$file ] || { echo "missing $$file: build the slice first (make slice-final slice-views)"; exit 1; }; done

# synthesis against the slice's black box
$(TOP_BUILD)/stamps/synth: $(TOP_SYNTH_SLICE_LIB) FORCE
	@$(TOP_STAMP) $@ $(TOP_RTL) $(TOP_SYNTH_SLICE_LIB) flow/top/synth.tcl
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_LOG)
	$(TOP_ENV) SLICE_LIB=$(TOP_SYNTH_SLICE_LIB) yosys -q -l $(TOP_LOG)/1_synth.log -c flow/top/synth.tcl

# scan swap, floorplan, slices, pins and taps
$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/1_synth.v FORCE
	$(call top_slice_check,$(TOP_SLICE_VIEW_FILES))
	@$(TOP_STAMP) $@ $< $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) flow/top/floorplan.py flow/top/scan_swap.py
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(TOP_PYTHON) flow/top/floorplan.py > $(TOP_LOG)/2_floorplan.log 2>&1 || { tail -20 $(TOP_LOG)/2_floorplan.log; exit 1; }

# power grid
$(TOP_BUILD)/stamps/pdn: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/pdn.tcl $(TOP_COMMON)
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(TOP_OPENROAD) -log $(TOP_LOG)/3_pdn.log flow/top/pdn.tcl

# global placement, timing driven, so the slice's slow view is among its inputs: without it,
# a floorplan that came out the same on new views let placement stand on the old ones
# (top-route-5 was placed on slice-route-5's views)
$(TOP_BUILD)/stamps/gpl: $(TOP_BUILD)/3_pdn.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/gpl.tcl $(TOP_COMMON) $(TOP_SDC_FUNC) $(TOP_SLICE_LIB_SLOW)
$(TOP_BUILD)/4_1_gpl.odb: $(TOP_BUILD)/stamps/gpl
	TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) -log $(TOP_LOG)/4_1_gpl.log flow/top/gpl.tcl

# scan chains by location and their report
$(TOP_BUILD)/stamps/scan: $(TOP_BUILD)/4_1_gpl.odb FORCE
	$(call top_slice_check,$(TOP_SLICE_SCAN))
	@$(TOP_STAMP) $@ $< $(TOP_SLICE_SCAN) flow/top/scan.tcl flow/common/scan_chains.tcl $(TOP_COMMON) $(TOP_SDC_FUNC)
$(TOP_BUILD)/4_2_scan.odb: $(TOP_BUILD)/stamps/scan
	TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) -log $(TOP_LOG)/4_2_scan.log flow/top/scan.tcl

# electrical and setup repair, legal placement, then the shift constraints on the stitched netlist
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/4_2_scan.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/place.tcl $(TOP_COMMON) $(TOP_SDC_FUNC) $(TOP_SLICE_LIB_SLOW)
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/stamps/place
	TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) -log $(TOP_LOG)/4_place.log flow/top/place.tcl
$(TOP_BUILD)/stamps/shift_sdc: $(TOP_BUILD)/4_place.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/check_sdc.tcl $(TOP_COMMON) $(TOP_SDC_SHIFT)
$(TOP_BUILD)/reports/ddf_top_shift.rpt: $(TOP_BUILD)/stamps/shift_sdc
	TOP_SDC=$(TOP_SDC_SHIFT) $(TOP_OPENROAD) -log $(TOP_LOG)/4_shift_sdc.log flow/top/check_sdc.tcl

# trial global route before the clock tree, congestion and pictures
$(TOP_BUILD)/stamps/groute: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/reports/ddf_top_shift.rpt FORCE
	@$(TOP_STAMP) $@ $< flow/top/groute.tcl $(TOP_COMMON) $(TOP_SDC_FUNC)
$(TOP_BUILD)/5_groute.odb: $(TOP_BUILD)/stamps/groute
	TOP_SDC=$(TOP_SDC_FUNC) QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -log $(TOP_LOG)/5_groute.log flow/top/groute.tcl || exit 1
	sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_LOG)/5_groute.log > $(TOP_BUILD)/reports/groute_overflow.rpt

# H-tree, register trees and repair at the slow and fast corners
TOP_ROUTE_COMMON := $(TOP_COMMON) flow/top/report.tcl flow/top/htree.tcl flow/common/clock_gates.tcl $(TOP_SDC_FUNC) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)
$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/reports/ddf_top_shift.rpt FORCE
	@$(TOP_STAMP) $@ $< flow/top/cts.tcl $(TOP_ROUTE_COMMON)
$(TOP_BUILD)/6_1_cts.odb: $(TOP_BUILD)/stamps/cts
	TOP_SDC=$(TOP_SDC_FUNC) TOP_CORNERS="slow fast" $(TOP_OPENROAD) -log $(TOP_LOG)/6_1_cts.log flow/top/cts.tcl

# global route with repair on its parasitics, the H-tree's own guides
$(TOP_BUILD)/stamps/global_route: $(TOP_BUILD)/6_1_cts.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/global_route.tcl $(TOP_ROUTE_COMMON)
$(TOP_BUILD)/6_2_groute.odb: $(TOP_BUILD)/stamps/global_route
	TOP_SDC=$(TOP_SDC_FUNC) TOP_CORNERS="slow fast" $(TOP_OPENROAD) -log $(TOP_LOG)/6_2_groute.log flow/top/global_route.tcl || exit 1
	sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_LOG)/6_2_groute.log > $(TOP_BUILD)/reports/route_overflow.rpt

# detailed route
$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/6_2_groute.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/detail_route.tcl flow/top.mk
$(TOP_BUILD)/6_3_route.odb: $(TOP_BUILD)/stamps/route
	$(TOP_OPENROAD) -log $(TOP_LOG)/6_3_route.log flow/top/detail_route.tcl

# slew, setup and hold repair on the extracted routed database, routed again where it changed
$(TOP_BUILD)/stamps/eco: $(TOP_BUILD)/6_3_route.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/eco.tcl flow/common/eco.tcl $(TOP_ROUTE_COMMON)
$(TOP_BUILD)/6_3_eco.odb: $(TOP_BUILD)/stamps/eco
	TOP_SDC=$(TOP_SDC_FUNC) TOP_CORNERS="slow fast" $(TOP_OPENROAD) -log $(TOP_LOG)/6_3_eco.log flow/top/eco.tcl

# hold and slew left on the repair stage's routed wires, mended by a few larger or added cells
# whose nets alone are routed again, in two rounds (the second on the first round's wires); then
# the nets that came nearer than the LEF's wide-wire spacing to a clock trunk are routed again
$(TOP_BUILD)/stamps/patch: $(TOP_BUILD)/6_3_eco.odb FORCE
	@$(TOP_STAMP) $@ $< $(TOP_BUILD)/6_3_eco.spef flow/top/patch.tcl flow/top/clearance.tcl flow/common/eco.tcl flow/common/patch.tcl flow/common/slew.tcl $(TOP_ROUTE_COMMON)
$(TOP_BUILD)/6_3_patch.odb: $(TOP_BUILD)/stamps/patch
	TOP_SDC=$(TOP_SDC_FUNC) TOP_CORNERS="slow fast" TOP_PATCH_ROUND=1 $(TOP_OPENROAD) -log $(TOP_LOG)/6_3_patch_1.log flow/top/patch.tcl && \
	TOP_SDC=$(TOP_SDC_FUNC) TOP_CORNERS="slow fast" TOP_PATCH_ROUND=2 $(TOP_OPENROAD) -log $(TOP_LOG)/6_3_patch_2.log flow/top/patch.tcl && \
	TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) -log $(TOP_LOG)/6_3_patch.log flow/top/clearance.tcl

# filler, final database, netlist and DEF, extracted timing per corner
$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/6_3_patch.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/final.tcl $(TOP_ROUTE_COMMON)
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/final
	TOP_SDC=$(TOP_SDC_FUNC) TOP_CORNERS="slow fast" $(TOP_OPENROAD) -log $(TOP_LOG)/6_4_final.log flow/top/final.tcl

# GDS merged with the kit's cells and the slice's own GDS, which can be redone alone when
# only the slice's GDS has changed
$(TOP_BUILD)/stamps/gds: $(TOP_BUILD)/6_final.odb FORCE
	$(call top_slice_check,$(TOP_SLICE_GDS))
	@$(TOP_STAMP) $@ $(TOP_BUILD)/6_final.def $(TOP_SLICE_GDS) $(TOP_SLICE_LEF) flow/top/gds.py flow/top/image.py
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds
	$(TOP_ENV) klayout -b -r flow/top/gds.py > $(TOP_LOG)/6_5_gds.log 2>&1 || { tail -20 $(TOP_LOG)/6_5_gds.log; rm -f $@; exit 1; }
	$(TOP_ENV) klayout -b -r flow/top/image.py > $(TOP_LOG)/6_6_image.log 2>&1 || { rm -f $@; exit 1; }

# hand-off views: abstract, Liberty one corner a session, netlist, SPEF and SDC
$(TOP_BUILD)/stamps/views: $(TOP_BUILD)/6_final.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_BUILD)/6_final.odb flow/top/views.tcl $(TOP_COMMON) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_SLICE_VIEW_FILES)
$(TOP_BUILD)/views/ddf_top.lef: $(TOP_BUILD)/stamps/views
	@mkdir -p $(@D) || exit 1
	for corner in slow fast typical; do \
	  TOP_SDC=$(TOP_SDC_FUNC) TOP_CORNERS=$$corner TOP_VIEW_DIR=$(@D) \
	    $(TOP_OPENROAD) -log $(TOP_LOG)/7_views_$$corner.log flow/top/views.tcl || { rm -f $@; exit 1; }; \
	done
	cp $(TOP_BUILD)/6_final.v $(@D)/ddf_top.v || { rm -f $@; exit 1; }
	for corner in slow fast typical; do \
	  cp $(TOP_BUILD)/6_final_$$corner.spef $(@D)/ddf_top_$$corner.spef || { rm -f $@; exit 1; }; \
	done
	cp $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(@D)/ || { rm -f $@; exit 1; }

top-clean:
	rm -rf $(TOP_BUILD)
