# Amudarya-TBC flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = amudarya
export DESIGN_NICKNAME = amudarya
export PLATFORM = ihp-sg13g2

# Synthesis sources
DESIGN_JSON = $(PROJECT_ROOT)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  export VERILOG_FILES ?= $(sort $(PROJECT_ROOT)/rtl/amudarya.v $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))))
else
  export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/amudarya.v $(sort $(wildcard $(PROJECT_ROOT)/rtl/tbc_*.v))
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macro and pad views
# The SRAM views come from the PDK. The platform's copy of its Liberty gives the A_DOUT max_capacitance
# in farads (6.4e-14) where the library unit is pF, which stops the resizer (RSZ-0169).
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds \
                        $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
# The SRAM is characterised at -55 C for its fast corner, against -40 C for the cells.
# Its m55C view serves as the fast view.
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
                             $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Map for the slow corner, where setup is judged
export LIB_FILES = $(SLOW_LIB_FILES)

# Keep ABC off the pads, which it would otherwise take for buffers
# The platform's own dont_use cells are repeated for the project's stages, which read no platform settings.
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO

# Area script maps faster logic here than the stock delay script
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline is frozen with the netlist of RTL freeze, at 53.09 % utilization at the floorplan with
# scan flops counted (plan, "RTL freeze").
export CORE_UTILIZATION_TARGET = 0.53
export CORE_WIDTH = 1955.52
export CORE_HEIGHT = 1958.04
export DIE_WIDTH = 2716
export DIE_HEIGHT = 2722
export IO_LENGTH = 180
export IO_WIDTH = 80
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export IO_BONDPAD_NAME = bondpad_70x70
export IO_PAD_GAP = 10
export CORE_PAD_CLEARANCE = 60
export DONT_BUFFER_PORTS = 1
export MACRO_HALO = 20
export MACRO_PIN_KEEPOUT = 30
export MACRO_PIN_KEEPOUT_DENSITY = 40
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.3

# Antenna repair margin
# Every routed stage repairs each net to this percentage under its limit on the LEF figures. The drawn
# layout adds metal that those figures leave out, a cell's own Metal1 on its input pin (3.9 points of
# ratio on sg13g2_dlygate4sd3_1, 5.3 at most in the library) and an SRAM's Metal1 and Metal2 behind its
# pin (5.4 points on A_BIST_BM[33]). In release 1.0 this put two nets left at 196.9 and 194.9 over the
# limit of 200 on the strict deck. The margin of 10% is 20 points.
export ANTENNA_RATIO_MARGIN = 10

# Placement
export PLACE_DENSITY = 0.60

# Scan
export SCAN_CHAINS = 2
export LOCKUP_LATCH = sg13g2_dllrq_1
export SCAN_CORE_CLOCKS = clk_core clk_half
export SCAN_BAND = 40
