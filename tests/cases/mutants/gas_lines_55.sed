# rtl/gas_lines.v
55s/(offset1 < length1)/1'b1/
