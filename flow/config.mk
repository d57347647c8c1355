# ============================================================================
# config.mk    Flow settings of purchase_rrt, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Stage script environment
# ----------------------------------------------------------------------------
# Each stage script runs as 'openroad -exit -no_init -threads $(THREADS)
# flow/<stage>.tcl' (with -python for .py) and reads these variables:
#
#   DESIGN              top module
#   IN_NETLIST          synthesized netlist (floorplan)
#   IN_DB               database of the step before (every later step)
#   OUT_DB              database that the step writes
#   SDC_FUNC            functional mode constraints
#   SDC_SHIFT           scan shift mode constraints
#   PLATFORM_DIR        ASAP7 platform of the flow installation
#   LIB_DIR             unpacked Liberty of every corner and flavor
#   LIB_SLOW            SS Liberty, macro last
#   LIB_TYPICAL         TT Liberty, macro last
#   LIB_FAST            FF Liberty, macro last
#   TECH_LEF            technology LEF
#   CELL_LEFS           standard cell LEFs, one per flavor
#   MACRO_LEFS          SRAM macro LEF
#   SCAN_ENABLE         port that drives every scan enable
#   SCAN_CHAINS         clock of the scan chains in port order (scan stitching)
#   PLACE_STEP          global or detail, as place.tcl runs twice
#   MIN_ROUTING_LAYER   lowest signal routing layer
#   MAX_ROUTING_LAYER   highest signal routing layer
#   REPORT_DIR          reports of all stages

DESIGN        := purchase_rrt
THREADS       ?= 4

BUILD_DIR     ?= build/$(DESIGN)
REPORT_DIR    := $(BUILD_DIR)/reports
LOG_DIR       := $(BUILD_DIR)/logs
STAMP_DIR     := $(BUILD_DIR)/stamps

SDC_FUNC      := constraints/$(DESIGN).func.sdc
SDC_SHIFT     := constraints/$(DESIGN).shift.sdc
SDC_SHARED    := constraints/$(DESIGN).shared.sdc

# ----------------------------------------------------------------------------
# Platform and libraries
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(BUILD_DIR)/lib
MACRO         := fakeregfile_128x64

TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MACRO_LEFS    := $(PLATFORM_DIR)/lef/$(MACRO).lef

# LVT comes first: it is the flavor of the flops and the clock tree, and the
# first Liberty read sets the time and capacitance units (ps, fF) of the SDC.
VT_FLAVORS    := LVT SLVT RVT

cell_libraries = $(foreach flavor,$(2),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
                   AO_$(flavor)_$(1)_nldm_211120.lib \
                   INVBUF_$(flavor)_$(1)_nldm_220122.lib \
                   OA_$(flavor)_$(1)_nldm_211120.lib \
                   SIMPLE_$(flavor)_$(1)_nldm_211120.lib \
                   SEQ_$(flavor)_$(1)_nldm_220123.lib))

# The macro has a typical view only, so every corner reads the same file and
# the SDC derates it by 10%.
LIB_SLOW      := $(call cell_libraries,SS,$(VT_FLAVORS)) $(LIB_DIR)/$(MACRO).lib
LIB_TYPICAL   := $(call cell_libraries,TT,$(VT_FLAVORS)) $(LIB_DIR)/$(MACRO).lib
LIB_FAST      := $(call cell_libraries,FF,$(VT_FLAVORS)) $(LIB_DIR)/$(MACRO).lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Parameter overrides of the top, as NAME=VALUE; empty keeps the RTL's own.
SYNTH_PARAMETERS  ?=

# RVT is left out of mapping. Given it, ABC puts most logic off the critical
# paths on the slowest flavor, which leaves less margin for the wires. The
# SLVT share that results must stay within the specification's 32%.
SYNTH_VT_FLAVORS  := LVT SLVT
SYNTH_LIBS        := $(call cell_libraries,SS,$(SYNTH_VT_FLAVORS))
SYNTH_FLOP_LIB    := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_MACRO_LIB   := $(LIB_DIR)/$(MACRO).lib
SYNTH_MACROS      := 24
# ABC maps for a period 188 ps shorter than the clock. At the full 888 ps
# it chose ripple adders that left the placed design up to 110 ps short,
# varying by that much from one netlist to the next. The margin is what
# placement, wires and the SS derates took from the netlist's timing.
SYNTH_CLOCK_PS    := 700
SYNTH_ABC_ROUNDS  := 3

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The xp and x1p
# sizes are barred as the platform bars them, to ease pin access.
SYNTH_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*

SYNTH_ABC_DRIVER  := BUFx2_ASAP7_75t_L
SYNTH_ABC_LOAD_FF := 3.9
SYNTH_TIE_HIGH    := TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW     := TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER      := BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Scan replacement and stitching
# ----------------------------------------------------------------------------

SCAN_ENABLE       := scan_en

# scan_in[0:7] and scan_out[0:7] take the core_clk flops, scan_in[8] and
# scan_out[8] the ring_clk flops, as CLOCK:CHAINS in port order.
SCAN_CHAINS       := core_clk:8 ring_clk:1

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# M1 holds the cell pins and rails, M8 and M9 the supply grid alone.
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Share of the failing endpoints, in percent, that placement's setup repair
# works on after the worst path
PLACE_REPAIR_TNS  := 20

# ----------------------------------------------------------------------------
# Clock tree, routing and final
# ----------------------------------------------------------------------------

# LVT clock buffers, as for the flops. The root buffer drives the north trunk.
CTS_BUFFERS             := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER         := BUFx16f_ASAP7_75t_L
MIN_CLOCK_ROUTING_LAYER := M4

# Each bank's SRAM clock pins arrive this far ahead of its registers at SS.
# A bank's branch is a chain of delay buffers at its tap, a trunk buffer
# sized from the list, weakest first, the driver, and a leaf per macro.
SRAM_CLOCK_LEAD_PS      := 25 30

# The search stops only inside this narrower window. In run r08 four banks
# ended 0.1 to 0.7 ps above the limit, where a search that stopped at the
# first setting inside the limits had left them before repair and legalization.
SRAM_CLOCK_LEAD_AIM_PS  := 26.5 28.5
SRAM_CLOCK_DELAY        := BUFx2_ASAP7_75t_L
SRAM_CLOCK_TRUNKS       := BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                           BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
SRAM_CLOCK_DRIVER       := BUFx8_ASAP7_75t_L

# Driver sizes tried where the chain's step overshoots the aim
SRAM_CLOCK_DRIVER_TRIMS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                           BUFx12f_ASAP7_75t_L
SRAM_CLOCK_LEAF         := BUFx16f_ASAP7_75t_L

# Leaf sizes, strongest first, for the last trim of a bank's lead
SRAM_CLOCK_LEAF_SIZES   := BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                           BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Setup repair after the tree, as at placement; hold repair at FF with the
# margin that flat timing at the top takes from a block's hold.
CTS_REPAIR_TNS          := 20
HOLD_MARGIN_PS          := 5

# Global routing capacity taken from each layer, as LAYER:SHARE. At the
# platform's 0.25 throughout, M3 carried half its capacity and M4 to M7 at
# most a fifth, without overflow. M2 and M3 give up more, which moves the
# longer routes to M4 and M5 and leaves the lower layers to pin access.
ROUTE_LAYER_ADJUSTMENTS := M2:0.5 M3:0.4 M4:0.25 M5:0.25 M6:0.25 M7:0.25

# Repair on the global route's parasitics, in ps of setup and hold slack
# and in percent of the slew limit, above what its wires give. In run r12
# the extracted detailed route read 5 ps worse in setup than the global
# route at the worst endpoint. In run r13, repaired with 10 ps of hold and
# 10% of slew margin, the extraction left SRAM data inputs 13 ps short of
# that hold margin and seven pins up to 7% over the slew limit. A hold
# margin of 15 ps took 109 minutes and 5,792 buffers in run r17, so hold
# keeps the tree stage's margin here, and what the extraction still shows
# is mended by slower threshold voltages after the route.
ROUTE_SETUP_MARGIN_PS   := 10
ROUTE_HOLD_MARGIN_PS    := 5
ROUTE_SLEW_MARGIN       := 20

# Passes of the detailed router. The fifth and later passes work only
# where violations are left.
ROUTE_ITERATIONS        := 12

# Fill without decap cells, whose metal can break spacing to routed wires.
# Every flavor's filler is offered, since a gap takes the implant of the
# cells beside it.
FILL_CELLS              := $(foreach flavor,L SL R,FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))

# ----------------------------------------------------------------------------
# Repair of the routed design
# ----------------------------------------------------------------------------

# Buffer between an input port and the gates behind it
PORT_BUFFER             := BUFx2_ASAP7_75t_L

# Repair targets, in percent of the slew and capacitance limits and in ps of
# setup slack, above what the extracted routing gives. Repaired nets are
# estimated until the final extraction, and the margins cover that. In run
# r19 the final extraction read setup 5.1 ps below the repair's estimate
# (+2.6 ps to -2.5 ps), so setup takes 10 ps.
REPAIR_SLEW_MARGIN      := 10
REPAIR_CAP_MARGIN       := 10
REPAIR_SETUP_MARGIN_PS  := 10
REPAIR_TNS              := 100

# A cell on a path that misses hold moves to the next slower flavor (SLVT
# to LVT, LVT to RVT) only where its setup slack at SS is at least this,
# in ps. At SS the slower flavor adds a fifth to a third of a gate's delay
# (BUFx2 from 35.2 to 44.8 ps at the tables' middle point), and at FF a
# BUFx2 gains 4 ps of hold.
REPAIR_HOLD_SWAP_SETUP_PS := 30

# Passes of the detailed router over the rerouted nets and the violations
# left by the full route
REPAIR_ROUTE_ITERATIONS := 20

# The clock branch trim on the rerouted database (flow/clock_trim.tcl): the
# setup slack it aims at at SS, in ps, and its most swaps. The final stage's
# extraction is the same as the trim's, since no wire changes, and in run
# r21 its slack equalled sign-off's (-5.6 ps), so 2 ps is left for rounding.
CLOCK_TRIM_SETUP_PS     := 2
CLOCK_TRIM_SWAPS        := 12

RCX_RULES               := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS                := $(foreach flavor,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
# The fakeregfile macros have no layout in the kit and stay empty in the GDS.
GDS_ALLOW_EMPTY         := fakeregfile_.*
