# Simulator runs of the project's own checks

# $(call rtl_sim,TOP,FILES,LIBRARIES): four-state RTL run, registers start unknown
rtl_sim = $(SIM_EXE) sim --timescale 1ns/1ps --threads 4 --seed 1 +define+FUNCTIONAL $(SIM_DEFINES) \
	--top $(1) $(2) $(addprefix -v ,$(3))

# $(call netlist_sim,TOP,FILES,LIBRARIES,ARGUMENT_FILES): zero-delay netlist run on the kit's cell models
netlist_sim = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads 4 --seed 1 +define+FUNCTIONAL $(SIM_DEFINES) \
	--top $(1) $(2) $(addprefix -v ,$(3)) $(addprefix -f ,$(4))
