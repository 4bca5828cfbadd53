# rtl/sram_tp_512x32.v
/^    wire bist_a_req = /i\
    bit mutant_site;\
    string mutant_path;\
    initial begin\
        mutant_path = $sformatf("%m");\
        mutant_site = mutant_path.substr(mutant_path.len() - 5, mutant_path.len() - 1) == "u_wb1";\
    end\

114s/bist_req & ~bist_port_b;/(mutant_site | bist_req) \& ~bist_port_b;/
