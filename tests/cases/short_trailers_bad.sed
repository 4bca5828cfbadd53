# rtl/sweep_ctrl.v: a short trailer takes the sweep number of the time it leaves, not its own
/trailer_number <= short_number;/s/short_number/sweep_number/
