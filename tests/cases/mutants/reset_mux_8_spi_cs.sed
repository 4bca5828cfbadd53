# rtl/reset_mux.v
/^    sg13g2_mux2_2 u_cell (/i\
    bit mutant_site;\
    string mutant_path;\
    initial begin\
        mutant_path = $sformatf("%m");\
        mutant_site = mutant_path.substr(mutant_path.len() - 18, mutant_path.len() - 1) == "u_spi_cs_reset_mux";\
    end\

s/\.A0 (rst_n_func),/.A0 (mutant_site ? 1'b1 : rst_n_func),/
