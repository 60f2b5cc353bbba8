# TOP LEVEL
# The top sees each slice through its abstract and its Liberty views, which
# the slice's finish rule writes from the routed slice, one corner a session.
# Synthesis of the top is the shared rule, which keeps tdu_slice as a black
# box.

SLICE_VIEWS := build/tdu_slice/views
slice_views := $(SLICE_VIEWS)/tdu_slice.lef $(foreach corner,slow fast typical,$(SLICE_VIEWS)/tdu_slice_$(corner).lib)
TOP_OPENROAD = $(FLOW_TIME) build/tdu/reports/$(1).time env LEVEL=tdu $(OPENROAD_RUN) -log build/tdu/logs/$(2).log

.PHONY: pins-tdu floorplan-tdu pdn-tdu place-tdu cts-tdu route-tdu eco-tdu finish-tdu check-top image-top \
	signoff-tdu flat-timing

$(slice_views): build/tdu_slice/stamps/views.sha1

# PIN PLAN
pins-tdu:
	tclsh flow/make_pins.tcl

# STAGES
# The committed pin table must be what its generator writes now.
build/tdu/stamps/floorplan.sha1: build/tdu/1_synth.v $(slice_views) \
		constraints/tdu.sdc constraints/tdu_pins.csv flow/make_pins.tcl flow/top_floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu/2_floorplan.odb: build/tdu/stamps/floorplan.sha1
	tclsh flow/make_pins.tcl build/tdu/tdu_pins.csv
	cmp build/tdu/tdu_pins.csv constraints/tdu_pins.csv
	$(call TOP_OPENROAD,floorplan,2_floorplan) flow/top_floorplan.tcl

build/tdu/stamps/pdn.sha1: build/tdu/2_floorplan.odb flow/top_pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu/3_pdn.odb: build/tdu/stamps/pdn.sha1
	$(call TOP_OPENROAD,pdn,3_pdn) flow/top_pdn.tcl

build/tdu/stamps/place.sha1: build/tdu/3_pdn.odb $(slice_views) constraints/tdu.sdc flow/top_place.tcl flow/top_scan.tcl flow/top_datapath.tcl flow/top_groute.tcl \
		$(FLOW_COMMON) FORCE
	$(stamp)

build/tdu/4_place.odb: build/tdu/stamps/place.sha1
	$(call TOP_OPENROAD,place,4_place) flow/top_place.tcl

build/tdu/stamps/cts.sha1: build/tdu/4_place.odb constraints/tdu.sdc flow/top_cts.tcl flow/top_clock.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu/5_cts.odb: build/tdu/stamps/cts.sha1
	$(call TOP_OPENROAD,cts,5_cts) flow/top_cts.tcl

build/tdu/stamps/route.sha1: build/tdu/5_cts.odb constraints/tdu.sdc flow/top_route.tcl flow/top_clock.tcl flow/top_groute.tcl flow/top_route_margins.tcl flow/extract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu/5_route.odb: build/tdu/stamps/route.sha1
	$(call TOP_OPENROAD,route,5_route) flow/top_route.tcl

# The ECO stage repairs what the extracted route still misses, or takes the
# routed database as it is.
build/tdu/stamps/eco.sha1: build/tdu/5_route.odb constraints/tdu.sdc flow/eco.tcl flow/top_clock.tcl flow/top_groute.tcl flow/extract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu/5_eco.odb: build/tdu/stamps/eco.sha1
	$(call TOP_OPENROAD,eco,5_eco) flow/eco.tcl

build/tdu/stamps/finish.sha1: build/tdu/5_eco.odb constraints/tdu.sdc flow/top_finish.tcl flow/top_clock.tcl flow/extract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/tdu/6_final.odb: build/tdu/stamps/finish.sha1
	$(call TOP_OPENROAD,finish,6_final) flow/top_finish.tcl

# The slice's own GDS fills its cells.
build/tdu/6_final.gds: build/tdu/6_final.odb build/tdu_slice/6_final.gds $(slice_views) flow/top_stream_gds.py
	$(FLOW_TIME) build/tdu/reports/gds.time klayout -zz -rd def_file=build/tdu/6_final.def -rd gds_file=$@ \
		-rd top_name=tdu -rd block_name=tdu_slice -rd block_lef=$(SLICE_VIEWS)/tdu_slice.lef \
		-rd block_gds=build/tdu_slice/6_final.gds -r flow/top_stream_gds.py > build/tdu/logs/6_gds.log

build/tdu/reports/6_final.png: build/tdu/6_final.gds flow/top_layout_image.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -r flow/top_layout_image.py

floorplan-tdu: build/tdu/2_floorplan.odb
pdn-tdu: build/tdu/3_pdn.odb
place-tdu: build/tdu/4_place.odb
cts-tdu: build/tdu/5_cts.odb
route-tdu: build/tdu/5_route.odb
eco-tdu: build/tdu/5_eco.odb
finish-tdu: build/tdu/6_final.gds
image-top: build/tdu/reports/6_final.png

# FLOORPLAN CHECK
# DATABASE may name a later stage of the top.
check-top: build/tdu/4_place.odb flow/check_floorplan_top.tcl
	env LEVEL=tdu $(OPENROAD_RUN) flow/check_floorplan_top.tcl

# SIGN-OFF
# The levels check reads the slice's own run, which must stand beside it.
signoff-tdu: finish-tdu
	signoff run signoff/tdu.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/tdu

# FLAT TIMING
# Both levels as signed off, one session a mode and corner, all run before
# it fails. FLAT_MODES and FLAT_CORNERS may pick one of each for a short run.
# The ECO levels call the same rule with their own sign-off runs, build
# folder and kit.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

define flat_timing
$(1): flow/flat_timing.tcl constraints/tdu.sdc
	@for run in $(2) $(3); do \
		test -d $$$$run || { echo "$(1): no sign-off run in $$$$run"; exit 1; }; \
	done
	@mkdir -p $(4)/logs $(4)/reports; \
	status=0; for mode in $$(FLAT_MODES); do for corner in $$(FLAT_CORNERS); do \
		env LEVEL=tdu SIGNOFF_MODE=$$$$mode CORNER=$$$$corner SLICE_RUN=$(2) TOP_RUN=$(3) \
			FLAT_TIMING_DIR=$(4)/flat_timing $(if $(5),KIT_DIR=$(5)) \
			$$(FLOW_TIME) $(4)/reports/flat_timing_$$$${mode}_$$$$corner.time \
			sta -no_init -no_splash -threads $$(THREADS) -exit flow/flat_timing.tcl \
			> $(4)/logs/flat_timing_$$$${mode}_$$$$corner.log 2>&1 || status=1; \
		grep -E '^(func|shift) |FAIL|^flat timing' $(4)/logs/flat_timing_$$$${mode}_$$$$corner.log; \
	done; done; exit $$$$status
endef

$(eval $(call flat_timing,flat-timing,build/signoff/tdu_slice,build/signoff/tdu,build/tdu))

# SCAN SHIFT OF THE BLOCK
# All nine chains at once, from the top's netlist with the slice's netlist
# in each of its eight slices. The netlists are read as they stand and are
# not prerequisites, so that this rule never starts a stage of either flow.
# TOP_SCAN_NETLIST may name a netlist written from the placed top, and
# BREAK_CHAIN=1 ties one flop's SI low, which the test must catch.
TOP_SCAN_NETLIST ?= build/tdu/6_final.v
SLICE_SCAN_NETLIST ?= build/tdu_slice/6_final.v
TDU_SCAN_SHIFT_DIR := build/tdu/scan_shift

.PHONY: scan-shift-tdu

# The ECO levels call the same rule with their own netlists and folder.
define block_scan_shift
scan-shift-$(1): tests/scan_shift/tdu_scan_tb.sv tests/scan_shift/trace_chains.py
	@for netlist in $(2) $(3); do \
		test -f $$$$netlist || { echo "scan-shift-$(1): no $$$$netlist"; exit 1; }; \
	done
	mkdir -p $(4)
	python3 tests/scan_shift/trace_chains.py $(2) $(3) $(4) \
		$$(if $$(BREAK_CHAIN),--break-chain) > $(4)/chains.txt; \
		status=$$$$?; cat $(4)/chains.txt; exit $$$$status
	iverilog -g2012 -o $(4)/scan_shift.vvp -s tdu_scan_tb tests/scan_shift/tdu_scan_tb.sv \
		$(4)/top_netlist.v $(4)/slice_netlist.v \
		tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv $$(cell_models) \
		2> $(4)/compile.log || { cat $(4)/compile.log; exit 1; }
	$$(FLOW_TIME) $(4)/scan_shift.time vvp -n $(4)/scan_shift.vvp \
		$$$$(cat $(4)/chains.args) > $(4)/scan_shift.log; \
		status=$$$$?; tail -3 $(4)/scan_shift.log; tail -1 $(4)/scan_shift.time; \
		exit $$$$status
endef

$(eval $(call block_scan_shift,tdu,$(TOP_SCAN_NETLIST),$(SLICE_SCAN_NETLIST),$(TDU_SCAN_SHIFT_DIR)))
