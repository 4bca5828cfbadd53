# rtl/sweep_ctrl.v: an edge in the cycle of the full end is neither armed nor refused
/wire start_refused = /s/(armed || full_end || /(armed || /
