# rtl/reg_file.v: the SPAN_BAD event is never set
s/wire evt_span_bad = evt_sweep_done & span_bad;/wire evt_span_bad = 1'b0;/
