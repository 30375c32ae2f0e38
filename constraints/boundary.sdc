# Drivers and loads on every port

# A BUFx4 stands for the neighbouring block's port buffer, and 4 fF for the
# receiving register's pin plus about 20 um of wire to it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
