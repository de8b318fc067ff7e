# Exceptions on parts of the retry decision, which the retry path check must reject

# One register to one macro in two cycles
set_multicycle_path 2 -setup -from [get_cells {*u_unwrap.residual_q[205]*}] -to [get_pins {*u_win_store.g_ram[1].u_ram.g_macro.u_macro/B_MEN}]
set_multicycle_path 1 -hold -from [get_cells {*u_unwrap.residual_q[205]*}] -to [get_pins {*u_win_store.g_ram[1].u_ram.g_macro.u_macro/B_MEN}]

# One macro's enable untimed
set_false_path -to [get_pins {*u_win_store.g_ram[4].u_ram.g_macro.u_macro/B_MEN}]
