# rtl/sync_2ff.v
2s/parameter WIDTH = 1$/parameter WIDTH = 1,\
    parameter STAGE1_RESET = 0/
15d
18d
21a\
\
    generate\
        if (STAGE1_RESET) begin : g_stage1_reset\
            always @(posedge clk or negedge rst_n)\
                if (!rst_n)\
                    u_stage1 <= {WIDTH{1'b0}};\
                else\
                    u_stage1 <= d;\
        end else begin : g_stage1_free\
            always @(posedge clk)\
                u_stage1 <= d;\
        end\
    endgenerate
