export DESIGN_NAME = osudm_top
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/osudm_top/func.sdc

# synthesis
# the partitions are hardened apart, so the top sees them as black boxes
export SYNTH_BLACKBOXES = osudm_part
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# memories inside the partitions' RTL, which the file list carries
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# hardened partition, read from its hand-off views after synthesis
export PART_VIEW_DIR ?= $(PROJECT_ROOT)/build/handoff/A/osudm_part
export PART_LEF = $(PART_VIEW_DIR)/osudm_part.lef
export PART_SLOW_LIB = $(PART_VIEW_DIR)/osudm_part_SS.lib
export PART_FAST_LIB = $(PART_VIEW_DIR)/osudm_part_FF.lib
export PART_GDS = $(PART_VIEW_DIR)/osudm_part.gds
export ADDITIONAL_LEFS += $(PART_LEF)
export ADDITIONAL_GDS = $(PART_GDS)

# corners for placement and later stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_FAST_LIB)

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
