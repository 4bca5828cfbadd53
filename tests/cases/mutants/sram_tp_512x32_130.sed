# rtl/sram_tp_512x32.v
/^    wire bist_a_req = /i\
    bit mutant_site;\
    string mutant_path;\
    initial begin\
        mutant_path = $sformatf("%m");\
        mutant_site = mutant_path.substr(mutant_path.len() - 5, mutant_path.len() - 1) == "u_wb0";\
    end\

130s/bist_a_req & ~bist_we;/bist_a_req \& (mutant_site | ~bist_we);/
