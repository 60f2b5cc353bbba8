# KIT UPDATE
# The late kit release is derived from the installed platform into
# build/kit, and both frozen levels are taken through it by ECO: the slice
# first, whose new views the top's ECO reads. FROZEN_SLICE and FROZEN_TOP
# may name another copy of a frozen level's final database and views.

KIT_DIR := build/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_OPENROAD := openroad -exit -no_init -no_splash -threads 4
FROZEN_SLICE ?= build/tdu_slice
FROZEN_TOP ?= build/tdu
ECO_SLICE := build/tdu_slice_eco
ECO_TOP := build/tdu_eco
KIT_COMMON := $(FLOW_COMMON) $(KIT_DIR)/kit.tcl flow/kit_eco.tcl flow/kit_extract.tcl

.PHONY: kit eco-tdu_slice_eco eco-tdu_eco signoff-tdu_slice_eco signoff-tdu_eco \
	scan-shift-tdu_slice_eco scan-shift-tdu_eco flat-timing-eco checks-eco

# KIT
kit_sources := flow/kit_update.py $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl \
	$(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach kind,AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib, \
		$(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst _*,_*VT_*_nldm,$(kind))))

$(KIT_DIR)/stamps/kit.sha1: $(kit_sources) FORCE
	$(stamp)

$(KIT_DIR)/kit.tcl: $(KIT_DIR)/stamps/kit.sha1
	python3 flow/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_DIR) --report runs/kit_update.rst \
		> $(KIT_DIR)/logs/kit_update.log
	tail -1 $(KIT_DIR)/logs/kit_update.log

kit: $(KIT_DIR)/kit.tcl

# SLICE
# The frozen step times the start as it was signed off, for the record.
$(ECO_SLICE)/stamps/eco.sha1: $(FROZEN_SLICE)/6_final.odb constraints/tdu_slice.sdc $(KIT_COMMON) FORCE
	$(stamp)

$(ECO_SLICE)/6_final.odb: $(ECO_SLICE)/stamps/eco.sha1
	env LEVEL=tdu_slice KIT_STEP=frozen START_DIR=$(FROZEN_SLICE) ECO_DIR=$(ECO_SLICE) KIT_DIR=$(KIT_DIR) \
		$(KIT_OPENROAD) -log $(ECO_SLICE)/logs/5_kit_frozen.log flow/kit_eco.tcl
	$(FLOW_TIME) $(ECO_SLICE)/reports/eco.time env LEVEL=tdu_slice START_DIR=$(FROZEN_SLICE) ECO_DIR=$(ECO_SLICE) \
		KIT_DIR=$(KIT_DIR) $(KIT_OPENROAD) -log $(ECO_SLICE)/logs/5_kit_eco.log flow/kit_eco.tcl

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb flow/stream_gds.py
	$(FLOW_TIME) $(ECO_SLICE)/reports/gds.time klayout -zz -rd def_file=$(ECO_SLICE)/6_final.def \
		-rd gds_file=$@ -rd top_name=tdu_slice -r flow/stream_gds.py > $(ECO_SLICE)/logs/6_gds.log

# The views are written one a session, as the frozen slice's are.
$(ECO_SLICE)/stamps/views.sha1: $(ECO_SLICE)/6_final.odb flow/kit_views.tcl constraints/tdu_slice.sdc $(KIT_DIR)/kit.tcl
	for view in lef slow fast typical; do \
		env LEVEL=tdu_slice VIEW=$$view KIT_DIR=$(KIT_DIR) DATABASE=$(ECO_SLICE)/6_final.odb \
			PARASITICS=$(ECO_SLICE)/6_final.spef VIEWS_DIR=$(ECO_SLICE)/views \
			$(KIT_OPENROAD) -log $(ECO_SLICE)/logs/6_view_$$view.log flow/kit_views.tcl || exit 1; \
	done
	sha1sum $(ECO_SLICE)/views/tdu_slice.lef $(ECO_SLICE)/views/tdu_slice_*.lib > $@

eco-tdu_slice_eco: $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/stamps/views.sha1

signoff-tdu_slice_eco: eco-tdu_slice_eco
	signoff run signoff/tdu_slice_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/tdu_slice_eco

# TOP
# The frozen step reads the frozen slice's views, the ECO the new ones.
$(ECO_TOP)/stamps/eco.sha1: $(FROZEN_TOP)/6_final.odb $(ECO_SLICE)/stamps/views.sha1 constraints/tdu.sdc \
		flow/top_clock.tcl flow/top_groute.tcl $(KIT_COMMON) FORCE
	$(stamp)

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/stamps/eco.sha1
	env LEVEL=tdu KIT_STEP=frozen START_DIR=$(FROZEN_TOP) SLICE_VIEWS=$(FROZEN_SLICE)/views ECO_DIR=$(ECO_TOP) \
		KIT_DIR=$(KIT_DIR) $(KIT_OPENROAD) -log $(ECO_TOP)/logs/5_kit_frozen.log flow/kit_eco.tcl
	$(FLOW_TIME) $(ECO_TOP)/reports/eco.time env LEVEL=tdu START_DIR=$(FROZEN_TOP) SLICE_VIEWS=$(ECO_SLICE)/views \
		ECO_DIR=$(ECO_TOP) KIT_DIR=$(KIT_DIR) $(KIT_OPENROAD) -log $(ECO_TOP)/logs/5_kit_eco.log flow/kit_eco.tcl

# The slice's own GDS fills its cells.
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/stamps/views.sha1 flow/top_stream_gds.py
	$(FLOW_TIME) $(ECO_TOP)/reports/gds.time klayout -zz -rd def_file=$(ECO_TOP)/6_final.def -rd gds_file=$@ \
		-rd top_name=tdu -rd block_name=tdu_slice -rd block_lef=$(ECO_SLICE)/views/tdu_slice.lef \
		-rd block_gds=$(ECO_SLICE)/6_final.gds -r flow/top_stream_gds.py > $(ECO_TOP)/logs/6_gds.log

eco-tdu_eco: $(ECO_TOP)/6_final.gds

# The levels check reads the slice's ECO run, which must stand beside it.
signoff-tdu_eco: eco-tdu_eco
	signoff run signoff/tdu_eco.toml -D frozen=$(FROZEN_TOP) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/tdu_eco

# SCAN SHIFTS
# The frozen levels' tests on the ECO netlists, read as they stand.
$(eval $(call slice_scan_shift,tdu_slice_eco,$(ECO_SLICE)/6_final.v,$(ECO_SLICE)/scan_shift))
$(eval $(call block_scan_shift,tdu_eco,$(ECO_TOP)/6_final.v,$(ECO_SLICE)/6_final.v,$(ECO_TOP)/scan_shift))

# FLAT TIMING AND OWN CHECKS
# Both read the ECO levels' sign-off runs, which ECO_SLICE_RUN and
# ECO_TOP_RUN may name elsewhere for a trial. Flat timing reads the kit's
# Liberty, as those runs do.
ECO_SLICE_RUN ?= build/signoff/tdu_slice_eco
ECO_TOP_RUN ?= build/signoff/tdu_eco
ECO_CHECKS_DIR := build/checks_eco

$(eval $(call flat_timing,flat-timing-eco,$(ECO_SLICE_RUN),$(ECO_TOP_RUN),$(ECO_TOP),$(KIT_DIR)))

# The four-state run simulates the RTL alone, which the ECO does not change.
# Its line here is therefore the RTL's verdict, run again beside the layout
# checks, and says nothing about the ECO netlists.
checks-eco:
	@$(MAKE) --no-print-directory -s checks CHECKS_DIR=$(ECO_CHECKS_DIR) \
		SLICE_DATABASE=$(ECO_SLICE)/6_final.odb TOP_DATABASE=$(ECO_TOP)/6_final.odb \
		SLICE_REPORT=$(ECO_SLICE_RUN)/report.json TOP_REPORT=$(ECO_TOP_RUN)/report.json
