# rtl/gas_lines.v
140a\
    lines_ready <= ~lines_ready;
