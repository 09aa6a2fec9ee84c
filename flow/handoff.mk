HANDOFF_DIR ?= build/handoff
HANDOFF_REPORTS ?= build/checks
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SDC := build/handoff_sdc

# every hand-off file as SOURCE=NAME, NAME under $(HANDOFF_DIR)
# The slice's SPEF per corner and SDC per mode are named as the top's are.
HANDOFF_FILES := \
	$(SLICE_BUILD)/6_final.odb=ddf_slice/ddf_slice.odb \
	$(SLICE_BUILD)/6_final.gds=ddf_slice/ddf_slice.gds \
	$(SLICE_BUILD)/views/ddf_slice.lef=ddf_slice/ddf_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(SLICE_BUILD)/views/ddf_slice_$(corner).lib=ddf_slice/ddf_slice_$(corner).lib) \
	$(SLICE_BUILD)/6_final.v=ddf_slice/ddf_slice.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(SLICE_BUILD)/6_final_$(corner).spef=ddf_slice/ddf_slice_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/ddf_slice_$(mode).sdc=ddf_slice/ddf_slice_$(mode).sdc) \
	$(TOP_BUILD)/6_final.odb=ddf_top/ddf_top.odb \
	$(TOP_BUILD)/6_final.gds=ddf_top/ddf_top.gds \
	$(TOP_BUILD)/views/ddf_top.lef=ddf_top/ddf_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/views/ddf_top_$(corner).lib=ddf_top/ddf_top_$(corner).lib) \
	$(TOP_BUILD)/views/ddf_top.v=ddf_top/ddf_top.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/views/ddf_top_$(corner).spef=ddf_top/ddf_top_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/ddf_top_$(mode).sdc=ddf_top/ddf_top_$(mode).sdc) \
	flow/top/htree.tcl=ddf_top/htree.tcl \
	$(HANDOFF_REPORTS)/budgets.rst=reports/budgets.rst \
	$(HANDOFF_REPORTS)/clock.rst=reports/clock.rst \
	$(HANDOFF_REPORTS)/hold.rst=reports/hold.rst

# reports of make signoff, which must be newer than both routed databases
HANDOFF_REPORT_FILES := $(foreach report,budgets clock hold,$(HANDOFF_REPORTS)/$(report).rst)

.PHONY: handoff handoff-sdc
# constraints per mode, written from each routed database with the budgets resolved
handoff-sdc: slice-handoff top-views
	@mkdir -p $(HANDOFF_SDC)
	for mode in $(HANDOFF_MODES); do
	  SLICE_MODE=$$mode SLICE_SDC_OUT=$(HANDOFF_SDC)/ddf_slice_$$mode.sdc \
	    $(SLICE_OPENROAD) -log $(HANDOFF_SDC)/ddf_slice_$$mode.log flow/slice/sdc.tcl || exit 1
	  TOP_SDC=constraints/ddf_top_$$mode.sdc TOP_CORNERS=slow TOP_SDC_OUT=$(HANDOFF_SDC)/ddf_top_$$mode.sdc \
	    $(TOP_OPENROAD) -log $(HANDOFF_SDC)/ddf_top_$$mode.log flow/top/sdc.tcl || exit 1
	done

handoff: slice-handoff top-views top-gds handoff-sdc
	@missing=0
	for pair in $(HANDOFF_FILES); do
	  source=$${pair%%=*}
	  [ -s $$source ] || { echo "missing $$source"; missing=$$((missing + 1)); }
	done
	for report in $(HANDOFF_REPORT_FILES); do
	  for database in $(SLICE_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb; do
	    [ ! -s $$report ] || [ $$report -nt $$database ] || { echo "stale $$report: older than $$database, run make signoff"; missing=$$((missing + 1)); }
	  done
	done
	[ $$missing -eq 0 ] || { echo "handoff: $$missing files missing or stale, $(HANDOFF_DIR) left as it was"; exit 1; }

	# copied into a new folder that replaces the old one only when complete
	rm -rf $(HANDOFF_DIR).new || exit 1
	for pair in $(HANDOFF_FILES); do
	  source=$${pair%%=*}
	  name=$${pair#*=}
	  mkdir -p $(HANDOFF_DIR).new/$$(dirname $$name) && cp -p $$source $(HANDOFF_DIR).new/$$name || exit 1
	  echo "$$name $$source" >> $(HANDOFF_DIR).new/sources.txt || exit 1
	done
	commit=$$(git describe --always --dirty 2>/dev/null || echo unknown)
	{ echo "# made by make handoff at commit $$commit; file, sha256, source"
	  while read -r name source; do
	    echo "$$name $$(sha256sum < $(HANDOFF_DIR).new/$$name | cut -d' ' -f1) $$source"
	  done < $(HANDOFF_DIR).new/sources.txt; } > $(HANDOFF_DIR).new/MANIFEST || exit 1
	rm -f $(HANDOFF_DIR).new/sources.txt
	rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_DIR).new $(HANDOFF_DIR) || exit 1
	echo "handoff: $$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST) files in $(HANDOFF_DIR)"

# the README's picture of the routed top: slices, the spine's cells and the clock wires
.PHONY: top-picture
top-picture: $(TOP_BUILD)/reports/final_overview.png
$(TOP_BUILD)/reports/final_overview.png: $(TOP_BUILD)/6_final.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -log $(TOP_LOG)/6_7_picture.log flow/top/picture.tcl
