# ============================================================================
# Makefile    Build stages of purchase_rrt
# ============================================================================

include flow/config.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

OPENROAD     := openroad -exit -no_init -threads $(THREADS)

.PHONY: picture picture_final ci ci_model ci_function ci_flow ci_early ci_layout check_placed check_placed_bad synth synth_timing floorplan place check_layout signoff model clean FORCE
.DEFAULT_GOAL := synth

synth:        $(BUILD_DIR)/1_synth.v
synth_timing: $(REPORT_DIR)/synth_timing.txt
floorplan:    $(BUILD_DIR)/2_floorplan.odb
place:        $(BUILD_DIR)/4_place_detail.odb

# ============================================================================
# Content stamps
# ============================================================================
# A stamp holds the sha256 of a step's input files and the values of its
# settings. It is rewritten only when that content differs, so a step reruns
# when its inputs change and never for a date alone.

define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))'); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; \
	 else mv -f $@.next $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# ============================================================================
# Liberty
# ============================================================================
# The kit ships most Liberty compressed, and the tools read plain copies.

$(LIB_DIR)/%.lib: | $(LIB_DIR)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	   gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.part && mv -f $@.part $@; \
	 else \
	   ln -sf $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; \
	 fi

$(LIB_DIR) $(REPORT_DIR) $(LOG_DIR):
	@mkdir -p $@

LIBRARIES   := $(sort $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST))
CONSTRAINTS := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)

# ============================================================================
# Synthesis
# ============================================================================

# The package comes first. The clock gate and tie wrappers are replaced by
# the flow's own, which instantiate the kit's ICG and tie cells.
RTL_FILES   := rtl/rrt_pkg.sv \
               $(filter-out rtl/rrt_pkg.sv rtl/rrt_clock_gate.sv rtl/rrt_tie.sv,$(sort $(wildcard rtl/*.sv))) \
               flow/rrt_clock_gate.v flow/rrt_tie.v
RTL_HEADERS := $(sort $(wildcard rtl/*.svh))

SYNTH_SETTINGS := DESIGN RTL_FILES SYNTH_PARAMETERS SYNTH_LIBS SYNTH_FLOP_LIB \
                  SYNTH_MACRO_LIB SYNTH_MACROS SYNTH_CLOCK_PS SYNTH_ABC_ROUNDS \
                  SYNTH_DONT_USE SYNTH_ABC_DRIVER SYNTH_ABC_LOAD_FF \
                  SYNTH_TIE_HIGH SYNTH_TIE_LOW SYNTH_BUFFER

export $(SYNTH_SETTINGS) MACRO BUILD_DIR

$(STAMP_DIR)/synth.sha256: flow/synth.tcl $(RTL_FILES) $(RTL_HEADERS) FORCE
	$(call write_stamp,$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha256 | $(LIBRARIES) $(REPORT_DIR) $(LOG_DIR)
	OUT_NETLIST='$@.part' yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	mv -f $@.part $@
	ln -sf $(@F) $(BUILD_DIR)/synth.v
	@cat $(REPORT_DIR)/synth_stat.txt

# Netlist timing at SS, with ideal clocks and no wires
$(REPORT_DIR)/synth_timing.txt: $(BUILD_DIR)/1_synth.v flow/report_timing.tcl $(CONSTRAINTS) | $(LIB_SLOW)
	IN_NETLIST='$<' OUT_REPORT='$@.part' \
	sta -no_init -no_splash -threads $(THREADS) -exit flow/report_timing.tcl > $(LOG_DIR)/synth_timing.log
	mv -f $@.part $@
	@head -5 $@

# ============================================================================
# Floorplan, scan replacement and power grid
# ============================================================================

STAGE_SETTINGS := DESIGN SDC_FUNC SDC_SHIFT PLATFORM_DIR LIB_DIR LIB_SLOW LIB_TYPICAL \
                  LIB_FAST TECH_LEF CELL_LEFS MACRO_LEFS SCAN_ENABLE MIN_ROUTING_LAYER \
                  MAX_ROUTING_LAYER PLACE_REPAIR_TNS REPORT_DIR THREADS

export $(STAGE_SETTINGS)

$(STAMP_DIR)/floorplan.sha256: $(BUILD_DIR)/1_synth.v flow/floorplan.py $(CONSTRAINTS) FORCE
	$(call write_stamp,$(STAGE_SETTINGS))

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sha256 | $(LIBRARIES) $(LOG_DIR)
	IN_NETLIST='$(BUILD_DIR)/1_synth.v' OUT_DB='$@.part' \
	$(OPENROAD) -python flow/floorplan.py 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log
	mv -f $@.part $@

$(STAMP_DIR)/scan.sha256: $(BUILD_DIR)/2_1_floorplan.odb flow/scan_replace.py FORCE
	$(call write_stamp,$(STAGE_SETTINGS))

$(BUILD_DIR)/2_2_scan.odb: $(STAMP_DIR)/scan.sha256 | $(LOG_DIR)
	IN_DB='$(BUILD_DIR)/2_1_floorplan.odb' OUT_DB='$@.part' \
	$(OPENROAD) -python flow/scan_replace.py 2>&1 | tee $(LOG_DIR)/2_2_scan.log
	mv -f $@.part $@

$(STAMP_DIR)/pdn.sha256: $(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl FORCE
	$(call write_stamp,$(STAGE_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/pdn.sha256 | $(LOG_DIR)
	IN_DB='$(BUILD_DIR)/2_2_scan.odb' OUT_DB='$@.part' \
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_3_pdn.log
	mv -f $@.part $@

# ============================================================================
# Placement
# ============================================================================

$(STAMP_DIR)/place_global.sha256: $(BUILD_DIR)/2_floorplan.odb flow/place.tcl flow/free_test_inputs.tcl flow/change_order_ties.tcl $(CONSTRAINTS) FORCE
	$(call write_stamp,$(STAGE_SETTINGS))

$(BUILD_DIR)/3_place_global.odb: $(STAMP_DIR)/place_global.sha256 | $(LOG_DIR)
	PLACE_STEP=global IN_DB='$(BUILD_DIR)/2_floorplan.odb' OUT_DB='$@.part' \
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_place_global.log
	mv -f $@.part $@

# Scan chains stitched by location on the globally placed flops
SCAN_SETTINGS := $(STAGE_SETTINGS) SCAN_CHAINS

export SCAN_CHAINS

$(STAMP_DIR)/scan_stitch.sha256: $(BUILD_DIR)/3_place_global.odb flow/scan_stitch.py FORCE
	$(call write_stamp,$(SCAN_SETTINGS))

$(BUILD_DIR)/3_scan_chains.odb: $(STAMP_DIR)/scan_stitch.sha256 | $(LOG_DIR)
	IN_DB='$(BUILD_DIR)/3_place_global.odb' OUT_DB='$@.part' \
	$(OPENROAD) -python flow/scan_stitch.py 2>&1 | tee $(LOG_DIR)/3_scan_chains.log
	mv -f $@.part $@

$(STAMP_DIR)/place_detail.sha256: $(BUILD_DIR)/3_scan_chains.odb flow/place.tcl flow/free_test_inputs.tcl flow/change_order_ties.tcl $(CONSTRAINTS) FORCE
	$(call write_stamp,$(STAGE_SETTINGS))

$(BUILD_DIR)/4_place_detail.odb: $(STAMP_DIR)/place_detail.sha256 | $(LOG_DIR)
	PLACE_STEP=detail IN_DB='$(BUILD_DIR)/3_scan_chains.odb' OUT_DB='$@.part' \
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/4_place_detail.log
	mv -f $@.part $@

# Floorplan, layer and scan targets on the placed design, and the check's
# own rejection of six bad inputs
check_layout: $(BUILD_DIR)/4_place_detail.odb
	openroad -python -exit -no_init scripts/check_layout.py $<
	scripts/check_layout_bad.sh $<

# The flow's own gate on the placed design: constraint names that match
# nothing, unconstrained endpoints, macro legality and supply connections
check_placed: $(BUILD_DIR)/3_scan_chains.odb
	CHECK_MODE=func  IN_DB='$<' $(OPENROAD) flow/check_placed.tcl > $(LOG_DIR)/check_placed_func.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/check_placed_func.log; exit 1; }
	CHECK_MODE=shift IN_DB='$<' $(OPENROAD) flow/check_placed.tcl > $(LOG_DIR)/check_placed_shift.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/check_placed_shift.log; exit 1; }
	@grep -h "^CHECK\|unmatched" $(LOG_DIR)/check_placed_func.log $(LOG_DIR)/check_placed_shift.log

# The gate must reject a constraint that matches nothing
check_placed_bad: $(BUILD_DIR)/3_scan_chains.odb
	@if CHECK_MODE=func IN_DB='$<' SDC_FUNC=tests/cases/check_placed_unmatched.sdc \
	    $(OPENROAD) flow/check_placed.tcl > $(LOG_DIR)/check_placed_bad.log 2>&1; then \
	   echo "check_placed: accepted a constraint that matches nothing" >&2; exit 1; \
	 else \
	   grep -q "constraint names match nothing" $(LOG_DIR)/check_placed_bad.log \
	     || { echo "check_placed: failed for another reason" >&2; tail -5 $(LOG_DIR)/check_placed_bad.log; exit 1; }; \
	   echo "check_placed: bad constraint rejected as expected"; \
	 fi

# Layout picture of the placed design for the README
picture: $(BUILD_DIR)/4_place_detail.odb
	echo "read_db $<; write_def $(BUILD_DIR)/4_place_detail.def" | openroad -exit -no_init > $(LOG_DIR)/picture_def.log 2>&1
	klayout -zz -r flow/layout_picture.py -rd in_def=$(BUILD_DIR)/4_place_detail.def \
	  -rd out_png=$(REPORT_DIR)/layout.png > $(LOG_DIR)/picture.log 2>&1

# Layout picture of the final routed design, from its DEF
picture_final: $(BUILD_DIR)/6_final.odb
	klayout -zz -r flow/layout_picture.py -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd out_png=$(REPORT_DIR)/layout_final.png > $(LOG_DIR)/picture_final.log 2>&1

# ============================================================================
# Clock tree, routing and final
# ============================================================================

.PHONY: cts route repair trim final gds

cts:    $(BUILD_DIR)/5_1_cts.odb
route:  $(BUILD_DIR)/5_route.odb
repair: $(BUILD_DIR)/5_4_repair.odb
trim:   $(BUILD_DIR)/5_5_clock_trim.odb
final: $(BUILD_DIR)/6_final.odb $(REPORT_DIR)/final_shift.rpt
gds:   $(BUILD_DIR)/6_final.gds

BACKEND_SETTINGS := $(STAGE_SETTINGS) MIN_CLOCK_ROUTING_LAYER CTS_BUFFERS CTS_ROOT_BUFFER \
                    SRAM_CLOCK_LEAD_PS SRAM_CLOCK_LEAD_AIM_PS SRAM_CLOCK_DELAY SRAM_CLOCK_TRUNKS SRAM_CLOCK_DRIVER SRAM_CLOCK_DRIVER_TRIMS \
                    SRAM_CLOCK_LEAF SRAM_CLOCK_LEAF_SIZES CTS_REPAIR_TNS HOLD_MARGIN_PS ROUTE_LAYER_ADJUSTMENTS \
                    FILL_CELLS RCX_RULES
GDS_SETTINGS     := DESIGN PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS GDS_ALLOW_EMPTY

ROUTE_SETTINGS   := $(BACKEND_SETTINGS) PORT_BUFFER REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN \
                    REPAIR_TNS ROUTE_SETUP_MARGIN_PS ROUTE_HOLD_MARGIN_PS ROUTE_SLEW_MARGIN

REPAIR_SETTINGS  := $(ROUTE_SETTINGS) ROUTE_ITERATIONS REPAIR_SETUP_MARGIN_PS REPAIR_HOLD_SWAP_SETUP_PS \
                    REPAIR_ROUTE_ITERATIONS

TRIM_SETTINGS    := $(BACKEND_SETTINGS) CLOCK_TRIM_SETUP_PS CLOCK_TRIM_SWAPS

export $(REPAIR_SETTINGS) $(TRIM_SETTINGS) $(GDS_SETTINGS)

$(STAMP_DIR)/cts.sha256: $(BUILD_DIR)/4_place_detail.odb flow/cts.tcl flow/change_order_ties.tcl $(CONSTRAINTS) FORCE
	$(call write_stamp,$(BACKEND_SETTINGS))

$(BUILD_DIR)/5_1_cts.odb: $(STAMP_DIR)/cts.sha256 | $(LIBRARIES) $(LOG_DIR)
	IN_DB='$(BUILD_DIR)/4_place_detail.odb' OUT_DB='$@.part' \
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/5_1_cts.log
	mv -f $@.part $@

$(STAMP_DIR)/route_global.sha256: $(BUILD_DIR)/5_1_cts.odb flow/route.tcl flow/free_test_inputs.tcl flow/change_order_ties.tcl $(CONSTRAINTS) FORCE
	$(call write_stamp,$(ROUTE_SETTINGS))

$(BUILD_DIR)/5_2_route_global.odb: $(STAMP_DIR)/route_global.sha256 | $(LOG_DIR)
	ROUTE_STEP=global IN_DB='$(BUILD_DIR)/5_1_cts.odb' OUT_DB='$@.part' \
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_2_route_global.log
	mv -f $@.part $@

# The detailed route takes about 31 GB of memory at 8 threads (run r12),
# which leaves no room for a second routing run beside it on a 47 GB machine.
$(STAMP_DIR)/route_detail.sha256: $(BUILD_DIR)/5_2_route_global.odb flow/route.tcl FORCE
	$(call write_stamp,$(ROUTE_SETTINGS) ROUTE_ITERATIONS)

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route_detail.sha256 | $(LOG_DIR)
	ROUTE_STEP=detail IN_DB='$(BUILD_DIR)/5_2_route_global.odb' OUT_DB='$@.part' \
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_3_route_detail.log
	mv -f $@.part $@

# Repair of the routed design: extraction in a session of its own, then
# port buffers, slew, setup and hold repair and incremental routing
$(STAMP_DIR)/route_extract.sha256: $(BUILD_DIR)/5_route.odb flow/repair.tcl FORCE
	$(call write_stamp,$(BACKEND_SETTINGS))

$(BUILD_DIR)/5_3_route.spef: $(STAMP_DIR)/route_extract.sha256 | $(LOG_DIR)
	REPAIR_STEP=extract IN_DB='$(BUILD_DIR)/5_route.odb' OUT_SPEF='$@.part' \
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/5_3_route_extract.log
	mv -f $@.part $@

$(STAMP_DIR)/repair.sha256: $(BUILD_DIR)/5_3_route.spef flow/repair.tcl flow/sram_trim.tcl flow/free_test_inputs.tcl flow/change_order_ties.tcl $(CONSTRAINTS) FORCE
	$(call write_stamp,$(REPAIR_SETTINGS))

$(BUILD_DIR)/5_4_repair_global.odb: $(STAMP_DIR)/repair.sha256 | $(LOG_DIR)
	REPAIR_STEP=repair IN_DB='$(BUILD_DIR)/5_route.odb' IN_SPEF='$(BUILD_DIR)/5_3_route.spef' \
	IN_DRC='$(REPORT_DIR)/route_drc.rpt' OUT_DB='$@.part' \
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/5_4_repair.log
	mv -f $@.part $@

# The router of the repaired nets runs alone, as it takes most of the
# machine's memory
$(STAMP_DIR)/repair_route.sha256: $(BUILD_DIR)/5_4_repair_global.odb flow/repair.tcl FORCE
	$(call write_stamp,$(REPAIR_SETTINGS))

# A route that stops on a pin without access saves its input with that
# net opened and ends with status 3, and runs again on it, five times at most.
$(BUILD_DIR)/5_4_repair.odb: $(STAMP_DIR)/repair_route.sha256 | $(LOG_DIR)
	cp -f $(BUILD_DIR)/5_4_repair_global.odb $(BUILD_DIR)/5_4_repair_route_input.odb
	rm -f $(REPORT_DIR)/repair_access_nets.txt
	for attempt in 1 2 3 4 5; do \
	  status=0; \
	  REPAIR_STEP=route IN_DB='$(BUILD_DIR)/5_4_repair_route_input.odb' OUT_DB='$@.part' \
	  $(OPENROAD) flow/repair.tcl > $(LOG_DIR)/5_4_repair_route_$$attempt.log 2>&1 || status=$$?; \
	  tail -3 $(LOG_DIR)/5_4_repair_route_$$attempt.log; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; exit 3
	mv -f $@.part $@

# The last setup misses by threshold voltage swaps on the clock branches of
# the rerouted database, which change no wire: extraction in a session of its
# own, then the trim
$(STAMP_DIR)/trim_extract.sha256: $(BUILD_DIR)/5_4_repair.odb flow/repair.tcl FORCE
	$(call write_stamp,$(BACKEND_SETTINGS))

$(BUILD_DIR)/5_5_repair.spef: $(STAMP_DIR)/trim_extract.sha256 | $(LOG_DIR)
	REPAIR_STEP=extract IN_DB='$(BUILD_DIR)/5_4_repair.odb' OUT_SPEF='$@.part' \
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/5_5_repair_extract.log
	mv -f $@.part $@

$(STAMP_DIR)/clock_trim.sha256: $(BUILD_DIR)/5_5_repair.spef flow/clock_trim.tcl flow/sram_trim.tcl \
                                flow/free_test_inputs.tcl flow/change_order_ties.tcl $(CONSTRAINTS) FORCE
	$(call write_stamp,$(TRIM_SETTINGS))

$(BUILD_DIR)/5_5_clock_trim.odb: $(STAMP_DIR)/clock_trim.sha256 | $(LOG_DIR)
	IN_DB='$(BUILD_DIR)/5_4_repair.odb' IN_SPEF='$(BUILD_DIR)/5_5_repair.spef' OUT_DB='$@.part' \
	$(OPENROAD) flow/clock_trim.tcl 2>&1 | tee $(LOG_DIR)/5_5_clock_trim.log
	mv -f $@.part $@

# Fill, the final database with its DEF and SPEF, and func timing and IR
$(STAMP_DIR)/final.sha256: $(BUILD_DIR)/5_5_clock_trim.odb flow/finish.tcl $(CONSTRAINTS) FORCE
	$(call write_stamp,$(BACKEND_SETTINGS))

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final.sha256 | $(LOG_DIR)
	FINAL_STEP=fill IN_DB='$(BUILD_DIR)/5_5_clock_trim.odb' OUT_DB='$@.part' \
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_final.log
	mv -f $@.part $@

$(REPORT_DIR)/final_shift.rpt: $(BUILD_DIR)/6_final.odb flow/finish.tcl $(CONSTRAINTS) | $(LOG_DIR)
	FINAL_STEP=shift IN_DB='$<' OUT_REPORT='$@.part' \
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_final_shift.log
	mv -f $@.part $@

$(STAMP_DIR)/gds.sha256: $(BUILD_DIR)/6_final.odb flow/gds.py FORCE
	$(call write_stamp,$(GDS_SETTINGS))

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha256 | $(LOG_DIR)
	klayout -zz -r flow/gds.py -rd in_def='$(BUILD_DIR)/6_final.def' -rd out_gds='$@.part' \
	  2>&1 | tee $(LOG_DIR)/6_final_gds.log
	mv -f $@.part $@

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF abstract, a timing model for each corner, netlist, SPEF and the
# constraints of both modes, from a final database. The same rules serve the
# frozen design (views/) and the change order's ECO (eco/views/).

.PHONY: views frozen_views eco_views

VIEW_DIR     := $(BUILD_DIR)/views
ECO_VIEW_DIR := $(BUILD_DIR)/eco/views
VIEW_CORNERS := ss tt ff

view_files = $(addprefix $(1)/$(DESIGN),.gds .lef .v .spef .func.sdc .shift.sdc \
               $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

views:        frozen_views eco_views
frozen_views: $(call view_files,$(VIEW_DIR))
eco_views:    $(call view_files,$(ECO_VIEW_DIR))

lib_of_corner = $(if $(filter ss,$(1)),$(LIB_SLOW),$(if $(filter ff,$(1)),$(LIB_FAST),$(LIB_TYPICAL)))

# Arguments: view folder, folder of the final database, log folder
define view_rules
$(1)/$(DESIGN).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp -f $$< $$@

$(1)/$(DESIGN).spef: $(2)/6_final.odb
	@mkdir -p $$(@D)
	cp -f $(2)/6_final.spef $$@

$(1)/$(DESIGN).lef: $(2)/6_final.odb flow/abstract.py
	@mkdir -p $$(@D) $(3)
	IN_DB='$$<' OUT_LEF='$$@.part' \
	openroad -python -exit -no_init flow/abstract.py 2>&1 | tee $(3)/views_lef.log
	mv -f $$@.part $$@

$(1)/$(DESIGN).v: $(2)/6_final.odb flow/views.tcl
	@mkdir -p $$(@D) $(3)
	VIEW_STEP=netlist IN_DB='$$<' OUT_FILE='$$@.part' \
	$$(OPENROAD) flow/views.tcl > $(3)/views_netlist.log 2>&1
	mv -f $$@.part $$@

$(1)/$(DESIGN).%.sdc: $(2)/6_final.odb flow/views.tcl $$(CONSTRAINTS) | $$(LIB_SLOW)
	@mkdir -p $$(@D) $(3)
	VIEW_STEP=sdc SDC_MODE='constraints/$(DESIGN).$$*.sdc' IN_DB='$$<' \
	IN_SPEF='$(2)/6_final.spef' OUT_FILE='$$@.part' \
	$$(OPENROAD) flow/views.tcl > $(3)/views_sdc_$$*.log 2>&1
	mv -f $$@.part $$@

$(1)/$(DESIGN)_%.lib: $(2)/6_final.odb flow/views.tcl $$(CONSTRAINTS) | $$(LIBRARIES)
	@mkdir -p $$(@D) $(3)
	VIEW_STEP=liberty VIEW_CORNER=$$* LIB_VIEW='$$(call lib_of_corner,$$*)' IN_DB='$$<' \
	IN_SPEF='$(2)/6_final.spef' OUT_FILE='$$@.part' \
	$$(OPENROAD) flow/views.tcl > $(3)/views_liberty_$$*.log 2>&1
	mv -f $$@.part $$@
endef

$(eval $(call view_rules,$(VIEW_DIR),$(BUILD_DIR),$(LOG_DIR)))
$(eval $(call view_rules,$(ECO_VIEW_DIR),$(BUILD_DIR)/eco,$(BUILD_DIR)/eco/logs))

# The abstract against its database: pins, obstructed layers and the
# reserved M7 tracks, and the check's rejection of an abstract that covers
# them
.PHONY: check_abstract check_abstract_bad eco_check_abstract

check_abstract: $(VIEW_DIR)/$(DESIGN).lef
	openroad -python -exit -no_init scripts/check_abstract.py $(BUILD_DIR)/6_final.odb $< \
	  > $(LOG_DIR)/check_abstract.log 2>&1 || { grep -h "FAIL" $(LOG_DIR)/check_abstract.log; exit 1; }
	@grep "^check_abstract" $(LOG_DIR)/check_abstract.log

eco_check_abstract: $(ECO_VIEW_DIR)/$(DESIGN).lef
	openroad -python -exit -no_init scripts/check_abstract.py $(BUILD_DIR)/eco/6_final.odb $< \
	  > $(BUILD_DIR)/eco/logs/check_abstract.log 2>&1 || { grep -h "FAIL" $(BUILD_DIR)/eco/logs/check_abstract.log; exit 1; }
	@grep "^check_abstract" $(BUILD_DIR)/eco/logs/check_abstract.log

check_abstract_bad: $(VIEW_DIR)/$(DESIGN).lef
	sed -f tests/cases/abstract_m7_cover.sed $< > $(VIEW_DIR)/abstract_m7_cover.lef
	@if openroad -python -exit -no_init scripts/check_abstract.py $(BUILD_DIR)/6_final.odb \
	    $(VIEW_DIR)/abstract_m7_cover.lef > $(LOG_DIR)/check_abstract_bad.log 2>&1; then \
	   echo "check_abstract: accepted an abstract that covers the reserved M7 tracks" >&2; exit 1; \
	 else \
	   grep "^FAIL M7 reservation" $(LOG_DIR)/check_abstract_bad.log \
	     || { echo "check_abstract: failed for another reason" >&2; tail -5 $(LOG_DIR)/check_abstract_bad.log; exit 1; }; \
	   echo "check_abstract: covered M7 tracks rejected as expected"; \
	 fi

# ============================================================================
# SRAM clock leads on the final database
# ============================================================================
#
# Every bank's SRAM clock pins against its registers at SS with the final
# extraction. The bad input hangs the SRAM clock pins of the first bank
# that the check passes on the port net, which the check must then fail.
.PHONY: sram_leads sram_leads_bad

sram_leads: $(BUILD_DIR)/6_final.odb | $(LIB_SLOW) $(REPORT_DIR)
	IN_DB='$<' IN_SPEF='$(BUILD_DIR)/6_final.spef' OUT_REPORT='$(REPORT_DIR)/sram_leads.rpt' \
	SRAM_CLOCK_LEAD_PS='$(SRAM_CLOCK_LEAD_PS)' \
	$(OPENROAD) scripts/sram_leads.tcl > $(LOG_DIR)/sram_leads.log 2>&1 \
	  || { grep -h "^sram_leads\|outside\|Error" $(LOG_DIR)/sram_leads.log; exit 1; }
	@grep "^sram_leads" $(LOG_DIR)/sram_leads.log

sram_leads_bad: $(BUILD_DIR)/6_final.odb | $(LIB_SLOW) $(REPORT_DIR)
	@bank=$$(awk 'NR > 1 && $$1 ~ /^[0-7]$$/ && !/outside/ {print $$1; exit}' $(REPORT_DIR)/sram_leads.rpt); \
	if [ -z "$$bank" ]; then \
	  echo "sram_leads_bad: no bank within the band in $(REPORT_DIR)/sram_leads.rpt to move" >&2; exit 1; \
	fi; \
	openroad -python -exit -no_init tests/cases/sram_clock_on_root.py $< $(BUILD_DIR)/sram_clock_on_root.odb $$bank \
	  > $(LOG_DIR)/sram_leads_bad.log 2>&1 || { tail -3 $(LOG_DIR)/sram_leads_bad.log; exit 1; }; \
	if IN_DB='$(BUILD_DIR)/sram_clock_on_root.odb' IN_SPEF='$(BUILD_DIR)/6_final.spef' \
	    OUT_REPORT='$(REPORT_DIR)/sram_leads_bad.rpt' SRAM_CLOCK_LEAD_PS='$(SRAM_CLOCK_LEAD_PS)' \
	    $(OPENROAD) scripts/sram_leads.tcl >> $(LOG_DIR)/sram_leads_bad.log 2>&1; then \
	  echo "sram_leads: accepted bank $$bank's SRAM clock pins on the port net" >&2; exit 1; \
	fi; \
	grep -E "^$$bank .* outside" $(REPORT_DIR)/sram_leads_bad.rpt \
	  || { echo "sram_leads: failed for another reason" >&2; tail -5 $(LOG_DIR)/sram_leads_bad.log; exit 1; }; \
	echo "sram_leads: bank $$bank on the port net rejected as expected"
	rm -f $(BUILD_DIR)/sram_clock_on_root.odb

# Slack of the SRAM macro paths at SS and FF, each corner in a session of its
# own with its SRAM factors, for the run record
.PHONY: sram_paths

sram_paths: $(BUILD_DIR)/6_final.odb | $(LIBRARIES) $(REPORT_DIR)
	@for corner in ss ff; do \
	   case $$corner in ss) libraries='$(LIB_SLOW)';; ff) libraries='$(LIB_FAST)';; esac; \
	   IN_DB='$<' IN_SPEF='$(BUILD_DIR)/6_final.spef' LIBRARIES="$$libraries" VIEW_CORNER=$$corner \
	   OUT_REPORT='$(REPORT_DIR)/sram_paths_'$$corner'.rpt' \
	   $(OPENROAD) scripts/sram_paths.tcl > $(LOG_DIR)/sram_paths_$$corner.log 2>&1 \
	     || { grep -h "Error" $(LOG_DIR)/sram_paths_$$corner.log; exit 1; }; \
	   grep "^sram_paths" $(LOG_DIR)/sram_paths_$$corner.log; \
	 done

# ============================================================================
# Scan shift simulation
# ============================================================================

.PHONY: scan_shift scan_shift_bad

SCAN_SHIFT_DB      ?= $(BUILD_DIR)/3_scan_chains.odb
SCAN_SHIFT_LIBERTY := $(filter-out %/$(MACRO).lib,$(LIB_TYPICAL))

# A pattern through all nine chains of the netlist of a stitched database
scan_shift: $(SCAN_SHIFT_DB) | $(LIB_TYPICAL)
	scripts/scan_shift.py --report $(REPORT_DIR)/scan_chains.rpt --work $(BUILD_DIR)/scan_shift \
	  --liberty '$(SCAN_SHIFT_LIBERTY)' $(SCAN_SHIFT_DB)

# The simulation must fail on a chain that is one flop short
scan_shift_bad: $(BUILD_DIR)/3_scan_chains.odb | $(LIB_TYPICAL)
	@mkdir -p $(BUILD_DIR)/scan_shift_bad
	openroad -python -exit -no_init tests/cases/scan_chain_short.py $< \
	  $(BUILD_DIR)/scan_shift_bad/3_chain_short.odb 3 > $(LOG_DIR)/scan_chain_short.log 2>&1
	@if scripts/scan_shift.py --report $(REPORT_DIR)/scan_chains.rpt --work $(BUILD_DIR)/scan_shift_bad \
	    --liberty '$(SCAN_SHIFT_LIBERTY)' $(BUILD_DIR)/scan_shift_bad/3_chain_short.odb \
	    > $(LOG_DIR)/scan_shift_bad.log 2>&1; then \
	   echo "scan_shift: accepted a chain that is one flop short" >&2; exit 1; \
	 else \
	   grep "^chain 3: FAIL" $(LOG_DIR)/scan_shift_bad.log \
	     || { echo "scan_shift: failed for another reason" >&2; tail -5 $(LOG_DIR)/scan_shift_bad.log; exit 1; }; \
	   echo "scan_shift: short chain rejected as expected"; \
	 fi

# ============================================================================
# Four-state reset simulation
# ============================================================================

.PHONY: four_state four_state_bad four_state_path_bad

# Icarus, with every register and memory starting unknown
four_state:
	scripts/four_state.sh $(BUILD_DIR)/four_state

# The simulation must fail on an RTL copy whose hole queue has no reset
four_state_bad:
	scripts/four_state.sh --bad tests/cases/four_state_no_reset.sed hole_valid $(BUILD_DIR)/four_state_bad

# ... and on a copy whose hole report path register has a reset, as the
# path field must be unknown before the first report
four_state_path_bad:
	scripts/four_state.sh --bad tests/cases/four_state_path_reset.sed 'hole_data[5:0]' $(BUILD_DIR)/four_state_path_bad

# ============================================================================
# Register bridge simulation
# ============================================================================

.PHONY: ring_bridge

RING_BRIDGE_DIR := $(BUILD_DIR)/ring_bridge
RING_BRIDGE_RTL := rtl/rrt_synchronizer.sv rtl/rrt_reset_synchronizer.sv rtl/rrt_ring_bridge.sv

# Icarus, with a core reset swept across the bridge's acknowledge
ring_bridge:
	@rm -rf $(RING_BRIDGE_DIR)
	@mkdir -p $(RING_BRIDGE_DIR)
	iverilog -g2012 -o $(RING_BRIDGE_DIR)/ring_bridge.vvp -s ring_bridge_tb \
	  $(RING_BRIDGE_RTL) tests/ring_bridge_tb.sv
	vvp -n $(RING_BRIDGE_DIR)/ring_bridge.vvp > $(RING_BRIDGE_DIR)/run.log 2>&1
	@grep -E "^(trials|BRIDGE)" $(RING_BRIDGE_DIR)/run.log
	@test "$$(grep -v 'finish called' $(RING_BRIDGE_DIR)/run.log | tail -1)" = "BRIDGE PASS" \
	  || { echo "ring_bridge: no BRIDGE PASS line, see $(RING_BRIDGE_DIR)/run.log" >&2; exit 1; }

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Reference model unit tests, and their rejection of wrong expectations
ci_model:
	@mkdir -p $(BUILD_DIR)
	python3 tests/test_model.py
	@if python3 tests/test_model.py --wrong > $(BUILD_DIR)/test_model_wrong.log 2>&1; then \
	   echo "test_model: passed with wrong expectations" >&2; exit 1; \
	 else \
	   echo "test_model: wrong expectations rejected as expected"; \
	 fi

ci_function: ci_model ring_bridge
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out $(BUILD_DIR)/signoff_function

ci_early: $(BUILD_DIR)/3_scan_chains.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out $(BUILD_DIR)/signoff_early

ci_layout: $(BUILD_DIR)/3_scan_chains.odb
	openroad -python -exit -no_init scripts/check_layout.py $<
	scripts/check_layout_bad.sh $<

ci_flow: check_placed check_placed_bad ci_early ci_layout

ci:
	$(MAKE) -j 2 ci_function ci_flow

# ============================================================================
# Sign-off
# ============================================================================

# Every result from the committed files to GDS, then the whole sign-off run,
# the project's own checks of what it does not measure, the hand-off views and
# the change order's level. Each part runs even when one before it failed, and the target fails unless all pass and
# the verdict is SIGNOFF PASS. RECORD=1 writes the figures to runs/signoff.csv.
SIGNOFF_OUT    := $(BUILD_DIR)/signoff
SIGNOFF_FAILED := $(BUILD_DIR)/signoff_failed.txt

# The own checks run as sub-makes that take the stage results as they stand.
# Without these, a sub-make in run r08 rebuilt the stages from synthesis on.
STAGE_RESULTS  := 1_synth.v 2_1_floorplan.odb 2_2_scan.odb 2_floorplan.odb 3_place_global.odb \
                  3_scan_chains.odb 4_place_detail.odb 5_1_cts.odb 5_2_route_global.odb \
                  5_route.odb 5_3_route.spef 5_4_repair_global.odb 5_4_repair.odb \
                  5_5_repair.spef 5_5_clock_trim.odb 6_final.odb 6_final.gds
CHECK_MAKE     := $(MAKE) $(foreach result,$(STAGE_RESULTS),-o $(BUILD_DIR)/$(result))

signoff: $(BUILD_DIR)/6_final.gds $(REPORT_DIR)/final_shift.rpt
	@rm -f $(SIGNOFF_FAILED)
	$(CHECK_MAKE) eco_build
	$(CHECK_MAKE) -j 3 signoff_command own_checks eco_signoff
	@if [ -s $(SIGNOFF_FAILED) ]; then \
	   echo "signoff: not passed:" $$(cat $(SIGNOFF_FAILED)) >&2; exit 1; \
	 fi
	@echo "signoff: every part passed"

# The ECO's edit, route and final stage run first and alone: its detailed
# route took 37.5 GB, and beside the frozen sign-off run it was stopped for
# lack of memory on the 47 GB machine (run r19). The sign-off command, the
# own checks and the change order's level then run side by side, each noting
# what failed in the same file.
.PHONY: signoff_command own_checks eco_build eco_signoff

# Both sign-off runs at 12 jobs each, beside the own checks, took the
# machine to 48.2 GB and the ECO's run was killed for memory (run r21), so
# each runs at most SIGNOFF_JOBS checks at a time.
SIGNOFF_JOBS ?= 6

signoff_command:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record) \
	  > $(LOG_DIR)/signoff.log 2>&1 || echo "signoff run" >> $(SIGNOFF_FAILED)
	tail -1 $(LOG_DIR)/signoff.log
	tail -1 $(LOG_DIR)/signoff.log | grep -q "^SIGNOFF PASS" || echo "signoff verdict" >> $(SIGNOFF_FAILED)

# The change order's level: the ECO on the frozen database, its own sign-off
# run, the comparison with the frozen die, pins and macros, the patched model
# tests, the ECO's views and its own checks
SIGNOFF_ECO_OUT := $(BUILD_DIR)/signoff_eco

eco_build:
	$(CHECK_MAKE) eco || echo "eco" >> $(SIGNOFF_FAILED)

eco_signoff:
	signoff run signoff/purchase_rrt_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_OUT) $(if $(filter 1,$(RECORD)),--record) \
	  > $(LOG_DIR)/signoff_eco.log 2>&1 || echo "signoff run eco" >> $(SIGNOFF_FAILED)
	tail -1 $(LOG_DIR)/signoff_eco.log
	tail -1 $(LOG_DIR)/signoff_eco.log | grep -q "^SIGNOFF PASS" || echo "signoff verdict eco" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) compare_frozen || echo "compare_frozen" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) compare_frozen_bad || echo "compare_frozen_bad" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) eco_model || echo "eco_model" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) eco_views || echo "eco_views" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) eco_check_abstract || echo "eco_check_abstract" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) eco_own_checks || echo "eco_own_checks" >> $(SIGNOFF_FAILED)

# Release bars: each level's sign-off run again with --release, under which
# an open item fails, on the databases that make signoff built. The two
# levels run side by side at RELEASE_THREADS each.
RELEASE_THREADS ?= 7
.PHONY: release release_frozen release_eco

release:
	@rm -f $(BUILD_DIR)/release_failed.txt
	$(CHECK_MAKE) -j 2 release_frozen release_eco
	@if [ -s $(BUILD_DIR)/release_failed.txt ]; then \
	   echo "release: not passed:" $$(cat $(BUILD_DIR)/release_failed.txt) >&2; exit 1; \
	 fi

release_frozen:
	signoff run $(SIGNOFF_CONFIG) --release -j $(RELEASE_THREADS) --out $(BUILD_DIR)/signoff_release \
	  > $(LOG_DIR)/signoff_release.log 2>&1 || echo "frozen" >> $(BUILD_DIR)/release_failed.txt
	tail -1 $(LOG_DIR)/signoff_release.log

release_eco:
	signoff run signoff/purchase_rrt_eco.toml --release -j $(RELEASE_THREADS) --out $(BUILD_DIR)/signoff_eco_release \
	  > $(LOG_DIR)/signoff_eco_release.log 2>&1 || echo "eco" >> $(BUILD_DIR)/release_failed.txt
	tail -1 $(LOG_DIR)/signoff_eco_release.log

# Layout check and scan shift simulation of the ECO database, whose four
# threshold flip-flops join a core_clk chain
.PHONY: eco_own_checks

eco_own_checks: | $(LIB_TYPICAL)
	openroad -python -exit -no_init scripts/check_layout.py $(ECO_DIR)/6_final.odb
	scripts/scan_shift.py --report $(ECO_DIR)/reports/scan_chains.rpt --work $(ECO_DIR)/scan_shift \
	  --liberty '$(SCAN_SHIFT_LIBERTY)' $(ECO_DIR)/6_final.odb

own_checks:
	openroad -python -exit -no_init scripts/check_layout.py $(BUILD_DIR)/6_final.odb \
	  || echo "check_layout" >> $(SIGNOFF_FAILED)
	scripts/check_layout_bad.sh $(BUILD_DIR)/4_place_detail.odb || echo "check_layout_bad" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) scan_shift SCAN_SHIFT_DB=$(BUILD_DIR)/6_final.odb || echo "scan_shift" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) scan_shift_bad || echo "scan_shift_bad" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) four_state || echo "four_state" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) four_state_bad || echo "four_state_bad" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) four_state_path_bad || echo "four_state_path_bad" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) frozen_views || echo "views" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) check_abstract || echo "check_abstract" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) check_abstract_bad || echo "check_abstract_bad" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) sram_leads || echo "sram_leads" >> $(SIGNOFF_FAILED)
	$(CHECK_MAKE) sram_leads_bad || echo "sram_leads_bad" >> $(SIGNOFF_FAILED)

# ============================================================================
# Frozen outline, pins and macros
# ============================================================================

.PHONY: compare_frozen compare_frozen_bad

# The ECO starts from the frozen design's final database, which make
# rebuilds from the frozen sources, and writes its own under eco/.
FROZEN_DB  ?= $(BUILD_DIR)/6_final.odb
COMPARE_DB ?= $(BUILD_DIR)/eco/6_final.odb

# Die, block pins and macros of COMPARE_DB against FROZEN_DB
compare_frozen: | $(LOG_DIR)
	openroad -python -exit -no_init scripts/compare_frozen.py $(COMPARE_DB) $(FROZEN_DB) \
	  2>&1 | tee $(LOG_DIR)/compare_frozen.log

# The comparison must fail on a copy whose hole_valid pin is one track off
compare_frozen_bad: | $(LOG_DIR)
	@mkdir -p $(BUILD_DIR)/compare_frozen_bad
	openroad -python -exit -no_init tests/cases/frozen_pin_moved.py $(FROZEN_DB) \
	  $(BUILD_DIR)/compare_frozen_bad/pin_moved.odb > $(LOG_DIR)/frozen_pin_moved.log 2>&1
	@if openroad -python -exit -no_init scripts/compare_frozen.py $(BUILD_DIR)/compare_frozen_bad/pin_moved.odb \
	    $(FROZEN_DB) > $(LOG_DIR)/compare_frozen_bad.log 2>&1; then \
	   echo "compare_frozen: accepted a moved pin" >&2; exit 1; \
	 else \
	   grep "^DIFF pin hole_valid " $(LOG_DIR)/compare_frozen_bad.log \
	     && grep -q "^compare_frozen: FAIL, 1 difference " $(LOG_DIR)/compare_frozen_bad.log \
	     || { echo "compare_frozen: failed for another reason" >&2; tail -5 $(LOG_DIR)/compare_frozen_bad.log; exit 1; }; \
	   echo "compare_frozen: moved pin rejected as expected"; \
	 fi

# ============================================================================
# Protocol models and housekeeping
# ============================================================================

model:
	@if [ -x model/run.sh ]; then model/run.sh; \
	 else echo "model: model/run.sh not found" >&2; exit 1; fi

clean:
	rm -rf $(BUILD_DIR)

# ============================================================================
# Change order
# ============================================================================

# The change order's changes to the RTL, model, tests and specification are
# patches in eco/, applied in name order to a copy of the committed files, so
# the frozen design still builds from the same checkout. The vector files
# follow from the patched model and generator, so the copy writes its own.
ECO_DIR    := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO_DIR)/src

.PHONY: eco_source eco_model

# Any hunk that does not apply exactly, without fuzz, stops the target.
eco_source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git archive HEAD | tar -x -C $(ECO_SOURCE)
	cd $(ECO_SOURCE) && for change in eco/*.patch; do \
	   patch -p1 -F0 --batch --forward --no-backup-if-mismatch -i $$change \
	     || { echo "eco_source: $$change does not apply" >&2; exit 1; }; \
	 done
	cd $(ECO_SOURCE) && python3 tests/generate_cases.py
	python3 scripts/eco_design_json.py eco/design.json $(ECO_SOURCE) $(ECO_SOURCE)/design.json

# Patched model unit tests, and their rejection of wrong expectations
eco_model: eco_source
	cd $(ECO_SOURCE) && python3 tests/test_model.py
	@if (cd $(ECO_SOURCE) && python3 tests/test_model.py --wrong) > $(ECO_DIR)/test_model_wrong.log 2>&1; then \
	   echo "eco_model: passed with wrong expectations" >&2; exit 1; \
	 else \
	   echo "eco_model: wrong expectations rejected as expected"; \
	 fi

# ============================================================================
# Change order ECO on the frozen database
# ============================================================================
#
# The equivalence reference is the frozen synthesis with the change order
# in place of the tie cells that held its hooks: the threshold register,
# synthesized alone from the patched RTL with the frozen settings, its read
# back, and each bank's sample path. A synthesis of the whole patched RTL
# maps the SEC-DED decoders differently, and the equivalence check left
# about 506 of their registers undecided against it (runs r19 to r22). The
# ECO itself edits the frozen final database, routes the nets that it
# opened, and fills and writes the GDS with the frozen stage scripts.

.PHONY: eco eco_synth

eco: $(ECO_DIR)/6_final.gds
eco_synth: $(ECO_DIR)/1_synth.v

ECO_BLOCK_FILES = $(ECO_SOURCE)/rtl/rrt_pkg.sv $(ECO_SOURCE)/rtl/rrt_hole_threshold.sv
ECO_SYNTH_SETTINGS := $(filter-out DESIGN RTL_FILES SYNTH_MACROS,$(SYNTH_SETTINGS))

# The copy is written again on every call, so its stamp hashes the copy's
# RTL by content
$(STAMP_DIR)/eco_synth.sha256: eco_source $(BUILD_DIR)/1_synth.v flow/synth.tcl eco/reference.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_BLOCK_FILES) $(BUILD_DIR)/1_synth.v flow/synth.tcl eco/reference.py; \
	   printf '%s\n' $(foreach name,$(ECO_SYNTH_SETTINGS),'$(name)=$($(name))'); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; \
	 else mv -f $@.next $@; echo "$(@F): inputs changed"; fi

$(ECO_DIR)/1_synth.v: $(STAMP_DIR)/eco_synth.sha256 | $(LIBRARIES)
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs $(ECO_DIR)/threshold
	DESIGN=rrt_hole_threshold SYNTH_MACROS=0 RTL_FILES='$(ECO_BLOCK_FILES)' \
	BUILD_DIR='$(ECO_DIR)/threshold' REPORT_DIR='$(ECO_DIR)/threshold' OUT_NETLIST='$(ECO_DIR)/threshold/rrt_hole_threshold.v' \
	yosys -q -l $(ECO_DIR)/logs/1_synth_threshold.log -c flow/synth.tcl
	python3 eco/reference.py $(BUILD_DIR)/1_synth.v $(ECO_DIR)/threshold/rrt_hole_threshold.v $@.blocks
	yosys -q -l $(ECO_DIR)/logs/1_synth.log \
	  -p 'read_liberty -lib $(SYNTH_LIBS) $(SYNTH_MACRO_LIB); read_verilog $@.blocks' \
	  -p 'hierarchy -check -top $(DESIGN); flatten -noscopeinfo; check -assert -mapped' \
	  -p 'write_verilog -noattr -noexpr -nohex -nodec $@.part'
	mv -f $@.part $@

# Edits, placement of the new cells, their repair and global route
$(STAMP_DIR)/eco_edit.sha256: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v \
                              $(REPORT_DIR)/scan_chains.rpt eco/eco.py flow/free_test_inputs.tcl \
                              $(CONSTRAINTS) FORCE
	$(call write_stamp,$(REPAIR_SETTINGS))

$(ECO_DIR)/6_1_edit.odb: $(STAMP_DIR)/eco_edit.sha256
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	IN_DB='$(BUILD_DIR)/6_final.odb' IN_SPEF='$(BUILD_DIR)/6_final.spef' \
	FROZEN_NETLIST='$(BUILD_DIR)/1_synth.v' ECO_NETLIST='$(ECO_DIR)/1_synth.v' \
	FROZEN_CHAINS='$(REPORT_DIR)/scan_chains.rpt' \
	REPORT_DIR='$(ECO_DIR)/reports' OUT_DB='$@.part' \
	openroad -python -exit -no_init -threads $(THREADS) eco/eco.py 2>&1 | tee $(ECO_DIR)/logs/6_1_edit.log
	mv -f $@.part $@

# Detailed route of the opened nets, restarted on DRT-1231 as in the frozen
# repair stage
$(STAMP_DIR)/eco_route.sha256: $(ECO_DIR)/6_1_edit.odb flow/repair.tcl FORCE
	$(call write_stamp,$(REPAIR_SETTINGS))

$(ECO_DIR)/6_2_route.odb: $(STAMP_DIR)/eco_route.sha256
	cp -f $(ECO_DIR)/6_1_edit.odb $(ECO_DIR)/6_2_route_input.odb
	rm -f $(ECO_DIR)/reports/repair_access_nets.txt
	for attempt in 1 2 3 4 5; do \
	  status=0; \
	  REPAIR_STEP=route IN_DB='$(ECO_DIR)/6_2_route_input.odb' OUT_DB='$@.part' REPORT_DIR='$(ECO_DIR)/reports' \
	  $(OPENROAD) flow/repair.tcl > $(ECO_DIR)/logs/6_2_route_$$attempt.log 2>&1 || status=$$?; \
	  tail -3 $(ECO_DIR)/logs/6_2_route_$$attempt.log; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; exit 3
	mv -f $@.part $@

# Fill, DEF, SPEF, func timing and IR, then shift timing and GDS
$(STAMP_DIR)/eco_final.sha256: $(ECO_DIR)/6_2_route.odb flow/finish.tcl $(CONSTRAINTS) FORCE
	$(call write_stamp,$(BACKEND_SETTINGS))

$(ECO_DIR)/6_final.odb: $(STAMP_DIR)/eco_final.sha256
	FINAL_STEP=fill IN_DB='$(ECO_DIR)/6_2_route.odb' OUT_DB='$@.part' REPORT_DIR='$(ECO_DIR)/reports' \
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_DIR)/logs/6_final.log
	mv -f $@.part $@

$(ECO_DIR)/reports/final_shift.rpt: $(ECO_DIR)/6_final.odb flow/finish.tcl $(CONSTRAINTS)
	FINAL_STEP=shift IN_DB='$<' OUT_REPORT='$@.part' REPORT_DIR='$(ECO_DIR)/reports' \
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_DIR)/logs/6_final_shift.log
	mv -f $@.part $@

$(STAMP_DIR)/eco_gds.sha256: $(ECO_DIR)/6_final.odb flow/gds.py FORCE
	$(call write_stamp,$(GDS_SETTINGS))

$(ECO_DIR)/6_final.gds: $(STAMP_DIR)/eco_gds.sha256 $(ECO_DIR)/reports/final_shift.rpt
	klayout -zz -r flow/gds.py -rd in_def='$(ECO_DIR)/6_final.def' -rd out_gds='$@.part' \
	  2>&1 | tee $(ECO_DIR)/logs/6_final_gds.log
	mv -f $@.part $@
