# rtl/sweep_ctrl.v as in release 1.0: the slot rule holds only once armed is set
s/assign slot_mode = armed || running || start_edge;/assign slot_mode = armed || running;/
