# rtl/mbist_ctrl.v
100d
106a\
                    if (drain_count == 3'd0)\
                        fail <= |fail_mask;
