# rtl/gas_lines.v
85s/end else if (searching) begin/end else begin\
    if (searching) begin/
109a\
    index0[9] <= (searching \&\& take0) ? gas_point_index[9] : ~index0[9];\
    end
