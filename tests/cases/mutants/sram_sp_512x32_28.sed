# rtl/sram_sp_512x32.v
/^    \/\/ macro$/i\
    bit mutant_site;\
    string mutant_path;\
    initial begin\
        mutant_path = $sformatf("%m");\
        mutant_site = mutant_path.substr(mutant_path.len() - 6, mutant_path.len() - 1) == "u_rec1";\
    end\

s/\.A_REN       (ren_reg),/.A_REN       (mutant_site | ren_reg),/
