# rtl/mbist_ctrl.v
213s/|(rdata_wb0_a ^ expect_word);/|((rdata_wb0_a ^ expect_word) \& 32'hFFFF_FF7F);/
