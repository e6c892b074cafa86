export DESIGN_NAME     = lpf_top
export DESIGN_NICKNAME = lpf_top
export PLATFORM        = asap7

LPF_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))../..)
LPF_DESIGN  := $(LPF_ROOT)/flow/lpf_top
LPF_SCRIPTS := $(LPF_ROOT)/flow/scripts

# PARTITION VIEWS
# Abstract LEF and Liberty of the placed partition, one corner per file
export SLICE_VIEWS ?= $(LPF_ROOT)/build/flow/lpf_top/slice_views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/lpf_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/lpf_slice_slow.lib

# SYNTHESIS
# The partition and its SRAM wrappers are left out; its Liberty view stands in for it
export VERILOG_FILES ?= $(filter-out $(LPF_ROOT)/rtl/lpf_slice%.sv %/lpf_stride_ram.sv %/lpf_tag_ram.sv,$(wildcard $(LPF_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The flow reads one SDC: the functional constraints with the scan enable left free
export LPF_CONSTRAINTS = $(LPF_ROOT)/constraints
export SDC_FILE        = $(LPF_DESIGN)/flow.sdc
export LPF_FLOW_DESIGN = $(LPF_DESIGN)

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/lpf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/lpf_slice_fast.lib

# FLOORPLAN
export SPINE_WIDTH    = 40
export SIDE_MARGIN    = 6
export ROW_PITCH_STEP = 43.2
export MAX_CHANNEL    = 10

# The chip's cluster mesh takes 32 of every 96 M7 tracks
export MESH_PERIOD = 96
export MESH_TRACKS = 32

# The outline hook sizes the die from the partition. The footprint hook places partitions, rows and every pin, so the
# flow's own pin placer is skipped.
export PRE_FLOORPLAN_TCL   = $(LPF_DESIGN)/outline.tcl
export FOOTPRINT_TCL       = $(LPF_DESIGN)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(LPF_SCRIPTS)/scan_replace.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(LPF_DESIGN)/pdn.tcl
# Routing obstructions around every signal pin keep other nets' metal out of the openings that the top's abstract
# leaves there; they are added once the grid is built, so that they shape routing alone
export POST_PDN_TCL        = $(LPF_DESIGN)/pin_keepouts.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(LPF_DESIGN)/scan.tcl
export SCAN_BUFFER           = BUFx2_ASAP7_75t_L
export SCAN_SYNC_FIRST_STAGE = *_sync.stage1*

# WIRE PARASITICS
export LAYER_PARASITICS_FILE = $(LPF_SCRIPTS)/wire_rc.tcl

# CLOCK TREE
# Our own H-tree carries clk to the partitions and to the spine's branch, and the tree builder adds only the spine's
# tree and the ring clock's. Timing is repaired in our own hook once the SDC has been read again on the built tree.
export HTREE_BUFFER           = BUFx12_ASAP7_75t_L
# The tree builder's leaf buffers are BUFx6f, which drive their 12 or so registers for half BUFx12's internal power
export CTS_LEAF_BUFFER        = BUFx6f_ASAP7_75t_L
export HTREE_SPINE_STAGES     = 4
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(LPF_DESIGN)/clock_tree.tcl
export POST_CTS_TCL           = $(LPF_SCRIPTS)/tree_repair.tcl
export TREE_REPORT_TCL        = $(LPF_DESIGN)/tree_report.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LPF_SDC                = $(SDC_FILE)

# TIMING REPAIR
export ROUTE_SETUP_MARGIN   = 30
export PRE_GLOBAL_ROUTE_TCL = $(LPF_SCRIPTS)/route_margin.tcl
# The hold margin is the 10 ps target plus the loss that 99% of the top's endpoints showed between the tree's repair
# and the routed top; the groups that lose more get their own margin in the flow's SDC (plan, Hold margin)
export HOLD_SLACK_MARGIN    = 14
export SLEW_MARGIN          = 20

# ROUTING
# M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# POST-ROUTE ECO
# Repair on the extracted routed database, then legalisation and routing of the changed nets, ahead of the fillers
export PRE_FILLCELL_TCL = $(LPF_SCRIPTS)/eco.tcl
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 14
# The flow's own margins for groups of paths stand for losses from estimated to routed wires; the ECO reads the
# routed wires' parasitics, so it times every path with the project's constraints
export ECO_CONSTRAINTS_TCL = $(LPF_DESIGN)/eco_constraints.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LPF_DESIGN)/layer_rc.tcl

# FINISHING
# The partitions' layout comes from the routed partition's GDS, whose fake SRAMs are empty cells
export SLICE_GDS       ?= $(LPF_ROOT)/build/flow/lpf_slice/results/asap7/lpf_slice/base/6_final.gds
export ADDITIONAL_GDS   = $(SLICE_GDS)
export GDS_ALLOW_EMPTY  = fake.*
