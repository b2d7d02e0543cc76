# PLATFORM
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CORNER        := slow_1p08V_125C
CELL_LIB       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER).lib

# TOOLS
OPENROAD      := openroad
YOSYS         := yosys
KLAYOUT       := klayout
PYTHON        := python3
THREADS       := 6

# SYNTHESIS
CLOCK_PERIOD_PS := 7142
ABC_SCRIPT      := $(FLOW_HOME)/scripts/abc_area.script
ADDER_MAP       := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
GATE_MIN_FLOPS  := 3

# PLACEMENT
PLACE_DENSITY := 0.60

# DECAP
# Free sites kept in each gap between cells when decap goes in: room for a
# useful-skew delay cell (8 sites) with its padding.
DECAP_RESERVE_SITES := 10
