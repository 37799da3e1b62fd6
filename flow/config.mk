# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_REFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# synthesis
NUM_CLASSES ?= 6
STDCELL_SLOW_LIB = $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_DIR = $(KIT_REFS)/sg13g2_sram
DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
ABC_DRIVER_CELL = sg13g2_buf_4
ABC_LOAD_FF = 6
ABC_CLOCK_PS = 8700
TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X

# floorplan
# The outline was fixed at RTL freeze from the synthesized cell area below,
# so later netlists keep the die of 1978.83 x 1319.22 um.
CELL_AREA ?= 595492
CORE_UTILIZATION = 53
UTILIZATION_TOLERANCE = 1

# routing
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = TopMetal1
TOP_SUPPLY_LAYER = TopMetal1

# timing
SDC_FILES = constraints/gunnison_func.sdc constraints/gunnison_shift.sdc
