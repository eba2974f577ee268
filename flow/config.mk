export DESIGN_NAME = bandicoot_aln
export DESIGN_NICKNAME = bandicoot_aln
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/func.sdc

# SRAM MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The register file ships no layout, so the GDS merge must accept an empty cell.
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# The stock adder map and the inner ABC pass give slow carry chains at 1 GHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
