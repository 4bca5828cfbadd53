# rtl/phase_grid.v
82s/crossing \&\& !index\[10\]/crossing \&\& !index[0]/
