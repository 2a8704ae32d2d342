# Trace compressor build

include tools/tools.mk

BUILD := build
LANE := $(BUILD)/trace_lane
TOP := $(BUILD)/trace_compressor
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(KIT_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
SRAM_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
# The ECO steps enter only the ECO stages' stamps
FLOW_COMMON := $(filter-out flow/common/eco.tcl,$(sort $(wildcard flow/common/*.tcl)))
LANE_SDC := $(sort $(wildcard constraints/trace_lane/*.sdc))
TOP_SDC := $(sort $(wildcard constraints/trace_compressor/*.sdc))
# One layout serves both speed grades, so synthesis and layout work to the 150 MHz constraints
LANE_FLOW_SDC := constraints/trace_lane/func_150.sdc
TOP_FLOW_SDC := constraints/trace_compressor/func_150.sdc

# Merge a routed level's DEF with the layouts of its cells: $(call stream,def,block LEFs,block GDS,output,log)
# Read a partition's GDS ahead of the kit's, since it carries copies of kit cells that a later read would rename
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
stream = $(PYTHON_EXE) flow/common/stream.py --def $(1) --tech $(KIT)/sg13g2.lyt --map $(KIT)/sg13g2.map \
	--lef $(KIT)/lef/sg13g2_tech.lef --lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach lef,$(2),--lef $(lef)) \
	$(foreach gds,$(3),--gds $(gds)) --gds $(KIT)/gds/sg13g2_stdcell.gds --allow-empty '$(SRAM_EMPTY_CELLS)' \
	$(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# Parameters of the lane for a trial synthesis, such as FIFO_DEPTH=12
LANE_PARAMETERS ?=

.PHONY: unit-counts model bench bench-trace_lane bench-trace_compressor bench-latency-bad bench-bist-reset-bad test ci ci-flow-bad all synth lane-synth lane-floorplan lane-place lane-timing lane-views lane-clock lane-clock-timing \
	lane-route lane-final lane-final-timing top-synth top-floorplan top-place top-timing top-clock top-clock-timing \
	top-route top-final top-final-timing top-views \
	place timing clock route final images clean signoff signoff-scripts eco-spares-bad \
	ci ci-flow ci-equiv ci-early ci-floorplan ci-floorplan-bad ci-spares-bad FORCE

all: place timing

# Rewrite a stamp only when the content of its inputs or its settings change
stamp = @mkdir -p $(@D); { sha256sum $(1); echo "$(2)"; } > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# Lane synthesis
lane-synth: $(LANE)/1_synth.v
$(LANE)/synth.stamp: FORCE
	$(call stamp,$(RTL_COMMON) $(RTL_LANE) tools/synth.tcl tools/tools.mk $(LANE_SDC),$(LANE_PARAMETERS))
$(LANE)/1_synth.v: $(LANE)/synth.stamp
	$(call synthesize,trace_lane,$(LANE)/synth,$(RTL_COMMON) $(RTL_LANE),,$(LANE_PARAMETERS),$(LANE_FLOW_SDC),$(SRAM_LIB))
	cp $(LANE)/synth/synth.v $@
	cat $(LANE)/synth/counts.rpt

# Lane floorplan, scan swap and grid
lane-floorplan: $(LANE)/2_floorplan.odb
$(LANE)/floorplan.stamp: $(LANE)/1_synth.v FORCE
	$(call stamp,$< flow/trace_lane/setup.tcl flow/trace_lane/floorplan.tcl $(FLOW_COMMON) $(LANE_SDC))
$(LANE)/2_floorplan.odb: $(LANE)/floorplan.stamp
	$(call layout,flow/trace_lane/floorplan.tcl,$(LANE),$(LANE)/reports,$(LANE)/logs/2_floorplan.log)

# Lane placement, with the scan chains stitched after global placement
lane-place: $(LANE)/3_place.odb
$(LANE)/place.stamp: $(LANE)/2_floorplan.odb FORCE
	$(call stamp,$(LANE)/2_floorplan.def flow/trace_lane/setup.tcl flow/trace_lane/place.tcl $(FLOW_COMMON) $(LANE_SDC))
$(LANE)/3_place.odb: $(LANE)/place.stamp
	$(call layout,flow/trace_lane/place.tcl,$(LANE),$(LANE)/reports,$(LANE)/logs/3_place.log)

# Lane timing after placement, in each mode
lane-timing: $(LANE)/reports/timing_func.rpt $(LANE)/reports/timing_bist.rpt $(LANE)/reports/timing_shift.rpt
	@grep -h "^mode\|wns\|worst" $^
$(LANE)/reports/timing_%.rpt: $(LANE)/3_place.odb constraints/trace_lane/%.sdc $(LANE_SDC)
	$(call time_stage,$<,constraints/trace_lane/$*.sdc,$@,)

# Top synthesis, with the lane as a black box
top-synth: $(TOP)/1_synth.v
$(TOP)/synth.stamp: FORCE
	$(call stamp,$(RTL_COMMON) $(RTL_LANE) $(RTL_TOP) tools/synth.tcl tools/tools.mk $(TOP_SDC))
$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call synthesize,trace_compressor,$(TOP)/synth,$(RTL_COMMON) $(RTL_LANE) $(RTL_TOP),trace_lane,,$(TOP_FLOW_SDC),$(SRAM_LIB))
	cp $(TOP)/synth/synth.v $@
	cat $(TOP)/synth/counts.rpt

# Top floorplan on the lane's abstract
top-floorplan: $(TOP)/2_floorplan.odb
$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(LANE)/trace_lane.lef FORCE
	$(call stamp,$(TOP)/1_synth.v $(LANE)/trace_lane.lef $(LANE)/trace_lane_slow.lib flow/trace_compressor/setup.tcl flow/trace_compressor/floorplan.tcl $(FLOW_COMMON) $(TOP_SDC))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,flow/trace_compressor/floorplan.tcl,$(TOP),$(TOP)/reports,$(TOP)/logs/2_floorplan.log)

# Top placement
top-place: $(TOP)/3_place.odb
$(TOP)/place.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(TOP)/2_floorplan.def $(LANE)/trace_lane_slow.lib flow/trace_compressor/setup.tcl flow/trace_compressor/place.tcl $(FLOW_COMMON) $(TOP_SDC))
$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call layout,flow/trace_compressor/place.tcl,$(TOP),$(TOP)/reports,$(TOP)/logs/3_place.log)

# Top timing after placement, with the lane's slow view
top-timing: $(TOP)/reports/timing_func.rpt $(TOP)/reports/timing_bist.rpt $(TOP)/reports/timing_shift.rpt
	@grep -h "^mode\|wns\|worst" $^
$(TOP)/reports/timing_%.rpt: $(TOP)/3_place.odb constraints/trace_compressor/%.sdc $(TOP_SDC)
	$(call time_stage,$<,constraints/trace_compressor/$*.sdc,$@,$(LANE)/trace_lane_slow.lib)

# Lane clock tree, with timing and hold repair behind it
lane-clock: $(LANE)/4_cts.odb
$(LANE)/clock.stamp: $(LANE)/3_place.odb FORCE
	$(call stamp,$(LANE)/3_place.def flow/trace_lane/setup.tcl flow/trace_lane/clock.tcl $(FLOW_COMMON) $(LANE_SDC))
$(LANE)/4_cts.odb: $(LANE)/clock.stamp
	$(call layout,flow/trace_lane/clock.tcl,$(LANE),$(LANE)/reports,$(LANE)/logs/4_cts.log)
lane-clock-timing: $(LANE)/reports/cts_timing_func.rpt $(LANE)/reports/cts_timing_bist.rpt $(LANE)/reports/cts_timing_shift.rpt
	@grep -h "^mode\|wns\|worst" $^
$(LANE)/reports/cts_timing_%.rpt: $(LANE)/4_cts.odb constraints/trace_lane/%.sdc $(LANE_SDC)
	$(call time_stage,$<,constraints/trace_lane/$*.sdc,$@,,1)

# Lane routing: global route and its repair, antenna diodes, fill and detailed route
lane-route: $(LANE)/5_route.odb
$(LANE)/route.stamp: $(LANE)/4_cts.odb FORCE
	$(call stamp,$(LANE)/4_cts.def flow/trace_lane/setup.tcl flow/trace_lane/route.tcl $(FLOW_COMMON) $(LANE_SDC))
$(LANE)/5_route.odb: $(LANE)/route.stamp
	$(call layout,flow/trace_lane/route.tcl,$(LANE),$(LANE)/reports,$(LANE)/logs/5_route.log)

# Lane final database, netlists, constraints, parasitics and GDS
lane-final: $(LANE)/6_final.gds
$(LANE)/final.stamp: $(LANE)/5_eco.odb FORCE
	$(call stamp,$(LANE)/5_eco.def flow/trace_lane/setup.tcl flow/trace_lane/finish.tcl $(FLOW_COMMON) $(LANE_SDC))
$(LANE)/6_final.odb: $(LANE)/final.stamp
	$(call layout,flow/trace_lane/finish.tcl,$(LANE),$(LANE)/reports,$(LANE)/logs/6_final.log)
$(LANE)/6_final.gds: $(LANE)/6_final.odb flow/common/stream.py
	$(call stream,$(LANE)/6_final.def,$(SRAM_LEF),$(SRAM_GDS),$@,$(LANE)/logs/6_final_gds.log)

# Lane timing after routing, on extracted wires, in each mode
lane-final-timing: $(LANE)/reports/final_timing_func.rpt $(LANE)/reports/final_timing_bist.rpt $(LANE)/reports/final_timing_shift.rpt
	@grep -h "^mode\|wns\|worst" $^
$(LANE)/reports/final_timing_%.rpt: $(LANE)/6_final.odb constraints/trace_lane/%.sdc $(LANE_SDC)
	$(call time_stage,$<,constraints/trace_lane/$*.sdc,$@,,1,$(LANE)/6_final.spef)

# Lane abstract and timing views for the top, from the routed lane, one run a corner
lane-views: $(LANE)/trace_lane.lef
$(LANE)/views.stamp: $(LANE)/6_final.odb FORCE
	$(call stamp,$(LANE)/6_final.def $(LANE)/6_final.spef flow/trace_lane/views.tcl $(FLOW_COMMON) $(LANE_SDC))
$(LANE)/trace_lane.lef: $(LANE)/views.stamp
	for corner in slow typ fast; do \
		export VIEWS_CORNER=$$corner; \
		$(call layout,flow/trace_lane/views.tcl,$(LANE),$(LANE)/reports,$(LANE)/logs/views_$$corner.log); \
	done

# Top clock tree
top-clock: $(TOP)/4_cts.odb
$(TOP)/clock.stamp: $(TOP)/3_place.odb FORCE
	$(call stamp,$(TOP)/3_place.def $(LANE)/trace_lane_slow.lib $(LANE)/trace_lane_fast.lib flow/trace_compressor/setup.tcl flow/trace_compressor/clock.tcl $(FLOW_COMMON) $(TOP_SDC))
$(TOP)/4_cts.odb: $(TOP)/clock.stamp
	$(call layout,flow/trace_compressor/clock.tcl,$(TOP),$(TOP)/reports,$(TOP)/logs/4_cts.log)
top-clock-timing: $(TOP)/reports/cts_timing_func.rpt $(TOP)/reports/cts_timing_bist.rpt $(TOP)/reports/cts_timing_shift.rpt
	@grep -h "^mode\|wns\|worst" $^
$(TOP)/reports/cts_timing_%.rpt: $(TOP)/4_cts.odb constraints/trace_compressor/%.sdc $(TOP_SDC)
	$(call time_stage,$<,constraints/trace_compressor/$*.sdc,$@,$(LANE)/trace_lane_slow.lib,1)

# Top routing, on the routed lane's abstract and views
top-route: $(TOP)/5_route.odb
$(TOP)/route.stamp: $(TOP)/4_cts.odb FORCE
	$(call stamp,$(TOP)/4_cts.def $(LANE)/trace_lane_slow.lib $(LANE)/trace_lane_fast.lib flow/trace_compressor/setup.tcl flow/trace_compressor/route.tcl $(FLOW_COMMON) $(TOP_SDC))
$(TOP)/5_route.odb: $(TOP)/route.stamp
	$(call layout,flow/trace_compressor/route.tcl,$(TOP),$(TOP)/reports,$(TOP)/logs/5_route.log)

# Top final database, netlists, constraints, parasitics and GDS, with the lane's GDS
top-final: $(TOP)/6_final.gds
$(TOP)/final.stamp: $(TOP)/5_eco.odb FORCE
	$(call stamp,$(TOP)/5_eco.def flow/trace_compressor/setup.tcl flow/trace_compressor/finish.tcl $(FLOW_COMMON) $(TOP_SDC))
$(TOP)/6_final.odb: $(TOP)/final.stamp
	$(call layout,flow/trace_compressor/finish.tcl,$(TOP),$(TOP)/reports,$(TOP)/logs/6_final.log)
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(LANE)/6_final.gds flow/common/stream.py
	$(call stream,$(TOP)/6_final.def,$(SRAM_LEF) $(LANE)/trace_lane.lef,$(LANE)/6_final.gds $(SRAM_GDS),$@,$(TOP)/logs/6_final_gds.log)

# Top timing after routing, on extracted wires and the lane's slow view, in each mode, for the results in $(1)
define top_final_timing
$(1)/reports/final_timing_%.rpt: $(1)/6_final.odb constraints/trace_compressor/%.sdc $$(TOP_SDC)
	$$(call time_stage,$$<,constraints/trace_compressor/$$*.sdc,$$@,$$(LANE)/trace_lane_slow.lib,1,$(1)/6_final.spef)
endef
top-final-timing: $(TOP)/reports/final_timing_func.rpt $(TOP)/reports/final_timing_bist.rpt $(TOP)/reports/final_timing_shift.rpt
	@grep -h "^mode\|wns\|worst" $^
$(eval $(call top_final_timing,$(TOP)))

# Top abstract and timing views for the chip, from the routed top in $(1) and the lane's view of the same corner,
# one run a corner
define top_views
$(1)/views.stamp: $(1)/6_final.odb $$(LANE)/trace_lane.lef FORCE
	$$(call stamp,$(1)/6_final.def $(1)/6_final.spef $$(LANE)/trace_lane.lef $$(foreach corner,slow typ fast,$$(LANE)/trace_lane_$$(corner).lib) \
		flow/trace_compressor/setup.tcl flow/trace_compressor/views.tcl $$(FLOW_COMMON) $$(TOP_SDC))
$(1)/trace_compressor.lef: $(1)/views.stamp
	for corner in slow typ fast; do \
		export VIEWS_CORNER=$$$$corner; \
		$$(call layout,flow/trace_compressor/views.tcl,$(1),$(1)/reports,$(1)/logs/views_$$$$corner.log); \
	done
endef
top-views: $(TOP)/trace_compressor.lef
$(eval $(call top_views,$(TOP)))

# The metal-only ECO's connection check on a database with one pin moved beyond the patch, which it must refuse
ECO_CASES := tests/cases/eco_connections
eco-spares-bad:
	@mkdir -p $(BUILD); python3 flow/common/eco_check.py --start $(ECO_CASES)/start.txt --final $(ECO_CASES)/final.txt \
		--used $(ECO_CASES)/used.txt > $(BUILD)/eco-spares-bad.txt; status=$$?; cat $(BUILD)/eco-spares-bad.txt; \
	python3 flow/common/eco_check.py --start $(ECO_CASES)/start.txt --final $(ECO_CASES)/final.txt \
		--used $(ECO_CASES)/used_all.txt > $(BUILD)/eco-spares-good.txt; good=$$?; \
	if [ $$status -ne 0 ] && [ $$good -eq 0 ] && grep -q "^FAIL pin _1234_/A moved" $(BUILD)/eco-spares-bad.txt; then \
		echo "PASS the ECO check refused a pin moved beyond the patch, and passed it once declared"; \
	else echo "FAIL the ECO check missed a pin moved beyond the patch (exit $$status, declared $$good)"; exit 1; fi

# Cell counts of the top's units, each synthesized alone with the lane as a black box
TOP_UNITS := trace_merge trace_packer trace_buffer ahb_slave mbist_controller
unit-counts:
	@for unit in $(TOP_UNITS); do \
		$(call synthesize,$$unit,$(BUILD)/units/$$unit,$(RTL_COMMON) $(RTL_LANE) $(RTL_TOP),trace_lane,,$(TOP_FLOW_SDC),$(SRAM_LIB)); \
		grep logic $(BUILD)/units/$$unit/counts.rpt; \
	done

synth: lane-synth top-synth
place: lane-place top-place
timing: lane-timing top-timing
clock: lane-clock top-clock
route: lane-route top-route
final: lane-final top-final

# Pictures of the placed and routed levels, and congestion maps drawn from the flow's own global routes
images: doc/images/trace_lane.png doc/images/trace_compressor.png doc/images/trace_lane_routed.png \
	doc/images/trace_lane_congestion.png doc/images/trace_compressor_routed.png doc/images/trace_compressor_congestion.png
doc/images/trace_lane.png: $(LANE)/3_place.odb
	PICTURE_DEF=$(LANE)/3_place.def PICTURE_LEFS= PICTURE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(LANE)/logs/picture.log 2>&1
	pngquant --force --quality=60-85 --output $@ $@
doc/images/trace_compressor.png: $(TOP)/3_place.odb
	PICTURE_DEF=$(TOP)/3_place.def PICTURE_LEFS=$(LANE)/trace_lane.lef PICTURE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/picture.log 2>&1
	pngquant --force --quality=60-85 --output $@ $@

doc/images/trace_lane_routed.png: $(LANE)/6_final.odb
	PICTURE_DEF=$(LANE)/6_final.def PICTURE_LEFS= PICTURE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(LANE)/logs/picture_routed.log 2>&1
	pngquant --force --quality=60-85 --output $@ $@
doc/images/trace_lane_congestion.png: $(LANE)/5_route.odb flow/common/congestion_map.py
	export GUIDES_SETUP=flow/trace_lane/setup.tcl GUIDES_DB=$(LANE)/5_1_global.odb GUIDES_FILE=$(LANE)/5_1_global.guide; \
		$(call layout,flow/common/guides.tcl,$(LANE),$(LANE)/reports,$(LANE)/logs/guides.log)
	$(PYTHON_EXE) flow/common/congestion_map.py --guides $(LANE)/5_1_global.guide --def $(LANE)/5_1_global.def \
		--setup flow/trace_lane/setup.tcl --lef $(SRAM_LEF) --output $@
	pngquant --force --quality=60-85 --output $@ $@

doc/images/trace_compressor_routed.png: $(TOP)/6_final.odb
	PICTURE_DEF=$(TOP)/6_final.def PICTURE_LEFS=$(LANE)/trace_lane.lef PICTURE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1
	pngquant --force --quality=60-85 --output $@ $@
doc/images/trace_compressor_congestion.png: $(TOP)/5_route.odb flow/common/congestion_map.py
	export GUIDES_SETUP=flow/trace_compressor/setup.tcl GUIDES_DB=$(TOP)/5_1_global.odb GUIDES_FILE=$(TOP)/5_1_global.guide; \
		$(call layout,flow/common/guides.tcl,$(TOP),$(TOP)/reports,$(TOP)/logs/guides.log)
	$(PYTHON_EXE) flow/common/congestion_map.py --guides $(TOP)/5_1_global.guide --def $(TOP)/5_1_global.def \
		--setup flow/trace_compressor/setup.tcl --lef $(LANE)/trace_lane.lef --lef $(SRAM_LEF) --output $@
	pngquant --force --quality=60-85 --output $@ $@

# Reference model on the project's own cases
model:
	python3 -m model.run tests/cases

# Lock, design, testbench, coverage and mutant checks of each level, in folders of their own so that a whole run is kept
bench: bench-trace_lane bench-trace_compressor
bench-trace_lane:
	signoff run signoff/trace_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/trace_lane.bench
bench-trace_compressor:
	signoff run signoff/trace_compressor.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/trace_compressor.bench

# Latency run on each bad input in tests/cases, which must fail it with the message that the case names
LATENCY_BENCH := $(BUILD)/bench-latency
bench-latency-bad:
	@mkdir -p $(LATENCY_BENCH); \
	verilator --binary --timing -Wno-fatal --top-module trace_compressor_tb -f tb/files.f --Mdir $(LATENCY_BENCH) -j 4 \
		> $(LATENCY_BENCH)/build.log 2>&1 || { tail -20 $(LATENCY_BENCH)/build.log; exit 1; }; \
	status=0; \
	for case in tests/cases/latency_*.f; do \
		name=$$(basename $$case .f); \
		expected=$$(sed -n 's|^// fails with: ||p' $$case); \
		echo "bench-latency-bad: $$name"; \
		$(LATENCY_BENCH)/Vtrace_compressor_tb +test=latency $$(grep -v '^//' $$case) > $(LATENCY_BENCH)/$$name.log 2>&1; \
		run=$$?; \
		if [ -n "$$expected" ] && [ $$run -ne 0 ] && grep '^BENCH FAIL' $(LATENCY_BENCH)/$$name.log | grep -qF "$$expected"; then \
			echo "PASS $$name: $$(grep -m1 '^BENCH FAIL' $(LATENCY_BENCH)/$$name.log)"; \
		else \
			echo "FAIL $$name: the latency run exited $$run without '$$expected'"; status=1; \
		fi; \
	done; \
	exit $$status

# The reset run's march cut by a reset, on the RTL with the BIST controller's state left out of reset
# At each of the four reset points the run must fail at the ports: BIST_STATUS, STATUS[6] or irq show a march
# going on in the quiet cycles after the reset. The SRAM model's checks and the decoder may fail as well, so the
# run goes on after the first error.
BIST_RESET_BENCH := $(BUILD)/bench-bist-reset
BIST_RESET_OFFSETS := 1 5 1300 2566
bench-bist-reset-bad:
	@rm -rf $(BIST_RESET_BENCH); mkdir -p $(BIST_RESET_BENCH); cp -r rtl $(BIST_RESET_BENCH)/rtl; \
	patch -p1 -s -d $(BIST_RESET_BENCH) < tests/cases/mutant_bist_state_reset.patch \
		|| { echo "FAIL tests/cases/mutant_bist_state_reset.patch does not apply to rtl/"; exit 1; }; \
	sed 's|^rtl/|$(BIST_RESET_BENCH)/rtl/|' tb/files.f > $(BIST_RESET_BENCH)/files.f; \
	verilator --binary --timing -Wno-fatal --top-module trace_compressor_tb -f $(BIST_RESET_BENCH)/files.f \
		--Mdir $(BIST_RESET_BENCH)/obj -j 4 > $(BIST_RESET_BENCH)/build.log 2>&1 \
		|| { tail -20 $(BIST_RESET_BENCH)/build.log; exit 1; }; \
	status=0; \
	for offset in $(BIST_RESET_OFFSETS); do \
		log=$(BIST_RESET_BENCH)/offset_$$offset.log; \
		$(BIST_RESET_BENCH)/obj/Vtrace_compressor_tb +test=bist_reset +bist_reset_offset=$$offset \
			+verilator+error+limit+100000 > $$log 2>&1; \
		run=$$?; \
		line=$$(grep -m1 -E "^BENCH FAIL: bist_reset $$offset: [0-9]+ cycles after the reset BIST_STATUS" $$log); \
		if [ $$run -ne 0 ] && [ -n "$$line" ]; then \
			echo "PASS bench-bist-reset-bad $$offset: $$line"; \
		else \
			echo "FAIL bench-bist-reset-bad $$offset: the run exited $$run without a march seen after the reset"; status=1; \
		fi; \
	done; \
	exit $$status

# Everything that CI runs
test: model bench gating-lane gating-top ci

# CI: every check of the flow
ci: bench-bist-reset-bad ci-flow ci-equiv ci-early ci-floorplan ci-spares-bad eco-spares-bad mutant-proofs-bad mutant-witness mutant-witness-bad \
	mutant-witness-top mutant-witness-top-bad antenna-strict-bad masks-bad-small top-pins-bad flat-timing-bad-report \
	flat-timing-bad-compare flat-timing-bad-grade flat-timing-good-grade lane-pins-bad gating-lane-bad gating-top-bad \
	power-breakdown-bad

# CI: the lane through placement, held to its checks, and reports with faults that must fail
ci-flow: lane-place ci-flow-bad
	$(call flow_checks,$(LANE)/reports)
ci-flow-bad:
	@mkdir -p $(BUILD); $(call flow_checks,tests/cases/flow_reports_bad) > $(BUILD)/ci-flow-bad.txt; \
	status=$$?; cat $(BUILD)/ci-flow-bad.txt; \
	if [ $$status -ne 0 ] && [ $$(grep -c "^FAIL" $(BUILD)/ci-flow-bad.txt) -eq 3 ]; then \
		echo "PASS the flow checks refused a missing port, two unconstrained endpoints and an open VDD"; \
	else echo "FAIL the flow checks missed a fault in the bad reports"; exit 1; fi

# CI: the lane's last netlist against its RTL
ci-equiv: lane-place
	$(call prove,trace_lane,$(LANE)/equiv,$(RTL_COMMON) $(RTL_LANE),$(LANE)/3_place.v,$(LANE)/synth/stages,$(SRAM_LIB))

# CI: early sign-off of both placed levels, each failing the target
ci-early: lane-place top-place
	@status=0; \
	signoff run signoff/trace_lane.toml --early $(LANE)/3_place.def || status=1; \
	signoff run signoff/trace_compressor.toml --early $(TOP)/3_place.def || status=1; \
	exit $$status

# CI: both placed levels against the floorplan and scan targets, and a bad case that must fail
ci-floorplan: lane-place top-place ci-floorplan-bad
	@status=0; \
	python3 flow/check_floorplan.py trace_lane $(LANE)/3_place.def || status=1; \
	python3 flow/check_floorplan.py trace_compressor $(TOP)/3_place.def || status=1; \
	exit $$status
ci-floorplan-bad:
	@mkdir -p $(BUILD); python3 flow/check_floorplan.py trace_lane tests/cases/lane_stride_table_r0.def > $(BUILD)/ci-floorplan-bad.txt; \
	status=$$?; cat $(BUILD)/ci-floorplan-bad.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL macro orientation stride" $(BUILD)/ci-floorplan-bad.txt; then \
		echo "PASS the floorplan check refused a stride table in R0"; \
	else echo "FAIL the floorplan check missed a stride table in R0"; exit 1; fi

# CI: the layout stages' spare check on a case with one spare taken out, which it must refuse
SPARES_CASE := tests/cases/spares_missing.def
ci-spares-bad:
	@mkdir -p $(BUILD)/spares_bad; \
	expected=$$(sed -n 's|^# fails with: ||p' $(SPARES_CASE)); \
	( export SPARES_DEF=$(SPARES_CASE) SPARES_MADE=$$(sed -n 's|^# made: ||p' $(SPARES_CASE)); \
		$(call layout,flow/common/spares_case.tcl,$(BUILD)/spares_bad,$(BUILD)/spares_bad,$(BUILD)/spares_bad/check.log) ) \
		> /dev/null; \
	status=$$?; \
	if [ $$status -ne 0 ] && [ -n "$$expected" ] && grep -qF "$$expected" $(BUILD)/spares_bad/check.log; then \
		echo "PASS the spare check refused a missing spare: $$(grep -m1 -F "$$expected" $(BUILD)/spares_bad/check.log)"; \
	else echo "FAIL the spare check missed a missing spare (exit $$status)"; exit 1; fi

clean:
	rm -rf $(LANE) $(TOP)

FORCE:

# Sign-off of both levels at both speed grades from their sources: the command on each configuration, the lane's
# before its top and the 150 MHz grade's before the 133 MHz one, then the project's own scripts
# Give SIGNOFF_FLAGS=--record after a change that moves the recorded figures, and commit runs/signoff.csv
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := trace_lane_150 trace_lane trace_compressor_150 trace_compressor
signoff: lane-views top-final
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every configuration and every own script passed"; \
	else echo "signoff: a configuration or an own script failed, see above"; fi; \
	exit $$status

# The own scripts at both grades. Scan shift, the reset checks and the targets do not depend on the period, so they
# run once. The flat timing on the sign-off's extraction reads the whole runs above.
SIGNOFF_SCRIPTS := scan-shift reset-x reset-x-rtl targets flat-timing flat-timing-signoff gate-bist flat-timing-150 \
	flat-timing-signoff-150 gate-bist-150 top-pins lane-pins gating-lane gating-top power-accesses power-breakdown
signoff-scripts:
	@if $(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS); then echo "signoff-scripts: every own script passed"; \
	else echo "signoff-scripts: an own script failed, see above"; exit 1; fi

# Timing ECO stages between routing and the final databases
include flow/eco.mk

# Own sign-off scripts
include verify/gate_bist.mk
include verify/targets.mk
include verify/scan.mk
include verify/flat.mk
include verify/mutants.mk
include verify/antenna.mk
include verify/masks.mk
include verify/grade.mk
include verify/gating.mk
include verify/power.mk
include verify/buffers.mk

# Hand-off views and generated documents
include flow/handoff/handoff.mk
