FLOW_LEVELS := tdu_slice tdu
FLOW_SETTINGS := flow/settings.tcl
FLOW_COMMON := $(FLOW_SETTINGS) flow/common.tcl
OPENROAD_RUN := openroad -exit -no_init -no_splash -threads 8

design_json_tdu_slice := designs/tdu_slice.json
design_json_tdu := design.json
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(design_json_$(1)))

.PHONY: flow-ci floorplan-tdu_slice pdn-tdu_slice place-tdu_slice cts-tdu_slice route-tdu_slice eco-tdu_slice finish-tdu_slice image-final-tdu_slice \
	signoff-tdu_slice scan-shift-tdu_slice \
	$(foreach stage,synth check image,$(foreach level,$(FLOW_LEVELS),$(stage)-$(level)))

# CONTENT STAMPS
# A stage is redone when the sha1 of one of its inputs changes. Each stamp is
# rewritten only when its content differs, so a new date alone redoes nothing.
# The new sums go to a file of the shell's own, since the steps of the
# sign-off target check the same stamps side by side.
define stamp
	@mkdir -p $(dir $@) $(dir $@)../logs $(dir $@)../reports
	@new=$@.new.$$$$; sha1sum $(filter-out FORCE,$^) > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Runtimes go beside the reports.
FLOW_TIME = /usr/bin/time -f "%e s %M kB" -o

FORCE:

# SYNTHESIS
define synth_rules
build/$(1)/stamps/synth.sha1: $(call rtl_files,$(1)) flow/synth.tcl $(FLOW_SETTINGS) FORCE
	$$(stamp)

build/$(1)/1_synth.v: build/$(1)/stamps/synth.sha1
	$(FLOW_TIME) build/$(1)/reports/synth.time env LEVEL=$(1) RTL_FILES="$(call rtl_files,$(1))" \
		yosys -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl

synth-$(1): build/$(1)/1_synth.v

check-$(1): build/$(1)/4_place.odb flow/check_floorplan.tcl
	env LEVEL=$(1) $(OPENROAD_RUN) flow/check_floorplan.tcl

build/$(1)/reports/4_place.png: build/$(1)/4_place.odb flow/placement_image.py
	klayout -zz -rd def_file=build/$(1)/4_place.def -rd png_file=$$@ -r flow/placement_image.py

image-$(1): build/$(1)/reports/4_place.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call synth_rules,$(level))))

# SLICE STAGES
# The top has its own floorplan, grid and placement rules.
build/tdu_slice/stamps/floorplan.sha1: build/tdu_slice/1_synth.v constraints/tdu_slice.sdc flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu_slice/2_floorplan.odb: build/tdu_slice/stamps/floorplan.sha1
	$(FLOW_TIME) build/tdu_slice/reports/floorplan.time env LEVEL=tdu_slice \
		$(OPENROAD_RUN) -log build/tdu_slice/logs/2_floorplan.log flow/floorplan.tcl

build/tdu_slice/stamps/pdn.sha1: build/tdu_slice/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu_slice/3_pdn.odb: build/tdu_slice/stamps/pdn.sha1
	$(FLOW_TIME) build/tdu_slice/reports/pdn.time env LEVEL=tdu_slice \
		$(OPENROAD_RUN) -log build/tdu_slice/logs/3_pdn.log flow/pdn.tcl

build/tdu_slice/stamps/place.sha1: build/tdu_slice/3_pdn.odb constraints/tdu_slice.sdc flow/place.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu_slice/4_place.odb: build/tdu_slice/stamps/place.sha1
	$(FLOW_TIME) build/tdu_slice/reports/place.time env LEVEL=tdu_slice \
		$(OPENROAD_RUN) -log build/tdu_slice/logs/4_place.log flow/place.tcl

build/tdu_slice/stamps/cts.sha1: build/tdu_slice/4_place.odb constraints/tdu_slice.sdc flow/cts.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu_slice/5_cts.odb: build/tdu_slice/stamps/cts.sha1
	$(FLOW_TIME) build/tdu_slice/reports/cts.time env LEVEL=tdu_slice \
		$(OPENROAD_RUN) -log build/tdu_slice/logs/5_cts.log flow/cts.tcl

build/tdu_slice/stamps/route.sha1: build/tdu_slice/5_cts.odb constraints/tdu_slice.sdc flow/route.tcl flow/extract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu_slice/5_route.odb: build/tdu_slice/stamps/route.sha1
	$(FLOW_TIME) build/tdu_slice/reports/route.time env LEVEL=tdu_slice \
		$(OPENROAD_RUN) -log build/tdu_slice/logs/5_route.log flow/route.tcl

# The last timing misses are repaired on the routed database.
build/tdu_slice/stamps/eco.sha1: build/tdu_slice/5_route.odb constraints/tdu_slice.sdc flow/eco.tcl flow/extract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu_slice/5_eco.odb: build/tdu_slice/stamps/eco.sha1
	$(FLOW_TIME) build/tdu_slice/reports/eco.time env LEVEL=tdu_slice \
		$(OPENROAD_RUN) -log build/tdu_slice/logs/5_eco.log flow/eco.tcl

build/tdu_slice/stamps/finish.sha1: build/tdu_slice/5_eco.odb constraints/tdu_slice.sdc flow/finish.tcl flow/extract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu_slice/6_final.odb: build/tdu_slice/stamps/finish.sha1
	$(FLOW_TIME) build/tdu_slice/reports/finish.time env LEVEL=tdu_slice \
		$(OPENROAD_RUN) -log build/tdu_slice/logs/6_final.log flow/finish.tcl

build/tdu_slice/6_final.gds: build/tdu_slice/6_final.odb flow/stream_gds.py
	$(FLOW_TIME) build/tdu_slice/reports/gds.time klayout -zz -rd def_file=build/tdu_slice/6_final.def \
		-rd gds_file=$@ -rd top_name=tdu_slice -r flow/stream_gds.py > build/tdu_slice/logs/6_gds.log

# The views are written one a session. Their stamp lists what was written,
# since the top's own rules name the view files themselves.
build/tdu_slice/stamps/views.sha1: build/tdu_slice/6_final.odb flow/slice_views.tcl constraints/tdu_slice.sdc
	for view in lef slow fast typical; do \
		env LEVEL=tdu_slice VIEW=$$view DATABASE=build/tdu_slice/6_final.odb PARASITICS=build/tdu_slice/6_final.spef \
			$(OPENROAD_RUN) -log build/tdu_slice/logs/6_view_$$view.log flow/slice_views.tcl || exit 1; \
	done
	sha1sum build/tdu_slice/views/tdu_slice.lef build/tdu_slice/views/tdu_slice_*.lib > $@

build/tdu_slice/reports/6_final.png: build/tdu_slice/6_final.gds flow/layout_image.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -r flow/layout_image.py

image-final-tdu_slice: build/tdu_slice/reports/6_final.png

floorplan-tdu_slice: build/tdu_slice/2_floorplan.odb
pdn-tdu_slice: build/tdu_slice/3_pdn.odb
place-tdu_slice: build/tdu_slice/4_place.odb
cts-tdu_slice: build/tdu_slice/5_cts.odb
route-tdu_slice: build/tdu_slice/5_route.odb
eco-tdu_slice: build/tdu_slice/5_eco.odb
finish-tdu_slice: build/tdu_slice/6_final.gds build/tdu_slice/stamps/views.sha1

# SIGN-OFF
# SIGNOFF_ARGS may add --record, as make signoff does.
signoff-tdu_slice: finish-tdu_slice
	signoff run signoff/tdu_slice.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/tdu_slice

# SCAN SHIFT
# SCAN_NETLIST may name the sign-off's final netlist instead, and
# BREAK_CHAIN=1 ties one flop's SI low, which the test must catch.
SCAN_NETLIST ?= build/tdu_slice/6_final.v
SCAN_SHIFT_DIR := build/tdu_slice/scan_shift
cell_models := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# The ECO slice calls the same rule with its own netlist and folder. Only
# the frozen slice's netlist is a prerequisite, so that the ECO's test never
# starts the ECO or the frozen flow under it.
define slice_scan_shift
scan-shift-$(1): tests/scan_shift/tdu_slice_scan_tb.sv tests/scan_shift/prepare_netlist.py
	@test -f $(2) || { echo "scan-shift-$(1): no $(2)"; exit 1; }
	mkdir -p $(3)
	python3 tests/scan_shift/prepare_netlist.py $(2) $(3)/netlist.v \
		$$(if $$(BREAK_CHAIN),--break-chain) > $(3)/flops.txt
	iverilog -g2012 -o $(3)/scan_shift.vvp -s tdu_slice_scan_tb tests/scan_shift/tdu_slice_scan_tb.sv \
		$(3)/netlist.v tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv $$(cell_models) \
		2> $(3)/compile.log || { cat $(3)/compile.log; exit 1; }
	vvp -n $(3)/scan_shift.vvp +flops=$$$$(cat $(3)/flops.txt) > $(3)/scan_shift.log; \
		status=$$$$?; tail -3 $(3)/scan_shift.log; exit $$$$status
endef

$(eval $(call slice_scan_shift,tdu_slice,$(SCAN_NETLIST),$(SCAN_SHIFT_DIR)))
scan-shift-tdu_slice: $(SCAN_NETLIST)

build/tdu_slice/6_final.v: build/tdu_slice/6_final.odb

# CONTINUOUS INTEGRATION
flow-ci: check-tdu_slice
