export DESIGN_NAME     = lpf_slice
export DESIGN_NICKNAME = lpf_slice
export PLATFORM        = asap7

LPF_ROOT      := $(abspath $(dir $(DESIGN_CONFIG))../..)
LPF_DESIGN    := $(LPF_ROOT)/flow/lpf_slice
LPF_SCRIPTS   := $(LPF_ROOT)/flow/scripts
MACRO_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
MACRO_LEF_DIR  = $(PLATFORM_DIR)/lef

# SYNTHESIS
export VERILOG_FILES ?= $(wildcard $(LPF_ROOT)/rtl/lpf_slice*.sv) \
                        $(addprefix $(LPF_ROOT)/rtl/,lpf_stride_ram.sv lpf_tag_ram.sv lpf_clock_gate.sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT   # LVT gives the flops and clock buffers
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeregfile_128x64.lef \
                         $(MACRO_LEF_DIR)/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeregfile_128x64.lib \
                         $(MACRO_LIB_DIR)/fakeram7_256x32.lib

# The flow reads one SDC, which sources the port drivers and the constraints without a mode
export LPF_CONSTRAINTS = $(LPF_ROOT)/constraints
export SDC_FILE        = $(LPF_DESIGN)/flow.sdc

# TIMING CORNERS
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# WIRE PARASITICS
export LAYER_PARASITICS_FILE = $(LPF_SCRIPTS)/wire_rc.tcl

# FLOORPLAN
# Utilization of the routed partition. Its standard cells came out 9.5% above the synthesized netlist's in the first
# routed build, at a hold margin of 15 ps; the growth allows a little more for the larger margin.
export SLICE_UTILIZATION = 0.53
export SLICE_CELL_GROWTH = 1.10
export SLICE_ASPECT      = 1.5
export PRE_FLOORPLAN_TCL     = $(LPF_DESIGN)/outline.tcl
export POST_FLOORPLAN_TCL    = $(LPF_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL   = $(LPF_DESIGN)/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 0.54
export PDN_TCL               = $(LPF_DESIGN)/pdn.tcl

# PLACEMENT
# Chains are stitched on the placement without pins, so the final placement already sees them
export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LPF_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(LPF_DESIGN)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(LPF_SCRIPTS)/supply_connect.tcl
export SCAN_CHAINS                   = 4
export SCAN_BUFFER                   = BUFx2_ASAP7_75t_L

# CLOCK TREE
# The SRAM clock pins leave the clock net for the tree builder and get buffers of their own on the register tree after
# it. Timing is then repaired in our own hook, once the SDC has been read again against the built tree.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(LPF_DESIGN)/sram_clocks.tcl
export POST_CTS_TCL           = $(LPF_DESIGN)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LPF_SDC                = $(SDC_FILE)

# TIMING REPAIR
# In the first routed run setup came out 30 ps worse after detailed routing than at global route, so repair after the
# tree and at global route keeps that much. The hooks set it, so the floorplan's repair runs without it.
export ROUTE_SETUP_MARGIN   = 30
export PRE_GLOBAL_ROUTE_TCL = $(LPF_SCRIPTS)/route_margin.tcl

# The margin that leaves 10 ps of hold at FF in sign-off and in flat timing is derived in the plan
export HOLD_SLACK_MARGIN = 20

# The scan enable tree, buffered to the slew limit at global route, came out up to 16% over it after detailed routing
export SLEW_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# POST-ROUTE ECO
# Repair on the extracted routed database, then legalisation and routing of the changed nets, ahead of the fillers
export PRE_FILLCELL_TCL = $(LPF_SCRIPTS)/eco.tcl
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 12

# FINISHING
# The fake SRAMs have no layout, so the merged GDS holds them as empty cells
export GDS_ALLOW_EMPTY = fake.*
