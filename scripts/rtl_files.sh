#!/usr/bin/env bash
set -euo pipefail

# simulator files of the RTL in the folder given first, with the SRAM models of the folder given second and the kit's
# cell models, which the clock gates and synchronizers instantiate
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
echo "$2/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
echo "$2/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
echo "-y $1"
echo "+libext+.sv"
echo "$pdk/primitives.v"
echo "$pdk/sky130_fd_sc_hd.v"
