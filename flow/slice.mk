SLICE_BUILD ?= build/ddf_slice
SLICE_THREADS ?= 6
SLICE_PERIOD_PS ?= 909
# frozen outline width (um), which the top floorplan places
# an empty value derives the width from the cell area
SLICE_DIE_WIDTH ?= 247.968
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LIB_DIR := $(SLICE_PLATFORM)/lib/NLDM

SLICE_RTL ?= rtl/ddf_pkg.sv rtl/ddf_sync.sv rtl/ddf_clock_gate.sv rtl/ddf_table_ram.sv rtl/ddf_buffer_ram.sv \
	$(sort $(wildcard rtl/ddf_slice_*.sv)) rtl/ddf_slice.sv
SLICE_SDC_FUNC := constraints/ddf_slice_func.sdc
SLICE_SDC_SHIFT := constraints/ddf_slice_shift.sdc
SLICE_SDC_IO := constraints/ddf_slice_io.sdc

# kit views
SLICE_VTS := L R SL
SLICE_TECH_LEF := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef
SLICE_MACROS := fakeram_256x64 fakeram7_64x256
SLICE_LEFS := $(foreach vt,$(SLICE_VTS),$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SLICE_MACROS),$(SLICE_PLATFORM)/lef/$(macro).lef)
SLICE_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(SLICE_LIB_DIR)/$(macro).lib)
SLICE_GDS := $(foreach vt,$(SLICE_VTS),$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LAYER_TECH := $(SLICE_PLATFORM)/KLayout/asap7.lyt
SLICE_RC_RULES := $(SLICE_PLATFORM)/rcx_patterns.rules
slice_corner_libs = $(foreach vt,$(SLICE_VTS),\
	$(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(SLICE_MACRO_LIBS)
SLICE_LIBS_SLOW := $(call slice_corner_libs,SS)
SLICE_LIBS_FAST := $(call slice_corner_libs,FF)
SLICE_LIBS_TYPICAL := $(call slice_corner_libs,TT)

# synthesis maps onto LVT and RVT; flops take LVT
SLICE_SYNTH_VTS := LVT RVT
SLICE_SYNTH_LIBS := $(foreach vt,$(SLICE_SYNTH_VTS),$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
	OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,$(SLICE_BUILD)/lib/asap7sc7p5t_$(group).lib))
SLICE_DFF_LIB := $(SLICE_BUILD)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# DFFHQx4 has no scan equivalent
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export SLICE_BUILD SLICE_THREADS SLICE_PERIOD_PS SLICE_RTL SLICE_TECH_LEF SLICE_LEFS SLICE_MACRO_LIBS \
	SLICE_LIBS_SLOW SLICE_LIBS_FAST SLICE_LIBS_TYPICAL SLICE_SYNTH_LIBS SLICE_DFF_LIB SLICE_DONT_USE \
	SLICE_SDC_FUNC SLICE_SDC_SHIFT SLICE_DIE_WIDTH SLICE_MACROS SLICE_GDS SLICE_LAYER_TECH SLICE_RC_RULES

# each recipe line stops the recipe on failure, also under .ONESHELL
SLICE_OPENROAD := openroad -no_init -threads $(SLICE_THREADS) -exit
SLICE_PYTHON := openroad -no_init -threads $(SLICE_THREADS) -python -exit
SLICE_STAMP := sh flow/stamp.sh
SLICE_LOG = $(SLICE_BUILD)/logs

.PHONY: slice-synth slice-floorplan slice-pdn slice-gpl slice-place slice-place-views slice-chains slice-cts \
	slice-groute slice-route slice-eco slice-slew slice-patch slice-final slice-views slice-clean FORCE
FORCE:

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/3_pins.odb
slice-pdn: $(SLICE_BUILD)/4_pdn.odb
slice-gpl: $(SLICE_BUILD)/5_1_gpl.odb
slice-place: $(SLICE_BUILD)/5_place.odb
slice-place-views: $(SLICE_BUILD)/place_views/ddf_slice.lef
slice-chains: $(SLICE_BUILD)/5_2_chains.odb
slice-cts: $(SLICE_BUILD)/6_1_cts.odb
slice-groute: $(SLICE_BUILD)/6_2_groute.odb
slice-route: $(SLICE_BUILD)/6_3_route.odb
slice-eco: $(SLICE_BUILD)/6_3_eco.odb
slice-slew: $(SLICE_BUILD)/6_3_slew.odb
slice-patch: $(SLICE_BUILD)/6_3_patch.odb
slice-final: $(SLICE_BUILD)/6_final.gds
slice-views: $(SLICE_BUILD)/views/ddf_slice.lef

# unpacked Liberty for yosys and abc
$(SLICE_BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(SLICE_LIB_DIR)/$*.lib.gz ]; then zcat $(SLICE_LIB_DIR)/$*.lib.gz > $@; else cp $(SLICE_LIB_DIR)/$*.lib $@; fi || { rm -f $@; exit 1; }

# synthesis
$(SLICE_BUILD)/stamps/synth: FORCE
	@$(SLICE_STAMP) $@ $(SLICE_RTL) flow/slice/synth.tcl flow/slice.mk
$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/stamps/synth $(SLICE_SYNTH_LIBS)
	@mkdir -p $(SLICE_BUILD)/synth $(SLICE_BUILD)/reports $(SLICE_LOG) || exit 1
	yosys -q -l $(SLICE_LOG)/1_synth.log -c flow/slice/synth.tcl

# scan swap
$(SLICE_BUILD)/stamps/scan: $(SLICE_BUILD)/1_synth.v FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/scan.py
$(SLICE_BUILD)/2_scan.odb: $(SLICE_BUILD)/stamps/scan
	$(SLICE_PYTHON) -log $(SLICE_LOG)/2_scan.log flow/slice/scan.py

# floorplan, macros and pins
$(SLICE_BUILD)/stamps/floorplan: $(SLICE_BUILD)/2_scan.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/floorplan.py flow/slice.mk
$(SLICE_BUILD)/3_floorplan.odb: $(SLICE_BUILD)/stamps/floorplan
	$(SLICE_PYTHON) -log $(SLICE_LOG)/3_floorplan.log flow/slice/floorplan.py
$(SLICE_BUILD)/stamps/pins: $(SLICE_BUILD)/3_floorplan.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/pins.py
$(SLICE_BUILD)/3_pins.odb: $(SLICE_BUILD)/stamps/pins
	$(SLICE_PYTHON) -log $(SLICE_LOG)/3_pins.log flow/slice/pins.py

# power grid
$(SLICE_BUILD)/stamps/pdn: $(SLICE_BUILD)/3_pins.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/pdn.tcl
$(SLICE_BUILD)/4_pdn.odb: $(SLICE_BUILD)/stamps/pdn
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/4_pdn.log flow/slice/pdn.tcl

# placement
SLICE_SDC_ALL := $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) $(SLICE_SDC_IO) flow/slice/read_sdc.tcl
$(SLICE_BUILD)/stamps/gpl: $(SLICE_BUILD)/4_pdn.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice.mk flow/slice/global_place.tcl flow/slice/check_sdc.tcl flow/slice/read_libs.tcl $(SLICE_SDC_ALL)
$(SLICE_BUILD)/5_1_gpl.odb: $(SLICE_BUILD)/stamps/gpl
	SLICE_MODE=shift $(SLICE_OPENROAD) -log $(SLICE_LOG)/5_0_shift_sdc.log flow/slice/check_sdc.tcl || exit 1
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/5_1_gpl.log flow/slice/global_place.tcl
$(SLICE_BUILD)/stamps/place: $(SLICE_BUILD)/5_1_gpl.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice.mk flow/slice/read_libs.tcl flow/slice/place.tcl flow/slice/report.tcl flow/slice/image.py $(SLICE_SDC_ALL)
$(SLICE_BUILD)/5_place.odb: $(SLICE_BUILD)/stamps/place
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/5_place.log flow/slice/place.tcl || exit 1
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/5_report.log flow/slice/report.tcl || { rm -f $@; exit 1; }
	klayout -b -r flow/slice/image.py > $(SLICE_LOG)/5_image.log 2>&1 || { rm -f $@; exit 1; }

# placed views, one corner a session, for a top that starts before the slice is routed
$(SLICE_BUILD)/stamps/place_views: $(SLICE_BUILD)/5_place.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice.mk flow/slice/read_libs.tcl flow/slice/views.tcl $(SLICE_SDC_ALL)
$(SLICE_BUILD)/place_views/ddf_slice.lef: $(SLICE_BUILD)/stamps/place_views
	@mkdir -p $(@D) || exit 1
	for corner in slow fast typical; do \
	  SLICE_CORNER=$$corner SLICE_VIEW_DB=5_place.odb SLICE_VIEW_DIR=$(@D) \
	    $(SLICE_OPENROAD) -log $(SLICE_LOG)/5_views_$$corner.log flow/slice/views.tcl || { rm -f $@; exit 1; }; \
	done

# scan chains by location, then every endpoint constrained in both modes
$(SLICE_BUILD)/stamps/chains: $(SLICE_BUILD)/5_place.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/scan_chains.tcl flow/common/scan_chains.tcl flow/slice/check_sdc.tcl flow/slice/read_libs.tcl $(SLICE_SDC_ALL)
$(SLICE_BUILD)/5_2_chains.odb: $(SLICE_BUILD)/stamps/chains
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/5_2_chains.log flow/slice/scan_chains.tcl || exit 1
	for mode in func shift; do \
	  SLICE_MODE=$$mode SLICE_CHECK_DB=5_2_chains.odb \
	    $(SLICE_OPENROAD) -log $(SLICE_LOG)/5_2_chains_$$mode.log flow/slice/check_sdc.tcl || { rm -f $@; exit 1; }; \
	done

# clock tree and timing repair at the slow and fast corners
SLICE_ROUTE_COMMON := flow/slice.mk flow/slice/read_corners.tcl flow/slice/read_sdc.tcl flow/slice/report_slack.tcl $(SLICE_SDC_ALL)
$(SLICE_BUILD)/stamps/cts: $(SLICE_BUILD)/5_2_chains.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/cts.tcl flow/common/clock_gates.tcl flow/slice/restitch.tcl flow/common/scan_chains.tcl $(SLICE_ROUTE_COMMON)
$(SLICE_BUILD)/6_1_cts.odb: $(SLICE_BUILD)/stamps/cts
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/6_1_cts.log flow/slice/cts.tcl

# global route on M2 to M5, with repair against its parasitics
$(SLICE_BUILD)/stamps/groute: $(SLICE_BUILD)/6_1_cts.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/global_route.tcl $(SLICE_ROUTE_COMMON)
$(SLICE_BUILD)/6_2_groute.odb: $(SLICE_BUILD)/stamps/groute
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/6_2_groute.log flow/slice/global_route.tcl

# detailed route
$(SLICE_BUILD)/stamps/route: $(SLICE_BUILD)/6_2_groute.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/detail_route.tcl flow/slice.mk
$(SLICE_BUILD)/6_3_route.odb: $(SLICE_BUILD)/stamps/route
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/6_3_route.log flow/slice/detail_route.tcl

# repair on the extracted wires, the changed cells placed and their nets routed again
$(SLICE_BUILD)/stamps/eco: $(SLICE_BUILD)/6_3_route.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/eco.tcl flow/common/eco.tcl $(SLICE_ROUTE_COMMON)
$(SLICE_BUILD)/6_3_eco.odb: $(SLICE_BUILD)/stamps/eco
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/6_3_eco.log flow/slice/eco.tcl

# load-pin slews on the routed wires, mended by the drivers' flavour
$(SLICE_BUILD)/stamps/slew: $(SLICE_BUILD)/6_3_eco.odb FORCE
	@$(SLICE_STAMP) $@ $< $(SLICE_BUILD)/6_3_eco.spef flow/slice/slew.tcl flow/common/slew.tcl $(SLICE_ROUTE_COMMON)
$(SLICE_BUILD)/6_3_slew.odb: $(SLICE_BUILD)/stamps/slew
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/6_3_slew.log flow/slice/slew.tcl

# hold and slew left on the routed wires, mended by a few added or larger cells whose nets
# alone are routed again
$(SLICE_BUILD)/stamps/patch: $(SLICE_BUILD)/6_3_slew.odb FORCE
	@$(SLICE_STAMP) $@ $< $(SLICE_BUILD)/6_3_eco.spef flow/slice/patch.tcl flow/common/eco.tcl flow/common/patch.tcl flow/common/slew.tcl $(SLICE_ROUTE_COMMON)
$(SLICE_BUILD)/6_3_patch.odb: $(SLICE_BUILD)/stamps/patch
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/6_3_patch.log flow/slice/patch.tcl

# filler, final database and DEF, extracted timing, then the merged GDS
$(SLICE_BUILD)/stamps/final: $(SLICE_BUILD)/6_3_patch.odb FORCE
	@$(SLICE_STAMP) $@ $< flow/slice/final.tcl flow/slice/gds.py $(SLICE_ROUTE_COMMON)
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/stamps/final
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/6_4_final.log flow/slice/final.tcl || exit 1
	klayout -b -r flow/slice/gds.py > $(SLICE_LOG)/6_5_gds.log 2>&1 || { tail -20 $(SLICE_LOG)/6_5_gds.log; rm -f $@; exit 1; }

# routed views for the top, one corner a session
$(SLICE_BUILD)/stamps/views: $(SLICE_BUILD)/6_final.gds FORCE
	@$(SLICE_STAMP) $@ $(SLICE_BUILD)/6_final.odb flow/slice.mk flow/slice/read_libs.tcl flow/slice/views.tcl $(SLICE_SDC_ALL)
$(SLICE_BUILD)/views/ddf_slice.lef: $(SLICE_BUILD)/stamps/views
	@mkdir -p $(@D) || exit 1
	for corner in slow fast typical; do \
	  SLICE_CORNER=$$corner SLICE_VIEW_DB=6_final.odb SLICE_VIEW_DIR=$(@D) \
	    $(SLICE_OPENROAD) -log $(SLICE_LOG)/7_views_$$corner.log flow/slice/views.tcl || { rm -f $@; exit 1; }; \
	done

# hand-off views for the top
# The layout, netlist and extracted wires come from the final stage, the
# abstract and the timing models from the views stage. One extraction serves
# both corners, because the kit has one set of RC rules.
.PHONY: slice-handoff slice-gds slice-lef slice-lib slice-netlist slice-spef slice-sdc
slice-gds: $(SLICE_BUILD)/6_final.gds
slice-netlist slice-spef: $(SLICE_BUILD)/6_final.gds
slice-lef slice-lib slice-sdc: $(SLICE_BUILD)/views/ddf_slice.lef
slice-handoff: slice-gds slice-netlist slice-spef slice-lef slice-lib slice-sdc
	@for file in 6_final.gds 6_final.v 6_final.spef views/ddf_slice.lef views/ddf_slice.sdc \
	  views/ddf_slice_slow.lib views/ddf_slice_fast.lib views/ddf_slice_typical.lib; do \
	  test -s $(SLICE_BUILD)/$$file || { echo "missing $(SLICE_BUILD)/$$file"; exit 1; }; \
	done

slice-clean:
	rm -rf $(SLICE_BUILD)
