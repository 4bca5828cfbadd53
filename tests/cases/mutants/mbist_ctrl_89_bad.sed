# rtl/mbist_ctrl.v
89s/done <= 1'b0;/done <= 1'b1;/
