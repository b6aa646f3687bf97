# Simulator commands for the netlist checks

KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS = tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v

# Four-state run of a netlist from X, with the kit's functional cell models and no timing:
# $(1) netlist, $(2) bench, $(3) bench top, $(4) plusargs; the configuration's defines reach the bench
netlist_sim = poppy sim --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(OSM_DEFINES)) \
    --timescale 1ns/1ps -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
    $(addprefix -v ,$(SRAM_MODELS)) --seed 1 $(1) $(2) --top $(3) $(4)

# Four-state run of the RTL and its bench, one thread, so that runs go side by side:
# sources, --top and plusargs follow
RTL_SIM = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    -Itb/models -Itb -Irtl --seed 1
