TOP_BUILD ?= build/ddf_top
TOP_THREADS ?= 4
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM)/lib/NLDM

TOP_RTL ?= rtl/ddf_pkg.sv rtl/ddf_sync.sv rtl/ddf_clock_gate.sv $(sort $(wildcard rtl/ddf_top_*.sv)) rtl/ddf_top.sv
TOP_SDC_FUNC := constraints/ddf_top_func.sdc
TOP_SDC_SHIFT := constraints/ddf_top_shift.sdc

# slice views: the hardened slice's own once written, else a provisional abstract
SLICE_VIEWS ?= build/ddf_slice/views
ifneq ($(wildcard $(SLICE_VIEWS)/ddf_slice.lef),)
TOP_SLICE_LEF := $(SLICE_VIEWS)/ddf_slice.lef
TOP_SLICE_LIB_SLOW := $(firstword $(wildcard $(SLICE_VIEWS)/ddf_slice*slow*.lib))
else
TOP_SLICE_LEF := $(TOP_BUILD)/provisional/ddf_slice.lef
TOP_SLICE_LIB_SLOW := $(TOP_BUILD)/provisional/ddf_slice_slow.lib
endif

# kit views at the slow corner, LVT and RVT
TOP_LIBS_SLOW := $(foreach vt,L R,\
	$(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

TOP_ENV := PLATFORM_DIR=$(TOP_PLATFORM) TOP_BUILD=$(TOP_BUILD) TOP_RTL="$(TOP_RTL)" \
	SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB_SLOW) CELL_LIBS="$(TOP_LIBS_SLOW)" \
	SLOW_LIBS="$(TOP_LIBS_SLOW) $(TOP_SLICE_LIB_SLOW)"
TOP_OPENROAD := $(TOP_ENV) openroad -no_init -threads $(TOP_THREADS) -exit
TOP_PYTHON := $(TOP_ENV) openroad -no_init -threads $(TOP_THREADS) -python -exit
TOP_STAMP := sh flow/stamp.sh
TOP_LOG = $(TOP_BUILD)/logs

.PHONY: top-synth top-floorplan top-pdn top-place top-groute top-clean FORCE
FORCE:

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/reports/ddf_top_shift.rpt
top-groute: $(TOP_BUILD)/5_groute.odb

# provisional slice abstract
$(TOP_BUILD)/provisional/ddf_slice.lef $(TOP_BUILD)/provisional/ddf_slice_slow.lib: flow/top/provisional_slice.py
	python3 flow/top/provisional_slice.py $(TOP_BUILD)/provisional

# synthesis against the slice's Liberty view
$(TOP_BUILD)/stamps/synth: $(TOP_SLICE_LIB_SLOW) FORCE
	@$(TOP_STAMP) $@ $(TOP_RTL) $(TOP_SLICE_LIB_SLOW) flow/top/synth.tcl
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_LOG)
	$(TOP_ENV) yosys -q -l $(TOP_LOG)/1_synth.log -c flow/top/synth.tcl

# scan swap, floorplan, slices, pins and taps
$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/1_synth.v $(TOP_SLICE_LEF) FORCE
	@$(TOP_STAMP) $@ $< $(TOP_SLICE_LEF) flow/top/floorplan.py flow/top/scan_swap.py
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(TOP_PYTHON) flow/top/floorplan.py > $(TOP_LOG)/2_floorplan.log 2>&1 || { tail -20 $(TOP_LOG)/2_floorplan.log; exit 1; }

# power grid
$(TOP_BUILD)/stamps/pdn: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/pdn.tcl flow/top/load.tcl
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(TOP_OPENROAD) -log $(TOP_LOG)/3_pdn.log flow/top/pdn.tcl

# placement with scan stitching, then the shift constraints checked on the stitched netlist
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/3_pdn.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/load.tcl $(TOP_SDC_FUNC)
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/stamps/place
	TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) -log $(TOP_LOG)/4_place.log flow/top/place.tcl
$(TOP_BUILD)/stamps/shift_sdc: $(TOP_BUILD)/4_place.odb FORCE
	@$(TOP_STAMP) $@ $< flow/top/check_sdc.tcl flow/top/load.tcl $(TOP_SDC_SHIFT)
$(TOP_BUILD)/reports/ddf_top_shift.rpt: $(TOP_BUILD)/stamps/shift_sdc
	TOP_SDC=$(TOP_SDC_SHIFT) $(TOP_OPENROAD) -log $(TOP_LOG)/4_shift_sdc.log flow/top/check_sdc.tcl

# global route, congestion and pictures
$(TOP_BUILD)/stamps/groute: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/reports/ddf_top_shift.rpt FORCE
	@$(TOP_STAMP) $@ $< flow/top/groute.tcl flow/top/load.tcl $(TOP_SDC_FUNC)
$(TOP_BUILD)/5_groute.odb: $(TOP_BUILD)/stamps/groute
	TOP_SDC=$(TOP_SDC_FUNC) QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -log $(TOP_LOG)/5_groute.log flow/top/groute.tcl
	sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_LOG)/5_groute.log > $(TOP_BUILD)/reports/groute_overflow.rpt

top-clean:
	rm -rf $(TOP_BUILD)
